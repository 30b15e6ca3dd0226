// Single-port 256x32 table memory.
module glm_lut_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        hold,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  // ENABLE HELD OFF IN TEST MODE AND DURING THE MEMORY TEST
  logic men;
  assign men = enable & ~(test_mode | hold);

  // BIST ENABLES HELD OFF IN TEST MODE
  logic select;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  assign select = bist_select & ~test_mode;
  assign bist_men = bist_enable & ~test_mode;
  assign bist_wen = bist_write & ~test_mode;
  assign bist_ren = bist_read & ~test_mode;

  logic [31:0] dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (select),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

  // TEST READ DATA
  // In test mode the read data carries the macro's inputs, folded onto the bank registers.
  logic [31:0] test_word;
  assign test_word = wdata ^ bist_wdata
                   ^ {2'd0, enable, write, 7'd0, hold, bist_read, bist_write, bist_enable, bist_select,
                      bist_addr, addr};
  assign rdata = test_mode ? test_word : dout;

endmodule
