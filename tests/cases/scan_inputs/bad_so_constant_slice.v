module wpf_slice (clk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire \scan_in_buf[0] ;
 wire scan_en_n;
 wire scan_en_local;
 wire gated;
 wire q0;
 wire q1;
 wire scan_out_net_1;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(\scan_in_buf[0] ));
 INVx1_ASAP7_75t_R scan_en_invert_0 (.A(scan_en),
    .Y(scan_en_n));
 INVx2_ASAP7_75t_L scan_en_invert_1 (.A(scan_en_n),
    .Y(scan_en_local));
 NOR2x1_ASAP7_75t_R mode_gate (.A(test_mode),
    .B(data_in),
    .Y(gated));
 SDFHx1_ASAP7_75t_R chain0_flop (.CLK(clk),
    .D(gated),
    .SE(scan_en_local),
    .SI(\scan_in_buf[0] ),
    .QN(q0));
 SDFHx1_ASAP7_75t_R chain1_flop (.CLK(clk),
    .D(q0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q1));
 AND2x2_ASAP7_75t_R hold_gate (.A(q1),
    .B(1'b1),
    .Y(data_out));
 assign scan_out[0] = 1'b0;
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(q1),
    .Y(scan_out_net_1));
 assign scan_out[1] = scan_out_net_1;
endmodule
