// Single-port 256x32 table memory.
module glm_lut_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // ENABLE HELD OFF IN TEST MODE
  logic men;
  assign men = enable & ~test_mode;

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
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // TEST READ DATA
  // In test mode the read data carries the macro's inputs, folded onto the 30 bits that the bank registers.
  logic [31:0] test_word;
  assign test_word = wdata ^ {2'd0, enable, write, 20'd0, addr};
  assign rdata = test_mode ? test_word : dout;

endmodule
