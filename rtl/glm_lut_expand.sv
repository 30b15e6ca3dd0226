// Slope division, table expansion and table writes with their window.
module glm_lut_expand
  import glm_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [POINT_BITS-1:0] head [LANES],
  input  logic [POINT_BITS-1:0] head_next [LANES],
  input  logic                  row_full,
  input  logic [7:0]            row_number,
  input  logic [1:0]            row_bank,
  output logic                  rotate,
  output logic [LANES-1:0]      advance,
  output logic                  release_row,

  input  logic [7:0]            read_row,
  input  logic [7:0]            finished_row,

  output logic                  lut_valid,
  output logic [1:0]            lut_bank,
  output logic [7:0]            lut_addr,
  output logic [29:0]           lut_data [LANES],

  output logic                  window_error,
  output logic                  active
);

  localparam int SLOPE_BITS = 15;
  localparam int SLOPES = CURVE_POINTS - 1;
  localparam int USE_DELAY = 7;
  localparam logic [4:0] LAST_LEVEL = 5'(CURVE_POINTS - 1);

  // LEVEL CONSTANTS
  logic [LUT_BITS-1:0] centre_table [CURVE_POINTS];
  logic [5:0]          span_table [CURVE_POINTS];

  for (genvar r = 0; r < CURVE_POINTS; r++) begin : g_level
    assign centre_table[r] = LUT_BITS'(level_centre(r));
    if (r < CURVE_POINTS - 1) begin : g_span
      assign span_table[r] = 6'(level_centre(r + 1) - level_centre(r));
    end else begin : g_last
      assign span_table[r] = 6'd0;
    end
  end

  // TABLE USE, SEEN LATE
  // The apply stream's table use is judged 8 cycles after its beat entered
  // the top, because the lanes read their tables a few cycles after that.
  logic [7:0] read_delay [USE_DELAY];
  logic [7:0] finished_delay [USE_DELAY];
  logic [7:0] read_late;
  logic [7:0] finished_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < USE_DELAY; i++) begin
        read_delay[i] <= 8'hFF;
        finished_delay[i] <= 8'hFF;
      end
    end else begin
      read_delay[0] <= read_row;
      finished_delay[0] <= finished_row;
      for (int i = 1; i < USE_DELAY; i++) begin
        read_delay[i] <= read_delay[i - 1];
        finished_delay[i] <= finished_delay[i - 1];
      end
    end
  end

  assign read_late = read_delay[USE_DELAY - 1];
  assign finished_late = finished_delay[USE_DELAY - 1];

  // CONTROL
  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    READY,
    WRITE
  } state_t;

  state_t     state;
  logic [4:0] level;
  logic [2:0] step;
  logic [7:0] value;
  logic [7:0] write_row;
  logic [1:0] write_bank;
  logic [2:0] pipe_valid;
  logic [7:0] pipe_addr [3];

  logic       finishing;
  logic       load;
  logic       iterate;
  logic       push;
  logic       expanding;
  logic [7:0] open_gap;
  logic       refuse;
  logic       open;

  assign finishing = level == LAST_LEVEL;
  assign load = (state == DIVIDE) & (step == 3'd0) & ~finishing;
  assign iterate = (state == DIVIDE) & (step != 3'd0);
  assign push = (state == DIVIDE) & (step == 3'd5);
  assign rotate = push | ((state == DIVIDE) & finishing);
  assign expanding = state == WRITE;

  // Table g is refused once the apply stream reads it, and may start once
  // table g - 3 is no longer read.
  assign open_gap = row_number - 8'd3 - finished_late;
  assign refuse = $signed(read_late - row_number) >= 8'sd0;
  assign open = open_gap[7] | (open_gap == 8'd0);

  assign release_row = ((state == READY) & refuse) | (expanding & (&value));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      level <= '0;
      step <= '0;
      value <= '0;
      write_row <= '0;
      write_bank <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (row_full) begin
            state <= DIVIDE;
            level <= '0;
            step <= '0;
          end
        end
        DIVIDE: begin
          if (finishing) begin
            state <= READY;
          end else if (push) begin
            step <= '0;
            level <= level + 5'd1;
          end else begin
            step <= step + 3'd1;
          end
        end
        READY: begin
          if (refuse) begin
            state <= IDLE;
          end else if (open) begin
            state <= WRITE;
            value <= '0;
            write_row <= row_number;
            write_bank <= row_bank;
          end
        end
        WRITE: begin
          value <= value + 8'd1;
          if (&value) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A write that has started is completed even when the apply stream
  // reaches its table meanwhile.
  assign window_error = ((state == READY) & refuse)
                      | ((expanding | (|pipe_valid) | lut_valid) & ($signed(read_late - write_row) >= 8'sd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], expanding};
    end
  end

  always_ff @(posedge clk) begin
    pipe_addr[0] <= value;
    pipe_addr[1] <= pipe_addr[0];
    pipe_addr[2] <= pipe_addr[1];
  end

  assign active = (state == DIVIDE) | expanding | (|pipe_valid);

  // COLUMN DATAPATH
  logic [LUT_BITS-1:0] entry [LANES];
  logic [9:0]          position;

  assign position = {value, 2'b00};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_column

    // SLOPE DIVISION
    // islope = floor(4096 span / D), three quotient bits a cycle. The
    // quotient stays below 2^15, so the first remainder is span >> 3.
    logic [10:0]           divisor;
    logic [10:0]           remainder;
    logic [11:0]           quotient;
    logic [10:0]           remainder_step;
    logic [2:0]            quotient_step;
    logic [2:0]            numerator_bits;
    logic [SLOPE_BITS-1:0] slopes [SLOPES];
    logic [SLOPE_BITS-1:0] quotient_done;

    assign numerator_bits = step == 3'd1 ? span_table[level][2:0] : 3'b000;

    always_comb begin
      logic [11:0] trial;
      remainder_step = remainder;
      for (int b = 2; b >= 0; b--) begin
        trial = {remainder_step, numerator_bits[b]};
        quotient_step[b] = trial >= {1'b0, divisor};
        remainder_step = quotient_step[b] ? 11'(trial - {1'b0, divisor}) : trial[10:0];
      end
    end

    assign quotient_done = {quotient, quotient_step};

    always_ff @(posedge gated_clk) begin
      if (load) begin
        divisor <= head_next[lane] - head[lane];
        remainder <= {8'd0, span_table[level][5:3]};
        quotient <= '0;
      end else if (iterate) begin
        remainder <= remainder_step;
        quotient <= quotient_done[11:0];
      end
    end

    // SLOPE BUFFER
    // Shifts with its own clock gate, like the point buffers.
    logic slope_clk;

    glm_clock_gate u_slope_gate (
      .clk         (clk),
      .enable      (push | advance[lane]),
      .test_enable (scan_en),
      .gated_clk   (slope_clk)
    );

    always_ff @(posedge slope_clk) begin
      for (int r = 0; r < SLOPES - 1; r++) begin
        slopes[r] <= slopes[r + 1];
      end
      slopes[SLOPES - 1] <= quotient_done;
    end

    // SEGMENT WALK
    // x grows by 4 a step and segments are at least MIN_STEP wide, so the
    // segment moves on by one at most.
    logic [4:0]            segment;
    logic [4:0]            segment_now;
    logic                  step_up;
    logic [POINT_BITS-1:0] start_point;
    logic [SLOPE_BITS-1:0] slope_now;
    logic [4:0]            segment_used;

    assign segment_now = value == 8'd0 ? 5'd0 : segment;
    assign step_up = (segment_now != LAST_LEVEL) & ({1'b0, position} >= head_next[lane]);
    assign start_point = step_up ? head_next[lane] : head[lane];
    assign slope_now = step_up ? slopes[1] : slopes[0];
    assign segment_used = segment_now + {4'd0, step_up};
    assign advance[lane] = expanding & step_up;

    always_ff @(posedge gated_clk) begin
      if (expanding) begin
        segment <= segment_used;
      end
    end

    // OFFSET FROM THE SEGMENT START
    logic signed [11:0]    offset;
    logic                  linear;
    logic [SLOPE_BITS-1:0] slope;
    logic [4:0]            segment_late;

    always_ff @(posedge gated_clk) begin
      offset <= $signed({2'b00, position}) - $signed({1'b0, start_point});
      linear <= (segment_used == LAST_LEVEL) | ({1'b0, position} < start_point);
      slope <= slope_now;
      segment_late <= segment_used;
    end

    // SCALED STEP
    // Below M[0] and from M[N-1] on, the table runs with slope 1. Inside a
    // segment the product stays below 4096 span, so 18 bits hold it.
    logic [17:0]         product;
    logic signed [11:0]  term;
    logic [LUT_BITS-1:0] centre;

    assign product = {8'd0, offset[9:0]} * {3'd0, slope};

    always_ff @(posedge gated_clk) begin
      term <= linear ? offset : $signed(12'(product >> 12));
      centre <= centre_table[segment_late];
    end

    // CLAMPED ENTRY
    logic signed [11:0] sum;

    assign sum = $signed({2'b00, centre}) + term;

    always_ff @(posedge gated_clk) begin
      if (sum < 0) begin
        entry[lane] <= '0;
      end else if (sum > 12'sd1023) begin
        entry[lane] <= '1;
      end else begin
        entry[lane] <= sum[LUT_BITS-1:0];
      end
    end
  end

  // TABLE WORD REGISTERS
  // The outer lanes repeat their own column for the missing neighbour.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lut_valid <= 1'b0;
    end else begin
      lut_valid <= pipe_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    lut_bank <= write_bank;
    lut_addr <= pipe_addr[2];
    for (int lane = 0; lane < LANES; lane++) begin
      lut_data[lane] <= {entry[lane == LANES - 1 ? lane : lane + 1], entry[lane], entry[lane == 0 ? lane : lane - 1]};
    end
  end

endmodule
