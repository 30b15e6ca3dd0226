`verilator_config

// Lane 0 alone with the pins of its cells, without the memory arrays
tracing_off -scope "glm_mbist_tb.*"
tracing_on -scope "glm_mbist_tb.dut.u_lane0*"
tracing_off -scope "glm_mbist_tb.dut.u_lane0.*u_macro*"
