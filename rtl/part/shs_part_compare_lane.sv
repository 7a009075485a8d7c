// One compare lane: reference against one tap on the depth grid
module shs_part_compare_lane (
  input  logic [31:0] grid,
  input  logic        inexact,
  input  logic [2:0]  func,
  input  logic [31:0] tap,
  output logic        pass
);

  logic less;
  logic equal;

  assign less = (grid < tap);
  assign equal = (grid == tap);

  // An inexact reference lies strictly between grid and grid + 1.
  always_comb begin
    case (func)
      3'd0: pass = 1'b0;
      3'd1: pass = less;
      3'd2: pass = equal && !inexact;
      3'd3: pass = less || (equal && !inexact);
      3'd4: pass = inexact ? !less : !(less || equal);
      3'd5: pass = inexact || !equal;
      3'd6: pass = !less;
      default: pass = 1'b1;
    endcase
  end

endmodule
