// Lane 0's apply path beside a mutant copy of it, with the same inputs and the same power-up state.
module apply_pair (
  input logic        clk,
  input logic        rst_n,
  input logic        app_valid,
  input logic [7:0]  app_pixel,
  input logic [5:0]  app_x,
  input logic [5:0]  app_y,
  input logic [1:0]  app_bank_hi,
  input logic [1:0]  app_bank_lo,
  input logic        app_bypass,
  input logic        lut_valid,
  input logic [1:0]  lut_bank,
  input logic [7:0]  lut_addr,
  input logic [29:0] lut_data,
  input logic [7:0]  tracked_address,
  input logic [31:0] other_word
);

  // THE TWO APPLY PATHS
  logic       rtl_cor_valid,  mutant_cor_valid;
  logic [9:0] rtl_cor_pixel,  mutant_cor_pixel;
  logic       rtl_init_done,  mutant_init_done;

  glm_apply u_rtl (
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
    .cor_valid   (rtl_cor_valid),
    .cor_pixel   (rtl_cor_pixel),
    .init_done   (rtl_init_done),
    .bist_hold     (1'b0),
    .bist_select   (1'b0),
    .bist_enable   (1'b0),
    .bist_write    (1'b0),
    .bist_read     (1'b0),
    .bist_addr     (8'd0),
    .bist_wdata    (32'd0),
    .bist_check    (1'b0),
    .bist_expected (32'd0),
    .bist_mismatch ()
  );

  glm_apply_m u_mutant (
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
    .cor_valid   (mutant_cor_valid),
    .cor_pixel   (mutant_cor_pixel),
    .init_done   (mutant_init_done),
    .bist_hold     (1'b0),
    .bist_select   (1'b0),
    .bist_enable   (1'b0),
    .bist_write    (1'b0),
    .bist_read     (1'b0),
    .bist_addr     (8'd0),
    .bist_wdata    (32'd0),
    .bist_check    (1'b0),
    .bist_expected (32'd0),
    .bist_mismatch ()
  );

  // LEGAL INPUTS
  // Lane 0's table words repeat its own column in the two low fields. Table
  // writes and apply beats come after initialization, since both follow
  // frames that wait for stat_ready. A table write never meets an apply read
  // of the same bank (the specification leaves that read undefined).
  // The memories keep the word at one address, any address but the same
  // through the run, and the claim is for the beats that read it.
  logic       first = 1'b1;
  logic       second = 1'b0;
  logic       third = 1'b0;
  logic [1:0] age;
  logic [7:0] tracked_address_before;
  logic [4:0] tracked_beat;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    second <= first;
    third <= second;
    if (age != 2'd3)
      age <= age + 2'd1;
    tracked_address_before <= tracked_address;
    tracked_beat <= rst_n ? {tracked_beat[3:0], app_valid && app_pixel == tracked_address} : 5'd0;
  end

  always_comb begin
`ifdef ROW_STEP
    if (first)
      assume (age == 2'd3);
`else
    if (first)
      assume (!rst_n && age == 2'd0);
`endif
    if (!first)
      assume (tracked_address == tracked_address_before);
    if (lut_valid)
      assume (lut_data[9:0] == lut_data[19:10] && rtl_init_done);
`ifndef EARLY_BEATS
    if (app_valid)
      assume (rtl_init_done);
`endif
    for (int b = 0; b < 3; b++)
      assume (!(u_rtl.u_bank.write_here[b] && u_rtl.u_bank.read_enable[b]));
  end

  // The run from reset proves the facts below in every state it reaches.
  // The row step starts from any state that has them and follows a tracked
  // beat through the products to its corrected pixel.
`ifdef ROW_STEP
`define FACT(p) if (first) assume (p);
`else
`define FACT(p) assert (p);
`endif

  // POWER-UP AND STATE RELATIONS
`ifdef ROW_STEP
`define START(r) ;
`else
`define START(r) if (first) assume (u_rtl.r == u_mutant.r);
`endif
`define STATE(r) `START(r) `FACT(u_rtl.r == u_mutant.r)

  always_comb begin
    `STATE(valid_stage)
    `STATE(cor_valid)
    `STATE(bypass_stage)
    `STATE(pixel_stage[0])
    `STATE(pixel_stage[1])
    `STATE(pixel_stage[2])
    `STATE(pixel_stage[3])
    `STATE(y_stage[0])
    `STATE(y_stage[1])
    `STATE(y_stage[2])
    `STATE(y_stage[3])
    `STATE(x_stage[0])
    `START(x_stage[1])
    `START(x_stage[2])
    `START(upper_row)
    `START(lower_row)
    `START(cor_pixel)
    `STATE(u_bank.init_active)
    `STATE(u_bank.table_addr)
    `STATE(u_bank.read_enable)
    `STATE(u_bank.select_upper_0)
    `STATE(u_bank.select_upper_1)
    `STATE(u_bank.select_upper_2)
    `STATE(u_bank.select_lower_0)
    `STATE(u_bank.select_lower_1)
    `STATE(u_bank.select_lower_2)
    `STATE(u_bank.read_data[0])
    `STATE(u_bank.read_data[1])
    `STATE(u_bank.read_data[2])
    `STATE(u_bank.u_lut0.u_macro.A_DOUT)
    `STATE(u_bank.u_lut1.u_macro.A_DOUT)
    `STATE(u_bank.u_lut2.u_macro.A_DOUT)
    `STATE(u_bank.u_lut0.u_macro.tracked_word)
    `STATE(u_bank.u_lut1.u_macro.tracked_word)
    `STATE(u_bank.u_lut2.u_macro.tracked_word)
  end

  // THE MUTANT'S COLUMN
  always_comb begin
    if (age >= 2'd1)
      `FACT(u_mutant.x_stage[1] == {1'b1, u_rtl.x_stage[1][4:0]})
    if (age >= 2'd2)
      `FACT(u_mutant.x_stage[2] == {1'b1, u_rtl.x_stage[2][4:0]})
  end

`ifndef ROW_STEP
  // TABLE WORDS
  // Every word written since reset holds the same entry in its two low
  // fields, and initialization writes all of them before a read.
  always_comb begin
    if (!u_rtl.u_bank.init_active || tracked_address < u_rtl.u_bank.table_addr) begin
      assert (u_rtl.u_bank.u_lut0.u_macro.tracked_word[9:0] == u_rtl.u_bank.u_lut0.u_macro.tracked_word[19:10]);
      assert (u_rtl.u_bank.u_lut1.u_macro.tracked_word[9:0] == u_rtl.u_bank.u_lut1.u_macro.tracked_word[19:10]);
      assert (u_rtl.u_bank.u_lut2.u_macro.tracked_word[9:0] == u_rtl.u_bank.u_lut2.u_macro.tracked_word[19:10]);
    end
  end
`endif

  // TABLE READS
  // A tracked beat in the left half reads equal left and right entries.
  always_comb begin
    if (tracked_beat[2] && u_rtl.valid_stage[2] && !u_rtl.bypass_stage[2] && !u_rtl.x_stage[2][5]) begin
      `FACT(u_rtl.upper_left == u_rtl.upper_right)
      `FACT(u_rtl.lower_left == u_rtl.lower_right)
    end
  end

`ifdef ROW_STEP
  // ARITHMETIC
  // With equal entries on both sides, a row depends only on the sum of the
  // two weights, which the stuck bit keeps at 128. Task arith proves this
  // identity for every entry and column. It is given here on the design's
  // own products, which the solver does not relate by itself, and so are
  // the products and blends of equal operands in the two copies.
  logic [4:0] column;
  logic       weights_paired;
  logic       weights_same;
  logic       upper_same;
  logic       lower_same;
  logic [16:0] rtl_upper_sum,   mutant_upper_sum;
  logic [16:0] rtl_lower_sum,   mutant_lower_sum;

  assign column = u_rtl.x_stage[2][4:0];
  assign weights_paired = u_rtl.weight_left == {1'b0, ~column, 1'b1} && u_rtl.weight_right == {1'b1, column, 1'b1}
                          && u_mutant.weight_left == {1'b1, ~column, 1'b1} && u_mutant.weight_right == {1'b0, column, 1'b1};
  assign weights_same = u_mutant.weight_left == u_rtl.weight_left && u_mutant.weight_right == u_rtl.weight_right;
  assign upper_same = u_mutant.upper_left == u_rtl.upper_left && u_mutant.upper_right == u_rtl.upper_right;
  assign lower_same = u_mutant.lower_left == u_rtl.lower_left && u_mutant.lower_right == u_rtl.lower_right;

  assign rtl_upper_sum = 17'(u_rtl.upper_left) * 17'(u_rtl.weight_left) + 17'(u_rtl.upper_right) * 17'(u_rtl.weight_right);
  assign mutant_upper_sum = 17'(u_mutant.upper_left) * 17'(u_mutant.weight_left)
                            + 17'(u_mutant.upper_right) * 17'(u_mutant.weight_right);
  assign rtl_lower_sum = 17'(u_rtl.lower_left) * 17'(u_rtl.weight_left) + 17'(u_rtl.lower_right) * 17'(u_rtl.weight_right);
  assign mutant_lower_sum = 17'(u_mutant.lower_left) * 17'(u_mutant.weight_left)
                            + 17'(u_mutant.lower_right) * 17'(u_mutant.weight_right);

  always_comb begin
    if (upper_same && ((weights_paired && u_rtl.upper_left == u_rtl.upper_right) || weights_same))
      assume (rtl_upper_sum == mutant_upper_sum);
    if (lower_same && ((weights_paired && u_rtl.lower_left == u_rtl.lower_right) || weights_same))
      assume (rtl_lower_sum == mutant_lower_sum);
    if (u_rtl.upper_row == u_mutant.upper_row && u_rtl.lower_row == u_mutant.lower_row
        && u_rtl.y_stage[3] == u_mutant.y_stage[3])
      assume (u_rtl.blend == u_mutant.blend);
  end

  // CORRECTED BEATS
  // A beat that is in the table stage at the start has its rows one cycle
  // later and its corrected pixel two cycles later.
  always_comb begin
    if (second && tracked_beat[3] && u_rtl.valid_stage[3] && !u_rtl.bypass_stage[3]) begin
      assert (u_rtl.upper_row == u_mutant.upper_row);
      assert (u_rtl.lower_row == u_mutant.lower_row);
    end
    if (third && tracked_beat[4] && rtl_cor_valid)
      assert (rtl_cor_pixel == mutant_cor_pixel);
  end
`else
  always_comb
    assert (rtl_cor_valid == mutant_cor_valid);
`endif

endmodule
