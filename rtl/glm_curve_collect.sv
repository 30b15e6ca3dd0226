// Curve buffer for one tile row of four lanes.
module glm_curve_collect
  import glm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [LANES-1:0]      crv_valid,
  input  logic [4:0]            crv_index [LANES],
  input  logic [POINT_BITS-1:0] crv_point [LANES],

  input  logic                  tile_end,
  input  logic [7:0]            tile_row,
  input  logic [1:0]            tile_bank,

  input  logic                  rotate,
  input  logic [LANES-1:0]      advance,
  input  logic                  release_row,

  output logic [POINT_BITS-1:0] head [LANES],      // M[s] of the lane
  output logic [POINT_BITS-1:0] head_next [LANES], // M[s + 1] of the lane
  output logic                  row_full,
  output logic [7:0]            row_number,
  output logic [1:0]            row_bank,
  output logic                  refused
);

  localparam logic [4:0] LAST_INDEX = 5'(CURVE_POINTS - 1);

  // LANE OUTPUT REGISTERS
  logic [LANES-1:0]      sample_valid;
  logic [4:0]            sample_index [LANES];
  logic [POINT_BITS-1:0] sample_point [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= crv_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_index <= crv_index;
    sample_point <= crv_point;
  end

  // SLOTS
  // A lane slot takes a curve that starts at index 0 while it is empty and
  // stays full until the row is written or refused.
  logic [LANES-1:0] slot_filling;
  logic [LANES-1:0] slot_full;
  logic [LANES-1:0] curve_start;
  logic [LANES-1:0] curve_end;
  logic [LANES-1:0] take_point;
  logic [LANES-1:0] refuse;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    assign curve_start[lane] = sample_valid[lane] & (sample_index[lane] == 5'd0);
    assign curve_end[lane] = sample_valid[lane] & (sample_index[lane] == LAST_INDEX);
    assign take_point[lane] = (curve_start[lane] & ~slot_filling[lane] & ~slot_full[lane])
                            | (sample_valid[lane] & ~curve_start[lane] & slot_filling[lane]);
    assign refuse[lane] = curve_start[lane] & (slot_filling[lane] | slot_full[lane]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_filling[lane] <= 1'b0;
        slot_full[lane] <= 1'b0;
      end else if (release_row) begin
        slot_filling[lane] <= 1'b0;
        slot_full[lane] <= 1'b0;
      end else if (take_point[lane] && curve_end[lane]) begin
        slot_filling[lane] <= 1'b0;
        slot_full[lane] <= 1'b1;
      end else if (take_point[lane]) begin
        slot_filling[lane] <= 1'b1;
      end
    end
  end

  assign row_full = &slot_full;
  assign refused = |refuse;

  // POINT BUFFERS
  // Points shift in at the tail while a curve arrives. The same shift
  // rotates the buffer for the slope division and steps it during the
  // expansion, with the head going back to the tail. Each buffer has its
  // own clock gate in place of an enable on every flip-flop.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer
    logic [POINT_BITS-1:0] points [CURVE_POINTS];
    logic                  shift;
    logic                  buffer_clk;

    assign shift = take_point[lane] | rotate | advance[lane];

    glm_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      for (int r = 0; r < CURVE_POINTS - 1; r++) begin
        points[r] <= points[r + 1];
      end
      points[CURVE_POINTS - 1] <= take_point[lane] ? sample_point[lane] : points[0];
    end

    assign head[lane] = points[0];
    assign head_next[lane] = points[1];
  end

  // TILE-ROW NUMBERS
  // Every completed tile row gives one curve set. Its number is taken when
  // the set is complete, or dropped when lane 0 refuses the set.
  logic [7:0] pending_row [4];
  logic [1:0] pending_bank [4];
  logic [1:0] pending_write;
  logic [1:0] pending_read;
  logic       row_numbered;
  logic       pending_pop;

  assign pending_pop = (row_full & ~row_numbered) | refuse[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_read <= '0;
      row_numbered <= 1'b0;
      row_number <= '0;
      row_bank <= '0;
    end else begin
      if (tile_end) begin
        pending_write <= pending_write + 2'd1;
      end
      if (pending_pop) begin
        pending_read <= pending_read + 2'd1;
      end
      if (release_row) begin
        row_numbered <= 1'b0;
      end else if (row_full && !row_numbered) begin
        row_numbered <= 1'b1;
        row_number <= pending_row[pending_read];
        row_bank <= pending_bank[pending_read];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_end) begin
      pending_row[pending_write] <= tile_row;
      pending_bank[pending_write] <= tile_bank;
    end
  end

endmodule
