// Stream-level reference of the unit with its framing, pairing, tables and corrected pixels.
import glm_tb_model::*;

class glm_tb_reference;

  localparam int MIN_COUNT_RESET = 16;
  localparam int MAX_SPREAD_RESET = 320;
  localparam int FRAME_HEIGHT_RESET = 4;
  localparam int HOLDOFF = 1024;
  localparam int PAIRING_DEPTH = 8;
  localparam int MAX_TILE_ROWS = 256;     // the design counts tile rows in 8 bits

  typedef struct {
    int          edge_taken;
    logic [39:0] data;
    logic        user;
    logic        last;
  } expected_t;

  // CONFIGURATION AND STATUS
  int      pending_min_count;
  int      pending_max_spread;
  int      pending_height;
  int      active_min_count;
  int      active_max_spread;
  int      active_height;
  int      error_flags;
  bit      refuse_tables;     // every finished table misses its window
  string   problem;           // set when a run goes past the bench limits

  // BUILD SIDE
  bit      build_started;
  bit      build_in_frame;
  bit      build_holdoff;
  int      build_error_edge;
  int      build_sof_edge;
  int      height_before_sof;
  int      build_row;
  int      build_beat;
  int      build_height;
  int      build_g0;
  int      build_entry;
  int      next_tile_row;
  int      tile_min_count;
  int      tile_max_spread;
  counts_t tile_counts [4];

  // PAIRING ENTRIES
  int      entry_g0 [$];
  int      entry_height [$];
  int      entry_done [$];
  int      entry_edge [$];        // edge of the start of frame that recorded it
  int      entry_next;
  bit      pairing_lost;
  int      pairing_lost_edge;

  // TABLES BY TILE ROW
  bit      table_written [MAX_TILE_ROWS];
  column_t table_column [MAX_TILE_ROWS][4];

  // APPLY SIDE
  bit      apply_started;
  bit      apply_in_frame;
  bit      apply_paired;
  int      apply_entry;
  int      apply_g0;
  int      apply_height;
  int      apply_position;

  // Loops run to these variables, not to the constants, so that the simulator
  // does not unroll them; unrolled, the fit takes minutes of C++ compile.
  int point_count = POINTS;
  int level_count = TEST_LEVELS;

  expected_t expected [$];
  int        build_pairs_taken;
  int        apply_beats_taken;
  int        pixels_changed;      // corrected pixels that differ from 4 v

  function new();
    refuse_tables = 0;
    problem = "";
    build_pairs_taken = 0;
    apply_beats_taken = 0;
    pixels_changed = 0;
    reset();
  endfunction

  static function int height_of(input int field);
    return (field == 0) ? 16 : field;
  endfunction

  function void clear_counts();
    for (int lane = 0; lane < 4; lane++)
      for (int r = 0; r < point_count; r++)
        for (int t = 0; t < level_count; t++)
          tile_counts[lane][r][t] = 0;
  endfunction

  function void reset();
    pending_min_count = MIN_COUNT_RESET;
    pending_max_spread = MAX_SPREAD_RESET;
    pending_height = FRAME_HEIGHT_RESET;
    active_min_count = MIN_COUNT_RESET;
    active_max_spread = MAX_SPREAD_RESET;
    active_height = FRAME_HEIGHT_RESET;
    error_flags = 0;
    build_started = 0;
    build_in_frame = 0;
    build_holdoff = 0;
    build_error_edge = 0;
    build_sof_edge = -1;
    height_before_sof = FRAME_HEIGHT_RESET;
    build_row = 0;
    build_beat = 0;
    build_height = 0;
    build_g0 = 0;
    build_entry = -1;
    next_tile_row = 0;
    clear_counts();
    entry_g0.delete();
    entry_height.delete();
    entry_done.delete();
    entry_edge.delete();
    entry_next = 0;
    pairing_lost = 0;
    pairing_lost_edge = 0;
    for (int g = 0; g < MAX_TILE_ROWS; g++)
      table_written[g] = 0;
    apply_started = 0;
    apply_in_frame = 0;
    apply_paired = 0;
    apply_entry = -1;
    apply_g0 = 0;
    apply_height = 0;
    apply_position = 0;
    expected.delete();
  endfunction

  // PERCENTILE SCAN AND CURVE FIT
  function void fit_curve(input counts_t counts, input int min_count, input int max_spread,
                                    output curve_t points);
    int  offset [POINTS];
    int  filled [POINTS];
    bit  valid [POINTS];
    int  percentile [4];
    int  any_valid;

    any_valid = 0;
    for (int r = 0; r < point_count; r++) begin
      int n;
      n = 0;
      for (int t = 0; t < level_count; t++)
        n += counts[r][t];
      valid[r] = 0;
      offset[r] = 0;
      if (n > 0) begin
        for (int q = 1; q <= 3; q++) begin
          int target;
          int below;
          int level;
          target = (n * q) >> 2;
          below = 0;
          level = 0;
          for (int t = 0; t < level_count; t++) begin
            if (below + counts[r][t] > target) begin
              level = t;
              break;
            end
            below += counts[r][t];
          end
          percentile[q] = 32 * level - 2 + (32 * (target - below)) / counts[r][level];
        end
        if (n >= min_count && percentile[3] - percentile[1] <= max_spread) begin
          valid[r] = 1;
          offset[r] = percentile[2] - level_centre(r);
          any_valid = 1;
        end
      end
    end

    // fill rejected levels
    for (int r = 0; r < point_count; r++) begin
      int below;
      int above;
      filled[r] = offset[r];
      if (!valid[r]) begin
        below = -1;
        above = -1;
        for (int a = r - 1; a >= 0; a--) begin
          if (valid[a]) begin
            below = a;
            break;
          end
        end
        for (int b = r + 1; b < point_count; b++) begin
          if (valid[b]) begin
            above = b;
            break;
          end
        end
        if (!any_valid)
          filled[r] = 0;
        else if (below >= 0 && above >= 0) begin
          longint step;
          step = longint'(offset[above] - offset[below]) * (r - below) * recip(above - below) + 32768;
          filled[r] = offset[below] + int'(step >>> 16);
        end
        else if (below >= 0)
          filled[r] = offset[below];
        else
          filled[r] = offset[above];
      end
    end

    // smoothing, clamp and monotonic limit
    for (int r = 0; r < point_count; r++) begin
      int left;
      int right;
      int smooth;
      left = (r == 0) ? filled[0] : filled[r - 1];
      right = (r == POINTS - 1) ? filled[POINTS - 1] : filled[r + 1];
      smooth = (left + 2 * filled[r] + right + 2) >>> 2;
      points[r] = clamp(level_centre(r) + smooth, 0, 1023);
      if (r > 0 && points[r] < points[r - 1] + MIN_STEP)
        points[r] = points[r - 1] + MIN_STEP;
    end
  endfunction

  // TABLE EXPANSION
  function void expand_table(input curve_t points, output column_t column);
    int slope [POINTS];
    for (int r = 0; r < point_count - 1; r++)
      slope[r] = (4096 * (level_centre(r + 1) - level_centre(r))) / (points[r + 1] - points[r]);
    slope[POINTS - 1] = 0;
    for (int v = 0; v < 256; v++) begin
      int x;
      int y;
      x = 4 * v;
      if (x < points[0])
        y = level_centre(0) - (points[0] - x);
      else if (x >= points[POINTS - 1])
        y = level_centre(POINTS - 1) + (x - points[POINTS - 1]);
      else begin
        y = 0;
        for (int r = 0; r < point_count - 1; r++) begin
          if (x >= points[r] && x < points[r + 1]) begin
            y = level_centre(r) + (((x - points[r]) * slope[r]) >> 12);
            break;
          end
        end
      end
      column[v] = clamp(y, 0, 1023);
    end
  endfunction

  // BUILD STREAM
  function void packet(input logic [63:0] data);
    if (data[63:56] != 8'hA5) begin
      error_flags |= 8;
      return;
    end
    case (data[55:48])
      8'h01: pending_min_count = int'(data[12:0]);
      8'h02: pending_max_spread = int'(data[9:0]);
      8'h03: pending_height = int'(data[3:0]);
      default: error_flags |= 8;
    endcase
  endfunction

  function void framing_error(input int now);
    error_flags |= 1;
    build_in_frame = 0;
    build_holdoff = 1;
    build_error_edge = now;
    clear_counts();
  endfunction

  function void complete_tile(input int g);
    curve_t points;
    if (g >= MAX_TILE_ROWS) begin
      problem = $sformatf("tile row %0d is past the bench tables", g);
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      fit_curve(tile_counts[lane], tile_min_count, tile_max_spread, points);
      expand_table(points, table_column[g][lane]);
    end
    clear_counts();
    table_written[g] = !refuse_tables;
    if (refuse_tables)
      error_flags |= 4;
  endfunction

  function void build(input int now, input logic valid, input logic [63:0] data, input logic [1:0] user,
                      input logic last);
    if (!valid)
      return;
    if (user[1]) begin
      packet(data);
      return;
    end
    if (user[0]) begin
      // Every start of frame makes the pending configuration active and moves
      // g0 on. All but one that finds eight entries waiting record an entry,
      // which has no completed tile row unless a normal frame begins. An entry
      // that the apply stream takes at this edge still counts here, as the
      // build side is stepped first.
      build_sof_edge = now;
      height_before_sof = active_height;
      active_min_count = pending_min_count;
      active_max_spread = pending_max_spread;
      active_height = pending_height;
      build_height = height_of(active_height);
      build_g0 = next_tile_row;
      next_tile_row += build_height;
      if (entry_g0.size() - entry_next >= PAIRING_DEPTH) begin
        framing_error(now);
        if (!pairing_lost) begin
          pairing_lost = 1;
          pairing_lost_edge = now;
        end
        return;
      end
      entry_g0.push_back(build_g0);
      entry_height.push_back(build_height);
      entry_done.push_back(0);
      entry_edge.push_back(now);
      build_started = 1;
      if (build_holdoff) begin
        if (now - build_error_edge < HOLDOFF)
          return;
        build_holdoff = 0;
      end
      if (build_in_frame) begin
        framing_error(now);
        return;
      end
      build_in_frame = 1;
      build_row = 0;
      build_beat = 0;
      build_entry = entry_g0.size() - 1;
    end
    else if (build_holdoff)
      return;
    else if (!build_in_frame) begin
      if (build_started)
        framing_error(now);
      return;
    end
    if (last != (build_beat == 63)) begin
      framing_error(now);
      return;
    end
    if (build_beat == 0 && build_row % 64 == 0) begin
      tile_min_count = active_min_count;
      tile_max_spread = active_max_spread;
    end
    for (int lane = 0; lane < 4; lane++) begin
      int ref_pixel;
      int test_pixel;
      ref_pixel = int'(data[16 * lane +: 8]);
      test_pixel = int'(data[16 * lane + 8 +: 8]);
      tile_counts[lane][ref_level(ref_pixel)][test_pixel >> 3]++;
    end
    build_pairs_taken++;
    if (build_beat == 63) begin
      build_beat = 0;
      build_row++;
      if (build_row % 64 == 0) begin
        complete_tile(build_g0 + build_row / 64 - 1);
        entry_done[build_entry]++;
      end
      if (build_row == 64 * build_height)
        build_in_frame = 0;
    end
    else
      build_beat++;
  endfunction

  // APPLY STREAM
  function int bank_value(input int g, input int column, input int pixel);
    for (int older = g; older >= 0; older -= 3) begin
      if (table_written[older])
        return table_column[older][column][pixel];
    end
    return 4 * pixel;
  endfunction

  function int corrected(input int lane, input int pixel, input int x, input int y, input int tile_row);
    int g;
    int upper;
    int lower;
    int left;
    int right;
    int completed_end;
    if (!apply_paired)
      return 4 * pixel;
    g = apply_g0 + tile_row;
    if (y < 32) begin
      upper = (tile_row == 0) ? g : g - 1;
      lower = g;
    end
    else begin
      upper = g;
      lower = (tile_row == apply_height - 1) ? g : g + 1;
    end
    completed_end = apply_g0 + entry_done[apply_entry];
    if (upper >= completed_end || lower >= completed_end)
      return 4 * pixel;
    if (x < 32) begin
      left = (lane == 0) ? 0 : lane - 1;
      right = lane;
    end
    else begin
      left = lane;
      right = (lane == 3) ? 3 : lane + 1;
    end
    return interpolate(bank_value(upper, left, pixel), bank_value(upper, right, pixel),
                       bank_value(lower, left, pixel), bank_value(lower, right, pixel), x, y);
  endfunction

  function void apply(input int now, input logic valid, input logic [31:0] data, input logic user,
                      input logic last);
    expected_t beat;
    int x;
    int row;
    if (!valid)
      return;
    if (user) begin
      if (apply_in_frame)
        error_flags |= 2;
      apply_started = 1;
      apply_in_frame = 1;
      apply_position = 0;
      // An entry recorded at this edge is not seen, and from the first start
      // of frame after the overflow every frame is unpaired until reset.
      apply_paired = 0;
      if (entry_next < entry_g0.size() && entry_edge[entry_next] < now) begin
        apply_paired = !(pairing_lost && now > pairing_lost_edge);
        apply_entry = entry_next;
        apply_g0 = entry_g0[entry_next];
        apply_height = entry_height[entry_next];
        entry_next++;
      end
      // An unpaired frame takes the height that was active before a build
      // start of frame at the same edge.
      if (!apply_paired) begin
        apply_height = height_of(build_sof_edge == now ? height_before_sof : active_height);
        error_flags |= 2;
      end
    end
    else if (!apply_in_frame) begin
      if (apply_started)
        error_flags |= 2;
      return;
    end
    x = apply_position % 64;
    row = apply_position / 64;
    if (last != (x == 63))
      error_flags |= 2;
    beat.edge_taken = now;
    beat.user = user;
    beat.last = last;
    for (int lane = 0; lane < 4; lane++) begin
      int pixel;
      int value;
      pixel = int'(data[8 * lane +: 8]);
      value = corrected(lane, pixel, x, row % 64, row / 64);
      beat.data[10 * lane +: 10] = 10'(value);
      if (value != 4 * pixel)
        pixels_changed++;
    end
    expected.push_back(beat);
    apply_beats_taken++;
    apply_position++;
    if (apply_position == 64 * 64 * apply_height)
      apply_in_frame = 0;
  endfunction

endclass
