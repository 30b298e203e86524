// ============================================================================
// pair_stuck.v : bad input, flop f1 never shifts
// ============================================================================

module scan_pair (clk, data, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input data;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire flipped;
 wire delayed;
 wire segment_1_out;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(data), .SE(1'b0), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
 AND2x2_ASAP7_75t_R end0 (.A(q2), .B(scan_en), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_SL f3 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 INVx1_ASAP7_75t_R flip (.A(q3), .Y(flipped));
 HB1xp67_ASAP7_75t_R delay (.A(flipped), .Y(delayed));
 SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(q3), .SE(scan_en), .SI(delayed), .QN(q4));
 BUFx2_ASAP7_75t_R end1 (.A(q4), .Y(segment_1_out));
 assign scan_out[1] = segment_1_out;
endmodule
