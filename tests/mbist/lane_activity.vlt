`verilator_config

// Lane 0 alone, without the memory arrays and the insides of the cell models
tracing_off -scope "glm_mbist_tb.*"
tracing_on -scope "glm_mbist_tb.dut.u_lane0*"
tracing_off -scope "glm_mbist_tb.dut.u_lane0.*u_macro*"
tracing_off -file "*/cells/*"
