// Lane with every input held at a known value, for the reset testbench.
module reset_dut (
  input  logic       clk,
  input  logic       rst_n,
  output logic       ready,
  output logic [7:0] controls,
  output string      names [8]
);

  logic crv_valid;
  logic cor_valid;
  logic cfg_ready;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .crv_valid      (crv_valid),
    .crv_index      (),
    .crv_point      (),
    .cor_valid      (cor_valid),
    .cor_pixel      (),
    .cfg_ready      (cfg_ready),
    .scan_out       ()
  );

  assign ready = cfg_ready;
  assign controls = {5'b0, cfg_ready, cor_valid, crv_valid};
  assign names = '{"crv_valid", "cor_valid", "cfg_ready", "", "", "", "", ""};

endmodule
