// Scan shift testbench that measures every chain and checks the data it carries.
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 4
);

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // The runner writes scan_dut around the netlist's top, with every other input tied low.
  scan_dut dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCK
  real period_ns = 40.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // EXPECTATIONS
  int max_length = 4096;
  int expected_length [CHAINS];
  int expected_invert [CHAINS];
  int measured_length [CHAINS];
  logic measured_invert [CHAINS];
  int errors [CHAINS];
  int pulses [CHAINS];

  initial begin
    void'($value$plusargs("max_length=%d", max_length));
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
      expected_invert[chain] = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]));
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), expected_invert[chain]));
    end
  end

  // PATTERN
  // Each chain gets its own pseudo-random part, so crossed chains show up as data errors.
  logic [CHAINS-1:0] stream [];
  int pattern_steps;

  task automatic make_pattern();
    logic [15:0] state [CHAINS];
    pattern_steps = 2 * max_length + 16;
    stream = new[pattern_steps];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    for (int step = 0; step < pattern_steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step < max_length + 8) begin
          stream[step][chain] = logic'((step + chain) % 2);
        end else begin
          state[chain] = {state[chain][14:0], state[chain][15] ^ state[chain][13] ^ state[chain][12] ^ state[chain][10]};
          stream[step][chain] = state[chain][0];
        end
      end
    end
  endtask

  // Inputs change at the falling edge and outputs are read there too.
  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge clk);
    scan_in = value;
    @(posedge clk);
  endtask

  logic [CHAINS-1:0] captured;
  task automatic sample();
    @(negedge clk);
    captured = scan_out;
  endtask

  // SEQUENCE
  int failed_chains;
  logic [CHAINS-1:0] found;
  logic [CHAINS-1:0] baseline;
  logic [CHAINS-1:0] next_in;
  int step;

  initial begin
    @(posedge clk);

    // Flush with zeros and read each chain's resting value.
    for (int cycle = 0; cycle < max_length + 8; cycle++) begin
      shift('0);
    end
    sample();
    baseline = captured;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_invert[chain] = baseline[chain];
      measured_length[chain] = -1;
      errors[chain] = 0;
      pulses[chain] = 0;
    end

    // One bit set in a field of zeros gives the length.
    found = '0;
    scan_in = '1;
    for (int cycle = 1; cycle <= max_length + 8; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      scan_in = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] != baseline[chain]) begin
          pulses[chain]++;
          if (!found[chain]) begin
            found[chain] = 1'b1;
            measured_length[chain] = cycle;
          end
        end
      end
    end

    // Flush again, then stream alternating and pseudo-random bits through every chain at once.
    for (int cycle = 0; cycle < max_length + 8; cycle++) begin
      shift('0);
    end
    make_pattern();
    for (step = 0; step < pattern_steps + max_length + 8; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        next_in[chain] = (step < pattern_steps) ? stream[step][chain] : 1'b0;
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (found[chain]) begin
          check_bit(chain, step, scan_out[chain]);
        end
      end
      scan_in = next_in;
      @(posedge clk);
    end

    // VERDICT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!found[chain]) begin
        $display("chain %0d: FAIL, no bit came out within %0d cycles", chain, max_length + 8);
        failed_chains++;
        continue;
      end
      if (pulses[chain] != 1) begin
        $display("chain %0d: FAIL, one bit in gave %0d bits out, the first after %0d cycles", chain, pulses[chain], measured_length[chain]);
        failed_chains++;
        continue;
      end
      if (expected_length[chain] >= 0 && measured_length[chain] != expected_length[chain]) begin
        $display("chain %0d: FAIL, %0d flops, %0d expected", chain, measured_length[chain], expected_length[chain]);
        failed_chains++;
        continue;
      end
      if (expected_invert[chain] >= 0 && int'(measured_invert[chain]) != expected_invert[chain]) begin
        $display("chain %0d: FAIL, inversion %0d, %0d expected", chain, measured_invert[chain], expected_invert[chain]);
        failed_chains++;
        continue;
      end
      if (errors[chain] != 0) begin
        $display("chain %0d: FAIL, %0d flops, %0d wrong bits", chain, measured_length[chain], errors[chain]);
        failed_chains++;
        continue;
      end
      $display("chain %0d: ok, %0d flops, inversion %0d", chain, measured_length[chain], measured_invert[chain]);
    end
    if (failed_chains == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

  // CHECK
  // The bit driven before edge j shows at the chain's end after edge j + length - 1.
  task automatic check_bit(int chain, int step, logic value);
    int source;
    logic expected;
    source = step - measured_length[chain];
    expected = (source >= 0 && source < pattern_steps) ? stream[source][chain] : 1'b0;
    expected ^= measured_invert[chain];
    if (value !== expected) begin
      if (errors[chain] < 5) begin
        $display("chain %0d: step %0d read %0b, expected %0b", chain, step, value, expected);
      end
      errors[chain]++;
    end
  endtask

  // WATCHDOG
  // Wait one step so that max_length holds its plusarg before the limit is set.
  initial begin
    #1;
    #(period_ns * (8 * max_length + 1000));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
