// Lane partition: histogram build, curve fit and table apply of one band.
module glm_lane
  import glm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bld_valid,
  input  logic [7:0]  bld_ref,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  bld_test,                 // bits 2:0 do not select a bin
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        bld_tile_end,
  input  logic        bld_abort,
  input  logic [12:0] bld_min_count,
  input  logic [9:0]  bld_max_spread,

  input  logic        app_valid,
  input  logic [7:0]  app_pixel,
  input  logic [5:0]  app_x,
  input  logic [5:0]  app_y,
  input  logic [1:0]  app_bank_hi,
  input  logic [1:0]  app_bank_lo,
  input  logic        app_bypass,

  input  logic        lut_valid,
  input  logic [1:0]  lut_bank,
  input  logic [7:0]  lut_addr,
  input  logic [29:0] lut_data,

  input  logic        mbist_en,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,                  // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        crv_valid,
  output logic [4:0]  crv_index,
  output logic [10:0] crv_point,
  output logic        cor_valid,
  output logic [9:0]  cor_pixel,
  output logic        cfg_ready,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [3:0]  scan_out
);

  assign scan_out = '0;

  // INPUT REGISTERS
  logic        build_valid;
  logic [7:0]  build_ref;
  logic [4:0]  build_level;
  logic        build_tile_end;
  logic        build_abort;
  logic [12:0] build_min_count;
  logic [9:0]  build_max_spread;
  logic        apply_valid;
  logic [7:0]  apply_pixel;
  logic [5:0]  apply_x;
  logic [5:0]  apply_y;
  logic [1:0]  apply_bank_hi;
  logic [1:0]  apply_bank_lo;
  logic        apply_bypass;
  logic        table_valid;
  logic [1:0]  table_bank;
  logic [7:0]  table_addr;
  logic [29:0] table_data;
  logic        mbist_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
      build_abort <= 1'b0;
      apply_valid <= 1'b0;
      table_valid <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      build_valid <= bld_valid;
      build_abort <= bld_abort;
      apply_valid <= app_valid;
      table_valid <= lut_valid;
      mbist_request <= mbist_en & ~test_mode;
    end
  end

  always_ff @(posedge clk) begin
    build_ref <= bld_ref;
    build_level <= bld_test[7:3];
    build_tile_end <= bld_tile_end;
    build_min_count <= bld_min_count;
    build_max_spread <= bld_max_spread;
    apply_pixel <= app_pixel;
    apply_x <= app_x;
    apply_y <= app_y;
    apply_bank_hi <= app_bank_hi;
    apply_bank_lo <= app_bank_lo;
    apply_bypass <= app_bypass;
    table_bank <= lut_bank;
    table_addr <= lut_addr;
    table_data <= lut_data;
  end

  // MEMORY TEST CONTROLLER
  logic        bist_hold;
  logic        bist_select;
  logic        bist_hist_a_enable;
  logic        bist_hist_b_enable;
  logic        bist_lut_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        bist_check_hist_a;
  logic        bist_check_hist_b;
  logic        bist_check_lut;
  logic [31:0] bist_expected;
  logic [1:0]  hist_mismatch;
  logic [2:0]  lut_mismatch;
  logic        test_done;
  logic        test_fail;

  glm_mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request       (mbist_request),
    .hold          (bist_hold),
    .bist_select   (bist_select),
    .hist_a_enable (bist_hist_a_enable),
    .hist_b_enable (bist_hist_b_enable),
    .lut_enable    (bist_lut_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .check_hist_a  (bist_check_hist_a),
    .check_hist_b  (bist_check_hist_b),
    .check_lut     (bist_check_lut),
    .expected_word (bist_expected),
    .mismatch      ({lut_mismatch, hist_mismatch}),
    .done          (test_done),
    .fail          (test_fail)
  );

  // HISTOGRAM FILL
  logic        clear_done;
  logic        scan_request;
  logic        scan_request_sel;
  logic        scan_request_good;
  logic [12:0] scan_request_min_count;
  logic [9:0]  scan_request_max_spread;
  logic        scan_sel;
  logic        scan_read_enable;
  logic [8:0]  scan_read_addr;
  logic        scan_write_enable;
  logic [8:0]  scan_write_addr;
  logic [25:0] hist0_counts;
  logic [25:0] hist1_counts;

  glm_hist_fill u_fill (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .pixel_valid             (build_valid),
    .pixel_ref               (build_ref),
    .pixel_level             (build_level),
    .tile_end                (build_tile_end),
    .abort                   (build_abort),
    .min_count               (build_min_count),
    .max_spread              (build_max_spread),
    .clear_done              (clear_done),
    .scan_request            (scan_request),
    .scan_request_sel        (scan_request_sel),
    .scan_request_good       (scan_request_good),
    .scan_request_min_count  (scan_request_min_count),
    .scan_request_max_spread (scan_request_max_spread),
    .scan_sel                (scan_sel),
    .scan_read_enable        (scan_read_enable),
    .scan_read_addr          (scan_read_addr),
    .scan_write_enable       (scan_write_enable),
    .scan_write_addr         (scan_write_addr),
    .hist0_counts            (hist0_counts),
    .hist1_counts            (hist1_counts),
    .bist_hold               (bist_hold),
    .bist_select             (bist_select),
    .bist_a_enable           (bist_hist_a_enable),
    .bist_b_enable           (bist_hist_b_enable),
    .bist_write              (bist_write),
    .bist_read               (bist_read),
    .bist_addr               (bist_addr),
    .bist_wdata              (bist_wdata),
    .bist_check_a            (bist_check_hist_a),
    .bist_check_b            (bist_check_hist_b),
    .bist_expected           (bist_expected),
    .bist_mismatch           (hist_mismatch)
  );

  // PERCENTILE SCAN
  logic                  level_valid;
  logic [LEVEL_BITS-1:0] level_index;
  logic                  level_ok;
  logic signed [10:0]    level_offset;
  logic                  scan_done;

  glm_hist_scan u_scan (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request            (scan_request),
    .request_sel        (scan_request_sel),
    .request_good       (scan_request_good),
    .request_min_count  (scan_request_min_count),
    .request_max_spread (scan_request_max_spread),
    .hist_sel           (scan_sel),
    .read_enable        (scan_read_enable),
    .read_addr          (scan_read_addr),
    .write_enable       (scan_write_enable),
    .write_addr         (scan_write_addr),
    .hist0_counts       (hist0_counts),
    .hist1_counts       (hist1_counts),
    .level_valid        (level_valid),
    .level_index        (level_index),
    .level_ok           (level_ok),
    .level_offset       (level_offset),
    .done               (scan_done)
  );

  // CURVE FIT
  logic        curve_valid;
  logic [4:0]  curve_index;
  logic [10:0] curve_point;

  glm_curve_fit u_fit (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .level_valid  (level_valid),
    .level_index  (level_index),
    .level_ok     (level_ok),
    .level_offset (level_offset),
    .start        (scan_done),
    .crv_valid    (curve_valid),
    .crv_index    (curve_index),
    .crv_point    (curve_point)
  );

  // APPLY PATH
  logic       corrected_valid;
  logic [9:0] corrected_pixel;
  logic       init_done;

  glm_apply u_apply (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .app_valid     (apply_valid),
    .app_pixel     (apply_pixel),
    .app_x         (apply_x),
    .app_y         (apply_y),
    .app_bank_hi   (apply_bank_hi),
    .app_bank_lo   (apply_bank_lo),
    .app_bypass    (apply_bypass),
    .lut_valid     (table_valid),
    .lut_bank      (table_bank),
    .lut_addr      (table_addr),
    .lut_data      (table_data),
    .cor_valid     (corrected_valid),
    .cor_pixel     (corrected_pixel),
    .init_done     (init_done),
    .bist_hold     (bist_hold),
    .bist_select   (bist_select),
    .bist_enable   (bist_lut_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr[7:0]),
    .bist_wdata    (bist_wdata),
    .bist_check    (bist_check_lut),
    .bist_expected (bist_expected),
    .bist_mismatch (lut_mismatch)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crv_valid <= 1'b0;
      cor_valid <= 1'b0;
      cfg_ready <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      crv_valid <= curve_valid;
      cor_valid <= corrected_valid;
      cfg_ready <= clear_done & init_done;
      mbist_done <= test_done;
      mbist_fail <= test_fail;
    end
  end

  always_ff @(posedge clk) begin
    crv_index <= curve_index;
    crv_point <= curve_point;
    cor_pixel <= corrected_pixel;
  end

endmodule
