// Reference depth onto the depth grid, as a floor with an inexact flag
module shs_part_ref_convert (
  input  logic [31:0] reference,
  input  logic        format,
  input  logic        raw,
  output logic [31:0] grid,
  output logic        inexact
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] mantissa;
  logic [23:0] significand;
  logic [7:0]  distance;
  logic [31:0] aligned;
  logic [23:0] lost_mask;
  logic        lost;

  assign sign = reference[31];
  assign exponent = reference[30:23];
  assign mantissa = reference[22:0];
  assign significand = {exponent != 8'd0, mantissa};

  // Shift right by 126 - exponent from the value at exponent 126
  assign distance = 8'd126 - exponent;
  assign aligned = {1'b0, significand, 7'd0} >> distance[4:0];

  // The aligned word has seven zero bits, so a shift loses significand bits from 8 on.
  for (genvar i = 0; i < 24; i++) begin : g_lost
    assign lost_mask[i] = (distance[4:0] > 5'(i + 7));
  end

  assign lost = |(significand & lost_mask);

  always_comb begin
    if (!format) begin
      grid = reference;
      inexact = 1'b0;
    end else if (raw) begin
      grid = sign ? 32'd0 : {1'b0, reference[30:0]};
      inexact = 1'b0;
    end else if (sign) begin
      grid = 32'd0;
      inexact = 1'b0;
    end else if (exponent >= 8'd127) begin
      grid = 32'h8000_0000;
      inexact = (exponent != 8'd127) || (mantissa != 23'd0);
    end else if (distance >= 8'd32) begin
      grid = 32'd0;
      inexact = (significand != 24'd0);
    end else begin
      grid = aligned;
      inexact = lost;
    end
  end

endmodule
