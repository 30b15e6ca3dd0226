// Offset fill, smoothing and monotonic limit of one tile curve.
module glm_curve_fit
  import glm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  level_valid,
  input  logic [LEVEL_BITS-1:0] level_index,
  input  logic                  level_ok,
  input  logic signed [10:0]    level_offset,
  input  logic                  start,

  output logic                  crv_valid,
  output logic [4:0]            crv_index,
  output logic [10:0]           crv_point
);

  localparam int LAST_LEVEL = CURVE_POINTS - 1;

  typedef enum logic [3:0] {
    IDLE,
    WALK,
    SETUP,
    PRODUCT,
    GAP,
    CARRY,
    TAIL,
    SMOOTH,
    DRAIN
  } phase_t;

  // CLOCK GATE
  // Open during reset, as in glm_hist_scan.
  phase_t phase;
  logic   gated_clk;

  glm_clock_gate u_gate (
    .clk         (clk),
    .enable      ((phase != IDLE) | start | level_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LEVEL STORE
  logic signed [10:0]      offset [CURVE_POINTS];
  logic [CURVE_POINTS-1:0] level_good;
  logic [LEVEL_BITS-1:0]   pointer;
  logic signed [10:0]      pointer_offset;
  logic                    pointer_good;

  assign pointer_offset = offset[pointer];
  assign pointer_good = level_good[pointer];

  // WALK STATE
  logic                    have_anchor;
  logic [LEVEL_BITS-1:0]   anchor;
  logic signed [10:0]      anchor_offset;
  logic [LEVEL_BITS-1:0]   gap_index;
  logic [LEVEL_BITS-1:0]   distance;
  logic                    gap_found;
  logic                    walk_last;

  assign distance = pointer - anchor;
  assign gap_found = pointer_good & have_anchor & (distance > LEVEL_BITS'(1));
  assign walk_last = pointer == LEVEL_BITS'(LAST_LEVEL);

  // RECIPROCAL TABLE
  logic [15:0] reciprocal;

  always_comb begin
    reciprocal = '0;
    for (int k = 2; k < CURVE_POINTS; k++)
      if (distance == LEVEL_BITS'(k))
        reciprocal = 16'(recip(k));
  end

  // SEQUENTIAL PRODUCT
  // step = |d[b] - d[a]| RECIP[b - a] is formed one multiplier bit a cycle,
  // shifting right. Each gap level then adds step to magnitude in two
  // halves to keep the adders short, and the sign is applied in the
  // rounding: (-m + 32768) >>> 16 = -((m + 32767) >> 16).
  logic signed [11:0] difference;
  logic signed [11:0] gap_difference;
  logic [15:0]        gap_reciprocal;
  logic [10:0]        multiplier;
  logic [15:0]        product_high;
  logic [10:0]        product_low;
  logic [16:0]        product_sum;
  logic [3:0]         product_count;
  logic               negative;
  logic [26:0]        step;                   // the product register pair
  logic [26:0]        magnitude;
  logic [16:0]        magnitude_low_sum;
  logic               magnitude_carry;
  logic               round_up;
  logic [11:0]        rounding_term;
  logic signed [10:0] gap_value;

  assign difference = 12'(pointer_offset) - 12'(anchor_offset);
  assign step = {product_high, product_low};
  assign product_sum = {1'b0, product_high} + (multiplier[0] ? {1'b0, gap_reciprocal} : 17'd0);
  assign magnitude_low_sum = {1'b0, magnitude[15:0]} + {1'b0, step[15:0]};
  assign round_up = negative ? ~(magnitude[15] & (magnitude[14:0] != '0)) : magnitude[15];
  assign rounding_term = negative ? ~{1'b0, magnitude[26:16]} : {1'b0, magnitude[26:16]};
  assign gap_value = 11'(12'(anchor_offset) + rounding_term + {11'd0, round_up});

  // WRITE PORT
  logic [CURVE_POINTS-1:0] write_enable;
  logic signed [10:0]      write_data;

  always_comb begin
    for (int j = 0; j < CURVE_POINTS; j++) begin
      case (phase)
        IDLE:    write_enable[j] = level_valid & (level_index == LEVEL_BITS'(j));
        WALK:    write_enable[j] = pointer_good & ~have_anchor & (LEVEL_BITS'(j) < pointer);
        GAP:     write_enable[j] = gap_index == LEVEL_BITS'(j);
        TAIL:    write_enable[j] = have_anchor & (LEVEL_BITS'(j) > anchor);
        default: write_enable[j] = 1'b0;
      endcase
    end
  end

  always_comb begin
    case (phase)
      IDLE:    write_data = level_offset;
      WALK:    write_data = pointer_offset;
      GAP:     write_data = gap_value;
      default: write_data = anchor_offset;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < CURVE_POINTS; j++) begin
      if (write_enable[j])
        offset[j] <= write_data;
      if ((phase == IDLE) & write_enable[j])
        level_good[j] <= level_ok;
    end
  end

  // SMOOTHING WINDOW
  logic [LEVEL_BITS:0]     fetch_count;
  logic signed [10:0]      window_prev;
  logic signed [10:0]      window_cur;
  logic signed [10:0]      window_next;
  logic                    window_valid;
  logic [LEVEL_BITS-1:0]   window_index;

  // PHASE CONTROL
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pointer <= '0;
      have_anchor <= 1'b0;
      fetch_count <= '0;
      window_valid <= 1'b0;
    end else begin
      window_valid <= 1'b0;
      case (phase)
        IDLE: begin
          pointer <= '0;
          have_anchor <= 1'b0;
          if (start)
            phase <= WALK;
        end

        WALK: begin
          if (gap_found) begin
            phase <= SETUP;
          end else begin
            if (pointer_good)
              have_anchor <= 1'b1;
            if (walk_last)
              phase <= TAIL;
            else
              pointer <= pointer + 1'b1;
          end
        end

        SETUP: begin
          phase <= PRODUCT;
        end

        PRODUCT: begin
          if (product_count == 4'd10)
            phase <= GAP;
        end

        GAP: begin
          phase <= CARRY;
        end

        CARRY: begin
          if (gap_index == pointer - 1'b1) begin
            if (walk_last)
              phase <= TAIL;
            else begin
              pointer <= pointer + 1'b1;
              phase <= WALK;
            end
          end else begin
            phase <= GAP;
          end
        end

        TAIL: begin
          pointer <= '0;
          fetch_count <= '0;
          phase <= SMOOTH;
        end

        SMOOTH: begin
          fetch_count <= fetch_count + 1'b1;
          if (!walk_last)
            pointer <= pointer + 1'b1;
          window_valid <= fetch_count != '0;
          if (fetch_count == (LEVEL_BITS + 1)'(CURVE_POINTS))
            phase <= DRAIN;
        end

        DRAIN: begin
          if (crv_valid & (crv_index == 5'(LAST_LEVEL)))
            phase <= IDLE;
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // ANCHOR, PRODUCT AND GAP DATAPATH
  always_ff @(posedge gated_clk) begin
    case (phase)
      WALK: begin
        if (gap_found) begin
          gap_difference <= difference;
          gap_reciprocal <= reciprocal;
          gap_index <= anchor + 1'b1;
        end else if (pointer_good) begin
          anchor <= pointer;
          anchor_offset <= pointer_offset;
        end
      end

      SETUP: begin
        multiplier <= gap_difference[11] ? 11'(-gap_difference) : gap_difference[10:0];
        negative <= gap_difference[11];
        product_high <= '0;
        product_low <= '0;
        product_count <= '0;
      end

      PRODUCT: begin
        product_high <= product_sum[16:1];
        product_low <= {product_sum[0], product_low[10:1]};
        multiplier <= multiplier >> 1;
        product_count <= product_count + 4'd1;
        magnitude <= {product_sum, product_low[10:1]};
      end

      GAP: begin
        magnitude[15:0] <= magnitude_low_sum[15:0];
        magnitude_carry <= magnitude_low_sum[16];
      end

      CARRY: begin
        magnitude[26:16] <= magnitude[26:16] + step[26:16] + {10'd0, magnitude_carry};
        gap_index <= gap_index + 1'b1;
        if (gap_index == pointer - 1'b1) begin
          anchor <= pointer;
          anchor_offset <= pointer_offset;
        end
      end

      default: begin
      end
    endcase
  end

  // SMOOTHING
  logic signed [10:0]    smooth_left;
  logic signed [12:0]    smooth_sum;
  logic                  smooth_valid;
  logic [LEVEL_BITS-1:0] smooth_index;
  logic signed [10:0]    smooth_value;

  always_ff @(posedge gated_clk) begin
    window_prev <= window_cur;
    window_cur <= window_next;
    window_next <= pointer_offset;
    window_index <= 5'(fetch_count - 1'b1);
  end

  assign smooth_left = (window_index == '0) ? window_cur : window_prev;
  assign smooth_sum = 13'(smooth_left) + 13'($signed({window_cur, 1'b0})) + 13'(window_next) + 13'sd2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      smooth_valid <= 1'b0;
    else
      smooth_valid <= window_valid;
  end

  always_ff @(posedge gated_clk) begin
    smooth_index <= window_index;
    smooth_value <= 11'(smooth_sum >>> 2);
  end

  // CENTRE AND CLAMP
  logic [9:0]            centre;
  logic signed [12:0]    shifted;
  logic                  clamp_valid;
  logic [LEVEL_BITS-1:0] clamp_index;
  logic [9:0]            clamp_value;

  always_comb begin
    centre = '0;
    for (int r = 0; r < CURVE_POINTS; r++)
      if (smooth_index == LEVEL_BITS'(r))
        centre = 10'(level_centre(r));
  end

  assign shifted = $signed({3'b0, centre}) + 13'(smooth_value);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      clamp_valid <= 1'b0;
    else
      clamp_valid <= smooth_valid;
  end

  always_ff @(posedge gated_clk) begin
    clamp_index <= smooth_index;
    if (shifted < 0)
      clamp_value <= '0;
    else if (shifted > 13'sd1023)
      clamp_value <= 10'd1023;
    else
      clamp_value <= shifted[9:0];
  end

  // MONOTONIC LIMIT
  logic [10:0] floor_point;

  assign floor_point = crv_point + 11'(MIN_STEP);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      crv_valid <= 1'b0;
    else
      crv_valid <= clamp_valid;
  end

  always_ff @(posedge gated_clk) begin
    crv_index <= 5'(clamp_index);
    if ((clamp_index != '0) & (floor_point > {1'b0, clamp_value}))
      crv_point <= floor_point;
    else
      crv_point <= {1'b0, clamp_value};
  end

endmodule
