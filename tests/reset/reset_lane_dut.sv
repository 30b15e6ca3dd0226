// Lane with every input held at a known value, for the reset testbench.
module reset_dut (
  input  logic       clk,
  input  logic       rst_n,
  output logic       ready,
  output logic [15:0] controls,
  output string       names [16]
);

  logic crv_valid;
  logic cor_valid;
  logic cfg_ready;
  logic mbist_done;
  logic mbist_fail;

  glm_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bld_valid      (1'b0),
    .bld_ref        ('0),
    .bld_test       ('0),
    .bld_tile_end   (1'b0),
    .bld_abort      (1'b0),
    .bld_min_count  ('0),
    .bld_max_spread ('0),
    .app_valid      (1'b0),
    .app_pixel      ('0),
    .app_x          ('0),
    .app_y          ('0),
    .app_bank_hi    ('0),
    .app_bank_lo    ('0),
    .app_bypass     (1'b0),
    .lut_valid      (1'b0),
    .lut_bank       ('0),
    .lut_addr       ('0),
    .lut_data       ('0),
    .mbist_en       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .crv_valid      (crv_valid),
    .crv_index      (),
    .crv_point      (),
    .cor_valid      (cor_valid),
    .cor_pixel      (),
    .cfg_ready      (cfg_ready),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_out       ()
  );

  assign ready = cfg_ready;
  assign controls = {11'b0, mbist_fail, mbist_done, cfg_ready, cor_valid, crv_valid};
  assign names = '{"crv_valid", "cor_valid", "cfg_ready", "mbist_done", "mbist_fail", "", "", "", "", "", "", "", "",
                   "", "", ""};

endmodule
