// Bad input of scripts/cell_classes.py: spare_buffer carries a name that no class rule places
module cell_classes_bad (clock,
    data_in,
    data_out);
 input clock;
 input data_in;
 output data_out;

 wire held;
 wire _1_;

 HB1xp67_ASAP7_75t_R hold1 (.A(data_in),
    .Y(held));
 SDFHx1_ASAP7_75t_R \data_q$_DFF_P_  (.CLK(clock),
    .D(held),
    .SE(1'b0),
    .SI(1'b0),
    .QN(_1_));
 BUFx2_ASAP7_75t_R spare_buffer (.A(_1_),
    .Y(data_out));
endmodule
