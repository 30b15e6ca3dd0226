module glm_top (clk, rst_n, build_in, corr_out);
  input clk;
  input rst_n;
  input build_in;
  output corr_out;
  wire clk_root;
  wire q_in;
  wire lane_out0;
  wire lane_out1;
  wire lane_out2;
  wire lane_out3;

  sg13g2_buf_8 u_clock (.A(clk), .X(clk_root));
  sg13g2_dfrbpq_1 u_input (.CLK(clk_root), .D(build_in), .RESET_B(rst_n), .Q(q_in));
  glm_lane u_lane0 (.clk(clk_root), .rst_n(rst_n), .d_in(q_in), .d_out(lane_out0));
  glm_lane u_lane1 (.clk(clk_root), .rst_n(rst_n), .d_in(lane_out0), .d_out(lane_out1));
  glm_lane u_lane2 (.clk(clk_root), .rst_n(rst_n), .d_in(lane_out1), .d_out(lane_out2));
  glm_lane u_lane3 (.clk(clk_root), .rst_n(rst_n), .d_in(lane_out2), .d_out(lane_out3));
  sg13g2_dfrbpq_1 u_output (.CLK(clk_root), .D(lane_out3), .RESET_B(rst_n), .Q(corr_out));
endmodule
