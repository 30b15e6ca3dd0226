// Top-level smoke test of latency and near-identity correction.
`timescale 1ns / 1ps

module glm_top_smoke_tb;

  localparam int LATENCY = 10;
  localparam int TOLERANCE = 16;
  localparam int FRAMES = 2;
  localparam int APPLY_LAG = 6000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        build_tvalid = 1'b0;
  logic [63:0] build_tdata = '0;
  logic [1:0]  build_tuser = '0;
  logic        build_tlast = 1'b0;
  logic        apply_tvalid = 1'b0;
  logic [31:0] apply_tdata = '0;
  logic        apply_tuser = 1'b0;
  logic        apply_tlast = 1'b0;
  logic        corr_tvalid;
  logic [39:0] corr_tdata;
  logic        corr_tuser;
  logic        corr_tlast;
  logic        stat_ready;
  logic [3:0]  stat_error;
  logic [19:0] scan_out;

  always #4.1665 clk = ~clk;

  glm_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .build_tvalid (build_tvalid),
    .build_tdata  (build_tdata),
    .build_tuser  (build_tuser),
    .build_tlast  (build_tlast),
    .apply_tvalid (apply_tvalid),
    .apply_tdata  (apply_tdata),
    .apply_tuser  (apply_tuser),
    .apply_tlast  (apply_tlast),
    .corr_tvalid  (corr_tvalid),
    .corr_tdata   (corr_tdata),
    .corr_tuser   (corr_tuser),
    .corr_tlast   (corr_tlast),
    .stat_ready   (stat_ready),
    .stat_error   (stat_error),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // CYCLE COUNT
  // Inputs change and outputs are checked on the falling edge.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // EXPECTED BEATS
  typedef struct {
    int          due;
    logic [31:0] pixels;
    logic        first;
    logic        last;
  } beat_t;

  beat_t expected [$];
  int    errors = 0;
  int    checked = 0;
  int    worst = 0;

  always @(negedge clk) begin
    if (rst_n && corr_tvalid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: output beat without an apply beat", cycle);
        errors++;
      end else begin
        beat_t beat;
        beat = expected.pop_front();
        if (beat.due != cycle) begin
          $display("ERROR cycle %0d: beat due at %0d", cycle, beat.due);
          errors++;
        end
        if (corr_tuser != beat.first || corr_tlast != beat.last) begin
          $display("ERROR cycle %0d: tuser %0b tlast %0b, expected %0b %0b", cycle, corr_tuser, corr_tlast, beat.first, beat.last);
          errors++;
        end
        for (int lane = 0; lane < 4; lane++) begin
          int want;
          int got;
          int miss;
          want = 4 * int'(beat.pixels[8 * lane +: 8]);
          got = int'(corr_tdata[10 * lane +: 10]);
          miss = got > want ? got - want : want - got;
          if (miss > worst) begin
            worst = miss;
          end
          if (miss > TOLERANCE) begin
            $display("ERROR cycle %0d lane %0d: pixel %0d, expected about %0d", cycle, lane, got, want);
            errors++;
          end
        end
        checked++;
      end
    end else if (rst_n && expected.size() != 0 && expected[0].due < cycle) begin
      $display("ERROR cycle %0d: beat due at %0d missing", cycle, expected[0].due);
      errors++;
      void'(expected.pop_front());
    end
  end

  // TABLE WRITES
  int table_words = 0;

  always @(negedge clk) begin
    if (dut.lut_valid) begin
      table_words++;
    end
  end

  // STIMULUS
  task automatic config_packet(input logic [7:0] address, input logic [31:0] value);
    @(negedge clk);
    build_tvalid = 1'b1;
    build_tuser = 2'b10;
    build_tlast = 1'b0;
    build_tdata = {8'hA5, address, 16'd0, value};
    @(negedge clk);
    build_tvalid = 1'b0;
    build_tuser = 2'b00;
  endtask

  task automatic build_frame();
    for (int line = 0; line < 64; line++) begin
      for (int column = 0; column < 64; column++) begin
        logic [63:0] data;
        for (int lane = 0; lane < 4; lane++) begin
          logic [7:0] pixel;
          pixel = 8'($urandom);
          data[16 * lane +: 16] = {pixel, pixel};
        end
        @(negedge clk);
        build_tvalid = 1'b1;
        build_tdata = data;
        build_tuser = {1'b0, line == 0 && column == 0};
        build_tlast = column == 63;
      end
    end
    @(negedge clk);
    build_tvalid = 1'b0;
    build_tuser = '0;
    build_tlast = 1'b0;
  endtask

  task automatic apply_frame();
    for (int line = 0; line < 64; line++) begin
      for (int column = 0; column < 64; column++) begin
        beat_t beat;
        @(negedge clk);
        while ($urandom_range(0, 7) == 0) begin
          apply_tvalid = 1'b0;
          @(negedge clk);
        end
        beat.pixels = $urandom;
        beat.first = line == 0 && column == 0;
        beat.last = column == 63;
        beat.due = cycle + LATENCY;
        expected.push_back(beat);
        apply_tvalid = 1'b1;
        apply_tdata = beat.pixels;
        apply_tuser = beat.first;
        apply_tlast = beat.last;
      end
    end
    @(negedge clk);
    apply_tvalid = 1'b0;
    apply_tuser = 1'b0;
    apply_tlast = 1'b0;
  endtask

  initial begin
    int release_cycle;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait (stat_ready);
    $display("stat_ready %0d cycles after release", cycle - release_cycle);
    config_packet(8'h03, 32'd1);
    config_packet(8'h01, 32'd8);
    for (int frame = 0; frame < FRAMES; frame++) begin
      fork
        build_frame();
        begin
          repeat (APPLY_LAG) @(negedge clk);
          apply_frame();
        end
      join
    end
    repeat (40) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats never came out", expected.size());
      errors++;
    end
    if (table_words != 256 * FRAMES) begin
      $display("ERROR: %0d table words written", table_words);
      errors++;
    end
    if (stat_error != 4'd0) begin
      $display("ERROR: stat_error %b", stat_error);
      errors++;
    end
    $display("%0d beats checked, largest difference from 4v %0d", checked, worst);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
