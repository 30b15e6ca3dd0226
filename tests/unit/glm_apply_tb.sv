// Unit testbench of the apply path against a behavioral table and interpolation.
`timescale 1ns / 1ps

module glm_apply_tb;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        app_valid = 1'b0;
  logic [7:0]  app_pixel = '0;
  logic [5:0]  app_x = '0;
  logic [5:0]  app_y = '0;
  logic [1:0]  app_bank_hi = '0;
  logic [1:0]  app_bank_lo = '0;
  logic        app_bypass = 1'b0;
  logic        lut_valid = 1'b0;
  logic [1:0]  lut_bank = '0;
  logic [7:0]  lut_addr = '0;
  logic [29:0] lut_data = '0;
  logic        cor_valid;
  logic [9:0]  cor_pixel;
  logic        init_done;

  // CLOCK AND WATCHDOG
  real period_ns = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  glm_apply u_apply (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .app_valid   (app_valid),
    .app_pixel   (app_pixel),
    .app_x       (app_x),
    .app_y       (app_y),
    .app_bank_hi (app_bank_hi),
    .app_bank_lo (app_bank_lo),
    .app_bypass  (app_bypass),
    .lut_valid   (lut_valid),
    .lut_bank    (lut_bank),
    .lut_addr    (lut_addr),
    .lut_data    (lut_data),
    .cor_valid   (cor_valid),
    .cor_pixel   (cor_pixel),
    .init_done   (init_done)
  );

  // REFERENCE
  logic [29:0] table_model [3][256];

  typedef struct {
    int   beat_edge;
    int   pixel;
    logic checked;
    logic [1:0] bank_hi;
    logic [1:0] bank_lo;
    logic bypass;
  } expect_t;

  expect_t expected [$];

  function automatic int interpolate(input logic [29:0] word_hi, input logic [29:0] word_lo, input int x, input int y);
    int left_hi;
    int right_hi;
    int left_lo;
    int right_lo;
    int weight_x;
    int weight_y;
    int row_hi;
    int row_lo;
    int blend;
    if (x < 32) begin
      left_hi = int'(word_hi[9:0]);
      right_hi = int'(word_hi[19:10]);
      left_lo = int'(word_lo[9:0]);
      right_lo = int'(word_lo[19:10]);
      weight_x = 2 * x + 65;
    end else begin
      left_hi = int'(word_hi[19:10]);
      right_hi = int'(word_hi[29:20]);
      left_lo = int'(word_lo[19:10]);
      right_lo = int'(word_lo[29:20]);
      weight_x = 2 * x - 63;
    end
    weight_y = (y < 32) ? 2 * y + 65 : 2 * y - 63;
    row_hi = left_hi * (128 - weight_x) + right_hi * weight_x;
    row_lo = left_lo * (128 - weight_x) + right_lo * weight_x;
    blend = row_hi * (128 - weight_y) + row_lo * weight_y;
    return (blend + 8192) >>> 14;
  endfunction

  function automatic logic [29:0] identity_word(input int v);
    return {10'(4 * v), 10'(4 * v), 10'(4 * v)};
  endfunction

  // STIMULUS OF THE NEXT EDGE
  logic        next_beat;
  logic [7:0]  next_pixel;
  logic [5:0]  next_x;
  logic [5:0]  next_y;
  logic [1:0]  next_bank_hi;
  logic [1:0]  next_bank_lo;
  logic        next_bypass;
  logic        next_write;
  logic [1:0]  next_write_bank;
  logic [7:0]  next_write_addr;
  logic [29:0] next_write_data;

  logic in_init = 1'b1;
  logic seen_init_done;
  int edge_count = 0;
  int errors = 0;
  int checks = 0;
  int unchecked = 0;
  int bypassed = 0;
  int clamped = 0;

  task automatic idle_inputs();
    next_beat = 1'b0;
    next_write = 1'b0;
  endtask

  task automatic random_beat(input int bank_mask, input int bypass_percent);
    int hi;
    int lo;
    do begin
      hi = int'($urandom_range(2, 0));
      lo = ($urandom_range(3, 0) == 0) ? hi : int'($urandom_range(2, 0));
    end while (((bank_mask >> hi) & 1) == 0 || ((bank_mask >> lo) & 1) == 0);
    next_beat = 1'b1;
    next_pixel = 8'($urandom);
    next_x = 6'($urandom);
    next_y = 6'($urandom);
    next_bank_hi = 2'(hi);
    next_bank_lo = 2'(lo);
    next_bypass = $urandom_range(99, 0) < bypass_percent;
  endtask

  function automatic logic [9:0] random_entry();
    int mode;
    mode = int'($urandom_range(9, 0));
    if (mode == 0)
      return 10'd0;
    else if (mode == 1)
      return 10'd1023;
    else
      return 10'($urandom);
  endfunction

  // One clock edge: check the output loaded by the previous edge, then drive
  // the registered inputs for the next cycle and update the reference.
  // Outputs are sampled at the falling edge and inputs driven an eighth of a
  // period after the rising edge, to stay clear of the update order there.
  task automatic tick();
    logic seen_valid;
    logic [9:0] seen_pixel;
    @(negedge clk);
    seen_valid = cor_valid;
    seen_pixel = cor_pixel;
    seen_init_done = init_done;
    @(posedge clk);
    edge_count++;
    #(period_ns / 8.0);

    if (expected.size() > 0 && expected[0].beat_edge < edge_count - 6) begin
      $display("FAIL: beat of edge %0d never came out", expected[0].beat_edge);
      errors++;
      void'(expected.pop_front());
    end
    if (seen_valid) begin
      if (expected.size() == 0 || expected[0].beat_edge != edge_count - 6) begin
        $display("FAIL: edge %0d: unexpected cor_valid", edge_count);
        errors++;
      end else begin
        if (expected[0].checked) begin
          checks++;
          if (int'(seen_pixel) != expected[0].pixel) begin
            $display("FAIL: beat of edge %0d: cor_pixel %0d, expected %0d (banks %0d %0d, bypass %0b)",
                     expected[0].beat_edge, seen_pixel, expected[0].pixel, expected[0].bank_hi, expected[0].bank_lo, expected[0].bypass);
            errors++;
          end
        end else begin
          unchecked++;
        end
        void'(expected.pop_front());
      end
    end

    if (!seen_init_done && !in_init) begin
      $display("FAIL: edge %0d: init_done low", edge_count);
      errors++;
    end

    lut_valid = next_write;
    lut_bank = next_write_bank;
    lut_addr = next_write_addr;
    lut_data = next_write_data;
    if (next_write) begin
      table_model[next_write_bank][next_write_addr] = next_write_data;
      // The write lands while the previous beat reads, so that read is lost.
      if (expected.size() > 0 && expected[$].beat_edge == edge_count - 1 && !expected[$].bypass
          && (expected[$].bank_hi == next_write_bank || expected[$].bank_lo == next_write_bank)) begin
        expected[$].checked = 1'b0;
      end
    end

    app_valid = next_beat;
    app_pixel = next_pixel;
    app_x = next_x;
    app_y = next_y;
    app_bank_hi = next_bank_hi;
    app_bank_lo = next_bank_lo;
    app_bypass = next_bypass;
    if (next_beat) begin
      expect_t item;
      item.beat_edge = edge_count;
      item.checked = 1'b1;
      item.bank_hi = next_bank_hi;
      item.bank_lo = next_bank_lo;
      item.bypass = next_bypass;
      if (next_bypass) begin
        item.pixel = 4 * int'(next_pixel);
        bypassed++;
      end else begin
        item.pixel = interpolate(table_model[next_bank_hi][next_pixel], table_model[next_bank_lo][next_pixel], int'(next_x), int'(next_y));
      end
      if (next_bank_hi == next_bank_lo)
        clamped++;
      expected.push_back(item);
    end
  endtask

  // Reset and wait for the identity tables, checking the start-up time.
  task automatic reset_and_init();
    int wait_edges;
    idle_inputs();
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    in_init = 1'b1;
    expected.delete();
    #(period_ns / 16.0);
    if (cor_valid !== 1'b0 || init_done !== 1'b0) begin
      $display("FAIL: cor_valid or init_done high in reset");
      errors++;
    end
    repeat (3) tick();
    @(posedge clk);
    edge_count++;
    #(period_ns / 8.0);
    rst_n = 1'b1;
    wait_edges = 0;
    // init_done is sampled before the edge updates it
    forever begin
      tick();
      if (seen_init_done || wait_edges > 1000)
        break;
      wait_edges++;
    end
    in_init = 1'b0;
    if (wait_edges != 256) begin
      $display("FAIL: init_done after %0d edges, expected 256", wait_edges);
      errors++;
    end
    for (int b = 0; b < 3; b++) begin
      for (int v = 0; v < 256; v++) begin
        table_model[b][v] = identity_word(v);
      end
    end
  endtask

  task automatic drain();
    idle_inputs();
    repeat (10) tick();
    if (expected.size() != 0) begin
      $display("FAIL: %0d beats still expected", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // Random beats at the given load, no table writes.
  task automatic apply_only(input int beats, input int load_percent, input int bypass_percent);
    int sent;
    sent = 0;
    while (sent < beats) begin
      idle_inputs();
      if ($urandom_range(99, 0) < load_percent) begin
        random_beat(7, bypass_percent);
        sent++;
      end
      tick();
    end
  endtask

  // Write whole tables while beats read only the other banks. A small share
  // of beats may collide with a write and then goes unchecked.
  task automatic write_and_apply(input int tables, input int collide_percent);
    int bank;
    int addr;
    int written;
    int upcoming;
    bank = int'($urandom_range(2, 0));
    for (int t = 0; t < tables; t++) begin
      addr = 0;
      written = 0;
      while (written < 256) begin
        idle_inputs();
        if ($urandom_range(9, 0) != 0) begin
          next_write = 1'b1;
          next_write_bank = 2'(bank);
          next_write_addr = 8'(addr);
          next_write_data = {random_entry(), random_entry(), random_entry()};
          addr++;
          written++;
        end
        upcoming = (written == 256) ? (bank + 1) % 3 : bank;
        if ($urandom_range(99, 0) < 80) begin
          if ($urandom_range(99, 0) < collide_percent)
            random_beat(7, 10);
          else
            random_beat(7 & ~(1 << bank) & ~(1 << upcoming), 10);
        end
        tick();
      end
      bank = (bank + 1) % 3;
    end
  endtask

  // Back-to-back writes of all three banks with no beats.
  task automatic write_tables(input int mode);
    for (int b = 0; b < 3; b++) begin
      for (int a = 0; a < 256; a++) begin
        idle_inputs();
        next_write = 1'b1;
        next_write_bank = 2'(b);
        next_write_addr = 8'(a);
        if (mode == 1)
          next_write_data = {30{1'b1}};
        else if (mode == 2)
          next_write_data = (b == 0) ? {30{1'b1}} : '0;
        else
          next_write_data = {random_entry(), random_entry(), random_entry()};
        tick();
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    reset_and_init();
    apply_only(3000, 70, 10);
    drain();

    write_tables(1);
    apply_only(1000, 100, 5);
    write_tables(2);
    apply_only(2000, 100, 5);
    write_tables(0);
    apply_only(5000, 100, 10);
    apply_only(2000, 40, 10);
    drain();

    write_and_apply(6, 0);
    apply_only(2000, 90, 10);
    write_and_apply(3, 3);
    apply_only(2000, 90, 10);
    drain();

    // reset in mid-traffic restores the identity tables
    write_tables(0);
    apply_only(200, 100, 0);
    reset_and_init();
    apply_only(2000, 100, 10);
    drain();

    $display("%0d beats checked, %0d unchecked collisions, %0d bypass, %0d clamped", checks, unchecked, bypassed, clamped);
    if (errors == 0 && checks > 20000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
