// Unit testbench of curve collection, slope division and table expansion.
`timescale 1ns / 1ps

module glm_lut_expand_tb;
  import glm_pkg::*;

  localparam int ROWS = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // DESIGN UNDER TEST
  logic [LANES-1:0]      crv_valid = '0;
  logic [4:0]            crv_index [LANES];
  logic [POINT_BITS-1:0] crv_point [LANES];
  logic                  tile_end = 1'b0;
  logic [7:0]            tile_row = '0;
  logic [1:0]            tile_bank = '0;
  logic [7:0]            read_row = 8'hFF;
  logic [7:0]            finished_row = 8'hFF;
  logic [POINT_BITS-1:0] head [LANES];
  logic [POINT_BITS-1:0] head_next [LANES];
  logic                  row_full;
  logic [7:0]            row_number;
  logic [1:0]            row_bank;
  logic                  rotate;
  logic [LANES-1:0]      advance;
  logic                  release_row;
  logic                  refused;
  logic                  expand_active;
  logic                  gated_clk;
  logic                  lut_valid;
  logic [1:0]            lut_bank;
  logic [7:0]            lut_addr;
  logic [29:0]           lut_data [LANES];
  logic                  window_error;

  glm_clock_gate u_gate (
    .clk         (clk),
    .enable      (expand_active),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  glm_curve_collect u_collect (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .crv_valid   (crv_valid),
    .crv_index   (crv_index),
    .crv_point   (crv_point),
    .tile_end    (tile_end),
    .tile_row    (tile_row),
    .tile_bank   (tile_bank),
    .rotate      (rotate),
    .advance     (advance),
    .release_row (release_row),
    .head        (head),
    .head_next   (head_next),
    .row_full    (row_full),
    .row_number  (row_number),
    .row_bank    (row_bank),
    .refused     (refused)
  );

  glm_lut_expand u_expand (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .head         (head),
    .head_next    (head_next),
    .row_full     (row_full),
    .row_number   (row_number),
    .row_bank     (row_bank),
    .rotate       (rotate),
    .advance      (advance),
    .release_row  (release_row),
    .read_row     (read_row),
    .finished_row (finished_row),
    .lut_valid    (lut_valid),
    .lut_bank     (lut_bank),
    .lut_addr     (lut_addr),
    .lut_data     (lut_data),
    .window_error (window_error),
    .active       (expand_active)
  );

  // REFERENCE EXPANSION
  typedef int curve_t [CURVE_POINTS];
  typedef int table_t [256];

  function automatic table_t expand(input curve_t curve);
    table_t result;
    int slopes [CURVE_POINTS];
    for (int r = 0; r < CURVE_POINTS - 1; r++) begin
      slopes[r] = (4096 * (level_centre(r + 1) - level_centre(r))) / (curve[r + 1] - curve[r]);
    end
    for (int v = 0; v < 256; v++) begin
      int x;
      int y;
      x = 4 * v;
      if (x < curve[0]) begin
        y = level_centre(0) - (curve[0] - x);
      end else if (x >= curve[CURVE_POINTS - 1]) begin
        y = level_centre(CURVE_POINTS - 1) + (x - curve[CURVE_POINTS - 1]);
      end else begin
        int r;
        r = 0;
        while (curve[r + 1] <= x) begin
          r++;
        end
        y = level_centre(r) + (((x - curve[r]) * slopes[r]) >>> 12);
      end
      result[v] = y < 0 ? 0 : (y > 1023 ? 1023 : y);
    end
    return result;
  endfunction

  // A fitted curve: centre plus an offset, clamped, with the minimum step.
  function automatic curve_t random_curve(input int kind);
    curve_t curve;
    int offset;
    offset = $urandom_range(0, 400) - 200;
    for (int r = 0; r < CURVE_POINTS; r++) begin
      int c;
      if (kind == 0) begin
        c = level_centre(r);
      end else if (kind == 1) begin
        c = 1023;
      end else if (kind == 2) begin
        c = 0;
      end else begin
        offset = offset + $urandom_range(0, 60) - 30;
        c = level_centre(r) + offset;
      end
      c = c < 0 ? 0 : (c > 1023 ? 1023 : c);
      if (r > 0 && c < curve[r - 1] + MIN_STEP) begin
        c = curve[r - 1] + MIN_STEP;
      end
      curve[r] = c;
    end
    return curve;
  endfunction

  // CHECK OF TABLE WORDS
  table_t columns [LANES];
  int     words = 0;
  int     errors = 0;
  int     curve_cycle = 0;
  int     slowest = 0;
  int     cycle = 0;
  int     expected_bank = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (lut_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [29:0] want;
        int left;
        int right;
        left = lane == 0 ? 0 : lane - 1;
        right = lane == LANES - 1 ? lane : lane + 1;
        want = {10'(columns[right][lut_addr]), 10'(columns[lane][lut_addr]), 10'(columns[left][lut_addr])};
        if (lut_data[lane] !== want) begin
          if (errors < 20) begin
            $display("ERROR lane %0d address %0d: %h, expected %h", lane, lut_addr, lut_data[lane], want);
          end
          errors++;
        end
      end
      if (lut_addr != 8'(words % 256)) begin
        $display("ERROR address %0d after %0d words", lut_addr, words);
        errors++;
      end
      if (int'(lut_bank) != expected_bank) begin
        $display("ERROR bank %0d, expected %0d", lut_bank, expected_bank);
        errors++;
      end
      words++;
      if (words % 256 == 0 && cycle - curve_cycle > slowest) begin
        slowest = cycle - curve_cycle;
      end
    end
  end

  // STICKY FLAGS
  bit refused_seen = 1'b0;
  bit window_seen = 1'b0;

  always @(negedge clk) begin
    if (refused) begin
      refused_seen = 1'b1;
    end
    if (window_error) begin
      window_seen = 1'b1;
    end
  end

  // STIMULUS
  task automatic send_curves(input curve_t curves [LANES]);
    curve_cycle = cycle;
    for (int r = 0; r < CURVE_POINTS; r++) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        crv_valid[lane] = 1'b1;
        crv_index[lane] = 5'(r);
        crv_point[lane] = POINT_BITS'(curves[lane][r]);
      end
    end
    @(negedge clk);
    crv_valid = '0;
  endtask

  task automatic end_tile(input int g);
    @(negedge clk);
    tile_end = 1'b1;
    tile_row = 8'(g);
    tile_bank = 2'(g % 3);
    @(negedge clk);
    tile_end = 1'b0;
  endtask

  initial begin
    curve_t curves [LANES];
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // NORMAL ROWS
    for (int g = 0; g < ROWS; g++) begin
      finished_row = 8'(g - 3);
      read_row = 8'(g - 1);
      end_tile(g);
      repeat (20) @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        curves[lane] = random_curve(g < 3 ? g : 3);
        columns[lane] = expand(curves[lane]);
      end
      expected_bank = g % 3;
      send_curves(curves);
      wait (words == 256 * (g + 1));
      repeat (10) @(negedge clk);
    end
    if (window_seen || refused_seen) begin
      $display("ERROR: error flag in normal rows");
      errors++;
    end

    // WAIT FOR THE WINDOW
    // Table ROWS waits until table ROWS - 3 is finished.
    finished_row = 8'(ROWS - 5);
    read_row = 8'(ROWS - 2);
    end_tile(ROWS);
    for (int lane = 0; lane < LANES; lane++) begin
      curves[lane] = random_curve(3);
      columns[lane] = expand(curves[lane]);
    end
    expected_bank = ROWS % 3;
    send_curves(curves);
    repeat (400) @(negedge clk);
    if (words != 256 * ROWS) begin
      $display("ERROR: table written before its window");
      errors++;
    end

    // A SECOND SET FINDS THE BUFFER FULL
    end_tile(ROWS + 1);
    send_curves(curves);
    if (!refused_seen) begin
      $display("ERROR: full curve buffer not flagged");
      errors++;
    end
    finished_row = 8'(ROWS - 3);
    wait (words == 256 * (ROWS + 1));
    repeat (300) @(negedge clk);
    if (words != 256 * (ROWS + 1)) begin
      $display("ERROR: refused set was written");
      errors++;
    end

    // REFUSED TABLE
    // Table ROWS + 2 arrives after the apply stream started reading it.
    end_tile(ROWS + 2);
    read_row = 8'(ROWS + 2);
    finished_row = 8'(ROWS);
    send_curves(curves);
    repeat (400) @(negedge clk);
    if (words != 256 * (ROWS + 1)) begin
      $display("ERROR: late table was written");
      errors++;
    end
    if (!window_seen) begin
      $display("ERROR: late table not flagged");
      errors++;
    end

    $display("%0d table words, %0d cycles from first curve point to last word at most", words, slowest);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
