// The memory test controller beside a mutant copy of it, each behind its own reset synchronizer.
module mbist_pair (
  (* gclk *) input logic global_clk,
  input  logic       rst_n_next,
  input  logic       scan_en_next,
  input  logic       request_next,
  input  logic [4:0] mismatch_next
);

  // CLOCK
  // Two steps a phase, so that the reset input can also change between edges.
  logic [1:0] phase = 2'd0;
  logic       clk;
  logic       first = 1'b1;

  always_ff @(posedge global_clk) begin
    phase <= phase + 2'd1;
    first <= 1'b0;
  end

  assign clk = phase[1];

  // INPUTS
  // The reset input is asynchronous and changes at any step. The run starts
  // in reset. The others change at falling edges, as the lane drives them.
  logic       rst_n = 1'b0;
  logic       scan_en;
  logic       request;
  logic [4:0] mismatch;

  always_ff @(posedge global_clk)
    rst_n <= rst_n_next;

  always_ff @(negedge clk) begin
    scan_en <= scan_en_next;
    request <= request_next;
    mismatch <= mismatch_next;
  end

  // RESET SYNCHRONIZERS
  logic rtl_rst_n, mutant_rst_n;

`ifdef SHORT_RESET
  assign rtl_rst_n = rst_n;
  assign mutant_rst_n = rst_n;
`else
  glm_reset_sync u_rtl_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (rtl_rst_n)
  );

  glm_reset_sync u_mutant_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (mutant_rst_n)
  );
`endif

  // THE TWO CONTROLLERS
  logic        rtl_hold,          mutant_hold;
  logic        rtl_bist_select,   mutant_bist_select;
  logic        rtl_hist_a_enable, mutant_hist_a_enable;
  logic        rtl_hist_b_enable, mutant_hist_b_enable;
  logic        rtl_lut_enable,    mutant_lut_enable;
  logic        rtl_bist_write,    mutant_bist_write;
  logic        rtl_bist_read,     mutant_bist_read;
  logic [8:0]  rtl_bist_addr,     mutant_bist_addr;
  logic [31:0] rtl_bist_wdata,    mutant_bist_wdata;
  logic        rtl_check_hist_a,  mutant_check_hist_a;
  logic        rtl_check_hist_b,  mutant_check_hist_b;
  logic        rtl_check_lut,     mutant_check_lut;
  logic [31:0] rtl_expected_word, mutant_expected_word;
  logic        rtl_done,          mutant_done;
  logic        rtl_fail,          mutant_fail;

  glm_mbist u_rtl (
    .clk           (clk),
    .rst_n         (rtl_rst_n),
    .scan_en       (scan_en),
    .request       (request),
    .hold          (rtl_hold),
    .bist_select   (rtl_bist_select),
    .hist_a_enable (rtl_hist_a_enable),
    .hist_b_enable (rtl_hist_b_enable),
    .lut_enable    (rtl_lut_enable),
    .bist_write    (rtl_bist_write),
    .bist_read     (rtl_bist_read),
    .bist_addr     (rtl_bist_addr),
    .bist_wdata    (rtl_bist_wdata),
    .check_hist_a  (rtl_check_hist_a),
    .check_hist_b  (rtl_check_hist_b),
    .check_lut     (rtl_check_lut),
    .expected_word (rtl_expected_word),
    .mismatch      (mismatch),
    .done          (rtl_done),
    .fail          (rtl_fail)
  );

  glm_mbist_m u_mutant (
    .clk           (clk),
    .rst_n         (mutant_rst_n),
    .scan_en       (scan_en),
    .request       (request),
    .hold          (mutant_hold),
    .bist_select   (mutant_bist_select),
    .hist_a_enable (mutant_hist_a_enable),
    .hist_b_enable (mutant_hist_b_enable),
    .lut_enable    (mutant_lut_enable),
    .bist_write    (mutant_bist_write),
    .bist_read     (mutant_bist_read),
    .bist_addr     (mutant_bist_addr),
    .bist_wdata    (mutant_bist_wdata),
    .check_hist_a  (mutant_check_hist_a),
    .check_hist_b  (mutant_check_hist_b),
    .check_lut     (mutant_check_lut),
    .expected_word (mutant_expected_word),
    .mismatch      (mismatch),
    .done          (mutant_done),
    .fail          (mutant_fail)
  );

  // FIRST EDGE OF A RESET
  // stale marks the time from the fall of the controllers' reset to the
  // first clock edge after it. An edge in the same step as the fall does not
  // count, because the mutant's register may have loaded a write there.
  logic reset_edge = 1'b0;
  logic stale;

  always_ff @(posedge global_clk)
    reset_edge <= !rtl_rst_n && (reset_edge || phase == 2'd1);

  assign stale = !rtl_rst_n && !reset_edge;

`ifndef SHORT_RESET
  // SYNCHRONIZER
  // The lanes' reset rises only after a clock edge has passed while it was
  // low. The first stage is high in reset only after such an edge, and
  // always high out of reset.
  logic rtl_rst_n_before = 1'b0;
  logic reset_edge_before = 1'b0;

  always_ff @(posedge global_clk) begin
    rtl_rst_n_before <= rtl_rst_n;
    reset_edge_before <= reset_edge;
  end

  always_comb begin
    if (!first && rtl_rst_n && !rtl_rst_n_before)
      assert (reset_edge_before);
    if (!rtl_rst_n && u_rtl_sync.first_stage)
      assert (reset_edge);
    if (rtl_rst_n)
      assert (u_rtl_sync.first_stage);
    assert (u_rtl_sync.first_stage == u_mutant_sync.first_stage);
    assert (rtl_rst_n == mutant_rst_n);
  end
