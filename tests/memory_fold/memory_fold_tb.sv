// Test read data of the memory wrappers, against the fold that the specification gives.
`timescale 1ns / 1ps

module memory_fold_tb;

  logic clk = 1'b0;
  logic test_mode = 1'b0;
  logic hold = 1'b0;
  int errors = 0;
  int checks = 0;
  bit corrupt = 1'b0;

  always #5 clk = ~clk;

  // HISTOGRAM WRAPPER
  logic        a_enable = 1'b0;
  logic        a_write = 1'b0;
  logic [8:0]  a_addr = '0;
  logic [31:0] a_wdata = '0;
  logic [31:0] a_rdata;
  logic        b_enable = 1'b0;
  logic [8:0]  b_addr = '0;
  logic [31:0] b_wdata = '0;
  logic [31:0] b_rdata;
  logic        hist_bist_select = 1'b0;
  logic        bist_a_enable = 1'b0;
  logic        bist_b_enable = 1'b0;
  logic        hist_bist_write = 1'b0;
  logic        hist_bist_read = 1'b0;
  logic [8:0]  hist_bist_addr = '0;
  logic [31:0] hist_bist_wdata = '0;

  glm_hist_ram u_hist (
    .clk           (clk),
    .test_mode     (test_mode),
    .hold          (hold),
    .a_enable      (a_enable),
    .a_write       (a_write),
    .a_addr        (a_addr),
    .a_wdata       (a_wdata),
    .a_rdata       (a_rdata),
    .b_enable      (b_enable),
    .b_addr        (b_addr),
    .b_wdata       (b_wdata),
    .b_rdata       (b_rdata),
    .bist_select   (hist_bist_select),
    .bist_a_enable (bist_a_enable),
    .bist_b_enable (bist_b_enable),
    .bist_write    (hist_bist_write),
    .bist_read     (hist_bist_read),
    .bist_addr     (hist_bist_addr),
    .bist_wdata    (hist_bist_wdata)
  );

  // TABLE WRAPPER
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic [31:0] rdata;
  logic        bist_select = 1'b0;
  logic        bist_enable = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;

  glm_lut_ram u_lut (
    .clk         (clk),
    .test_mode   (test_mode),
    .hold        (hold),
    .enable      (enable),
    .write       (write),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata),
    .bist_select (bist_select),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // EXPECTED FOLDS
  function automatic logic [31:0] hist_fold();
    logic [31:0] word;
    word = a_wdata ^ b_wdata ^ hist_bist_wdata;
    word[8:0] ^= b_addr;
    word[9] ^= a_enable;
    word[10] ^= b_enable;
    word[11] ^= a_write;
    word[12] ^= hist_bist_select;
    word[13] ^= bist_a_enable;
    word[14] ^= bist_b_enable;
    word[15] ^= hold;
    word[24:16] ^= a_addr ^ hist_bist_addr;
    word[25] ^= hist_bist_write;
    word[26] ^= hist_bist_read;
    return word;
  endfunction

  function automatic logic [31:0] table_fold();
    logic [31:0] word;
    word = wdata ^ bist_wdata;
    word[7:0] ^= addr;
    word[15:8] ^= bist_addr;
    word[16] ^= bist_select;
    word[17] ^= bist_enable;
    word[18] ^= bist_write;
    word[19] ^= bist_read;
    word[20] ^= hold;
    word[28] ^= write;
    word[29] ^= enable;
    return word;
  endfunction

  task automatic expect_word(string name, logic [31:0] got, logic [31:0] want);
    checks++;
    if (corrupt && checks == 3) want[5] = ~want[5];
    if (got !== want) begin
      errors++;
      $display("MISMATCH %s: got %h, expected %h", name, got, want);
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("corrupt=%d", corrupt));
    repeat (2) @(posedge clk);

    // Functional mode: what port B writes, port A reads back, and the table keeps its word.
    @(negedge clk);
    b_enable = 1'b1; b_addr = 9'h0A3; b_wdata = 32'h1234_5678;
    enable = 1'b1; write = 1'b1; addr = 8'h3C; wdata = 32'h0BAD_F00D;
    @(negedge clk);
    b_enable = 1'b0;
    write = 1'b0;
    a_enable = 1'b1; a_write = 1'b0; a_addr = 9'h0A3;
    @(negedge clk);
    a_enable = 1'b0;
    enable = 1'b0;
    expect_word("histogram read in func", a_rdata, 32'h1234_5678);
    expect_word("table read in func", rdata, 32'h0BAD_F00D);

    // Test mode: the clearing and initialization cases of the design review.
    test_mode = 1'b1;
    a_enable = 1'b1; a_write = 1'b1; a_addr = 9'h005; a_wdata = '0;
    b_enable = 1'b1; b_addr = 9'h105; b_wdata = '0;
    enable = 1'b1; write = 1'b1; addr = 8'h01; wdata = 32'h0040_1004;
    #1;
    expect_word("histogram clearing", a_rdata, 32'h0005_0F05);
    expect_word("table initialization", rdata, 32'h3040_1005);

    // Test mode: random inputs against the fold.
    for (int step = 0; step < 2000; step++) begin
      @(negedge clk);
      {a_enable, a_write, b_enable} = 3'($urandom);
      a_addr = 9'($urandom);
      b_addr = 9'($urandom);
      a_wdata = $urandom;
      b_wdata = $urandom;
      {hist_bist_select, bist_a_enable, bist_b_enable, hist_bist_write, hist_bist_read} = 5'($urandom);
      hist_bist_addr = 9'($urandom);
      hist_bist_wdata = $urandom;
      {enable, write} = 2'($urandom);
      addr = 8'($urandom);
      wdata = $urandom;
      {bist_select, bist_enable, bist_write, bist_read} = 4'($urandom);
      bist_addr = 8'($urandom);
      bist_wdata = $urandom;
      hold = 1'($urandom);
      #1;
      expect_word("histogram fold", a_rdata, hist_fold());
      expect_word("table fold", rdata, table_fold());
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
