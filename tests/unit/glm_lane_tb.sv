module glm_lane_tb;
  import glm_pkg::*;

  localparam int N = CURVE_POINTS;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bld_valid = 1'b0;
  logic [7:0]  bld_ref = '0;
  logic [7:0]  bld_test = '0;
  logic        bld_tile_end = 1'b0;
  logic        bld_abort = 1'b0;
  logic [12:0] bld_min_count = 13'd16;
  logic [9:0]  bld_max_spread = 10'd320;
  logic        crv_valid;
  logic [4:0]  crv_index;
  logic [10:0] crv_point;
  logic        cor_valid;
  logic [9:0]  cor_pixel;
  logic        cfg_ready;
  logic [3:0]  scan_out;

  always #4 clk = ~clk;

  glm_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bld_valid      (bld_valid),
    .bld_ref        (bld_ref),
    .bld_test       (bld_test),
    .bld_tile_end   (bld_tile_end),
    .bld_abort      (bld_abort),
    .bld_min_count  (bld_min_count),
    .bld_max_spread (bld_max_spread),
    .app_valid      (1'b0),
    .app_pixel      (8'd0),
    .app_x          (6'd0),
    .app_y          (6'd0),
    .app_bank_hi    (2'd0),
    .app_bank_lo    (2'd0),
    .app_bypass     (1'b0),
    .lut_valid      (1'b0),
    .lut_bank       (2'd0),
    .lut_addr       (8'd0),
    .lut_data       (30'd0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .crv_valid      (crv_valid),
    .crv_index      (crv_index),
    .crv_point      (crv_point),
    .cor_valid      (cor_valid),
    .cor_pixel      (cor_pixel),
    .cfg_ready      (cfg_ready),
    .scan_out       (scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // REFERENCE CURVE
  function automatic int centre(input int r);
    return (1024 * r + 512) / N - 2;
  endfunction

  function automatic int reciprocal(input int k);
    return (65536 + k / 2) / k;
  endfunction

  int tiles_without_level = 0;
  int tiles_with_one_level = 0;
  int interior_gaps = 0;
  int edge_fills = 0;
  int latency_low = 1 << 30;
  int latency_high = 0;

  typedef int curve_t [N];
  typedef int hist_t [N][32];

  function automatic curve_t reference_curve(input hist_t h, input int min_count, input int max_spread);
    curve_t m;
    int     d [N];
    bit     ok [N];
    int     p [3];
    int     e;
    int     c;
    int     a;
    int     b;
    for (int r = 0; r < N; r++) begin
      int n;
      n = 0;
      for (int t = 0; t < 32; t++)
        n += h[r][t];
      ok[r] = 1'b0;
      d[r] = 0;
      if (n > 0) begin
        for (int q = 1; q <= 3; q++) begin
          int target;
          int cum;
          target = (n * q) >> 2;
          cum = 0;
          for (int t = 0; t < 32; t++) begin
            if (cum + h[r][t] > target) begin
              p[q-1] = 32 * t - 2 + (32 * (target - cum)) / h[r][t];
              break;
            end
            cum += h[r][t];
          end
        end
        ok[r] = (n >= min_count) && (p[2] - p[0] <= max_spread);
        if (ok[r])
          d[r] = p[1] - centre(r);
      end
    end

    // FILL
    begin
      int valid_count;
      valid_count = 0;
      for (int r = 0; r < N; r++)
        valid_count += int'(ok[r]);
      if (valid_count == 0)
        tiles_without_level++;
      if (valid_count == 1)
        tiles_with_one_level++;
    end
    for (int r = 0; r < N; r++) begin
      if (!ok[r]) begin
        a = -1;
        b = -1;
        for (int j = r - 1; j >= 0; j--)
          if (ok[j] && a < 0)
            a = j;
        for (int j = r + 1; j < N; j++)
          if (ok[j] && b < 0)
            b = j;
        if (a >= 0 && b >= 0) begin
          longint product;
          product = longint'(d[b] - d[a]) * longint'(r - a) * longint'(reciprocal(b - a));
          d[r] = d[a] + int'((product + 32768) >>> 16);
          interior_gaps++;
        end else if (a >= 0) begin
          d[r] = d[a];
          edge_fills++;
        end else if (b >= 0) begin
          d[r] = d[b];
          edge_fills++;
        end
      end
    end

    // SMOOTH, CLAMP, LIMIT
    for (int r = 0; r < N; r++) begin
      int left;
      int right;
      left = (r == 0) ? d[0] : d[r-1];
      right = (r == N - 1) ? d[N-1] : d[r+1];
      e = (left + 2 * d[r] + right + 2) >>> 2;
      c = centre(r) + e;
      if (c < 0)
        c = 0;
      if (c > 1023)
        c = 1023;
      if (r == 0 || c > m[r-1] + 256 / N)
        m[r] = c;
      else
        m[r] = m[r-1] + 256 / N;
    end
    return m;
  endfunction

  // CURVE CHECK
  curve_t expected [$];
  longint tile_end_cycle [$];
  int     curves_seen = 0;

  always @(posedge clk) begin
    static int position = 0;
    static longint first_cycle = 0;
    if (!rst_n) begin
      position = 0;
    end else if (crv_valid) begin
      curve_t want;
      if (expected.size() == 0) begin
        $display("ERROR: curve point %0d without an expected curve", crv_index);
        errors++;
      end else begin
        want = expected[0];
        if (crv_index != 5'(position)) begin
          $display("ERROR: curve index %0d, expected %0d", crv_index, position);
          errors++;
        end
        if (position == 0)
          first_cycle = cycle;
        if (int'(crv_point) != want[position]) begin
          $display("ERROR: curve %0d point %0d is %0d, expected %0d", curves_seen, position, crv_point, want[position]);
          errors++;
        end
        position++;
        if (position == N) begin
          if (first_cycle - tile_end_cycle[0] < 300 || cycle - tile_end_cycle[0] > 1200) begin
            $display("ERROR: curve %0d from %0d to %0d cycles after its last pixel", curves_seen,
                     first_cycle - tile_end_cycle[0], cycle - tile_end_cycle[0]);
            errors++;
          end
          if (first_cycle - tile_end_cycle[0] < latency_low)
            latency_low = int'(first_cycle - tile_end_cycle[0]);
          if (cycle - tile_end_cycle[0] > latency_high)
            latency_high = int'(cycle - tile_end_cycle[0]);
          void'(expected.pop_front());
          void'(tile_end_cycle.pop_front());
          position = 0;
          curves_seen++;
        end
      end
    end else if (position != 0) begin
      $display("ERROR: curve broken after %0d points", position);
      errors++;
      position = 0;
    end
  end

  // COLLISION MONITOR
  // A port A read that meets a port B write of the same word must never
  // reach the increment, so the write stage has to forward for it.
  logic [1:0] collided [2];
  int         collisions = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic hit;
      hit = (k == 0) ? (dut.u_fill.a_enable0 & ~dut.u_fill.clearing & dut.u_fill.b_enable0 & (dut.u_fill.a_addr0 == dut.u_fill.b_addr0))
                     : (dut.u_fill.a_enable1 & ~dut.u_fill.clearing & dut.u_fill.b_enable1 & (dut.u_fill.a_addr1 == dut.u_fill.b_addr1));
      collided[k] <= {collided[k][0], hit};
      collisions += int'(hit);
    end
  end

  always @(negedge clk) begin
    if (dut.u_fill.write_valid & ~dut.u_fill.forward_last & ~dut.u_fill.forward_prev & collided[dut.u_fill.write_sel][1]) begin
      $display("ERROR: cycle %0d increments a word read during its own write", cycle);
      errors++;
    end
  end

  // INPUT MONITOR
  hist_t  hist;
  int     tile_min_count;
  int     tile_max_spread;
  bit     tile_started = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      expected.delete();
      tile_end_cycle.delete();
      tile_started = 1'b0;
      foreach (hist[r, t])
        hist[r][t] = 0;
    end
    if (rst_n & bld_valid) begin
      if (!tile_started) begin
        tile_min_count = int'(bld_min_count);
        tile_max_spread = int'(bld_max_spread);
        tile_started = 1'b1;
      end
      hist[(int'(bld_ref) * N) >> 8][bld_test >> 3]++;
      if (bld_tile_end) begin
        expected.push_back(reference_curve(hist, tile_min_count, tile_max_spread));
        tile_end_cycle.push_back(cycle);
      end
    end
    if (rst_n & ((bld_valid & bld_tile_end) | bld_abort)) begin
      tile_started = 1'b0;
      foreach (hist[r, t])
        hist[r][t] = 0;
    end
  end

  // STIMULUS
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      bld_valid <= 1'b0;
      bld_tile_end <= 1'b0;
      bld_abort <= 1'b0;
    end
  endtask

  task automatic pixel(input int ref_value, input int test_value, input bit last);
    @(posedge clk);
    bld_valid <= 1'b1;
    bld_ref <= 8'(ref_value);
    bld_test <= 8'(test_value);
    bld_tile_end <= last;
    bld_abort <= 1'b0;
  endtask

  task automatic abort_tile();
    @(posedge clk);
    bld_valid <= 1'b0;
    bld_tile_end <= 1'b0;
    bld_abort <= 1'b1;
  endtask

  function automatic int clip(input int value);
    return value < 0 ? 0 : (value > 255 ? 255 : value);
  endfunction

  // Kinds: 0 textured with offset, 1 flat, 2 uniform noise, 3 two bins of
  // one word, 4 few levels, 5 steep gain.
  task automatic tile(input int kind, input int pixels, input int bubble_percent, input bit last_is_end);
    int offset;
    int level_base;
    offset = $urandom_range(0, 60) - 30;
    level_base = $urandom_range(0, 255);
    for (int i = 0; i < pixels; i++) begin
      int ref_value;
      int test_value;
      while ($urandom_range(0, 99) < bubble_percent)
        idle(1);
      case (kind)
        0: begin
          ref_value = $urandom_range(0, 255);
          test_value = clip(ref_value + offset + $urandom_range(0, 16) - 8);
        end
        1: begin
          ref_value = level_base;
          test_value = clip(level_base + offset);
        end
        2: begin
          ref_value = $urandom_range(0, 255);
          test_value = $urandom_range(0, 255);
        end
        3: begin
          ref_value = level_base;
          test_value = (level_base & 8'hf0) | (i[0] ? 8 : 0);
        end
        4: begin
          ref_value = (level_base + 64 * $urandom_range(0, 3)) & 255;
          test_value = clip(ref_value + offset + $urandom_range(0, 6) - 3);
        end
        default: begin
          ref_value = $urandom_range(0, 255);
          test_value = clip((ref_value * 3) / 2 - 40 + $urandom_range(0, 10));
        end
      endcase
      pixel(ref_value, test_value, last_is_end && (i == pixels - 1));
    end
  endtask

  task automatic thresholds(input int min_count, input int max_spread);
    idle(1);
    bld_min_count <= 13'(min_count);
    bld_max_spread <= 10'(max_spread);
  endtask

  task automatic reset_lane();
    idle(1);
    rst_n <= 1'b0;
    idle(3);
    rst_n <= 1'b1;
    while (!cfg_ready)
      idle(1);
  endtask

  task automatic wait_curves();
    int guard;
    guard = 0;
    while (expected.size() != 0 && guard < 5000) begin
      idle(1);
      guard++;
    end
  endtask

  initial begin
    int seed;
    longint release_cycle;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (hist[r, t])
      hist[r][t] = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    release_cycle = cycle;
    while (!cfg_ready)
      @(posedge clk);
    $display("cfg_ready %0d cycles after the reset release", cycle - release_cycle);
    if (cycle - release_cycle > 265) begin
      $display("ERROR: cfg_ready too late");
      errors++;
    end

    // BACK-TO-BACK TILES OF EVERY KIND
    for (int kind = 0; kind < 6; kind++)
      tile(kind, 4096, 0, 1'b1);
    wait_curves();

    // BUBBLES AND CHANGING THRESHOLDS
    for (int i = 0; i < 4; i++) begin
      fork
        tile(i % 6, 4096, 20, 1'b1);
        begin
          repeat (3000) begin
            @(posedge clk);
            if ($urandom_range(0, 99) < 2) begin
              bld_min_count <= 13'($urandom_range(0, 200));
              bld_max_spread <= 10'($urandom_range(0, 1023));
            end
          end
        end
      join
    end
    wait_curves();
    thresholds(16, 320);

    // ABORT OF A PARTLY FILLED TILE
    tile(0, 1000, 0, 1'b0);
    abort_tile();
    idle(1024);
    tile(1, 4096, 0, 1'b1);

    // ABORT WHILE THE PREVIOUS TILE IS SCANNED
    tile(0, 40, 0, 1'b0);
    abort_tile();
    idle(1024);
    tile(5, 4096, 0, 1'b1);

    // ABORT RIGHT AFTER A TILE END
    abort_tile();
    idle(1024);
    tile(4, 4096, 0, 1'b1);
    tile(3, 4096, 0, 1'b1);

    // ABORT AFTER ONE PIXEL OF THE NEXT ROW
    tile(0, 1, 0, 1'b0);
    abort_tile();
    idle(1024);
    tile(0, 4096, 5, 1'b1);
    wait_curves();

    // RANDOM THRESHOLDS
    for (int i = 0; i < 6; i++) begin
      thresholds($urandom_range(0, 600), $urandom_range(0, 400));
      tile($urandom_range(0, 5), 4096, $urandom_range(0, 10), 1'b1);
    end
    wait_curves();

    // RESET DURING A TILE AND DURING A SCAN
    tile(0, 2000, 0, 1'b0);
    reset_lane();
    tile(2, 4096, 0, 1'b1);
    idle(100);
    reset_lane();
    tile(4, 4096, 0, 1'b1);
    tile(1, 4096, 0, 1'b1);
    wait_curves();

    if (expected.size() != 0) begin
      $display("ERROR: %0d curves missing", expected.size());
      errors++;
    end
    $display("tiles without a valid level %0d, with one %0d, interior fills %0d, edge fills %0d",
             tiles_without_level, tiles_with_one_level, interior_gaps, edge_fills);
    $display("curve from %0d to %0d cycles after the last pixel", latency_low, latency_high);
    $display("%0d reads met a write of the same word", collisions);
    if (errors == 0)
      $display("PASS: glm_lane_tb, %0d curves", curves_seen);
    else
      $display("FAIL: glm_lane_tb, %0d errors", errors);
    $finish;
  end

endmodule
