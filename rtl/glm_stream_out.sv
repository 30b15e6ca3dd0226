// Output registers of the corrected stream and the status flags.
module glm_stream_out
  import glm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                app_valid,
  input  logic                app_first,
  input  logic                app_last,
  input  logic [LANES-1:0]    cor_valid,
  input  logic [LUT_BITS-1:0] cor_pixel [LANES],
  input  logic [LANES-1:0]    cfg_ready,
  input  logic [3:0]          error_event,
  input  logic                mbist_request,
  input  logic [LANES-1:0]    lane_mbist_done,
  input  logic [LANES-1:0]    lane_mbist_fail,

  output logic                corr_tvalid,
  output logic [39:0]         corr_tdata,
  output logic                corr_tuser,
  output logic                corr_tlast,
  output logic                stat_ready,
  output logic [3:0]          stat_error,
  output logic                mbist_done,
  output logic [LANES-1:0]    mbist_fail
);

  // Lane input register to lane output register, matching the lanes.
  localparam int LANE_STAGES = 7;

  // BEAT DELAY LINE
  // No beat leaves while the memory test is requested, because the lanes'
  // memories no longer answer.
  logic [LANE_STAGES-1:0] valid_delay;
  logic [LANE_STAGES-1:0] first_delay;
  logic [LANE_STAGES-1:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      corr_tvalid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[LANE_STAGES-2:0], app_valid};
      corr_tvalid <= valid_delay[LANE_STAGES-1] & ~mbist_request;
    end
  end

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[LANE_STAGES-2:0], app_first};
    last_delay <= {last_delay[LANE_STAGES-2:0], app_last};
    corr_tuser <= first_delay[LANE_STAGES-1];
    corr_tlast <= last_delay[LANE_STAGES-1];
  end

  // CORRECTED PIXELS
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (cor_valid[lane]) begin
        corr_tdata[10 * lane +: 10] <= cor_pixel[lane];
      end
    end
  end

  // STATUS
  // A memory test overwrites every histogram and table, so the unit stays
  // not ready from the test's request until the next reset.
  logic [LANES-1:0] ready_sample;
  logic             memory_tested;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= '0;
      memory_tested <= 1'b0;
      stat_ready <= 1'b0;
      stat_error <= '0;
    end else begin
      ready_sample <= cfg_ready;
      memory_tested <= memory_tested | mbist_request;
      stat_ready <= &ready_sample & ~memory_tested & ~mbist_request;
      stat_error <= stat_error | error_event;
    end
  end

  // MEMORY TEST STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_done <= &lane_mbist_done;
      mbist_fail <= lane_mbist_fail;
    end
  end

endmodule
