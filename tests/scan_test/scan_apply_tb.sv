// Scan pattern testbench that replays shift and capture steps from a data file and compares unload bits.
`timescale 1ns / 1ps

module scan_apply_tb #(
  parameter int CHAINS = 20,
  parameter int HOLDS  = 1
);

  localparam int WIDTH = 3 * CHAINS + 1;  // scan_en, scan_in, expected, care

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [HOLDS-1:0]  held = '0;

  // The runner writes apply_dut around the netlist's top and maps the held ports onto held.
  apply_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .held     (held)
  );

  // CLOCK
  initial begin
    forever begin
      #20;
      clk = ~clk;
    end
  end

  // HELD PORTS
  logic [HOLDS-1:0] hold_memory [1];
  string hold_file;

  initial begin
    if (!$value$plusargs("holds=%s", hold_file)) begin
      $display("BENCH FAIL: no +holds file");
      $finish;
    end
    $readmemh(hold_file, hold_memory);
    held = hold_memory[0];
  end

  // STEPS
  // Every step reads scan_out at the falling edge, then drives scan_en and scan_in for the next rising edge.
  string step_file;
  string header;
  int step_handle;
  int step;
  int status;
  logic [WIDTH-1:0] word;
  logic              next_scan_en;
  logic [CHAINS-1:0] next_scan_in;
  logic [CHAINS-1:0] expected;
  logic [CHAINS-1:0] care;

  initial begin
    if (!$value$plusargs("steps=%s", step_file)) begin
      $display("BENCH FAIL: no +steps file");
      $finish;
    end
    step_handle = $fopen(step_file, "r");
    if (step_handle == 0) begin
      $display("BENCH FAIL: cannot open %s", step_file);
      $finish;
    end

    // The first line names the generator.
    status = $fgets(header, step_handle);

    step = 0;
    forever begin
      status = $fscanf(step_handle, "%h\n", word);
      if (status != 1) begin
        break;
      end
      {next_scan_en, next_scan_in, expected, care} = word;
      @(negedge clk);
      if (((scan_out ^ expected) & care) != '0) begin
        $display("MISMATCH %0d %h %h %h", step, scan_out, expected, care);
      end
      scan_en = next_scan_en;
      scan_in = next_scan_in;
      step++;
    end
    $fclose(step_handle);

    @(negedge clk);
    $display("BENCH STEPS %0d", step);
    $finish;
  end

endmodule
