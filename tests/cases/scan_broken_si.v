// Two short chains: the scan input of a_2 is cut from a_1, and one inverter
// stands between b_2 and b_3
module ksb (clk, reg_clk, rst_n, reg_rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input reg_clk;
  input rst_n;
  input reg_rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire scan_enable;
  wire a_1_q;
  wire a_2_q;
  wire a_3_q;
  wire b_1_q;
  wire b_2_q;
  wire b_2_q_inverted;

  BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_enable));
  SDFHx1_ASAP7_75t_R a_1 (.CLK(clk), .D(rst_n), .SE(scan_enable), .SI(scan_in[0]), .QN(a_1_q));
  SDFHx1_ASAP7_75t_R a_2 (.CLK(clk), .D(a_1_q), .SE(scan_enable), .SI(1'b0), .QN(a_2_q));
  SDFHx1_ASAP7_75t_R a_3 (.CLK(clk), .D(a_2_q), .SE(scan_enable), .SI(a_2_q), .QN(a_3_q));
  SDFHx1_ASAP7_75t_R a_4 (.CLK(clk), .D(a_3_q), .SE(scan_enable), .SI(a_3_q), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R b_1 (.CLK(reg_clk), .D(reg_rst_n), .SE(scan_enable), .SI(scan_in[1]), .QN(b_1_q));
  SDFHx1_ASAP7_75t_R b_2 (.CLK(reg_clk), .D(b_1_q), .SE(scan_enable), .SI(b_1_q), .QN(b_2_q));
  INVx1_ASAP7_75t_R b_link (.A(b_2_q), .Y(b_2_q_inverted));
  SDFHx1_ASAP7_75t_R b_3 (.CLK(reg_clk), .D(b_2_q), .SE(scan_enable), .SI(b_2_q_inverted), .QN(scan_out[1]));
endmodule
