// Two-port 512x32 histogram memory: port A reads or writes, port B writes.
module glm_hist_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_enable,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata
);

  // ENABLES HELD OFF IN TEST MODE
  logic a_men;
  logic b_men;
  assign a_men = a_enable & ~test_mode;
  assign b_men = b_enable & ~test_mode;

  logic [31:0] a_dout;
  logic [31:0] b_unused;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_unused),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // TEST READ DATA
  // In test mode the read data carries the macro's inputs, folded onto the bits that the fill registers
  // keep, so scan captures them and the logic behind the read port sees known values.
  logic [31:0] test_word;
  assign test_word = a_wdata ^ b_wdata ^ {7'd0, a_addr, 4'd0, a_write, b_enable, a_enable, b_addr};
  assign a_rdata = test_mode ? test_word : a_dout;

endmodule
