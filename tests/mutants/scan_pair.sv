// The scan beside a mutant copy of it, with the same inputs and the same power-up state.
module scan_pair (
  (* gclk *) input logic global_clk,
  input  logic        rst_n_next,
  input  logic        request_next,
  input  logic        request_sel_next,
  input  logic        request_good_next,
  input  logic [12:0] request_min_count_next,
  input  logic [9:0]  request_max_spread_next,
  input  logic [25:0] hist0_counts_next,
  input  logic [25:0] hist1_counts_next
);

`include "scan_stimulus.svh"

  // THE TWO SCANS
  logic               rtl_hist_sel,      mutant_hist_sel;
  logic               rtl_read_enable,   mutant_read_enable;
  logic [8:0]         rtl_read_addr,     mutant_read_addr;
  logic               rtl_write_enable,  mutant_write_enable;
  logic [8:0]         rtl_write_addr,    mutant_write_addr;
  logic               rtl_level_valid,   mutant_level_valid;
  logic [4:0]         rtl_level_index,   mutant_level_index;
  logic               rtl_level_ok,      mutant_level_ok;
  logic signed [10:0] rtl_level_offset,  mutant_level_offset;
  logic               rtl_done,          mutant_done;

  glm_hist_scan u_rtl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .request            (request),
    .request_sel        (request_sel),
    .request_good       (request_good),
    .request_min_count  (request_min_count),
    .request_max_spread (request_max_spread),
    .hist_sel           (rtl_hist_sel),
    .read_enable        (rtl_read_enable),
    .read_addr          (rtl_read_addr),
    .write_enable       (rtl_write_enable),
    .write_addr         (rtl_write_addr),
    .hist0_counts       (hist0_counts),
    .hist1_counts       (hist1_counts),
    .level_valid        (rtl_level_valid),
    .level_index        (rtl_level_index),
    .level_ok           (rtl_level_ok),
    .level_offset       (rtl_level_offset),
    .done               (rtl_done)
  );

  glm_hist_scan_m u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .request            (request),
    .request_sel        (request_sel),
    .request_good       (request_good),
    .request_min_count  (request_min_count),
    .request_max_spread (request_max_spread),
    .hist_sel           (mutant_hist_sel),
    .read_enable        (mutant_read_enable),
    .read_addr          (mutant_read_addr),
    .write_enable       (mutant_write_enable),
    .write_addr         (mutant_write_addr),
    .hist0_counts       (hist0_counts),
    .hist1_counts       (hist1_counts),
    .level_valid        (mutant_level_valid),
    .level_index        (mutant_level_index),
    .level_ok           (mutant_level_ok),
    .level_offset       (mutant_level_offset),
    .done               (mutant_done)
  );

  // STATE RELATIONS
  // Both copies power up alike. Afterwards every register outside the
  // mutant's reach stays equal in the two, which also makes the relation
  // inductive.
`define START(r) if (first) assume (u_rtl.r == u_mutant.r);
`ifdef OUTPUTS_ONLY
`define STATE(r) `START(r)
`else
`define STATE(r) if (first) assume (u_rtl.r == u_mutant.r); assert (u_rtl.r == u_mutant.r);
`endif

  always_comb begin
`include "scan_registers.svh"
  end

  // OUTPUTS
  always_comb begin
    assert (rtl_read_enable == mutant_read_enable);
    assert (rtl_read_addr == mutant_read_addr);
    assert (rtl_write_enable == mutant_write_enable);
    assert (rtl_write_addr == mutant_write_addr);
    assert (rtl_hist_sel == mutant_hist_sel);
    assert (rtl_level_valid == mutant_level_valid);
    assert (rtl_level_index == mutant_level_index);
    assert (rtl_done == mutant_done);
`ifdef FREE_LEVEL_RESULT
    // The curve fit reads level_ok and level_offset only with level_valid.
    if (rtl_level_valid) begin
`else
    begin
`endif
      assert (rtl_level_ok == mutant_level_ok);
      assert (rtl_level_offset == mutant_level_offset);
    end
  end

`ifndef OUTPUTS_ONLY
`ifdef FREE_PERCENT_LEVEL
  // PERCENT LEVEL
  // The mutant's percent_level follows divide_level, which holds while a
  // division runs, so it is right when result_load skips it.
  always_comb begin
    if (u_rtl.divide_active)
      assert (u_mutant.percent_level == u_rtl.divide_level);
    if (u_rtl.percent_valid)
      assert (u_mutant.percent_level == u_rtl.percent_level);
  end
`endif

`ifdef FREE_PIPELINE
  // FREE-RUNNING REGISTERS
  // Behind a gate that stays open these load at every edge. They match
  // wherever the lemmas find them fresh.
  always_comb begin
    if (!u_rtl.u_lemmas.word_position_stale)
      assert (u_rtl.word_position == u_mutant.word_position);
    if (!u_rtl.u_lemmas.pair_position_stale)
      assert (u_rtl.pair_position == u_mutant.pair_position);
    if (!u_rtl.u_lemmas.pair_sum_stale)
      assert (u_rtl.pair_sum == u_mutant.pair_sum);
    if (!u_rtl.u_lemmas.search_pair_stale)
      assert (u_rtl.search_pair == u_mutant.search_pair);
    for (int i = 0; i < 18; i++)
      if (!u_rtl.u_lemmas.delay_line_stale[i])
        assert (u_rtl.delay_line[i] == u_mutant.delay_line[i]);
  end
`endif

`ifdef FREE_MAX_SPREAD
  // MAXIMUM SPREAD
  // The mutant reloads pending_max_spread while a request waits. A good
  // request never waits, so a good scan starts with the right value.
  always_comb begin
    if (u_rtl.pending && u_rtl.pending_good)
      assert (u_rtl.pending_max_spread == u_mutant.pending_max_spread);
    if (u_rtl.good)
      assert (u_rtl.max_spread == u_mutant.max_spread);
  end
`endif
`endif

endmodule

bind glm_hist_scan scan_lemmas u_lemmas (.*);
