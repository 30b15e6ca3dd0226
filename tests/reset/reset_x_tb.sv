// Four-state reset testbench: no control output may be unknown once reset has acted.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int KNOWN_FROM = 10;     // cycles into reset, after the unreset output delay lines have filled
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ready;
  logic [15:0] controls;
  string names [16];

  reset_dut dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .ready    (ready),
    .controls (controls),
    .names    (names)
  );

  // CLOCK
  always #4.1665 clk = ~clk;

  // CHECK
  int cycle;
  int unknown_cycles;
  int ready_cycle = -1;
  logic [15:0] reported;

  initial begin
    reported = '0;
    unknown_cycles = 0;
    for (cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      if (cycle >= KNOWN_FROM) begin
        check_known();
      end
      if (rst_n && ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle - RESET_CYCLES;
      end
    end

    // VERDICT
    if (ready_cycle < 0) begin
      $display("ready never rose within %0d cycles of the release", RUN_CYCLES);
    end else begin
      $display("ready rose %0d cycles after the release", ready_cycle);
    end
    if (unknown_cycles == 0 && ready_cycle >= 0) begin
      $display("no control output unknown from cycle %0d of reset to %0d cycles after it", KNOWN_FROM, RUN_CYCLES);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $error("reset left a control output unknown");
    end
    $finish;
  end

  task automatic check_known();
    logic any;
    any = 1'b0;
    for (int index = 0; index < 16; index++) begin
      if (names[index] != "" && $isunknown(controls[index])) begin
        any = 1'b1;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("%s is unknown at cycle %0d (%s)", names[index], cycle,
                   cycle < RESET_CYCLES ? "in reset" : "after the release");
        end
      end
    end
    if (any) begin
      unknown_cycles++;
    end
  endtask

endmodule
