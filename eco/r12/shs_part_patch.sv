// Revision 2 of the partition as a patch on revision 1's netlist. Its inputs are the
// flops' inverted outputs (the scan flops have QN only) and the old next-state nets of
// the changed registers; its outputs are their new next states. The gates that the
// old next states pass through are modules of their own, kept apart by synthesis, so
// that each late net meets one two-input gate.
module shs_part_patch (
  input  logic         format_n,
  input  logic [123:0] reference_n,
  input  logic [3:0]   grid_high,
  input  logic [3:0]   grid_low,
  input  logic [3:0]   inexact,
  input  logic [3:0]   tap_grid_high_n,
  input  logic [3:0]   tap_grid_low_n,
  input  logic [3:0]   tap_inexact_n,
  input  logic [2:0]   tap_func_n,
  input  logic [15:0]  pass,
  output logic [3:0]   grid_high_next,
  output logic [3:0]   grid_low_next,
  output logic [3:0]   inexact_next,
  output logic [15:0]  pass_next
);

  logic [3:0] nan;
  logic [3:0] unordered;

  shs_part_patch_marks u_marks (
    .format_n        (format_n),
    .reference_n     (reference_n),
    .tap_grid_high_n (tap_grid_high_n),
    .tap_grid_low_n  (tap_grid_low_n),
    .tap_inexact_n   (tap_inexact_n),
    .tap_func_n      (tap_func_n),
    .nan             (nan),
    .unordered       (unordered)
  );

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    shs_part_patch_set u_high (.value (grid_high[p]), .set (nan[p]), .result (grid_high_next[p]));
    shs_part_patch_set u_low (.value (grid_low[p]), .set (nan[p]), .result (grid_low_next[p]));
    shs_part_patch_set u_inexact (.value (inexact[p]), .set (nan[p]), .result (inexact_next[p]));
    for (genvar k = 0; k < 4; k++) begin : g_tap
      shs_part_patch_pass #(.WIDTH (1)) u_pass (
        .value  (pass[4*p+k]),
        .clear  (unordered[p]),
        .result (pass_next[4*p+k])
      );
    end
  end

endmodule

// Marks of each pixel: a D32F NaN reference at the data stage, and at the compare lanes
// a marked reference under GREATER or GEQUAL
module shs_part_patch_marks (
  input  logic         format_n,
  input  logic [123:0] reference_n,
  input  logic [3:0]   tap_grid_high_n,
  input  logic [3:0]   tap_grid_low_n,
  input  logic [3:0]   tap_inexact_n,
  input  logic [2:0]   tap_func_n,
  output logic [3:0]   nan,
  output logic [3:0]   unordered
);

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    logic [7:0]  exponent_n;
    logic [22:0] mantissa_n;
    logic        marked;

    assign exponent_n = reference_n[31*p+23 +: 8];
    assign mantissa_n = reference_n[31*p +: 23];
    assign nan[p] = !format_n && exponent_n == 8'd0 && mantissa_n != '1;

    assign marked = !tap_grid_high_n[p] && !tap_grid_low_n[p] && !tap_inexact_n[p];
    assign unordered[p] = marked && !tap_func_n[2] && tap_func_n[0];
  end

endmodule

// Next state with a mark set
module shs_part_patch_set (
  input  logic value,
  input  logic set,
  output logic result
);

  assign result = value || set;

endmodule

// Next state of a compare register bit, the AND of its sources, cleared by a mark
module shs_part_patch_pass #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] value,
  input  logic             clear,
  output logic             result
);

  assign result = &value && !clear;

endmodule
