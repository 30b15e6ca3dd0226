// Replays one stimulus file into the unit and prints every corrected beat.
`timescale 1ns / 1ps

module glm_case_tb;

  localparam int STIMULUS_WORDS = 1 << 20;
  localparam int TAIL_CYCLES = 40;
  localparam int WAIT_LIMIT = 10000;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n;
  logic        build_tvalid;
  logic [63:0] build_tdata;
  logic [1:0]  build_tuser;
  logic        build_tlast;
  logic        apply_tvalid;
  logic [31:0] apply_tdata;
  logic        apply_tuser;
  logic        apply_tlast;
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

  // STIMULUS
  // Records of six words: count, rst_n, build control, build data, apply
  // control, apply data. A count of zero waits for stat_ready.
  logic [63:0] stimulus [STIMULUS_WORDS];
  longint      cycle;  // stimulus cycle sampled at the next rising edge

  task automatic drive(input int unsigned word);
    rst_n = stimulus[word + 1][0];
    build_tvalid = stimulus[word + 2][0];
    build_tuser = stimulus[word + 2][2:1];
    build_tlast = stimulus[word + 2][3];
    build_tdata = stimulus[word + 3];
    apply_tvalid = stimulus[word + 4][0];
    apply_tuser = stimulus[word + 4][1];
    apply_tlast = stimulus[word + 4][2];
    apply_tdata = stimulus[word + 5][31:0];
  endtask

  task automatic drive_idle();
    rst_n = 1'b1;
    build_tvalid = 1'b0;
    build_tuser = 2'b00;
    build_tlast = 1'b0;
    build_tdata = 64'd0;
    apply_tvalid = 1'b0;
    apply_tuser = 1'b0;
    apply_tlast = 1'b0;
    apply_tdata = 32'd0;
  endtask

  initial begin
    string path;
    int unsigned word;
    int waited;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "no +stimulus=FILE given");
    end
    for (int i = 0; i < STIMULUS_WORDS; i++) begin
      stimulus[i] = '1;
    end
    $readmemh(path, stimulus);

    drive_idle();
    rst_n = 1'b0;
    cycle = 0;
    word = 0;
    while (stimulus[word] != '1) begin
      if (stimulus[word] == 64'd0) begin
        drive_idle();
        waited = 0;
        while (!stat_ready) begin
          @(negedge clk);
          waited++;
          if (waited > WAIT_LIMIT) begin
            $fatal(1, "stat_ready stayed low");
          end
        end
      end else begin
        for (longint n = 0; n < longint'(stimulus[word]); n++) begin
          drive(word);
          @(negedge clk);
          cycle++;
        end
      end
      word += 6;
    end

    drive_idle();
    repeat (TAIL_CYCLES) begin
      @(negedge clk);
      cycle++;
    end
    $display("error %0h", stat_error);
    $finish;
  end

  // CORRECTED BEATS
  always @(posedge clk) begin
    if (corr_tvalid) begin
      $display("beat %0d %h %0d %0d", cycle, corr_tdata, corr_tuser, corr_tlast);
    end
  end

endmodule
