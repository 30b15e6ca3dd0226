// Clock, reset and request stimulus of the scan harnesses.

  // CLOCK
  logic clk = 1'b0;
  logic first = 1'b1;

  always_ff @(posedge global_clk) begin
    clk <= ~clk;
    first <= 1'b0;
  end

  // INPUTS
  // Inputs change at falling edges, as the lane's registers drive them. The
  // run starts in reset, and reset may come again at any time.
`ifdef NO_RESET
  logic        rst_n = 1'b1;
`else
  logic        rst_n = 1'b0;
`endif
  logic        request = 1'b0;
  logic        request_sel;
  logic        request_good;
  logic [12:0] request_min_count;
  logic [9:0]  request_max_spread;
  logic [25:0] hist0_counts;
  logic [25:0] hist1_counts;

  always_ff @(negedge clk) begin
    rst_n <= rst_n_next;
    request <= request_next;
    request_sel <= request_sel_next;
    request_good <= request_good_next;
    request_min_count <= request_min_count_next;
    request_max_spread <= request_max_spread_next;
    hist0_counts <= hist0_counts_next;
    hist1_counts <= hist1_counts_next;
  end
