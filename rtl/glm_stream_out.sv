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

  output logic                corr_tvalid,
  output logic [39:0]         corr_tdata,
  output logic                corr_tuser,
  output logic                corr_tlast,
  output logic                stat_ready,
  output logic [3:0]          stat_error
);

  // Lane input register to lane output register, matching the lanes.
  localparam int LANE_STAGES = 7;

  // BEAT DELAY LINE
  logic [LANE_STAGES-1:0] valid_delay;
  logic [LANE_STAGES-1:0] first_delay;
  logic [LANE_STAGES-1:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      corr_tvalid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[LANE_STAGES-2:0], app_valid};
      corr_tvalid <= valid_delay[LANE_STAGES-1];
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
  logic [LANES-1:0] ready_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= '0;
      stat_ready <= 1'b0;
      stat_error <= '0;
    end else begin
      ready_sample <= cfg_ready;
      stat_ready <= &ready_sample;
      stat_error <= stat_error | error_event;
    end
  end

endmodule
