`timescale 1ns / 1ps
// Self-checking top-level testbench of the gray-level matching unit.
module glm_tb;
  import glm_tb_model::*;

  localparam int LATENCY = 10;
  localparam int LATENCY_GIVE_UP = 24;    // cycles before an expected beat counts as lost
  localparam int READY_EDGES = 261;      // from the first edge that samples rst_n high
  localparam int HOLDOFF = 1024;
  localparam int REPORT_LIMIT = 20;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        build_tvalid = 1'b0;
  logic [63:0] build_tdata = '0;
  logic [1:0]  build_tuser = '0;
  logic        build_tlast = 1'b0;
  logic        apply_tvalid = 1'b0;
  logic [31:0] apply_tdata = '0;
  logic        apply_tuser = 1'b0;
  logic        apply_tlast = 1'b0;
  logic        corr_tvalid;
  logic [39:0] corr_tdata;
  logic        corr_tuser;
  logic        corr_tlast;
  logic        stat_ready;
  logic [3:0]  stat_error;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic [3:0]  mbist_fail;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  glm_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .build_tvalid (build_tvalid),
    .build_tdata  (build_tdata),
    .build_tuser  (build_tuser),
    .build_tlast  (build_tlast),
    .apply_tvalid (apply_tvalid),
    .apply_tdata  (apply_tdata),
    .apply_tuser  (apply_tuser),
    .apply_tlast  (apply_tlast),
    .corr_tvalid  (corr_tvalid),
    .corr_tdata   (corr_tdata),
    .corr_tuser   (corr_tuser),
    .corr_tlast   (corr_tlast),
    .stat_ready   (stat_ready),
    .stat_error   (stat_error),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCK
  real period_ns = 8.333;
  int  cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  int          now;                 // edge that samples the beats driven in this half cycle
  int          cycle_limit = 100000;
  int unsigned random_state;
  int          expected_error;
  int          build_gap_percent = 0;
  int          apply_gap_percent = 0;
  bit          beat_lag_mode = 0;   // apply held a fixed number of beats behind build
  int          beat_lag_rows = 0;
  int          beat_ahead_rows = 0;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // FAILURE REPORTING
  int failures = 0;

  // Print and count mismatches rather than call $error, which ends the run at
  // its first call in the simulator, before the run can print BENCH FAIL.
  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("ERROR edge %0d: %s", now, message);
    else if (failures == REPORT_LIMIT + 1)
      $display("ERROR further mismatches are counted, not printed");
  endfunction

  // FRAME DESCRIPTIONS
  localparam int DEFECT_NONE = 0;
  localparam int DEFECT_SHORT_ROW = 1;  // tlast early, the row ends there
  localparam int DEFECT_NO_TLAST = 2;   // tlast missing on the 64th beat

  int unsigned frame_seed [$];
  int          frame_pattern [$];
  int          frame_beats [$];
  bit          frame_sof [$];
  int          frame_defect [$];
  int          frame_defect_row [$];
  int          frame_defect_beat [$];
  int          frame_sof_edge [$];
  bit          frame_alternate [$];   // pixel beats on every other cycle

  typedef struct {
    int          frame;
    int          position;
    logic [63:0] data;
  } inline_packet_t;

  inline_packet_t inline_packets [$];

  // mbist_en rises with the pixel beat at this position, and falls again after the given cycles
  int          rise_frame = -1;
  int          rise_position = -1;
  int          rise_cycles = 0;

  // BUILD PROGRAM
  localparam int CMD_FRAME = 0;
  localparam int CMD_PACKET = 1;
  localparam int CMD_IDLE = 2;
  localparam int CMD_IDLE_AFTER_SOF = 3;
  localparam int CMD_RESET = 4;
  localparam int CMD_JUNK = 5;
  localparam int CMD_STATUS = 6;
  localparam int CMD_WAIT_APPLY = 7;
  localparam int CMD_REFUSE = 8;
  localparam int CMD_MBIST = 9;
  localparam int CMD_TEST_MODE = 10;
  localparam int CMD_IDLE_AFTER_MODE = 11;

  typedef struct {
    int          kind;
    int          frame;
    int          value;
    logic [63:0] data;
  } command_t;

  command_t build_program [$];

  // APPLY FRAMES
  typedef struct {
    int          frame;      // build frame that gives the pixels and the start, or -1
    int          lag_rows;   // start after that frame's build start of frame
    int          delay;      // start after the previous apply frame, when frame is -1
    int          beats;
    bit          sof;
    int          wrong_tlast;  // beat whose tlast is inverted, or -1
    int          pattern;
    int unsigned seed;
    int          epoch;      // number of resets before the frame may start
    bit          folded;     // read in test mode with one pixel in every lane
  } apply_frame_t;

  apply_frame_t apply_program [$];
  int           program_epoch = 0;

  function automatic int add_frame(input int pattern, input int unsigned frame_seed_value, input int rows);
    frame_seed.push_back(frame_seed_value);
    frame_pattern.push_back(pattern);
    frame_beats.push_back(rows * 64);
    frame_sof.push_back(1'b1);
    frame_defect.push_back(DEFECT_NONE);
    frame_defect_row.push_back(-1);
    frame_defect_beat.push_back(-1);
    frame_sof_edge.push_back(-1);
    frame_alternate.push_back(1'b0);
    return frame_seed.size() - 1;
  endfunction

  function automatic void add_command(input int kind, input int frame, input int value, input logic [63:0] data);
    command_t command;
    command.kind = kind;
    command.frame = frame;
    command.value = value;
    command.data = data;
    build_program.push_back(command);
  endfunction

  function automatic logic [63:0] packet(input int address, input int unsigned value);
    logic [15:0] filler;
    filler = 16'(next_random());
    return {8'hA5, 8'(address), filler, 32'(value)};
  endfunction

  function automatic void send_frame(input int frame);
    add_command(CMD_FRAME, frame, 0, '0);
  endfunction

  function automatic void send_packet(input int address, input int unsigned value);
    add_command(CMD_PACKET, -1, 0, packet(address, value));
  endfunction

  function automatic void send_raw_packet(input logic [63:0] data);
    add_command(CMD_PACKET, -1, 0, data);
  endfunction

  function automatic void send_inline_packet(input int frame, input int row, input int beat, input int address,
                                             input int unsigned value);
    inline_packet_t entry;
    entry.frame = frame;
    entry.position = row * 64 + beat;
    entry.data = packet(address, value);
    inline_packets.push_back(entry);
  endfunction

  function automatic void idle(input int cycles);
    add_command(CMD_IDLE, -1, cycles, '0);
  endfunction

  function automatic void idle_after_sof(input int frame, input int cycles);
    add_command(CMD_IDLE_AFTER_SOF, frame, cycles, '0);
  endfunction

  function automatic void apply_paired(input int frame, input int lag_rows, input int rows);
    apply_frame_t entry;
    entry.frame = frame;
    entry.lag_rows = lag_rows;
    entry.delay = 0;
    entry.beats = rows * 64;
    entry.sof = 1;
    entry.wrong_tlast = -1;
    entry.pattern = frame_pattern[frame];
    entry.seed = frame_seed[frame];
    entry.epoch = program_epoch;
    entry.folded = 0;
    apply_program.push_back(entry);
  endfunction

  function automatic void apply_alone(input int delay, input int rows, input int unsigned frame_seed_value);
    apply_frame_t entry;
    entry.frame = -1;
    entry.lag_rows = 0;
    entry.delay = delay;
    entry.beats = rows * 64;
    entry.sof = 1;
    entry.wrong_tlast = -1;
    entry.pattern = PATTERN_TEXTURE;
    entry.seed = frame_seed_value;
    entry.epoch = program_epoch;
    entry.folded = 0;
    apply_program.push_back(entry);
  endfunction

  // REFERENCE
  glm_tb_reference model;
  int              model_error_seen = 0;   // flags of the model before each reset in the run

  // OUTPUT CHECKS
  bit checking = 0;
  bit ready_seen = 0;
  int release_edge = -1;
  int reset_low_edges = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int corrected_beats = 0;
  int first_output_edge = -1;
  int last_output_edge = -1;
  int ready_cycles_max = 0;

  // MEMORY TEST TIMELINE
  // Edge n of these functions is the edge that samples the inputs driven before it. The top registers
  // mbist_en, the lane registers it with test_mode low, and the controller leaves idle at the next edge.
  localparam int TEST_OPERATIONS = 81920;
  localparam int MBIST_IDLE = 0;
  localparam int MBIST_RUNNING = 1;
  localparam int MBIST_STOPPING = 2;

  int mbist_state = MBIST_IDLE;
  bit mbist_top_request = 0;
  bit mbist_lane_request = 0;
  int mbist_start = 0;              // edge at which the controller left idle
  int mbist_stop = 0;
  bit mbist_lane_done = 0;
  bit mbist_done_expected = 0;      // top output after the last edge
  bit mbist_done_before = 0;
  int mbist_tests_done = 0;
  int mbist_tests_expected = 0;

  function automatic void mbist_edge(input int edge_number);
    bit lane_request_before;
    if (!rst_n || edge_number < release_edge + 2) begin
      mbist_state = MBIST_IDLE;
      mbist_top_request = 0;
      mbist_lane_request = 0;
      mbist_lane_done = 0;
      mbist_done_expected = 0;
      return;
    end
    mbist_done_expected = mbist_lane_done;
    lane_request_before = mbist_lane_request;
    mbist_lane_request = mbist_top_request & ~test_mode;
    mbist_top_request = mbist_en;
    case (mbist_state)
      MBIST_IDLE:
        if (lane_request_before) begin
          mbist_state = MBIST_RUNNING;
          mbist_start = edge_number;
        end
      MBIST_RUNNING:
        if (!lane_request_before) begin
          mbist_state = MBIST_STOPPING;
          mbist_stop = edge_number;
        end
      default:
        if (edge_number == mbist_stop + 2)
          mbist_state = MBIST_IDLE;
    endcase
    mbist_lane_done = mbist_state == MBIST_RUNNING && edge_number >= mbist_start + TEST_OPERATIONS + 5;
  endfunction

  // MODE CHANGES
  bit outputs_undefined = 0;        // from a rise of mbist_en to the next reset
  int undefined_from = 0;           // sampling edge after edge 0 of the first test
  int blank_from = 0;               // sampling edges at which corr_tvalid must be low
  int blank_to = -1;
  int mode_edge = 0;
  int mbist_drop_edge = -1;

  function automatic void set_mbist(input bit value);
    if (value == mbist_en)
      return;
    mbist_en = value;
    mode_edge = now;
    if (value) begin
      if (!outputs_undefined)
        undefined_from = now + 1;
      outputs_undefined = 1;
      blank_from = now + 2;
      blank_to = 1 << 30;
    end
    else
      blank_to = now + 1;
  endfunction

  function automatic void set_test_mode(input bit value);
    test_mode = value;
    mode_edge = now;
  endfunction

  // LANES IN TEST MODE
  // With test_mode high the table memories return a fold of their inputs as read data, among them
  // the controller's BIST address and data. These hold their last values after a test and through
  // a reset, and every lane's controller runs the same sequence, so with one pixel value in every
  // lane the four corrected pixels must agree. The model's values do not hold for these beats.
  typedef struct {
    int edge_taken;
    int pixel;
  } folded_beat_t;

  folded_beat_t folded_beats [$];
  int folded_sent = 0;
  int folded_compared = 0;
  int folded_from_tables = 0;       // beats that did not come out as 4 v

  function automatic void compare_lanes(input glm_tb_reference::expected_t beat, input int pixel);
    folded_compared++;
    if (corr_tdata[9:0] !== 10'(4 * pixel))
      folded_from_tables++;
    if (corr_tuser !== beat.user || corr_tlast !== beat.last)
      fail($sformatf("apply beat of edge %0d in test mode: got user %b last %b, expected %b %b",
                     beat.edge_taken, corr_tuser, corr_tlast, beat.user, beat.last));
    for (int lane = 1; lane < 4; lane++) begin
      if (corr_tdata[10 * lane +: 10] !== corr_tdata[9:0])
        fail($sformatf("apply beat of edge %0d in test mode, pixel %0d in every lane: lane %0d gives %h, lane 0 %h",
                       beat.edge_taken, pixel, lane, corr_tdata[10 * lane +: 10], corr_tdata[9:0]));
    end
  endfunction

  function automatic void observe();
    if (!rst_n) begin
      if (checking) begin
        if (corr_tvalid !== 1'b0)
          fail("corr_tvalid not low in reset");
        if (stat_ready !== 1'b0)
          fail("stat_ready not low in reset");
        if (stat_error !== 4'b0000)
          fail($sformatf("stat_error %b in reset", stat_error));
      end
      if (checking && (mbist_done !== 1'b0 || mbist_fail !== 4'b0000))
        fail($sformatf("mbist_done %b mbist_fail %b in reset", mbist_done, mbist_fail));
      ready_seen = 0;
      return;
    end
    if (!checking)
      return;
    observe_memory_test();
    if (outputs_undefined && now >= undefined_from) begin
      observe_during_test();
      return;
    end

    // ready and status
    // Both edges count as sampling edges, as the apply latency does: rst_n is
    // first seen high at release_edge and stat_ready at release_edge + 261.
    if (!ready_seen) begin
      if (stat_ready === 1'b1) begin
        ready_seen = 1;
        if (now - release_edge > ready_cycles_max)
          ready_cycles_max = now - release_edge;
        if (now - release_edge != READY_EDGES)
          fail($sformatf("stat_ready first sampled high %0d edges after reset release, not %0d",
                         now - release_edge, READY_EDGES));
      end
      else if (stat_ready !== 1'b0)
        fail("stat_ready unknown");
      else if (now - release_edge == READY_EDGES)
        fail("stat_ready still low");
    end
    else if (stat_ready !== 1'b1)
      fail("stat_ready fell");
    if ((stat_error & ~expected_error[3:0]) !== 4'b0000)
      fail($sformatf("stat_error %b, run allows only %b", stat_error, expected_error[3:0]));

    // corrected beats
    if (corr_tvalid === 1'b1) begin
      corrected_beats++;
      if (first_output_edge < 0)
        first_output_edge = now;
      last_output_edge = now;
      if (model.expected.size() == 0)
        fail("corrected beat with no apply beat");
      else begin
        glm_tb_reference::expected_t beat;
        int latency;
        beat = model.expected.pop_front();
        latency = now - beat.edge_taken;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (folded_beats.size() > 0 && folded_beats[0].edge_taken == beat.edge_taken) begin
          folded_beat_t folded;
          folded = folded_beats.pop_front();
          compare_lanes(beat, folded.pixel);
        end
        else if (corr_tdata !== beat.data || corr_tuser !== beat.user || corr_tlast !== beat.last)
          fail($sformatf("apply beat of edge %0d: got data %h user %b last %b, expected %h %b %b",
                         beat.edge_taken, corr_tdata, corr_tuser, corr_tlast, beat.data, beat.user, beat.last));
      end
    end
    else if (corr_tvalid !== 1'b0)
      fail("corr_tvalid unknown");
    else begin
      while (model.expected.size() > 0 && now - model.expected[0].edge_taken > LATENCY_GIVE_UP) begin
        fail($sformatf("no corrected beat for the apply beat of edge %0d", model.expected[0].edge_taken));
        void'(model.expected.pop_front());
      end
    end
  endfunction

  function automatic void observe_memory_test();
    if (mbist_done !== mbist_done_expected)
      fail($sformatf("mbist_done %b, expected %b (controller left idle at edge %0d)", mbist_done,
                     mbist_done_expected, mbist_start));
    if (mbist_done_expected && !mbist_done_before)
      mbist_tests_done++;
    mbist_done_before = mbist_done_expected;
    if (mbist_fail !== 4'b0000)
      fail($sformatf("mbist_fail %b on fault-free memories", mbist_fail));
  endfunction

  // From edge 0 of a test the data outputs and stat_error are undefined until the next reset, and
  // stat_ready is low after edge 1, so the beats of edges 0 and 1 are the last ones taken. Their
  // corrected beats still come out 10 cycles later, except after edges 1 to f of a test, where f is
  // the first edge that samples mbist_en low again.
  function automatic void observe_during_test();
    bit due;
    if (stat_ready !== (now < undefined_from + 1))
      fail($sformatf("stat_ready %b in the memory test, expected %b", stat_ready, now < undefined_from + 1));
    due = model.expected.size() > 0 && model.expected[0].edge_taken + LATENCY == now;
    if (due)
      void'(model.expected.pop_front());
    if (now >= blank_from && now <= blank_to) begin
      if (corr_tvalid !== 1'b0)
        fail("corr_tvalid high while the memory test holds it low");
    end
    else if (corr_tvalid !== due)
      fail($sformatf("corr_tvalid %b around the memory test, expected %b", corr_tvalid, due));
  endfunction

  // The reset clears the memory test outputs without waiting for a clock edge.
  always @(negedge rst_n) begin
    #0.5;
    if (checking && (mbist_done !== 1'b0 || mbist_fail !== 4'b0000))
      fail($sformatf("mbist_done %b mbist_fail %b just after rst_n fell", mbist_done, mbist_fail));
  end

  // STREAM PLAYERS
  int  command_index = 0;
  bit  command_active = 0;
  int  command_count = 0;
  int  build_position = 0;    // beat of the current frame, counted as sent
  int  build_inline_next = 0;
  bit  build_pause_due = 0;
  bit  junk_mode = 0;
  int  reset_count = 0;
  bit  build_done = 0;
  int  build_sent = 0;
  int  build_first_edge = -1;
  int  build_last_edge = -1;

  int  apply_index = 0;
  bit  apply_active = 0;
  int  apply_sent_in_frame = 0;
  int  apply_last_end = 0;
  int  apply_sent = 0;

  logic        next_build_valid;
  logic [63:0] next_build_data;
  logic [1:0]  next_build_user;
  logic        next_build_last;
  logic        next_apply_valid;
  logic [31:0] next_apply_data;
  logic        next_apply_user;
  logic        next_apply_last;

  function automatic void build_idle();
    next_build_valid = 1'b0;
    next_build_data = {next_random(), next_random()};
    next_build_user = 2'(next_random());
    next_build_last = 1'(next_random());
  endfunction

  function automatic void apply_idle();
    next_apply_valid = 1'b0;
    next_apply_data = next_random();
    next_apply_user = 1'(next_random());
    next_apply_last = 1'(next_random());
  endfunction

  function automatic void junk_beats();
    int unsigned pick;
    pick = next_random();
    next_build_valid = pick[0];
    next_build_data = {next_random(), next_random()};
    next_build_user = pick[2:1];
    next_build_last = pick[3];
    if (pick[6:4] == 3'd0)
      next_build_data[63:48] = 16'hA503;
    next_apply_valid = pick[8];
    next_apply_data = next_random();
    next_apply_user = pick[9];
    next_apply_last = pick[10];
  endfunction

  // Returns 1 when the frame has sent its last beat.
  function automatic bit build_frame_beat(input int frame);
    int row;
    int beat;
    int defect;
    if (frame == rise_frame && build_position == rise_position && !mbist_en) begin
      set_mbist(1'b1);
      mbist_drop_edge = now + rise_cycles;
    end
    if (build_inline_next < inline_packets.size() && inline_packets[build_inline_next].frame == frame
        && inline_packets[build_inline_next].position == build_position) begin
      next_build_valid = 1'b1;
      next_build_data = inline_packets[build_inline_next].data;
      next_build_user = {1'b1, 1'(next_random())};
      next_build_last = 1'(next_random());
      build_inline_next++;
      return 0;
    end
    if (build_pause_due) begin
      build_pause_due = 0;
      build_idle();
      return 0;
    end
    if (chance(build_gap_percent) || (beat_lag_mode && build_sent - apply_sent >= beat_ahead_rows * 64)) begin
      build_idle();
      return 0;
    end
    row = build_position / 64;
    beat = build_position % 64;
    defect = frame_defect[frame];
    next_build_valid = 1'b1;
    next_build_user = {1'b0, frame_sof[frame] && build_position == 0};
    next_build_last = (beat == 63);
    if (defect == DEFECT_NO_TLAST && row == frame_defect_row[frame] && beat == 63)
      next_build_last = 1'b0;
    if (defect == DEFECT_SHORT_ROW && row == frame_defect_row[frame] && beat == frame_defect_beat[frame])
      next_build_last = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      int ref_pixel;
      int test_pixel;
      gen_pixel(frame_pattern[frame], frame_seed[frame], lane, row, beat, ref_pixel, test_pixel);
      next_build_data[16 * lane +: 16] = {8'(test_pixel), 8'(ref_pixel)};
    end
    if (next_build_user[0])
      frame_sof_edge[frame] = now;
    if (build_first_edge < 0)
      build_first_edge = now;
    build_last_edge = now;
    build_sent++;
    build_pause_due = frame_alternate[frame];
    if (defect == DEFECT_SHORT_ROW && row == frame_defect_row[frame] && beat == frame_defect_beat[frame])
      build_position = (row + 1) * 64;
    else
      build_position++;
    return build_position >= frame_beats[frame];
  endfunction

  function automatic void apply_reset_abort();
    if (apply_active) begin
      apply_active = 0;
      apply_index++;
    end
  endfunction

  function automatic void build_step();
    build_idle();
    while (command_index < build_program.size()) begin
      command_t command;
      command = build_program[command_index];
      case (command.kind)
        CMD_FRAME: begin
          if (!command_active) begin
            command_active = 1;
            build_position = 0;
            build_pause_due = 0;
            while (build_inline_next < inline_packets.size() && inline_packets[build_inline_next].frame < command.frame)
              build_inline_next++;
          end
          if (build_frame_beat(command.frame)) begin
            command_active = 0;
            command_index++;
          end
          return;
        end
        CMD_PACKET: begin
          next_build_valid = 1'b1;
          next_build_data = command.data;
          next_build_user = {1'b1, 1'(next_random())};
          next_build_last = 1'(next_random());
          command_index++;
          return;
        end
        CMD_IDLE: begin
          if (!command_active) begin
            command_active = 1;
            command_count = command.value;
          end
          if (command_count == 0) begin
            command_active = 0;
            command_index++;
          end
          else begin
            command_count--;
            return;
          end
        end
        CMD_IDLE_AFTER_SOF: begin
          if (frame_sof_edge[command.frame] >= 0 && now >= frame_sof_edge[command.frame] + command.value)
            command_index++;
          else
            return;
        end
        CMD_RESET: begin
          if (!command_active) begin
            command_active = 1;
            command_count = command.value;
            rst_n = 1'b0;
            reset_count++;
            outputs_undefined = 0;
            model_error_seen |= model.error_flags;
            model.reset();
            apply_reset_abort();
          end
          if (command_count == 0) begin
            command_active = 0;
            command_index++;
            rst_n = 1'b1;
            release_edge = now;
          end
          else begin
            command_count--;
            return;
          end
        end
        CMD_JUNK: begin
          if (ready_seen) begin
            junk_mode = 0;
            command_index++;
          end
          else begin
            junk_mode = 1;
            junk_beats();
            return;
          end
        end
        CMD_STATUS: begin
          if (stat_error !== 4'(command.value))
            fail($sformatf("stat_error %b, expected %b", stat_error, 4'(command.value)));
          if (model.error_flags != command.value)
            fail($sformatf("bench model flags %b, expected %b", 4'(model.error_flags), 4'(command.value)));
          command_index++;
        end
        CMD_WAIT_APPLY: begin
          if (apply_index >= command.value && !apply_active)
            command_index++;
          else
            return;
        end
        CMD_REFUSE: begin
          model.refuse_tables = command.value[0];
          command_index++;
        end
        CMD_MBIST: begin
          set_mbist(command.value[0]);
          command_index++;
        end
        CMD_TEST_MODE: begin
          set_test_mode(command.value[0]);
          command_index++;
        end
        CMD_IDLE_AFTER_MODE: begin
          if (now >= mode_edge + command.value)
            command_index++;
          else
            return;
        end
        default: command_index++;
      endcase
    end
    build_done = 1;
  endfunction

  function automatic void apply_step();
    apply_frame_t frame;
    int row;
    int beat;
    if (junk_mode)
      return;
    apply_idle();
    if (!rst_n || !ready_seen)
      return;
    if (!apply_active) begin
      while (apply_index < apply_program.size() && apply_program[apply_index].epoch < reset_count)
        apply_index++;
      if (apply_index >= apply_program.size())
        return;
      frame = apply_program[apply_index];
      if (frame.epoch > reset_count)
        return;
      if (frame.frame >= 0) begin
        if (frame_sof_edge[frame.frame] < 0 || now < frame_sof_edge[frame.frame] + frame.lag_rows * 64)
          return;
      end
      else if (now < apply_last_end + frame.delay)
        return;
      if (frame.folded != test_mode)
        return;
      apply_active = 1;
      apply_sent_in_frame = 0;
    end
    frame = apply_program[apply_index];
    if (chance(apply_gap_percent))
      return;
    if (beat_lag_mode && !build_done && apply_sent + beat_lag_rows * 64 > build_sent)
      return;
    row = apply_sent_in_frame / 64;
    beat = apply_sent_in_frame % 64;
    next_apply_valid = 1'b1;
    next_apply_user = frame.sof && apply_sent_in_frame == 0;
    next_apply_last = (beat == 63) ^ (apply_sent_in_frame == frame.wrong_tlast);
    for (int lane = 0; lane < 4; lane++) begin
      int ref_pixel;
      int test_pixel;
      gen_pixel(frame.pattern, frame.seed, frame.folded ? 0 : lane, row, beat, ref_pixel, test_pixel);
      next_apply_data[8 * lane +: 8] = 8'(test_pixel);
    end
    if (frame.folded) begin
      folded_beat_t folded;
      folded.edge_taken = now;
      folded.pixel = int'(next_apply_data[7:0]);
      folded_beats.push_back(folded);
      folded_sent++;
    end
    apply_sent++;
    apply_sent_in_frame++;
    if (apply_sent_in_frame == frame.beats) begin
      apply_active = 0;
      apply_index++;
      apply_last_end = now;
    end
  endfunction

  // RUNS
  localparam int TILE = 4096;

  function automatic void start_run();
    add_command(CMD_RESET, -1, 5, '0);
    program_epoch = 1;
  endfunction

  function automatic void reset_in_run(input int cycles);
    add_command(CMD_RESET, -1, cycles, '0);
    program_epoch++;
  endfunction

  function automatic void wait_ready();
    add_command(CMD_JUNK, -1, 0, '0);
  endfunction

  function automatic void check_status(input int bits);
    add_command(CMD_STATUS, -1, bits, '0);
  endfunction

  function automatic void wait_apply(input int frames);
    add_command(CMD_WAIT_APPLY, -1, frames, '0);
  endfunction

  function automatic void refuse(input bit value);
    add_command(CMD_REFUSE, -1, int'(value), '0);
  endfunction

  function automatic void mbist(input bit value);
    add_command(CMD_MBIST, -1, int'(value), '0);
  endfunction

  function automatic void test_mode_to(input bit value);
    add_command(CMD_TEST_MODE, -1, int'(value), '0);
  endfunction

  function automatic void idle_after_mode(input int cycles);
    add_command(CMD_IDLE_AFTER_MODE, -1, cycles, '0);
  endfunction

  // Two back-to-back frames of three tile rows with a lag of 160 rows.
  function automatic void run_workload();
    int first;
    int second;
    start_run();
    wait_ready();
    send_packet(3, 3);
    idle(8);
    first = add_frame(PATTERN_TEXTURE, seed * 16 + 1, 3 * 64);
    second = add_frame(PATTERN_TEXTURE, seed * 16 + 2, 3 * 64);
    send_frame(first);
    send_frame(second);
    apply_paired(first, 160, 3 * 64);
    apply_paired(second, 160, 3 * 64);
    expected_error = 0;
    cycle_limit = 50000;
  endfunction

  // Flat runs across tile-row and frame boundaries, where the last pixel of one
  // tile row and the first of the next share histogram word 198.
  function automatic void run_forward();
    int first;
    int second;
    start_run();
    wait_ready();
    send_packet(3, 3);
    idle(4);
    first = add_frame(PATTERN_FORWARD, seed * 32 + 2, 3 * 64);
    second = add_frame(PATTERN_FORWARD, seed * 32 + 5, 64);
    send_inline_packet(first, 150, 10, 3, 1);
    send_frame(first);
    send_frame(second);
    apply_paired(first, 128, 3 * 64);
    apply_paired(second, 128, 64);
    expected_error = 0;
    cycle_limit = 35000;
  endfunction

  function automatic void run_frames(input int lag_rows);
    int first;
    int second;
    start_run();
    wait_ready();
    idle(3);
    first = add_frame(PATTERN_TEXTURE, seed * 16 + 7, 4 * 64);
    second = add_frame(PATTERN_TEXTURE, seed * 16 + 8, 5 * 64);
    send_inline_packet(first, 200, 17, 3, 5);
    send_frame(first);
    send_frame(second);
    apply_paired(first, lag_rows, 4 * 64);
    apply_paired(second, lag_rows, 5 * 64);
    expected_error = 0;
    cycle_limit = 9 * TILE + lag_rows * 64 + 3000;
  endfunction

  // Memory tests after a reset, then a reset in the middle of one and traffic behind it. The first test
  // starts with a packet while the second build frame is in its second tile row and the apply stream
  // reads the first frame, and stops again while both streams still drive beats. The second is cut by
  // test_mode, starts over when test_mode falls and runs to done. The planted-fault bench holds the
  // restarts and stops that need the inside of the lanes.
  //
  // After the whole test and after the reset in mid-test the lanes are compared in test mode. A lane
  // that ends early or runs another pass leaves other BIST address and data behind, which neither
  // mbist_done nor mbist_fail shows. The reset comes 12,000 cycles into the test, in the port A pass
  // of background 1, where a controller that leaves out passes of the hist group is already elsewhere.
  //
  // Table 2 is written from about 810 cycles after the last pixel of its tile row, so the rise at
  // 940 lands in the middle of the 256 words. The ports do not show the write: the planted-fault
  // bench raises mbist_en on a table write that it sees inside the lane.
  localparam int RISE_POSITION = 64 * 64 + 940;   // beat of the second frame
  localparam int RISE_CYCLES = 1200;
  localparam int STOP_CYCLES = 12000;

  // A paired frame of one tile row read in test mode. test_mode rises once the beats before it are
  // out and the frame's table is written, and falls after its last beat.
  function automatic void apply_folded(input int frame);
    apply_paired(frame, 128, 64);
    apply_program[apply_program.size() - 1].folded = 1;
    wait_apply(apply_program.size() - 1);
    idle_after_sof(frame, 120 * 64);
    idle(LATENCY + 2);
    test_mode_to(1);
    wait_apply(apply_program.size());
    idle(LATENCY + 2);
    test_mode_to(0);
  endfunction

  function automatic void add_memory_tests();
    int first;
    int second;
    int after;
    int probe;
    wait_apply(apply_program.size());
    idle(100);
    reset_in_run(4);
    wait_ready();
    send_packet(3, 2);
    idle(2);
    first = add_frame(PATTERN_TEXTURE, seed * 16 + 12, 2 * 64);
    second = add_frame(PATTERN_TEXTURE, seed * 16 + 13, 2 * 64);
    rise_frame = second;
    rise_position = RISE_POSITION;
    rise_cycles = RISE_CYCLES;
    send_inline_packet(second, RISE_POSITION / 64, RISE_POSITION % 64, 1, 24);
    send_frame(first);
    send_frame(second);
    apply_paired(first, 128, 2 * 64);
    wait_apply(apply_program.size());
    idle(20);

    // test_mode in mid-test, then a whole test from its fall, held high after done
    mbist(1);
    idle_after_mode(500);
    test_mode_to(1);
    idle(10);
    test_mode_to(0);
    idle_after_mode(TEST_OPERATIONS + 8 + 100);
    mbist(0);
    idle(10);

    // lanes in test mode after the whole test
    reset_in_run(4);
    wait_ready();
    send_packet(3, 1);
    idle(4);
    probe = add_frame(PATTERN_TEXTURE, seed * 16 + 15, 64);
    send_frame(probe);
    apply_folded(probe);
    idle(10);

    // reset in mid-test, then traffic and the lanes in test mode
    mbist(1);
    idle_after_mode(STOP_CYCLES);
    mbist(0);
    reset_in_run(4);
    wait_ready();
    send_packet(3, 1);
    idle(4);
    after = add_frame(PATTERN_TEXTURE, seed * 16 + 14, 64);
    probe = add_frame(PATTERN_TEXTURE, seed * 16 + 16, 64);
    send_frame(after);
    send_frame(probe);
    apply_paired(after, 128, 64);
    apply_folded(probe);
    mbist_tests_expected = 1;
  endfunction

  // Reset in the middle of both streams; the apply stream starts its next frame
  // first, so that frame is unpaired. The memory tests follow.
  function automatic void run_reset();
    int first;
    int second;
    int third;
    int fourth;
    start_run();
    wait_ready();
    send_packet(3, 2);
    idle(2);
    first = add_frame(PATTERN_TEXTURE, seed * 16 + 3, 2 * 64);
    second = add_frame(PATTERN_TEXTURE, seed * 16 + 4, 60);
    send_frame(first);
    send_frame(second);
    apply_paired(first, 160, 2 * 64);
    apply_program[apply_program.size() - 1].wrong_tlast = 1000;
    apply_paired(second, 160, 2 * 64);
    check_status(2);
    reset_in_run(4);
    wait_ready();
    send_packet(3, 1);
    idle(100);
    apply_alone(0, 32, seed * 16 + 9);
    third = add_frame(PATTERN_TEXTURE, seed * 16 + 10, 64);
    fourth = add_frame(PATTERN_TEXTURE, seed * 16 + 11, 64);
    send_frame(third);
    send_frame(fourth);
    apply_paired(third, 128, 64);
    apply_paired(fourth, 128, 64);
    add_memory_tests();
    expected_error = 2;
    cycle_limit = 190000;
  endfunction

  // Packets before the first frame, inside frames and between back-to-back frames.
  // The third frame sends a pixel on every other cycle, and its tile row must
  // still be fitted with its own thresholds rather than those of the second
  // frame. Its four packets leave an even number of idle cycles after the
  // second frame's last pixel, so the lanes see idle and pixel cycles
  // alternate from that pixel on. The row takes twice as long, so its apply
  // frame lags 192 rows.
  function automatic void run_config();
    int first;
    int second;
    int third;
    start_run();
    wait_ready();
    send_packet(1, 40);
    send_packet(2, 32'h0003_0096);     // 150, upper bits ignored
    send_packet(3, 32'hFFFF_FFF1);     // 1
    idle(6);
    first = add_frame(PATTERN_TEXTURE, seed * 16 + 12, 64);
    second = add_frame(PATTERN_TEXTURE, seed * 16 + 13, 3 * 64);
    third = add_frame(PATTERN_TEXTURE, seed * 16 + 14, 64);
    send_inline_packet(first, 20, 5, 1, 32'h0001_E064);      // 100
    send_inline_packet(first, 40, 33, 2, 400);
    send_inline_packet(first, 50, 63, 3, 3);
    send_inline_packet(second, 70, 0, 1, 10);
    send_inline_packet(second, 100, 12, 3, 32'h0000_0011);   // 1
    send_inline_packet(second, 130, 40, 2, 60);
    send_frame(first);
    send_frame(second);
    send_raw_packet({8'h5A, 8'h01, 16'h0000, 32'd4000});
    send_raw_packet({8'hA5, 8'h07, 16'h0000, 32'd2});
    send_packet(2, 250);
    send_packet(1, 12);
    frame_alternate[third] = 1'b1;
    send_frame(third);
    apply_paired(first, 128, 64);
    apply_paired(second, 128, 3 * 64);
    apply_paired(third, 192, 64);
    expected_error = 8;
    cycle_limit = 40000;
  endfunction

  // A short row right after a complete tile row, a dropped row and a missing
  // start of frame, each followed by a good frame. The start of frame that
  // comes inside the frame of the dropped row, and one that comes 1,023 cycles
  // after the last error, begin no frame but record entries with no completed
  // tile row, and their apply frames pass in bypass. A start of frame 1,024
  // cycles after the error is taken.
  function automatic void run_framing();
    int short_row;
    int good [3];
    int dropped_row;
    int dropped_frame;
    int missing_sof;
    int early;
    start_run();
    wait_ready();
    send_packet(3, 2);
    idle(2);
    short_row = add_frame(PATTERN_TEXTURE, seed * 16 + 1, 68);
    frame_defect[short_row] = DEFECT_SHORT_ROW;
    frame_defect_row[short_row] = 64;
    frame_defect_beat[short_row] = 19;
    good[0] = add_frame(PATTERN_TEXTURE, seed * 16 + 2, 64);
    dropped_row = add_frame(PATTERN_TEXTURE, seed * 16 + 3, 63);
    dropped_frame = add_frame(PATTERN_TEXTURE, seed * 16 + 4, 20);
    good[1] = add_frame(PATTERN_TEXTURE, seed * 16 + 5, 64);
    missing_sof = add_frame(PATTERN_TEXTURE, seed * 16 + 6, 10);
    frame_sof[missing_sof] = 0;
    early = add_frame(PATTERN_TEXTURE, seed * 16 + 8, 1);
    frame_beats[early] = 1;
    good[2] = add_frame(PATTERN_TEXTURE, seed * 16 + 7, 64);

    send_frame(short_row);
    send_packet(3, 1);
    idle(HOLDOFF + 60);
    send_frame(good[0]);
    send_frame(dropped_row);
    send_frame(dropped_frame);
    idle(HOLDOFF);
    send_frame(good[1]);
    send_frame(missing_sof);
    idle(HOLDOFF - 1 - 640);
    send_frame(early);
    send_frame(good[2]);

    apply_paired(short_row, 128, 2 * 64);
    apply_paired(good[0], 128, 64);
    apply_paired(dropped_row, 128, 64);
    apply_paired(dropped_frame, 128, 64);
    apply_paired(good[1], 128, 64);
    apply_paired(early, 128, 64);
    apply_paired(good[2], 128, 64);
    expected_error = 1;
    cycle_limit = 48000;
  endfunction

  // Flat tiles, tiles with one valid level and tiles with none beside textured
  // ones, then spreads of 200, 201 and 202 against a limit of 200. The next
  // frame raises the limit to 202 and starts as the last tile row is scanned,
  // which must still use 200. Sixteen tile rows of gap tiles follow, applied
  // with uniform pixels so that the whole of each table is read.
  //
  // The gap frame is followed at once by a start of frame with tlast high,
  // which puts a minimum count of 4000 in force and is a framing error. The
  // last gap tile row must still be fitted with the count of 64 that was in
  // force at its first pixel, although the abort comes right behind it.
  function automatic void run_fit();
    int frame;
    int raised;
    int gaps;
    int cut;
    start_run();
    wait_ready();
    send_packet(1, 64);
    send_packet(2, 200);
    send_packet(3, 3);
    idle(5);
    frame = add_frame(PATTERN_FIT, seed * 16 + 3, 3 * 64);
    raised = add_frame(PATTERN_SPREAD, seed * 16 + 4, 64);
    gaps = add_frame(PATTERN_GAPS, seed * 16 + 5, 16 * 64);
    cut = add_frame(PATTERN_TEXTURE, seed * 16 + 6, 1);
    frame_defect[cut] = DEFECT_SHORT_ROW;
    frame_defect_row[cut] = 0;
    frame_defect_beat[cut] = 0;
    send_inline_packet(frame, 150, 7, 2, 202);
    send_inline_packet(frame, 160, 0, 3, 1);
    send_inline_packet(gaps, 500, 21, 1, 4000);
    send_frame(frame);
    send_frame(raised);
    send_packet(3, 0);
    send_frame(gaps);
    send_frame(cut);
    apply_paired(frame, 128, 3 * 64);
    apply_paired(raised, 128, 64);
    apply_paired(gaps, 128, 16 * 64);
    apply_program[apply_program.size() - 1].pattern = PATTERN_UNIFORM;
    expected_error = 1;
    cycle_limit = 100000;
  endfunction

  // Random gaps on both streams, extreme pixel values.
  function automatic void run_bubbles();
    int first;
    int second;
    start_run();
    wait_ready();
    send_packet(3, 2);
    first = add_frame(PATTERN_EXTREME, seed * 16 + 5, 2 * 64);
    second = add_frame(PATTERN_EXTREME, seed * 16 + 6, 64);
    send_inline_packet(first, 70, 3, 3, 1);
    send_frame(first);
    send_frame(second);
    apply_paired(first, 0, 2 * 64);
    apply_paired(second, 0, 64);
    build_gap_percent = 25;
    apply_gap_percent = 25;
    beat_lag_mode = 1;
    beat_lag_rows = 150;
    beat_ahead_rows = 190;
    expected_error = 0;
    cycle_limit = 40000;
  endfunction

  // Frames of two tile rows with pauses of three tile rows between them.
  function automatic void run_pause();
    int first;
    int second;
    start_run();
    wait_ready();
    send_packet(3, 2);
    idle(3);
    first = add_frame(PATTERN_TEXTURE, seed * 16 + 8, 2 * 64);
    second = add_frame(PATTERN_TEXTURE, seed * 16 + 9, 2 * 64);
    send_frame(first);
    idle(3 * TILE);
    send_frame(second);
    apply_paired(first, 128, 2 * 64);
    apply_paired(second, 128, 2 * 64);
    expected_error = 0;
    cycle_limit = 42000;
  endfunction

  // A stray apply beat, an apply frame with no build frame and a build frame
  // cut short by a framing error; tile-row numbers must carry on. Frames that
  // fail on their first beat then take the count past 128, where a frame of
  // three tile rows fails in its third; it starts with the entries of the
  // last four waiting. Last, eight entries wait and a ninth start of frame
  // loses the pairing, so every apply frame after it is unpaired.
  function automatic void run_unpaired();
    int first;
    int broken;
    int last;
    int skipped [9];
    int far;
    int whole;
    int waiting [7];
    int overflow;
    start_run();
    wait_ready();
    send_packet(3, 1);
    idle(2);
    first = add_frame(PATTERN_TEXTURE, seed * 16 + 10, 64);
    broken = add_frame(PATTERN_TEXTURE, seed * 16 + 11, 70);
    frame_defect[broken] = DEFECT_NO_TLAST;
    frame_defect_row[broken] = 69;
    last = add_frame(PATTERN_TEXTURE, seed * 16 + 12, 64);
    send_frame(first);
    send_packet(3, 2);
    idle_after_sof(first, 128 * 64 + TILE - 20);
    check_status(0);
    idle_after_sof(first, 128 * 64 + TILE + 80);
    check_status(2);
    idle_after_sof(first, 128 * 64 + TILE + 300);
    send_frame(broken);
    send_packet(3, 1);
    idle_after_sof(broken, 2 * TILE);
    send_frame(last);
    apply_paired(first, 128, 64);
    apply_alone(50, 0, seed * 16 + 13);
    apply_program[apply_program.size() - 1].beats = 1;
    apply_program[apply_program.size() - 1].sof = 0;
    apply_alone(100, 64, seed * 16 + 13);
    apply_paired(broken, 128, 2 * 64);
    apply_program[apply_program.size() - 1].wrong_tlast = 3000;
    apply_paired(last, 128, 64);

    // tile rows 4 to 132 skipped
    // The last skipped frame has one tile row, because its apply frame is cut
    // short after one beat and table 133 may only be written once that frame
    // is done with table 130. The apply frames of the last four start 70 rows
    // after the first of them, once the next frame has started.
    wait_apply(5);
    send_packet(3, 0);
    for (int i = 0; i < 9; i++) begin
      if (i == 8)
        send_packet(3, 1);
      skipped[i] = add_frame(PATTERN_TEXTURE, seed * 16 + 20 + i, 1);
      frame_defect[skipped[i]] = DEFECT_SHORT_ROW;
      frame_defect_row[skipped[i]] = 0;
      frame_defect_beat[skipped[i]] = 0;
      send_frame(skipped[i]);
      idle(HOLDOFF);
      if (i < 5) begin
        apply_paired(skipped[i], 1, 1);
        apply_program[apply_program.size() - 1].beats = 1;
      end
    end

    send_packet(3, 3);
    far = add_frame(PATTERN_TEXTURE, seed * 16 + 30, 2 * 64 + 11);
    frame_defect[far] = DEFECT_SHORT_ROW;
    frame_defect_row[far] = 2 * 64 + 10;
    frame_defect_beat[far] = 30;
    send_frame(far);
    for (int i = 5; i < 9; i++) begin
      apply_paired(skipped[i], (i == 5) ? 70 : 1, 1);
      apply_program[apply_program.size() - 1].beats = 1;
    end
    apply_paired(far, 128, 3 * 64);

    // A whole frame of tile row 136, a start of frame with tlast and six in
    // its recovery time, all of two tile rows, then a ninth start of frame
    // 1,024 cycles later. The whole frame's apply frame starts after that and
    // passes in bypass. The next unpaired frame has the active height of one
    // tile row, so the second tile row of its beats is dropped.
    wait_apply(apply_program.size());
    send_packet(3, 1);
    whole = add_frame(PATTERN_TEXTURE, seed * 16 + 31, 64);
    send_frame(whole);
    send_packet(3, 2);
    for (int i = 0; i < 7; i++) begin
      waiting[i] = add_frame(PATTERN_TEXTURE, seed * 16 + 32 + i, 1);
      frame_beats[waiting[i]] = 1;
      if (i == 0) begin
        frame_defect[waiting[i]] = DEFECT_SHORT_ROW;
        frame_defect_row[waiting[i]] = 0;
        frame_defect_beat[waiting[i]] = 0;
      end
      send_frame(waiting[i]);
      idle(3);
    end
    send_packet(3, 1);
    idle(HOLDOFF);
    overflow = add_frame(PATTERN_TEXTURE, seed * 16 + 39, 1);
    frame_beats[overflow] = 1;
    send_frame(overflow);
    apply_paired(whole, 128, 64);
    apply_paired(waiting[0], 0, 2 * 64);
    expected_error = 3;
    cycle_limit = 110000;
  endfunction

  // Apply lagging by 40 rows: every table misses its window, so all three banks
  // are read with the identity tables of the start-up.
  function automatic void run_late();
    int late;
    int good;
    start_run();
    wait_ready();
    send_packet(3, 3);
    idle(2);
    late = add_frame(PATTERN_TEXTURE, seed * 16 + 14, 3 * 64);
    good = add_frame(PATTERN_TEXTURE, seed * 16 + 15, 64);
    refuse(1);
    send_frame(late);
    apply_paired(late, 40, 3 * 64);
    wait_apply(1);
    idle(1500);
    check_status(4);
    reset_in_run(3);
    refuse(0);
    wait_ready();
    send_packet(3, 1);
    send_frame(good);
    apply_paired(good, 128, 64);
    expected_error = 4;
    cycle_limit = 36000;
  endfunction

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = mix(seed + 32'h9e3779b9);
    if (random_state == 0)
      random_state = 1;
    model = new();
    case (test_name)
      "workload": run_workload();
      "forward": run_forward();
      "frames_low": run_frames(128);
      "frames_high": run_frames(224);
      "reset": run_reset();
      "config": run_config();
      "framing": run_framing();
      "fit": run_fit();
      "bubbles": run_bubbles();
      "pause": run_pause();
      "unpaired": run_unpaired();
      "late": run_late();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    forever begin
      @(negedge clk);
      now = cycle + 1;
      if (!rst_n)
        reset_low_edges++;
      observe();
      if (reset_low_edges >= 2)
        checking = 1;
      if (now == mbist_drop_edge)
        set_mbist(1'b0);
      build_step();
      apply_step();
      mbist_edge(now);
      if (rst_n && ready_seen && !(outputs_undefined && now > undefined_from)) begin
        model.build(now, next_build_valid, next_build_data, next_build_user, next_build_last);
        model.apply(now, next_apply_valid, next_apply_data, next_apply_user, next_apply_last);
      end
      build_tvalid = next_build_valid;
      build_tdata = next_build_data;
      build_tuser = next_build_user;
      build_tlast = next_build_last;
      apply_tvalid = next_apply_valid;
      apply_tdata = next_apply_data;
      apply_tuser = next_apply_user;
      apply_tlast = next_apply_last;
      if (build_done && apply_index >= apply_program.size() && !apply_active && model.expected.size() == 0
          && now > apply_last_end + 300)
        break;
      if (cycle > cycle_limit) begin
        fail("watchdog: run did not finish");
        break;
      end
    end
    finish_run();
  end

  task automatic finish_run();
    real window;
    if (model.expected.size() != 0)
      fail($sformatf("%0d apply beats never came out", model.expected.size()));
    if (model.problem != "")
      fail(model.problem);
    if (stat_error !== 4'(model.error_flags))
      fail($sformatf("stat_error %b, model expects %b", stat_error, 4'(model.error_flags)));
    if ((model.error_flags | model_error_seen) != expected_error)
      fail($sformatf("bench model flags %b, run expects %b", 4'(model.error_flags | model_error_seen),
                     4'(expected_error)));
    if (mbist_tests_done != mbist_tests_expected)
      fail($sformatf("%0d memory tests finished, run expects %0d", mbist_tests_done, mbist_tests_expected));
    if (folded_compared != folded_sent)
      fail($sformatf("%0d of %0d apply beats in test mode compared", folded_compared, folded_sent));
    if (folded_sent > 0 && folded_from_tables == 0)
      fail("every apply beat in test mode came out as 4 v, so no table fold was read");
    if (model.apply_beats_taken > 0) begin
      if (latency_min != LATENCY || latency_max != LATENCY)
        fail($sformatf("apply latency from %0d to %0d cycles", latency_min, latency_max));
      $display("FIGURE apply_latency_cycles %0d", latency_max);
    end
    if (test_name == "workload") begin
      window = real'(last_output_edge - first_output_edge + 1);
      $display("FIGURE pixels_per_cycle %0.3f", 4.0 * real'(corrected_beats) / window);
      window = real'(build_last_edge - build_first_edge + 1);
      if (failures == 0)
        $display("FIGURE pairs_per_cycle %0.3f", 4.0 * real'(model.build_pairs_taken) / window);
      else
        $display("FIGURE pairs_per_cycle 0.0");
    end
    $display("run %s seed %0d: %0d cycles, %0d build pairs, %0d apply beats, %0d of %0d pixels changed, ready after %0d cycles, memory test done %0d times, %0d beats compared across lanes in test mode (%0d not 4 v)",
             test_name, seed, cycle, model.build_pairs_taken, model.apply_beats_taken, model.pixels_changed,
             4 * model.apply_beats_taken, ready_cycles_max, mbist_tests_done, folded_compared, folded_from_tables);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
