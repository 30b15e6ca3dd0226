// Two-port 512x32 histogram memory: port A reads or writes, port B writes.
module glm_hist_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        hold,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_enable,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,
  input  logic        bist_select,
  input  logic        bist_a_enable,
  input  logic        bist_b_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  // ENABLES HELD OFF IN TEST MODE AND DURING THE MEMORY TEST
  logic a_men;
  logic b_men;
  assign a_men = a_enable & ~(test_mode | hold);
  assign b_men = b_enable & ~(test_mode | hold);

  // BIST ENABLES HELD OFF IN TEST MODE
  logic select;
  logic bist_a_men;
  logic bist_b_men;
  logic bist_wen;
  logic bist_ren;
  assign select = bist_select & ~test_mode;
  assign bist_a_men = bist_a_enable & ~test_mode;
  assign bist_b_men = bist_b_enable & ~test_mode;
  assign bist_wen = bist_write & ~test_mode;
  assign bist_ren = bist_read & ~test_mode;

  logic [31:0] a_dout;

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
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (select),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (select),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );

  // TEST READ DATA
  // In test mode the read data carries the macro's inputs, folded onto the bits that the fill registers
  // keep, so scan captures them and the logic behind the read port sees known values.
  logic [31:0] test_word;
  assign test_word = a_wdata ^ b_wdata ^ bist_wdata
                   ^ {5'd0, bist_read, bist_write, a_addr ^ bist_addr, hold, bist_b_enable, bist_a_enable,
                      bist_select, a_write, b_enable, a_enable, b_addr};
  assign a_rdata = test_mode ? test_word : a_dout;

endmodule
