// Gray-level matching unit with four lanes.
module glm_top
  import glm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        build_tvalid,
  input  logic [63:0] build_tdata,
  input  logic [1:0]  build_tuser,
  input  logic        build_tlast,

  input  logic        apply_tvalid,
  input  logic [31:0] apply_tdata,
  input  logic        apply_tuser,
  input  logic        apply_tlast,

  output logic        corr_tvalid,
  output logic [39:0] corr_tdata,
  output logic        corr_tuser,
  output logic        corr_tlast,

  output logic        stat_ready,
  output logic [3:0]  stat_error,

  input  logic        mbist_en,
  output logic        mbist_done,
  output logic [3:0]  mbist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,                  // the top's flops join the chains in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // RESET AND CLOCK GATE
  logic sync_rst_n;
  logic datapath_clk;
  logic expand_active;

  glm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  glm_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (expand_active),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // MEMORY TEST REQUEST
  logic mbist_request;

  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n)
      mbist_request <= 1'b0;
    else
      mbist_request <= mbist_en;
  end

  // INPUT STREAMS
  logic        write_min_count;
  logic        write_max_spread;
  logic        write_height;
  logic [12:0] config_value;
  logic        frame_start;
  logic [12:0] min_count;
  logic [9:0]  max_spread;
  logic [3:0]  active_height;
  logic [3:0]  pending_height;

  logic        bld_valid;
  logic [63:0] bld_pixels;
  logic        bld_tile_end;
  logic        bld_abort;
  logic [7:0]  tile_row;
  logic [1:0]  tile_bank;

  logic        app_valid;
  logic [31:0] app_pixels;
  logic [5:0]  app_x;
  logic [5:0]  app_y;
  logic [1:0]  app_bank_hi;
  logic [1:0]  app_bank_lo;
  logic        app_bypass;
  logic        app_first;
  logic        app_last;
  logic [7:0]  read_row;
  logic [7:0]  finished_row;

  logic        build_error;
  logic        apply_error;
  logic        packet_error;

  glm_stream_in u_stream_in (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .ready            (stat_ready),
    .build_tvalid     (build_tvalid),
    .build_tdata      (build_tdata),
    .build_tuser      (build_tuser),
    .build_tlast      (build_tlast),
    .apply_tvalid     (apply_tvalid),
    .apply_tdata      (apply_tdata),
    .apply_tuser      (apply_tuser),
    .apply_tlast      (apply_tlast),
    .pending_height   (pending_height),
    .active_height    (active_height),
    .write_min_count  (write_min_count),
    .write_max_spread (write_max_spread),
    .write_height     (write_height),
    .config_value     (config_value),
    .frame_start      (frame_start),
    .bld_valid        (bld_valid),
    .bld_pixels       (bld_pixels),
    .bld_tile_end     (bld_tile_end),
    .bld_abort        (bld_abort),
    .tile_row         (tile_row),
    .tile_bank        (tile_bank),
    .app_valid        (app_valid),
    .app_pixels       (app_pixels),
    .app_x            (app_x),
    .app_y            (app_y),
    .app_bank_hi      (app_bank_hi),
    .app_bank_lo      (app_bank_lo),
    .app_bypass       (app_bypass),
    .app_first        (app_first),
    .app_last         (app_last),
    .read_row         (read_row),
    .finished_row     (finished_row),
    .build_error      (build_error),
    .apply_error      (apply_error),
    .packet_error     (packet_error)
  );

  glm_config u_config (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .write_min_count  (write_min_count),
    .write_max_spread (write_max_spread),
    .write_height     (write_height),
    .value            (config_value),
    .frame_start      (frame_start),
    .min_count        (min_count),
    .max_spread       (max_spread),
    .active_height    (active_height),
    .pending_height   (pending_height)
  );

  // CURVES AND TABLES
  logic [LANES-1:0]      crv_valid;
  logic [4:0]            crv_index [LANES];
  logic [POINT_BITS-1:0] crv_point [LANES];
  logic [POINT_BITS-1:0] head [LANES];
  logic [POINT_BITS-1:0] head_next [LANES];
  logic                  row_full;
  logic [7:0]            row_number;
  logic [1:0]            row_bank;
  logic                  rotate;
  logic [LANES-1:0]      advance;
  logic                  release_row;
  logic                  curve_refused;
  logic                  window_error;

  logic                  lut_valid;
  logic [1:0]            lut_bank;
  logic [7:0]            lut_addr;
  logic [29:0]           lut_data [LANES];

  glm_curve_collect u_curve_collect (
    .clk         (clk),
    .rst_n       (sync_rst_n),
    .scan_en     (scan_en),
    .crv_valid   (crv_valid),
    .crv_index   (crv_index),
    .crv_point   (crv_point),
    .tile_end    (bld_tile_end),
    .tile_row    (tile_row),
    .tile_bank   (tile_bank),
    .rotate      (rotate),
    .advance     (advance),
    .release_row (release_row),
    .head        (head),
    .head_next   (head_next),
    .row_full    (row_full),
    .row_number  (row_number),
    .row_bank    (row_bank),
    .refused     (curve_refused)
  );

  glm_lut_expand u_lut_expand (
    .clk          (clk),
    .gated_clk    (datapath_clk),
    .rst_n        (sync_rst_n),
    .scan_en      (scan_en),
    .head         (head),
    .head_next    (head_next),
    .row_full     (row_full),
    .row_number   (row_number),
    .row_bank     (row_bank),
    .rotate       (rotate),
    .advance      (advance),
    .release_row  (release_row),
    .read_row     (read_row),
    .finished_row (finished_row),
    .lut_valid    (lut_valid),
    .lut_bank     (lut_bank),
    .lut_addr     (lut_addr),
    .lut_data     (lut_data),
    .window_error (window_error),
    .active       (expand_active)
  );

  // LANES
  logic [LANES-1:0]    cor_valid;
  logic [LUT_BITS-1:0] cor_pixel [LANES];
  logic [LANES-1:0]    cfg_ready;
  logic [LANES-1:0]    lane_mbist_done;
  logic [LANES-1:0]    lane_mbist_fail;

  glm_lane u_lane0 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .bld_valid      (bld_valid),
    .bld_ref        (bld_pixels[7:0]),
    .bld_test       (bld_pixels[15:8]),
    .bld_tile_end   (bld_tile_end),
    .bld_abort      (bld_abort),
    .bld_min_count  (min_count),
    .bld_max_spread (max_spread),
    .app_valid      (app_valid),
    .app_pixel      (app_pixels[7:0]),
    .app_x          (app_x),
    .app_y          (app_y),
    .app_bank_hi    (app_bank_hi),
    .app_bank_lo    (app_bank_lo),
    .app_bypass     (app_bypass),
    .lut_valid      (lut_valid),
    .lut_bank       (lut_bank),
    .lut_addr       (lut_addr),
    .lut_data       (lut_data[0]),
    .mbist_en       (mbist_request),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .crv_valid      (crv_valid[0]),
    .crv_index      (crv_index[0]),
    .crv_point      (crv_point[0]),
    .cor_valid      (cor_valid[0]),
    .cor_pixel      (cor_pixel[0]),
    .cfg_ready      (cfg_ready[0]),
    .mbist_done     (lane_mbist_done[0]),
    .mbist_fail     (lane_mbist_fail[0]),
    .scan_out       (scan_out[3:0])
  );

  glm_lane u_lane1 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .bld_valid      (bld_valid),
    .bld_ref        (bld_pixels[23:16]),
    .bld_test       (bld_pixels[31:24]),
    .bld_tile_end   (bld_tile_end),
    .bld_abort      (bld_abort),
    .bld_min_count  (min_count),
    .bld_max_spread (max_spread),
    .app_valid      (app_valid),
    .app_pixel      (app_pixels[15:8]),
    .app_x          (app_x),
    .app_y          (app_y),
    .app_bank_hi    (app_bank_hi),
    .app_bank_lo    (app_bank_lo),
    .app_bypass     (app_bypass),
    .lut_valid      (lut_valid),
    .lut_bank       (lut_bank),
    .lut_addr       (lut_addr),
    .lut_data       (lut_data[1]),
    .mbist_en       (mbist_request),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .crv_valid      (crv_valid[1]),
    .crv_index      (crv_index[1]),
    .crv_point      (crv_point[1]),
    .cor_valid      (cor_valid[1]),
    .cor_pixel      (cor_pixel[1]),
    .cfg_ready      (cfg_ready[1]),
    .mbist_done     (lane_mbist_done[1]),
    .mbist_fail     (lane_mbist_fail[1]),
    .scan_out       (scan_out[7:4])
  );

  glm_lane u_lane2 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .bld_valid      (bld_valid),
    .bld_ref        (bld_pixels[39:32]),
    .bld_test       (bld_pixels[47:40]),
    .bld_tile_end   (bld_tile_end),
    .bld_abort      (bld_abort),
    .bld_min_count  (min_count),
    .bld_max_spread (max_spread),
    .app_valid      (app_valid),
    .app_pixel      (app_pixels[23:16]),
    .app_x          (app_x),
    .app_y          (app_y),
    .app_bank_hi    (app_bank_hi),
    .app_bank_lo    (app_bank_lo),
    .app_bypass     (app_bypass),
    .lut_valid      (lut_valid),
    .lut_bank       (lut_bank),
    .lut_addr       (lut_addr),
    .lut_data       (lut_data[2]),
    .mbist_en       (mbist_request),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .crv_valid      (crv_valid[2]),
    .crv_index      (crv_index[2]),
    .crv_point      (crv_point[2]),
    .cor_valid      (cor_valid[2]),
    .cor_pixel      (cor_pixel[2]),
    .cfg_ready      (cfg_ready[2]),
    .mbist_done     (lane_mbist_done[2]),
    .mbist_fail     (lane_mbist_fail[2]),
    .scan_out       (scan_out[11:8])
  );

  glm_lane u_lane3 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .bld_valid      (bld_valid),
    .bld_ref        (bld_pixels[55:48]),
    .bld_test       (bld_pixels[63:56]),
    .bld_tile_end   (bld_tile_end),
    .bld_abort      (bld_abort),
    .bld_min_count  (min_count),
    .bld_max_spread (max_spread),
    .app_valid      (app_valid),
    .app_pixel      (app_pixels[31:24]),
    .app_x          (app_x),
    .app_y          (app_y),
    .app_bank_hi    (app_bank_hi),
    .app_bank_lo    (app_bank_lo),
    .app_bypass     (app_bypass),
    .lut_valid      (lut_valid),
    .lut_bank       (lut_bank),
    .lut_addr       (lut_addr),
    .lut_data       (lut_data[3]),
    .mbist_en       (mbist_request),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .crv_valid      (crv_valid[3]),
    .crv_index      (crv_index[3]),
    .crv_point      (crv_point[3]),
    .cor_valid      (cor_valid[3]),
    .cor_pixel      (cor_pixel[3]),
    .cfg_ready      (cfg_ready[3]),
    .mbist_done     (lane_mbist_done[3]),
    .mbist_fail     (lane_mbist_fail[3]),
    .scan_out       (scan_out[15:12])
  );

  // The top's own chains, and the segments of its flops that lengthen the
  // lanes' chains, are stitched in layout.
  assign scan_out[19:16] = 4'd0;

  // OUTPUT STREAM
  glm_stream_out u_stream_out (
    .clk             (clk),
    .rst_n           (sync_rst_n),
    .app_valid       (app_valid),
    .app_first       (app_first),
    .app_last        (app_last),
    .cor_valid       (cor_valid),
    .cor_pixel       (cor_pixel),
    .cfg_ready       (cfg_ready),
    .error_event     ({packet_error, curve_refused | window_error, apply_error, build_error}),
    .mbist_request   (mbist_request),
    .lane_mbist_done (lane_mbist_done),
    .lane_mbist_fail (lane_mbist_fail),
    .corr_tvalid     (corr_tvalid),
    .corr_tdata      (corr_tdata),
    .corr_tuser      (corr_tuser),
    .corr_tlast      (corr_tlast),
    .stat_ready      (stat_ready),
    .stat_error      (stat_error),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

endmodule