`endif

  // STATE RELATIONS
  // Registers with a reset power up free in each copy, since the run starts
  // in reset. Those without one power up alike, as they hold whatever they
  // had through any reset in the RTL too. With the short reset bist_write
  // also powers up alike, so that a failure must come from a write that a
  // reset cuts off.
`define START(r) if (first) assume (u_rtl.r == u_mutant.r);
`define STATE(r) assert (u_rtl.r == u_mutant.r);

  always_comb begin
    `STATE(state)
    `STATE(hold)
    `STATE(bist_select)
    `STATE(lut_group)
    `STATE(port)
    `STATE(background)
    `STATE(element)
    `STATE(write_half)
    `STATE(address)
    `STATE(finished)
    `STATE(hist_a_enable)
    `STATE(hist_b_enable)
    `STATE(lut_enable)
    `STATE(bist_read)
    `STATE(read_stage)
    `STATE(check_hist_a)
    `STATE(check_hist_b)
    `STATE(check_lut)
    `STATE(fail_flag)
    `STATE(u_gate.u_cell.enable_latch)
    `START(bist_addr)
    `START(bist_wdata)
    `START(read_invert)
    `START(invert_stage)
    `START(check_background)
    `START(expected_word)
`ifdef SHORT_RESET
    `START(bist_write)
`endif
    `STATE(bist_addr)
    `STATE(bist_wdata)
    `STATE(read_invert)
    `STATE(invert_stage)
    `STATE(check_background)
    `STATE(expected_word)
  end

  // OUTPUTS
  // bist_write may differ only while stale, and then every enable that
  // lets a macro take it is low.
  always_comb begin
    assert (rtl_hold == mutant_hold);
    assert (rtl_bist_select == mutant_bist_select);
    assert (rtl_hist_a_enable == mutant_hist_a_enable);
    assert (rtl_hist_b_enable == mutant_hist_b_enable);
    assert (rtl_lut_enable == mutant_lut_enable);
    assert (rtl_bist_read == mutant_bist_read);
    assert (rtl_bist_addr == mutant_bist_addr);
    assert (rtl_bist_wdata == mutant_bist_wdata);
    assert (rtl_check_hist_a == mutant_check_hist_a);
    assert (rtl_check_hist_b == mutant_check_hist_b);
    assert (rtl_check_lut == mutant_check_lut);
    assert (rtl_expected_word == mutant_expected_word);
    assert (rtl_done == mutant_done);
    assert (rtl_fail == mutant_fail);
    if (stale)
      assert (!rtl_bist_write && !rtl_bist_select && !rtl_hist_a_enable && !rtl_hist_b_enable
              && !rtl_lut_enable);
    else
      assert (rtl_bist_write == mutant_bist_write);
  end

endmodule
