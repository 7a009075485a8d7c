// Hand-made frozen netlist for the ECO check tests: ten standard cells, two registers, one SRAM
module eco_small (clock,
    scan_en,
    scan_in,
    data_in,
    data_out);
 input clock;
 input scan_en;
 input scan_in;
 input [1:0] data_in;
 output data_out;

 wire a;
 wire b;
 wire c;
 wire \q[0] ;
 wire \q[1] ;
 wire clock_buffered;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clock),
    .Y(clock_buffered));
 NAND2xp5_ASAP7_75t_R u_logic_nand (.A(data_in[0]),
    .B(data_in[1]),
    .Y(a));
 INVx1_ASAP7_75t_R u_logic_inv (.A(a),
    .Y(b));
 AO21x1_ASAP7_75t_SL u_logic_ao (.A1(a),
    .A2(b),
    .B(\q[1] ),
    .Y(c));
 SDFHx1_ASAP7_75t_R \state_reg[0]$_DFF_P_  (.CLK(clock_buffered),
    .D(c),
    .QN(\q[0] ),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \state_reg[1]$_DFF_P_  (.CLK(clock_buffered),
    .D(b),
    .QN(\q[1] ),
    .SE(scan_en),
    .SI(\q[0] ));
 BUFx2_ASAP7_75t_R output_buffer (.A(\q[1] ),
    .Y(data_out));
 HB1xp67_ASAP7_75t_R hold_buffer (.A(a));
 TIELOx1_ASAP7_75t_R tie_low ();
 XOR2xp5_ASAP7_75t_L u_logic_xor (.A(a),
    .B(c));
 fakeram7_64x256 \u_raw.u_ram  (.rd_out({\q[1] ,
    \q[0] }),
    .clk(clock_buffered),
    .addr_in({data_in[1],
    data_in[0]}));
 assign data_unused = a;
endmodule
