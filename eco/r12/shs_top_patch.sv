// Revision 2 of the top as a patch on revision 1's netlist: the ID read answers
// 0x53485302. Register inputs are the flops' inverted outputs.
module shs_top_patch (
  input  logic        hsel,
  input  logic        htrans_1,
  input  logic        hready,
  input  logic [2:0]  hsize,
  input  logic        hwrite,
  input  logic [11:0] haddr,
  input  logic [1:0]  state_n,
  input  logic        reset_synced_n,
  input  logic        running_n,
  input  logic [1:0]  rdata,
  output logic [1:0]  rdata_next
);

  logic accept;
  logic id_read;

  // The slave takes an ID read in IDLE or ERROR_LAST with its port open
  assign accept = hsel && htrans_1 && hready && !reset_synced_n && !running_n && state_n[1] == state_n[0];
  assign id_read = accept && hsize == 3'b010 && !hwrite && haddr == 12'd0;

  assign rdata_next[0] = rdata[0] && !id_read;
  assign rdata_next[1] = rdata[1] || id_read;

endmodule
