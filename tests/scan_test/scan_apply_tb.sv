// Scan pattern testbench that replays shift and capture steps from a data file and compares unload bits.
`timescale 1ns / 1ps

module scan_apply_tb #(
  parameter int CHAINS = 20,
  parameter int HOLDS  = 1
);

  localparam int WIDTH = 3 * CHAINS + 3;  // pulses, scan_en, scan_in, expected, care

  logic              clk = 1'b0;
  logic              clk_free = 1'b0;  // pulses in every tester cycle, read by planted transition faults
  logic              window = 1'b0;    // high from the launch edge to the capture edge of the dumped pattern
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
  // Every step is one 40 ns tester cycle. It compares scan_out, drives scan_en and scan_in, and then gives
  // no pulse, one pulse, or a launch and a capture pulse 8.333 ns apart.
  string step_file;
  string dump_file;
  int dump_step;
  string header;
  int step_handle;
  int step;
  int status;
  logic [WIDTH-1:0] word;
  logic [1:0]        pulses;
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
    if (!$value$plusargs("dump_step=%d", dump_step)) begin
      dump_step = -1;
    end
    if (dump_step >= 0 && !$value$plusargs("dump_file=%s", dump_file)) begin
      $display("BENCH FAIL: +dump_step without +dump_file");
      $finish;
    end

    step = 0;
    forever begin
      status = $fscanf(step_handle, "%h\n", word);
      if (status != 1) begin
        break;
      end
      {pulses, next_scan_en, next_scan_in, expected, care} = word;
      #10;
      if (((scan_out ^ expected) & care) != '0) begin
        $display("MISMATCH %0d %h %h %h", step, scan_out, expected, care);
      end
      scan_en = next_scan_en;
      scan_in = next_scan_in;
      if (pulses == 2'd2 && step == dump_step) begin
        #9.999;
        $dumpfile(dump_file);
        $dumpvars(0, scan_apply_tb);
        #0.001;
        window = 1'b1;
      end else begin
        #10;
      end
      case (pulses)
        2'd0: begin
          clk_free = 1'b1;
          #20;
          clk_free = 1'b0;
        end
        2'd1: begin
          clk = 1'b1;
          clk_free = 1'b1;
          #20;
          clk = 1'b0;
          clk_free = 1'b0;
        end
        2'd2: begin
          clk = 1'b1;
          clk_free = 1'b1;
          #4.167;
          clk = 1'b0;
          clk_free = 1'b0;
          #4.166;
          if (step == dump_step) begin
            window = 1'b0;
            #0;
            $dumpflush;
            $display("BENCH DUMPED %0d", step);
            $finish;
          end
          clk = 1'b1;
          clk_free = 1'b1;
          #4.167;
          clk = 1'b0;
          clk_free = 1'b0;
          #7.5;
        end
        default: begin
          $display("BENCH FAIL: pulse code %0d at step %0d", pulses, step);
          $finish;
        end
      endcase
      step++;
    end
    $fclose(step_handle);

    #10;
    $display("BENCH STEPS %0d", step);
    $finish;
  end

endmodule
