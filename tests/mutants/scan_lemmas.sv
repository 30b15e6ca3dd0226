// Facts about one scan from reset, bound into glm_hist_scan.
module scan_lemmas
  import glm_pkg::*;
(
  input logic                  clk,
  input logic                  gated_clk,
  input logic                  rst_n,
  input logic                  request,
  input logic                  request_good,
  input logic                  start,
  input logic                  busy,
  input logic                  pending,
  input logic                  pending_good,
  input logic                  good,
  input logic                  read_enable,
  input logic [8:0]            read_addr,
  input logic                  write_enable,
  input logic [8:0]            write_addr,
  input logic                  word_valid,
  input logic [3:0]            word_position,
  input logic                  pair_valid,
  input logic [3:0]            pair_position,
  input logic                  count_ready,
  input logic                  search_active,
  input logic [3:0]            search_position,
  input logic [LEVEL_BITS-1:0] search_level,
  input logic                  divide_load,
  input logic                  divide_active,
  input logic [2:0]            divide_step,
  input logic [LEVEL_BITS-1:0] divide_level,
  input logic                  percent_valid,
  input logic [LEVEL_BITS-1:0] percent_level,
  input logic                  level_valid,
  input logic                  last_result,
  input logic                  finishing,
  input logic                  done
);

`ifdef NO_LEMMAS
`define LEMMA if (1'b0) assert
`else
`define LEMMA assert
`endif

  // CYCLES SINCE START
  logic [9:0] elapsed;

  always_ff @(posedge gated_clk) begin
    if (start)
      elapsed <= '0;
    else if (elapsed != '1)
      elapsed <= elapsed + 10'd1;
  end

  // TIMELINE
  // A scan is a fixed sequence, so each control register is a function of
  // the cycles since its start. With these facts the paired proofs close in
  // two cycles of induction. The last word is read at 511, the last level
  // leaves the division at 537 and busy falls after 540.
  logic [9:0] search_step;
  logic [9:0] divide_step_count;
  logic [9:0] percent_step;
  logic [9:0] level_step;

  assign search_step = elapsed - 10'd20;
  assign divide_step_count = elapsed - 10'd37;
  assign percent_step = elapsed - 10'd42;
  assign level_step = elapsed - 10'd43;

  always_comb begin
    if (busy) begin
      `LEMMA (elapsed <= 10'd540);
      `LEMMA (read_enable == (elapsed <= 10'd511));
      `LEMMA (read_addr == (elapsed <= 10'd511 ? elapsed[8:0] : 9'd0));
      `LEMMA (write_enable == (elapsed >= 10'd1 && elapsed <= 10'd512));
      `LEMMA (write_addr == (elapsed >= 10'd1 && elapsed <= 10'd512 ? 9'(elapsed - 10'd1) : 9'd0));
      `LEMMA (word_valid == (elapsed >= 10'd2 && elapsed <= 10'd513));
      `LEMMA (pair_valid == (elapsed >= 10'd3 && elapsed <= 10'd514));
      `LEMMA (count_ready == (elapsed >= 10'd19 && elapsed <= 10'd515 && elapsed[3:0] == 4'd3));
      `LEMMA (search_active == (elapsed >= 10'd20 && elapsed <= 10'd531));
      `LEMMA (search_position == (search_active ? search_step[3:0] : 4'd0));
      `LEMMA (search_level == (elapsed >= 10'd20 ? LEVEL_BITS'(search_step >> 4) : '0));
      `LEMMA (divide_load == (elapsed >= 10'd36 && elapsed <= 10'd532 && elapsed[3:0] == 4'd4));
      `LEMMA (divide_active == (elapsed >= 10'd37 && elapsed <= 10'd537 && divide_step_count[3:0] <= 4'd4));
      `LEMMA (percent_valid == (elapsed >= 10'd42 && elapsed <= 10'd538 && percent_step[3:0] == 4'd0));
      `LEMMA (level_valid == (elapsed >= 10'd43 && elapsed <= 10'd539 && level_step[3:0] == 4'd0 && good));
      `LEMMA (last_result == (elapsed == 10'd539));
      `LEMMA (finishing == (elapsed == 10'd540));
      `LEMMA (done == (elapsed == 10'd540 && good));
      if (word_valid)
        `LEMMA (word_position == 4'(elapsed - 10'd2));
      if (pair_valid)
        `LEMMA (pair_position == 4'(elapsed - 10'd3));
      if (divide_active)
        `LEMMA (divide_step == 3'(divide_step_count[3:0]));
      if (elapsed >= 10'd36)
        `LEMMA (divide_level == LEVEL_BITS'((elapsed - 10'd36) >> 4));
      if (elapsed >= 10'd42)
        `LEMMA (percent_level == LEVEL_BITS'(percent_step >> 4));
    end else begin
      `LEMMA (!read_enable && read_addr == 9'd0 && !write_enable && write_addr == 9'd0);
      `LEMMA (!word_valid && !pair_valid && !count_ready && !search_active && search_position == 4'd0);
      `LEMMA (!divide_load && !divide_active && !percent_valid && !level_valid);
      `LEMMA (!last_result && !finishing && !done);
    end
  end

  // STALE PIPELINE WORDS
  // A bit is set for each free-running register that takes a new value at
  // an edge that the gate holds back, as it would behind a gate that stays
  // open. Such values are flushed before the scan reads them.
  logic        enable;
  logic        word_position_stale;
  logic        pair_position_stale;
  logic        pair_sum_stale;
  logic [17:0] delay_line_stale;
  logic        search_pair_stale;

  assign enable = busy | pending | request | ~rst_n;

  always_ff @(posedge clk) begin
    if (enable) begin
      word_position_stale <= 1'b0;
      pair_position_stale <= word_position_stale;
      pair_sum_stale <= 1'b0;
      delay_line_stale <= {delay_line_stale[16:0], 1'b0};
      search_pair_stale <= delay_line_stale[16];
    end else begin
      word_position_stale <= 1'b1;
      pair_position_stale <= 1'b1;
      pair_sum_stale <= 1'b1;
      delay_line_stale <= '1;
      search_pair_stale <= 1'b1;
    end
  end

  always_comb begin
    if (busy) begin
      `LEMMA (!word_position_stale && !pair_sum_stale);
      if (elapsed >= 10'd1)
        `LEMMA (!pair_position_stale);
      for (int i = 0; i < 18; i++)
        if (10'(i) <= elapsed)
          `LEMMA (!delay_line_stale[i]);
      if (elapsed >= 10'd17)
        `LEMMA (!search_pair_stale);
    end
  end

`ifdef TIMED_REQUESTS
  // REQUEST SPACING
  // A good request comes at least 2,048 cycles after the request before it
  // (the specification gives 4,096 at least), so it never waits for a scan.
  logic [10:0] since_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      since_request <= '1;
    else if (request)
      since_request <= '0;
    else if (since_request != '1)
      since_request <= since_request + 11'd1;
  end

  // A request is taken at a rising edge, so the spacing is judged while
  // the clock is low, before the count restarts.
  always_comb begin
    if (!clk && request && request_good)
      assume (since_request == '1);
    if (pending && busy)
      `LEMMA (11'(elapsed) >= since_request);
    if (busy && !pending)
      `LEMMA (since_request <= 11'(elapsed) + 11'd600);
    if (pending && !busy)
      `LEMMA (since_request < 11'd600);
    if (pending && pending_good)
      `LEMMA (!busy);
  end
`endif

endmodule
