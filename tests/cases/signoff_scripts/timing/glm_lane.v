module glm_lane (clk, rst_n, d_in, d_out);
  input clk;
  input rst_n;
  input d_in;
  output d_out;
  wire clk_local;
  wire q_first;
  wire q_mid;
  wire q_late;
  wire q_hold;

  sg13g2_buf_8 u_clock (.A(clk), .X(clk_local));
  sg13g2_dfrbpq_1 u_first (.CLK(clk_local), .D(d_in), .RESET_B(rst_n), .Q(q_first));
  sg13g2_buf_1 u_path (.A(q_first), .X(q_mid));
  sg13g2_buf_1 u_path2 (.A(q_mid), .X(q_late));
  sg13g2_dfrbpq_1 u_last (.CLK(clk_local), .D(q_late), .RESET_B(rst_n), .Q(d_out));
  sg13g2_dlygate4sd3_1 u_hold (.A(q_first), .X(q_hold));
  RM_IHPSG13_1P_256x32_c2_bm_bist u_memory (.A_CLK(clk_local), .A_MEN(q_hold), .A_WEN(q_hold), .A_REN(q_hold));
endmodule
