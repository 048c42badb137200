module wpf_top (clk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [3:0] data_in;
 output [3:0] data_out;
 input [10:0] scan_in;
 output [10:0] scan_out;

 wire \scan_in_0_buf ;
 wire scan_in_1_buf;
 wire [7:0] slice_scan_out;
 wire scan_en_west;
 wire scan_en_east_n;
 wire scan_en_east;
 wire top_scan_en;
 wire chain8_in;
 wire chain9_n;
 wire chain9_in;
 wire q8;
 wire q9;
 wire q10;
 wire scan_out_slice_3;
 wire q9_n;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(\scan_in_0_buf ));
 HB1xp67_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]),
    .Y(scan_in_1_buf));
 BUFx4_ASAP7_75t_R scan_en_buffer_west (.A(scan_en),
    .Y(scan_en_west));
 INVx2_ASAP7_75t_R scan_en_invert_0 (.A(scan_en),
    .Y(scan_en_east_n));
 INVx2_ASAP7_75t_R scan_en_invert_1 (.A(scan_en_east_n),
    .Y(scan_en_east));
 wpf_slice u_slice0 (.clk(clk),
    .scan_en(scan_en_west),
    .test_mode(test_mode),
    .data_in(data_in[0]),
    .data_out(data_out[0]),
    .scan_in({scan_in_1_buf,
    \scan_in_0_buf }),
    .scan_out(slice_scan_out[1:0]));
 wpf_slice u_slice1 (.clk(clk),
    .scan_en(scan_en_west),
    .test_mode(test_mode),
    .data_in(data_in[1]),
    .data_out(data_out[1]),
    .scan_in(scan_in[3:2]),
    .scan_out({scan_out_slice_3,
    slice_scan_out[2]}));
 wpf_slice u_slice2 (.clk(clk),
    .scan_en(scan_en_east),
    .test_mode(test_mode),
    .data_in(data_in[2]),
    .data_out(data_out[2]),
    .scan_in({scan_in[5],
    scan_in[4]}),
    .scan_out({slice_scan_out[5],
    slice_scan_out[4]}));
 wpf_slice u_slice3 (.clk(clk),
    .scan_en(scan_en_east),
    .test_mode(test_mode),
    .data_in(data_in[3]),
    .data_out(data_out[3]),
    .scan_in(scan_in[7:6]),
    .scan_out(slice_scan_out[7:6]));
 HB1xp67_ASAP7_75t_R scan_out_buffer_3 (.A(scan_out_slice_3),
    .Y(slice_scan_out[3]));
 assign scan_out[7:0] = slice_scan_out;

 BUFx2_ASAP7_75t_R scan_in_buffer_8 (.A(scan_in[8]),
    .Y(chain8_in));
 INVx1_ASAP7_75t_R scan_in_invert_9a (.A(scan_in[9]),
    .Y(chain9_n));
 INVx1_ASAP7_75t_R scan_in_invert_9b (.A(chain9_n),
    .Y(chain9_in));
 BUFx2_ASAP7_75t_R scan_en_buffer_top (.A(scan_en),
    .Y(top_scan_en));
 SDFHx1_ASAP7_75t_R chain8_flop (.CLK(clk),
    .D(q9),
    .SE(top_scan_en),
    .SI(chain8_in),
    .QN(q8));
 SDFLx1_ASAP7_75t_R chain9_flop (.CLK(clk),
    .D(q8),
    .SE(top_scan_en),
    .SI(chain9_in),
    .QN(q9));
 SDFHx1_ASAP7_75t_R chain10_flop (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[10]),
    .QN(q10));
 INVx1_ASAP7_75t_R scan_out_invert_9 (.A(q9),
    .Y(q9_n));
 assign scan_out[8] = q8,
    scan_out[9] = q9_n;
 assign scan_out[10] = q10;
endmodule
