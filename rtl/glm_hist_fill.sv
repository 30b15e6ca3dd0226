// Joint histogram update with forwarding, ping-pong selection and power-up clear.
module glm_hist_fill
  import glm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        pixel_valid,
  input  logic [7:0]  pixel_ref,
  input  logic [4:0]  pixel_level,
  input  logic        tile_end,
  input  logic        abort,
  input  logic [12:0] min_count,
  input  logic [9:0]  max_spread,

  output logic        clear_done,

  output logic        scan_request,
  output logic        scan_request_sel,
  output logic        scan_request_good,
  output logic [12:0] scan_request_min_count,
  output logic [9:0]  scan_request_max_spread,

  input  logic        scan_sel,
  input  logic        scan_read_enable,
  input  logic [8:0]  scan_read_addr,
  input  logic        scan_write_enable,
  input  logic [8:0]  scan_write_addr,
  output logic [25:0] hist0_counts,
  output logic [25:0] hist1_counts,

  input  logic        bist_hold,
  input  logic        bist_select,
  input  logic        bist_a_enable,
  input  logic        bist_b_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_check_a,
  input  logic        bist_check_b,
  input  logic [31:0] bist_expected,
  output logic [1:0]  bist_mismatch
);

  // POWER-UP CLEAR
  logic       clearing;
  logic [7:0] clear_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255)
        clearing <= 1'b0;
    end
  end

  assign clear_done = ~clearing;

  // BIN ADDRESS
  logic        accept;
  logic        drop;
  logic [4:0]  level;

  assign accept = pixel_valid & ~clearing;
  assign drop = abort & ~clearing;
  assign level = 5'(({6'd0, pixel_ref} * 14'(CURVE_POINTS)) >> 8);

  // PING-PONG SELECT AND THRESHOLDS
  logic        fill_sel;
  logic        row_started;
  logic [12:0] min_count_kept [2];
  logic [9:0]  max_spread_kept [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_sel <= 1'b0;
      row_started <= 1'b0;
    end else if ((accept & tile_end) | drop) begin
      fill_sel <= ~fill_sel;
      row_started <= 1'b0;
    end else if (accept) begin
      row_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~row_started) begin
      min_count_kept[fill_sel] <= min_count;
      max_spread_kept[fill_sel] <= max_spread;
    end
  end

  // ADDRESS STAGE, DRIVES PORT A
  logic       address_valid;
  logic       address_last;
  logic       address_abort;
  logic       address_sel;
  logic [8:0] address_word;
  logic       address_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_last <= 1'b0;
      address_abort <= 1'b0;
    end else begin
      address_valid <= accept;
      address_last <= accept & tile_end;
      address_abort <= drop;
    end
  end

  always_ff @(posedge clk) begin
    address_sel <= fill_sel;
    address_word <= {level, pixel_level[4:1]};
    address_half <= pixel_level[0];
  end

  // READ STAGE, MACRO ACCESS
  logic       read_valid;
  logic       read_last;
  logic       read_abort;
  logic       read_sel;
  logic [8:0] read_word_addr;
  logic       read_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_abort <= 1'b0;
    end else begin
      read_valid <= address_valid;
      read_last <= address_last;
      read_abort <= address_abort;
    end
  end

  always_ff @(posedge clk) begin
    read_sel <= address_sel;
    read_word_addr <= address_word;
    read_half <= address_half;
  end

  // WRITE STAGE, DRIVES PORT B
  logic       write_valid;
  logic       write_last;
  logic       write_abort;
  logic       write_sel;
  logic [8:0] write_addr;
  logic       write_half;
  logic       forward_last;                 // take the word written at the previous edge
  logic       forward_prev;                 // take the word written one edge earlier
  logic       last_valid;
  logic       last_sel;
  logic [8:0] last_addr;
  logic [31:0] last_word;
  logic [31:0] prev_word;
  logic [31:0] new_word;
  logic [31:0] hist0_word;
  logic [31:0] hist1_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
      write_abort <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
      write_last <= read_last;
      write_abort <= read_abort;
      last_valid <= write_valid;
    end
  end

  // The match is resolved one cycle ahead so that the write path starts
  // at a flop select and not at an address compare.
  always_ff @(posedge clk) begin
    write_sel <= read_sel;
    write_addr <= read_word_addr;
    write_half <= read_half;
    forward_last <= write_valid & (write_sel == read_sel) & (write_addr == read_word_addr);
    forward_prev <= last_valid & (last_sel == read_sel) & (last_addr == read_word_addr);
    last_sel <= write_sel;
    last_addr <= write_addr;
    last_word <= new_word;
    prev_word <= last_word;
  end

  // INCREMENT
  logic [31:0] old_word;
  logic [15:0] old_count;
  logic [15:0] new_count;

  always_comb begin
    if (forward_last)
      old_word = last_word;
    else if (forward_prev)
      old_word = prev_word;
    else if (write_sel)
      old_word = hist1_word;
    else
      old_word = hist0_word;
  end

  assign old_count = write_half ? old_word[31:16] : old_word[15:0];
  assign new_count = old_count + 16'd1;
  assign new_word = write_half ? {new_count, old_word[15:0]} : {old_word[31:16], new_count};

  // SCAN REQUEST
  // Raised as the last write of the tile is driven, so the scan's first
  // read reaches the macro two edges after that write.
  assign scan_request = write_last | write_abort;
  assign scan_request_sel = write_sel;
  assign scan_request_good = write_last;
  assign scan_request_min_count = min_count_kept[write_sel];
  assign scan_request_max_spread = max_spread_kept[write_sel];

  // MACRO PORTS
  logic        fill_read0;
  logic        fill_read1;
  logic        fill_write0;
  logic        fill_write1;
  logic        a_enable0;
  logic        a_enable1;
  logic [8:0]  a_addr0;
  logic [8:0]  a_addr1;
  logic        b_enable0;
  logic        b_enable1;
  logic [8:0]  b_addr0;
  logic [8:0]  b_addr1;
  logic [31:0] b_data0;
  logic [31:0] b_data1;
  logic [31:0] hist0_rdata;
  logic [31:0] hist1_rdata;
  logic [31:0] hist0_b_rdata;
  logic [31:0] hist1_b_rdata;

  assign fill_read0 = address_valid & ~address_sel;
  assign fill_read1 = address_valid & address_sel;
  assign fill_write0 = write_valid & ~write_sel;
  assign fill_write1 = write_valid & write_sel;

  assign a_enable0 = clearing | fill_read0 | (scan_read_enable & ~scan_sel);
  assign a_enable1 = clearing | fill_read1 | (scan_read_enable & scan_sel);
  assign a_addr0 = clearing ? {1'b0, clear_addr} : (fill_read0 ? address_word : scan_read_addr);
  assign a_addr1 = clearing ? {1'b0, clear_addr} : (fill_read1 ? address_word : scan_read_addr);

  assign b_enable0 = clearing | fill_write0 | (scan_write_enable & ~scan_sel);
  assign b_enable1 = clearing | fill_write1 | (scan_write_enable & scan_sel);
  assign b_addr0 = clearing ? {1'b1, clear_addr} : (fill_write0 ? write_addr : scan_write_addr);
  assign b_addr1 = clearing ? {1'b1, clear_addr} : (fill_write1 ? write_addr : scan_write_addr);
  assign b_data0 = fill_write0 ? new_word : '0;
  assign b_data1 = fill_write1 ? new_word : '0;

  glm_hist_ram u_hist0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .hold          (bist_hold),
    .a_enable      (a_enable0),
    .a_write       (clearing),
    .a_addr        (a_addr0),
    .a_wdata       ('0),
    .a_rdata       (hist0_rdata),
    .b_enable      (b_enable0),
    .b_addr        (b_addr0),
    .b_wdata       (b_data0),
    .b_rdata       (hist0_b_rdata),
    .bist_select   (bist_select),
    .bist_a_enable (bist_a_enable),
    .bist_b_enable (bist_b_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata)
  );

  glm_hist_ram u_hist1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .hold          (bist_hold),
    .a_enable      (a_enable1),
    .a_write       (clearing),
    .a_addr        (a_addr1),
    .a_wdata       ('0),
    .a_rdata       (hist1_rdata),
    .b_enable      (b_enable1),
    .b_addr        (b_addr1),
    .b_wdata       (b_data1),
    .b_rdata       (hist1_b_rdata),
    .bist_select   (bist_select),
    .bist_a_enable (bist_a_enable),
    .bist_b_enable (bist_b_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata)
  );

  // READ DATA REGISTERS
  always_ff @(posedge clk) begin
    hist0_word <= hist0_rdata;
    hist1_word <= hist1_rdata;
  end

  // Counts never exceed 4096, so the scan takes 13 bits of each half.
  assign hist0_counts = {hist0_word[28:16], hist0_word[12:0]};
  assign hist1_counts = {hist1_word[28:16], hist1_word[12:0]};

  // MEMORY TEST CAPTURE AND COMPARE
  // Port A is checked in the read data registers. Port B gets registers of
  // its own on the raw read data, clocked only while a test runs. In test mode
  // they load zeros, so scan never captures the macro's unknown outputs. The
  // gate itself does not see test_mode, or the timer would stop the shift
  // clock there.
  logic        capture_clk;
  logic [31:0] hist0_b_word;
  logic [31:0] hist1_b_word;

  glm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (bist_hold),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    hist0_b_word <= hist0_b_rdata & {32{~test_mode}};
    hist1_b_word <= hist1_b_rdata & {32{~test_mode}};
  end

  assign bist_mismatch[0] = (bist_check_a & (hist0_word != bist_expected))
                          | (bist_check_b & (hist0_b_word != bist_expected));
  assign bist_mismatch[1] = (bist_check_a & (hist1_word != bist_expected))
                          | (bist_check_b & (hist1_b_word != bist_expected));

endmodule
