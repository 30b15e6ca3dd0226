// Reference arithmetic of the unit for the top-level testbench.
package glm_tb_model;

  // SIZES
  // Must follow CURVE_POINTS of the design, which the bench cannot import because
  // gate-level runs compile the netlist without the design package.
  localparam int POINTS = 32;
  localparam int TEST_LEVELS = 32;
  localparam int MIN_STEP = 256 / POINTS;

  typedef int counts_t [POINTS][TEST_LEVELS];
  typedef int curve_t [POINTS];
  typedef int column_t [256];

  function automatic int level_centre(input int r);
    return (1024 * r + 512) / POINTS - 2;
  endfunction

  function automatic int recip(input int k);
    return (65536 + k / 2) / k;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int ref_level(input int ref_pixel);
    return (ref_pixel * POINTS) >> 8;
  endfunction

  // BILINEAR INTERPOLATION
  function automatic int weight(input int position);
    return (position < 32) ? 2 * position + 65 : 2 * position - 63;
  endfunction

  function automatic int interpolate(input int upper_left, input int upper_right, input int lower_left,
                                     input int lower_right, input int x, input int y);
    int wx;
    int wy;
    int upper;
    int lower;
    wx = weight(x);
    wy = weight(y);
    upper = upper_left * (128 - wx) + upper_right * wx;
    lower = lower_left * (128 - wx) + lower_right * wx;
    return (upper * (128 - wy) + lower * wy + 8192) >> 14;
  endfunction

  // TEST PATTERNS
  function automatic int unsigned mix(input int unsigned value);
    int unsigned h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  localparam int PATTERN_TEXTURE = 0;
  localparam int PATTERN_FORWARD = 1;
  localparam int PATTERN_FIT = 2;
  localparam int PATTERN_EXTREME = 3;
  localparam int PATTERN_SPREAD = 4;
  localparam int PATTERN_GAPS = 5;
  localparam int PATTERN_UNIFORM = 6;

  // Test pixel follows a smooth curve of its own in every tile, with sparse dark
  // levels and two noisy bands so that fits reject by count and by spread.
  function automatic void texture(input int unsigned seed, input int lane, input int row, input int col,
                                  output int ref_pixel, output int test_pixel);
    /*verilator no_inline_task*/
    int unsigned h;
    int unsigned tile;
    int gain;
    int shift;
    int noise;
    int level;
    h = mix(seed ^ mix((row << 8) | (col << 2) | lane));
    tile = mix(seed * 3 + (row >> 6) * 16 + lane + 32'h01234567);
    gain = int'(tile % 25) - 12;
    shift = int'((tile >> 8) % 41) - 20;
    ref_pixel = h & 255;
    if (ref_pixel < 40 && ((h >> 16) & 15) != 0)
      ref_pixel = ref_pixel + 40;
    level = ref_pixel >> 3;
    noise = int'((h >> 8) & 7) - 3;
    if (level >= 12 && level < 16)
      noise = int'((h >> 8) & 31) - 16;
    if (level >= 28)
      noise = int'((h >> 8) & 127) - 64;
    test_pixel = clamp(ref_pixel + shift + ((ref_pixel * (255 - ref_pixel) * gain) >>> 12) + noise, 0, 255);
  endfunction

  // Tile kinds of the fit pattern
  localparam int TILE_TEXTURE = 0;
  localparam int TILE_ONE_LEVEL = 1;
  localparam int TILE_ONE_BIN = 2;
  localparam int TILE_SINGLE_VALID = 3;
  localparam int TILE_NONE_VALID = 4;
  localparam int TILE_SPREAD = 5;

  function automatic int fit_tile_kind(input int tile_row, input int lane);
    int kinds_even [4] = '{TILE_ONE_LEVEL, TILE_TEXTURE, TILE_SINGLE_VALID, TILE_NONE_VALID};
    int kinds_odd [4] = '{TILE_TEXTURE, TILE_NONE_VALID, TILE_ONE_BIN, TILE_SINGLE_VALID};
    if (tile_row == 2)
      return TILE_SPREAD;
    return (tile_row % 2 == 0) ? kinds_even[lane] : kinds_odd[lane];
  endfunction

  // Spread tile: levels 6, 14 and 22 (plus the lane number) get 67 samples in
  // test levels r - 4, r - 3 and r + 3, which puts P75 - P25 at 201, 202 and
  // 200 and their own offset near +84. Every other level has test = ref, so a
  // rejected level is filled with an offset near 0.
  function automatic void spread_pixel(input int lane, input int position, input int unsigned h,
                                       output int ref_pixel, output int test_pixel);
    int counts [3][2] = '{'{11, 28}, '{12, 25}, '{10, 28}};
    int group;
    int level;
    int sample;
    int bin;
    group = position / 67;
    if (group < 3) begin
      level = 6 + 8 * group + lane;
      sample = position % 67;
      if (sample < counts[group][0])
        bin = level - 4;
      else if (sample < counts[group][1])
        bin = level - 3;
      else
        bin = level + 3;
      ref_pixel = 8 * level + int'(h & 7);
      test_pixel = 8 * bin + int'((h >> 3) & 7);
    end
    else begin
      level = (position - 201) % 29;
      for (int g = 0; g < 3; g++)
        if (level >= 6 + 8 * g + lane)
          level++;
      ref_pixel = 8 * level + int'(h & 7);
      test_pixel = ref_pixel;
    end
  endfunction

  // Gap tile: only two or three levels get samples, and the others are filled
  // across the gaps between them. Kind k < 14 has samples at levels 0, k + 2
  // and 31, kind 14 at 0, 30 and 31 and kind 15 at 0 and 31, so the sixteen
  // kinds leave every gap from 2 to 31, and every lane sees all of them in
  // sixteen tile rows. Offsets near +50, +100 and -48 keep the filled curve
  // rising by more than MIN_STEP a level.
  function automatic void gap_pixel(input int lane, input int tile_row, input int unsigned h,
                                    output int ref_pixel, output int test_pixel);
    int kind;
    int levels [3];
    int level;
    kind = (tile_row + 4 * lane) % 16;
    levels[0] = 0;
    levels[1] = kind + 2;
    levels[2] = 31;
    if (kind == 14)
      levels[1] = 30;
    if (kind == 15)
      levels[1] = 31;
    level = levels[(h >> 8) % 3];
    ref_pixel = 8 * level + int'(h & 7);
    if (level == 0)
      test_pixel = ref_pixel + 12 + lane;
    else if (level == 31)
      test_pixel = ref_pixel - 12;
    else if (level == 30)
      test_pixel = ref_pixel - 10;
    else
      test_pixel = ref_pixel + 24 + 2 * lane;
  endfunction

  function automatic void gen_pixel(input int pattern, input int unsigned seed, input int lane, input int row,
                                    input int col, output int ref_pixel, output int test_pixel);
    /*verilator no_inline_task*/
    int unsigned h;
    int tile_row;
    int y;
    h = mix(seed ^ mix((row << 8) | (col << 2) | lane) ^ 32'h5bd1e995);
    tile_row = row >> 6;
    y = row & 63;
    texture(seed, lane, row, col, ref_pixel, test_pixel);
    case (pattern)
      PATTERN_FORWARD: begin
        // Bins (12,12) and (12,13) share histogram word 198.
        if (y >= 48) begin
          ref_pixel = 100;
          test_pixel = 100;
        end
        else if (y < 16 && ((tile_row + seed) & 1) == 1) begin
          ref_pixel = 100;
          test_pixel = 108;
        end
        else if (y < 16 && tile_row > 0) begin
          ref_pixel = 100;
          test_pixel = 100;
        end
        else if (y >= 32) begin
          ref_pixel = (h & 2) != 0 ? 44 : 100;
          test_pixel = ref_pixel + ((h & 1) != 0 ? 8 : 0);
        end
        if (lane == 3 && tile_row == 1) begin
          ref_pixel = 100;
          test_pixel = 108;
        end
      end
      PATTERN_FIT: begin
        case (fit_tile_kind(tile_row, lane))
          TILE_ONE_LEVEL: begin
            ref_pixel = 128 + (h & 7);
            test_pixel = ref_pixel + 19 + ((h >> 4) & 3);
          end
          TILE_ONE_BIN: begin
            ref_pixel = 130;
            test_pixel = 150;
          end
          TILE_SINGLE_VALID: begin
            if (((h >> 12) & 3) != 0) begin
              ref_pixel = 64 + (h & 7);
              test_pixel = ref_pixel - 13 + ((h >> 4) & 3);
            end
            else begin
              ref_pixel = h & 255;
              test_pixel = (h >> 16) & 255;
            end
          end
          TILE_NONE_VALID: begin
            ref_pixel = h & 255;
            test_pixel = (h >> 16) & 255;
          end
          TILE_SPREAD: spread_pixel(lane, y * 64 + col, h, ref_pixel, test_pixel);
          default: ;
        endcase
      end
      PATTERN_SPREAD: spread_pixel(lane, y * 64 + col, h, ref_pixel, test_pixel);
      PATTERN_GAPS: gap_pixel(lane, tile_row, h, ref_pixel, test_pixel);
      PATTERN_UNIFORM: begin
        ref_pixel = h & 255;
        test_pixel = (h >> 16) & 255;
      end
      PATTERN_EXTREME: begin
        if (((h >> 24) & 15) == 0)
          ref_pixel = ((h >> 28) & 1) != 0 ? 255 : 0;
        if (((h >> 20) & 15) == 0)
          test_pixel = ((h >> 29) & 1) != 0 ? 255 : 0;
      end
      default: ;
    endcase
  endfunction

endpackage
