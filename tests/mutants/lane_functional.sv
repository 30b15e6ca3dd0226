// The lane with test_mode held low, as in functional use.
module glm_lane_functional (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bld_valid,
  input  logic [7:0]  bld_ref,
  input  logic [7:0]  bld_test,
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
  input  logic [3:0]  scan_in,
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

  glm_lane u_lane (
    .test_mode (1'b0),
    .*
  );

endmodule

// The same lane with test_mode left free, which the proof must not pass.
module glm_lane_any_mode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bld_valid,
  input  logic [7:0]  bld_ref,
  input  logic [7:0]  bld_test,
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
  input  logic [3:0]  scan_in,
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

  glm_lane u_lane (.*);

endmodule
