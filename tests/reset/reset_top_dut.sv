// Top level with every input held at a known value, for the reset testbench.
module reset_dut (
  input  logic       clk,
  input  logic       rst_n,
  output logic       ready,
  output logic [15:0] controls,
  output string       names [16]
);

  logic       corr_tvalid;
  logic       corr_tuser;
  logic       corr_tlast;
  logic       stat_ready;
  logic [3:0] stat_error;
  logic       mbist_done;
  logic [3:0] mbist_fail;

  glm_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .build_tvalid (1'b0),
    .build_tdata  ('0),
    .build_tuser  ('0),
    .build_tlast  (1'b0),
    .apply_tvalid (1'b0),
    .apply_tdata  ('0),
    .apply_tuser  (1'b0),
    .apply_tlast  (1'b0),
    .corr_tvalid  (corr_tvalid),
    .corr_tdata   (),
    .corr_tuser   (corr_tuser),
    .corr_tlast   (corr_tlast),
    .stat_ready   (stat_ready),
    .stat_error   (stat_error),
    .mbist_en     (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  assign ready = stat_ready;
  assign controls = {3'b0, mbist_fail, mbist_done, stat_error, corr_tlast, corr_tuser, corr_tvalid, stat_ready};
  assign names = '{"stat_ready", "corr_tvalid", "corr_tuser", "corr_tlast",
                   "stat_error[0]", "stat_error[1]", "stat_error[2]", "stat_error[3]", "mbist_done",
                   "mbist_fail[0]", "mbist_fail[1]", "mbist_fail[2]", "mbist_fail[3]", "", "", ""};

endmodule
