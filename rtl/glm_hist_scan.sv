// Percentile scan of a finished histogram that clears each word behind it.
module glm_hist_scan
  import glm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  request,
  input  logic                  request_sel,
  input  logic                  request_good,
  input  logic [12:0]           request_min_count,
  input  logic [9:0]            request_max_spread,

  output logic                  hist_sel,
  output logic                  read_enable,
  output logic [8:0]            read_addr,
  output logic                  write_enable,
  output logic [8:0]            write_addr,
  input  logic [25:0]           hist0_counts,
  input  logic [25:0]           hist1_counts,

  output logic                  level_valid,
  output logic [LEVEL_BITS-1:0] level_index,
  output logic                  level_ok,
  output logic signed [10:0]    level_offset,
  output logic                  done
);

  localparam int DELAY_STAGES = 18;
  localparam int LAST_LEVEL = CURVE_POINTS - 1;

  // CLOCK GATE
  // The gate stays open during reset, so that the registers behind it see
  // clock edges while rst_n is low and a simulation from an arbitrary start
  // state resets them even when rst_n shows no falling edge.
  logic busy;
  logic pending;
  logic gated_clk;

  glm_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | pending | request | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // REQUEST QUEUE
  logic        start;
  logic        pending_sel;
  logic        pending_good;
  logic [12:0] pending_min_count;
  logic [9:0]  pending_max_spread;

  assign start = pending & ~busy;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (request)
      pending <= 1'b1;
    else if (start)
      pending <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (request) begin
      pending_sel <= request_sel;
      pending_good <= request_good;
      pending_min_count <= request_min_count;
      pending_max_spread <= request_max_spread;
    end
  end

  // RUN STATE
  logic        good;
  logic [12:0] min_count;
  logic [9:0]  max_spread;
  logic        finishing;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      hist_sel <= pending_sel;
      good <= pending_good;
      min_count <= pending_min_count;
      max_spread <= pending_max_spread;
    end
  end

  // READ AND CLEAR ADDRESSES
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_addr <= '0;
      write_enable <= 1'b0;
      write_addr <= '0;
    end else begin
      if (start) begin
        read_enable <= 1'b1;
        read_addr <= '0;
      end else if (read_enable) begin
        read_addr <= read_addr + 9'd1;
        if (read_addr == 9'(HIST_WORDS - 1))
          read_enable <= 1'b0;
      end
      write_enable <= read_enable;
      write_addr <= read_addr;
    end
  end

  // WORD STAGE
  logic        word_valid;
  logic [3:0]  word_position;
  logic [12:0] low_count;
  logic [12:0] high_count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= write_enable;
  end

  always_ff @(posedge gated_clk) begin
    word_position <= write_addr[3:0];
  end

  assign low_count = hist_sel ? hist1_counts[12:0] : hist0_counts[12:0];
  assign high_count = hist_sel ? hist1_counts[25:13] : hist0_counts[25:13];

  // PAIR SUM AND DELAY LINE
  logic        pair_valid;
  logic [3:0]  pair_position;
  logic [12:0] pair_sum;
  logic [25:0] delay_line [DELAY_STAGES];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= word_valid;
  end

  always_ff @(posedge gated_clk) begin
    pair_position <= word_position;
    pair_sum <= low_count + high_count;
    delay_line[0] <= {high_count, low_count};
    for (int i = 1; i < DELAY_STAGES; i++)
      delay_line[i] <= delay_line[i-1];
  end

  // LEVEL SUM
  logic        count_ready;
  logic [12:0] level_sum;
  logic [12:0] level_sum_next;
  logic [12:0] level_count;

  assign level_sum_next = (pair_position == 4'd0 ? 13'd0 : level_sum) + pair_sum;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      count_ready <= 1'b0;
    else
      count_ready <= pair_valid & (pair_position == 4'd15);
  end

  always_ff @(posedge gated_clk) begin
    if (pair_valid)
      level_sum <= level_sum_next;
    if (pair_valid & (pair_position == 4'd15))
      level_count <= level_sum_next;
  end

  // PERCENTILE SEARCH
  // remain holds target - C(2j-1) and starts at the target, so a bin is
  // found when its count exceeds it. The target is at most 3072 and remain
  // only matters until the bin is found, so 12 unsigned bits are exact.
  logic                  search_active;
  logic                  search_end;
  logic [3:0]            search_position;
  logic [LEVEL_BITS-1:0] search_level;
  logic [12:0]           search_count;
  logic [12:0]           search_low;
  logic [12:0]           search_high;
  logic [13:0]           search_pair;
  logic [13:0]           triple_count;
  logic                  found [3];
  logic [11:0]           remain [3];
  logic [4:0]            bin [3];
  logic [12:0]           fraction [3];
  logic [12:0]           bin_count [3];
  logic                  hit_low [3];
  logic                  hit_high [3];
  logic [4:0]            bin_next [3];
  logic [12:0]           fraction_next [3];
  logic [12:0]           bin_count_next [3];

  assign search_low = delay_line[DELAY_STAGES-1][12:0];
  assign search_high = delay_line[DELAY_STAGES-1][25:13];
  assign search_end = search_active & (search_position == 4'd15);
  assign triple_count = {1'b0, level_count} + {level_count, 1'b0};

  always_ff @(posedge gated_clk) begin
    search_pair <= {1'b0, delay_line[DELAY_STAGES-2][12:0]} + {1'b0, delay_line[DELAY_STAGES-2][25:13]};
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_active <= 1'b0;
      search_position <= '0;
    end else if (count_ready) begin
      search_active <= 1'b1;
      search_position <= '0;
    end else if (search_active) begin
      search_position <= search_position + 4'd1;
      if (search_end)
        search_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start)
      search_level <= '0;
    else if (search_end)
      search_level <= search_level + 1'b1;
  end

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      hit_low[q] = ~found[q] & (search_low > {1'b0, remain[q]});
      hit_high[q] = ~found[q] & ~hit_low[q] & (search_pair > {2'b0, remain[q]});
      bin_next[q] = bin[q];
      fraction_next[q] = fraction[q];
      bin_count_next[q] = bin_count[q];
      if (hit_low[q]) begin
        bin_next[q] = {search_position, 1'b0};
        fraction_next[q] = {1'b0, remain[q]};
        bin_count_next[q] = search_low;
      end else if (hit_high[q]) begin
        bin_next[q] = {search_position, 1'b1};
        fraction_next[q] = {1'b0, remain[q] - search_low[11:0]};
        bin_count_next[q] = search_high;
      end
    end
  end

  // The last step of a level and the start of the next share one edge.
  // The last step only feeds the division, so the start wins.
  always_ff @(posedge gated_clk) begin
    if (count_ready) begin
      search_count <= level_count;
      remain[0] <= {1'b0, level_count[12:2]};
      remain[1] <= level_count[12:1];
      remain[2] <= 12'(triple_count >> 2);
      for (int q = 0; q < 3; q++)
        found[q] <= 1'b0;
    end else if (search_active) begin
      for (int q = 0; q < 3; q++) begin
        found[q] <= found[q] | hit_low[q] | hit_high[q];
        remain[q] <= remain[q] - search_pair[11:0];
      end
    end
    if (search_active) begin
      for (int q = 0; q < 3; q++) begin
        bin[q] <= bin_next[q];
        fraction[q] <= fraction_next[q];
        bin_count[q] <= bin_count_next[q];
      end
    end
  end

  // DIVISION
  // Restoring division of 32 fraction by the bin count, one quotient bit
  // a cycle. fraction < bin count, so the quotient has five bits.
  logic                  divide_active;
  logic                  divide_load;
  logic [2:0]            divide_step;
  logic [LEVEL_BITS-1:0] divide_level;
  logic [12:0]           divide_count;
  logic [4:0]            divide_bin [3];
  logic [13:0]           divide_remain [3];
  logic [12:0]           divisor [3];
  logic [4:0]            quotient [3];
  logic [13:0]           remain_shift [3];
  logic [14:0]           remain_trial [3];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_load <= 1'b0;
      divide_active <= 1'b0;
      divide_step <= '0;
    end else if (divide_load) begin
      divide_load <= 1'b0;
      divide_active <= 1'b1;
      divide_step <= '0;
    end else if (search_end) begin
      divide_load <= 1'b1;
    end else if (divide_active) begin
      divide_step <= divide_step + 3'd1;
      if (divide_step == 3'd4)
        divide_active <= 1'b0;
    end
  end

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      remain_shift[q] = {divide_remain[q][12:0], 1'b0};
      remain_trial[q] = {1'b0, remain_shift[q]} - {2'b0, divisor[q]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (search_end) begin
      divide_level <= search_level;
      divide_count <= search_count;
    end
    if (divide_load) begin
      for (int q = 0; q < 3; q++) begin
        divide_bin[q] <= bin[q];
        divide_remain[q] <= {1'b0, fraction[q]};
        divisor[q] <= bin_count[q];
        quotient[q] <= '0;
      end
    end else if (divide_active) begin
      for (int q = 0; q < 3; q++) begin
        if (!remain_trial[q][14]) begin
          divide_remain[q] <= remain_trial[q][13:0];
          quotient[q] <= {quotient[q][3:0], 1'b1};
        end else begin
          divide_remain[q] <= remain_shift[q];
          quotient[q] <= {quotient[q][3:0], 1'b0};
        end
      end
    end
  end

  // PERCENTILES
  // P = 32 t - 2 + quotient. The -2 cancels in the spread and is folded
  // into the centre in the offset.
  logic                  result_load;
  logic [4:0]            quotient_last [3];
  logic                  percent_valid;
  logic [LEVEL_BITS-1:0] percent_level;
  logic [12:0]           percent_count;
  logic [9:0]            percentile [3];

  assign result_load = divide_active & (divide_step == 3'd4);

  always_comb begin
    for (int q = 0; q < 3; q++)
      quotient_last[q] = {quotient[q][3:0], ~remain_trial[q][14]};
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      percent_valid <= 1'b0;
    else
      percent_valid <= result_load;
  end

  always_ff @(posedge gated_clk) begin
    if (result_load) begin
      percent_level <= divide_level;
      percent_count <= divide_count;
      for (int q = 0; q < 3; q++)
        percentile[q] <= {divide_bin[q], quotient_last[q]};
    end
  end

  // LEVEL RESULT
  logic [10:0]        centre_offset;                // Rc[r] + 2
  logic [9:0]         spread;
  logic signed [10:0] offset;
  logic               valid_level;

  always_comb begin
    centre_offset = '0;
    for (int r = 0; r < CURVE_POINTS; r++)
      if (percent_level == LEVEL_BITS'(r))
        centre_offset = 11'(level_centre(r) + 2);
  end

  assign spread = percentile[2] - percentile[0];
  assign offset = 11'($signed({2'b0, percentile[1]}) - $signed({1'b0, centre_offset}));
  assign valid_level = (percent_count != 13'd0) & (percent_count >= min_count) & (spread <= max_spread);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      level_valid <= 1'b0;
    else
      level_valid <= percent_valid & good;
  end

  always_ff @(posedge gated_clk) begin
    if (percent_valid) begin
      level_index <= percent_level;
      level_ok <= valid_level;
      level_offset <= valid_level ? offset : 11'sd0;
    end
  end

  // SCAN END
  logic last_result;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      last_result <= 1'b0;
    else
      last_result <= percent_valid & (percent_level == LEVEL_BITS'(LAST_LEVEL));
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (finishing)
        busy <= 1'b0;
      finishing <= last_result;
      done <= last_result & good;
    end
  end

endmodule
