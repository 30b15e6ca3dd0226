// Small full-scan circuit that the stuck-at test generator is checked on.
module atpg_small (clk, rst_n, scan_en, test_mode, scan_in, scan_out, data_in, data_out);

  input        clk;
  input        rst_n;
  input        scan_en;
  input        test_mode;
  input  [1:0] scan_in;
  output [1:0] scan_out;
  input        data_in;
  output       data_out;

  wire clk_buf, clk_n, gclk;
  wire tie_hi, tie_lo, rst_sync_n, se_buf;
  wire q0, q1, q1_n, q3;
  wire d0, d1, d2, d3;
  wire q0_n, bc, cons_n;
  wire gate_en, mux_out, debug, debug_gated;
  wire xbox_a, xbox_y;

  // CLOCK, RESET AND SCAN ENABLE
  sg13g2_buf_1    u_clk_buf  (.A(clk), .X(clk_buf));
  sg13g2_inv_1    u_clk_inv  (.A(clk), .Y(clk_n));
  sg13g2_slgcp_1  u_clk_gate (.CLK(clk_buf), .GATE(gate_en), .SCE(se_buf), .GCLK(gclk));
  sg13g2_tiehi    u_tie_hi   (.L_HI(tie_hi));
  sg13g2_dfrbpq_1 u_rst_sync (.CLK(clk_n), .D(tie_hi), .RESET_B(rst_n), .Q(rst_sync_n));
  sg13g2_buf_1    u_se_buf   (.A(scan_en), .X(se_buf));

  // SCAN CHAIN 0
  sg13g2_sdfrbpq_1 u_scan0 (.CLK(clk_buf), .D(d0), .SCD(scan_in[0]), .SCE(se_buf),
                            .RESET_B(rst_sync_n), .Q(q0));
  sg13g2_sdfrbpq_1 u_scan1 (.CLK(clk_buf), .D(d1), .SCD(q0), .SCE(se_buf),
                            .RESET_B(rst_sync_n), .Q(q1));
  sg13g2_inv_1     u_chain_inv (.A(q1), .Y(q1_n));
  sg13g2_sdfrbpq_1 u_scan2 (.CLK(clk_buf), .D(d2), .SCD(q1_n), .SCE(se_buf),
                            .RESET_B(rst_sync_n), .Q(scan_out[0]));

  // SCAN CHAIN 1
  sg13g2_sdfrbpq_1 u_scan3 (.CLK(clk_buf), .D(d3), .SCD(scan_in[1]), .SCE(se_buf),
                            .RESET_B(rst_sync_n), .Q(q3));
  sg13g2_sdfrbpq_1 u_scan4 (.CLK(gclk), .D(cons_n), .SCD(q3), .SCE(se_buf),
                            .RESET_B(rst_sync_n), .Q(scan_out[1]));

  // SELECT TERM
  // The q1 & q3 product is the consensus of the other two terms, which makes its faults redundant.
  sg13g2_inv_1    u_inv_a  (.A(q0), .Y(q0_n));
  sg13g2_and2_1   u_and_bc (.A(q1), .B(q3), .X(bc));
  sg13g2_a221oi_1 u_cons   (.A1(q0), .A2(q1), .B1(q0_n), .B2(q3), .C1(bc), .Y(cons_n));
  sg13g2_tielo    u_tie_lo (.L_LO(tie_lo));
  sg13g2_nand2b_1 u_d0     (.A_N(tie_lo), .B(cons_n), .Y(d0));

  // ENABLE TERM
  sg13g2_a21oi_1  u_enable (.A1(scan_out[0]), .A2(q3), .B1(q0), .Y(gate_en));
  sg13g2_mux2_1   u_mux    (.A0(gate_en), .A1(scan_out[1]), .S(data_in), .X(mux_out));
  sg13g2_o21ai_1  u_d3     (.A1(scan_out[1]), .A2(gate_en), .B1(q1), .Y(d3));

  // DEBUG TERM
  // The debug term is forced low while test_mode is high.
  sg13g2_xor2_1   u_debug_xor (.A(q1), .B(scan_out[1]), .X(debug));
  sg13g2_nor2_1   u_debug_nor (.A(test_mode), .B(debug), .Y(debug_gated));
  sg13g2_or2_1    u_d1        (.A(mux_out), .B(debug_gated), .X(d1));

  // BLACK BOX
  sg13g2_xnor2_1  u_xbox_in (.A(q0), .B(q3), .Y(xbox_a));
  atpg_xbox       u_xbox    (.A(xbox_a), .Y(xbox_y));
  sg13g2_a22oi_1  u_xmask   (.A1(xbox_y), .A2(q1), .B1(scan_out[0]), .B2(scan_out[1]), .Y(d2));
  sg13g2_buf_1    u_data_out (.A(d2), .X(data_out));

endmodule
