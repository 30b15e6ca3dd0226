// Three table memories with one write port and two selected reads a cycle.
module glm_lut_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_hold,
  input  logic        read_valid,
  input  logic [7:0]  read_addr,
  input  logic [1:0]  read_bank_upper,
  input  logic [1:0]  read_bank_lower,
  input  logic        read_right_half,
  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [7:0]  write_addr,
  input  logic [29:0] write_data,
  output logic [9:0]  upper_left,
  output logic [9:0]  upper_right,
  output logic [9:0]  lower_left,
  output logic [9:0]  lower_right,
  output logic        init_done,
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_check,
  input  logic [31:0] bist_expected,
  output logic [2:0]  bist_mismatch
);

  // ADDRESS REGISTER AND INIT COUNTER
  // The address register counts through the identity table after reset, so
  // the macro address needs only one mux.
  logic       init_active;
  logic [7:0] table_addr;
  logic [2:0] read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      table_addr <= 8'd0;
    end else if (init_active) begin
      init_active <= table_addr != 8'd255;
      table_addr <= table_addr + 8'd1;
    end else begin
      table_addr <= read_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 3'b000;
    end else begin
      for (int b = 0; b < 3; b++) begin
        read_enable[b] <= read_valid & (read_bank_upper == 2'(b) | read_bank_lower == 2'(b));
      end
    end
  end

  assign init_done = ~init_active;

  // SELECT PIPELINE
  // One-hot selects over bank and word half, aligned with the read data register.
  logic [5:0] select_upper_0;
  logic [5:0] select_lower_0;
  logic [5:0] select_upper_1;
  logic [5:0] select_lower_1;
  logic [5:0] select_upper_2;
  logic [5:0] select_lower_2;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      select_upper_0[2 * b] <= read_bank_upper == 2'(b) & ~read_right_half;
      select_upper_0[2 * b + 1] <= read_bank_upper == 2'(b) & read_right_half;
      select_lower_0[2 * b] <= read_bank_lower == 2'(b) & ~read_right_half;
      select_lower_0[2 * b + 1] <= read_bank_lower == 2'(b) & read_right_half;
    end
    select_upper_1 <= select_upper_0;
    select_lower_1 <= select_lower_0;
    select_upper_2 <= select_upper_1;
    select_lower_2 <= select_lower_1;
  end

  // WRITE MUX
  // A top write wins over a read of the same bank.
  logic [2:0]  write_here;
  logic [7:0]  macro_addr [3];
  logic [31:0] macro_wdata [3];
  logic [31:0] identity_word;

  assign identity_word = {2'b00, table_addr, 2'b00, table_addr, 2'b00, table_addr, 2'b00};

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      write_here[b] = write_valid & write_bank == 2'(b);
      macro_addr[b] = write_here[b] ? write_addr : table_addr;
      macro_wdata[b] = write_here[b] ? {2'b00, write_data} : identity_word;
    end
  end

  // MACROS
  logic [31:0] macro_rdata [3];

  glm_lut_ram u_lut0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .hold        (bist_hold),
    .enable      (init_active | write_here[0] | read_enable[0]),
    .write       (init_active | write_here[0]),
    .addr        (macro_addr[0]),
    .wdata       (macro_wdata[0]),
    .rdata       (macro_rdata[0]),
    .bist_select (bist_select),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  glm_lut_ram u_lut1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .hold        (bist_hold),
    .enable      (init_active | write_here[1] | read_enable[1]),
    .write       (init_active | write_here[1]),
    .addr        (macro_addr[1]),
    .wdata       (macro_wdata[1]),
    .rdata       (macro_rdata[1]),
    .bist_select (bist_select),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  glm_lut_ram u_lut2 (
    .clk         (clk),
    .test_mode   (test_mode),
    .hold        (bist_hold),
    .enable      (init_active | write_here[2] | read_enable[2]),
    .write       (init_active | write_here[2]),
    .addr        (macro_addr[2]),
    .wdata       (macro_wdata[2]),
    .rdata       (macro_rdata[2]),
    .bist_select (bist_select),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // READ DATA REGISTER
  // Bits 31:30 are read only by the memory test.
  logic [31:0] read_data [3];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      read_data[b] <= macro_rdata[b];
    end
  end

  // MEMORY TEST COMPARE
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bist_mismatch[b] = bist_check & (read_data[b] != bist_expected);
    end
  end

  // BANK AND COLUMN SELECT
  always_comb begin
    upper_left = '0;
    upper_right = '0;
    lower_left = '0;
    lower_right = '0;
    for (int b = 0; b < 3; b++) begin
      for (int h = 0; h < 2; h++) begin
        upper_left |= read_data[b][10 * h +: 10] & {10{select_upper_2[2 * b + h]}};
        upper_right |= read_data[b][10 * h + 10 +: 10] & {10{select_upper_2[2 * b + h]}};
        lower_left |= read_data[b][10 * h +: 10] & {10{select_lower_2[2 * b + h]}};
        lower_right |= read_data[b][10 * h + 10 +: 10] & {10{select_lower_2[2 * b + h]}};
      end
    end
  end

endmodule
