`timescale 1ns / 1ps

// Only the design goes into an activity dump.
/* verilator tracing_off */

// PLANTED FAULTS
package glm_mbist_faults;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK = 1;        // cell stuck at value
  localparam int FAULT_TRANSITION = 2;   // cell written through the port never reaches value
  localparam int FAULT_ALIAS = 3;        // the port's decoder sends address to other_address
  localparam int FAULT_BITS = 4;         // rise of bit written through the port inverts other_bit
  localparam int FAULT_WORDS = 5;        // the same, into other_bit of other_address

  typedef struct {
    int kind;
    int macro;
    int side;                            // port 0 (A) or 1 (B)
    int address;
    int bit_index;
    bit value;
    int other_address;
    int other_bit;
  } fault_t;

  typedef struct {
    logic enable;
    logic write;
    logic read;
    int   address;
  } access_t;

  typedef struct {
    logic        men;
    logic        wen;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [31:0] bist_din;
    logic [31:0] bist_bm;
  } pins_t;

  // Bends the words that the model has just written as the fault would have, from what the faulty port
  // did at the edge and the two words before it. Returns 1 when the fault acted.
  function automatic bit bend(input fault_t fault, input access_t access, input logic [31:0] word_before,
                              input logic [31:0] other_before, inout logic [31:0] word, inout logic [31:0] other,
                              output bit read_forced);
    bit hit;
    bit written;
    read_forced = 0;
    hit = access.enable === 1'b1 && access.address == fault.address;
    written = hit && access.write === 1'b1;
    case (fault.kind)
      FAULT_STUCK:
        if (word[fault.bit_index] !== fault.value) begin
          word[fault.bit_index] = fault.value;
          return 1;
        end
      FAULT_TRANSITION:
        if (written && word_before[fault.bit_index] === !fault.value && word[fault.bit_index] === fault.value) begin
          word[fault.bit_index] = !fault.value;
          return 1;
        end
      FAULT_ALIAS:
        if (written) begin
          other = word;
          word = word_before;
          return 1;
        end
        else if (hit && access.read === 1'b1) begin
          read_forced = 1;
          return 1;
        end
      FAULT_BITS:
        if (written && word_before[fault.bit_index] === 1'b0 && word[fault.bit_index] === 1'b1) begin
          word[fault.other_bit] = ~word[fault.other_bit];
          return 1;
        end
      FAULT_WORDS:
        if (written && word_before[fault.bit_index] === 1'b0 && word[fault.bit_index] === 1'b1) begin
          other[fault.other_bit] = ~other[fault.other_bit];
          return 1;
        end
      default: ;
    endcase
    return 0;
  endfunction

  // Lane and macro (0 hist0, 1 hist1, 2 to 4 lut0 to lut2) from an instance path, which names them
  // in the RTL, in a lane netlist and in a flat top alike.
  function automatic void place_of(input string path, output int lane, output int macro);
    string names [5] = '{"u_hist0", "u_hist1", "u_lut0", "u_lut1", "u_lut2"};
    lane = -1;
    macro = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (i + 6 < path.len() && path.substr(i, i + 5) == "u_lane" && path[i + 6] >= "0" && path[i + 6] <= "3")
        lane = path[i + 6] - "0";
      for (int m = 0; m < 5; m++)
        if (i + names[m].len() <= path.len() && path.substr(i, i + names[m].len() - 1) == names[m])
          macro = m;
    end
  endfunction

endpackage

module glm_mbist_tb;
  import glm_mbist_faults::*;

  localparam int LANES = 4;
  localparam int MACROS = 5;                 // hist0, hist1, lut0, lut1, lut2
  localparam int PORTS = 7;                  // hist0 A and B, hist1 A and B, lut0 to lut2
  localparam int HIST_WORDS = 512;
  localparam int TABLE_WORDS = 256;
  localparam int HIST_OPERATIONS = 13 * 10 * HIST_WORDS;
  localparam int TEST_OPERATIONS = HIST_OPERATIONS + 6 * 10 * TABLE_WORDS;
  localparam int READY_EDGES = 261;
  localparam int FRAME_BEATS = 4 * 64 * 64;
  localparam int APPLY_LAG = 128 * 64;
  localparam int REPORT_LIMIT = 30;
  localparam logic [31:0] BACKGROUNDS [6] = '{32'h0000_0000, 32'h5555_5555, 32'h3333_3333, 32'h0F0F_0F0F,
                                              32'h00FF_00FF, 32'h0000_FFFF};
  localparam bit PORT_SIDE_B [PORTS] = '{0, 1, 0, 1, 0, 0, 0};
  localparam string MACRO_NAMES [MACROS] = '{"hist0", "hist1", "lut0", "lut1", "lut2"};
  localparam string PORT_NAMES [PORTS] = '{"hist0 A", "hist0 B", "hist1 A", "hist1 B", "lut0", "lut1", "lut2"};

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
  int  edge_count = 0;          // rising edges so far; inputs driven now are sampled at edge_count + 1

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // FAILURE REPORTING
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("ERROR edge %0d: %s", edge_count, message);
    else if (failures == REPORT_LIMIT + 1)
      $display("ERROR further mismatches are counted, not printed");
  endfunction

  // WHAT THE AGENTS SEE
  // The agents at the end of this file sit in the kit's memory models, in the controller and in the
  // lane, and copy their pins here. A flat top or a lane netlist keeps the memory models alone, so the
  // flags and lane outputs are judged only where their agents are present.
  pins_t             port_pins [LANES][PORTS];
  bit                port_present [LANES][PORTS];
  logic [MACROS-1:0] flags_now [LANES];
  bit                flags_present [LANES];
  logic              lane_done_now [LANES];
  logic              lane_fail_now [LANES];
  bit                lane_present [LANES];
  int                content_wrong [LANES][MACROS];
  int                clocks_apart [LANES];
  bit                final_request = 0;
  bit                content_request = 0;

  fault_t            faults [LANES];
  string             fault_names [LANES];
  int                fault_activations [LANES];
  int                expected_macro [LANES];       // macro whose flag must rise, or -1

  // The agents register 0.1 ns into the run and read their lane's fault at 0.2 ns.
  function automatic void clear_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < PORTS; port++)
        port_present[lane][port] = 0;
      for (int macro = 0; macro < MACROS; macro++)
        content_wrong[lane][macro] = 0;
      flags_present[lane] = 0;
      lane_present[lane] = 0;
      flags_now[lane] = '0;
      faults[lane].kind = FAULT_NONE;
      faults[lane].macro = -1;
      fault_names[lane] = "none";
      fault_activations[lane] = 0;
      expected_macro[lane] = -1;
      clocks_apart[lane] = 0;
    end
  endfunction

  function automatic string port_label(input int lane, input int port);
    return $sformatf("lane %0d %s", lane, PORT_NAMES[port]);
  endfunction

  // MARCH C- OPERATIONS
  typedef struct {
    bit          hist;
    bit          write;
    bit          side_b;
    int          address;
    logic [31:0] data;
  } operation_t;

  // Group 1 runs 13 passes on the hist pair (each background through port A, then through port B, then
  // background 0 written through B and read through A), group 2 six passes on the table banks.
  function automatic operation_t operation(input int index);
    operation_t op;
    int words;
    int pass;
    int step;
    int background;
    int element;
    int position;
    bit write_b;
    bit read_b;
    logic [31:0] read_value;
    op.hist = index < HIST_OPERATIONS;
    words = op.hist ? HIST_WORDS : TABLE_WORDS;
    pass = (op.hist ? index : index - HIST_OPERATIONS) / (10 * words);
    step = (op.hist ? index : index - HIST_OPERATIONS) % (10 * words);
    if (op.hist && pass == 12) begin
      background = 0;
      write_b = 1;
      read_b = 0;
    end
    else begin
      background = op.hist ? pass / 2 : pass;
      write_b = op.hist && pass % 2 == 1;
      read_b = write_b;
    end
    if (step < words) begin
      op.write = 1;
      op.address = step;
      op.data = BACKGROUNDS[background];
    end
    else if (step < 9 * words) begin
      element = 1 + (step - words) / (2 * words);
      position = ((step - words) % (2 * words)) / 2;
      op.write = (step - words) % 2 == 1;
      op.address = (element <= 2) ? position : words - 1 - position;
      read_value = (element % 2 == 1) ? BACKGROUNDS[background] : ~BACKGROUNDS[background];
      op.data = op.write ? ~read_value : read_value;
    end
    else begin
      op.write = 0;
      op.address = step - 9 * words;
      op.data = BACKGROUNDS[background];
    end
    op.side_b = op.write ? write_b : read_b;
    return op;
  endfunction

  // TIMELINE OF THE SPECIFICATION
  // State after edge n, from mbist_en and test_mode as sampled at each edge. The controller leaves
  // idle (start, edge 2 of the sequence) at the edge after the lane input register rises, and stops at
  // the edge after it falls.
  localparam int IDLE = 0;
  localparam int RUNNING = 1;
  localparam int STOPPING = 2;

  int   state = IDLE;
  bit   top_request = 0;
  bit   lane_request = 0;
  int   start = 0;
  int   stop = 0;
  int   release_edge = -100;
  bit   lane_done_expected = 0;
  bit   top_done_expected = 0;
  int   lane_fail_expected [LANES];    // -1 where the specification leaves the value open
  int   top_fail_expected [LANES];
  logic [MACROS-1:0] flags_before [LANES];
  int   tests_done = 0;

  function automatic void timeline_edge(input int n);
    bit lane_request_before;
    if (!rst_n || n < release_edge + 2) begin
      state = IDLE;
      top_request = 0;
      lane_request = 0;
      return;
    end
    lane_request_before = lane_request;
    lane_request = top_request & ~test_mode;
    top_request = mbist_en;
    case (state)
      IDLE:
        if (lane_request_before) begin
          state = RUNNING;
          start = n;
        end
      RUNNING:
        if (!lane_request_before) begin
          state = STOPPING;
          stop = n;
        end
      default:
        if (n == stop + 2)
          state = IDLE;
    endcase
  endfunction

  function automatic bit bist_enabled(input int n);
    int last;
    if (state == IDLE || test_mode)
      return 0;
    last = start + 2 + TEST_OPERATIONS;
    if (state == STOPPING && stop < last)
      last = stop;
    return n >= start + 1 && n <= last;
  endfunction

  function automatic bit holding(input int n);
    int fall;
    if (state == IDLE)
      return 0;
    fall = start + 4 + TEST_OPERATIONS;
    if (state == STOPPING && stop + 2 < fall)
      fall = stop + 2;
    return n >= start && n < fall;
  endfunction

  // Operation driven on the BIST pins after edge n, or -1
  function automatic int operation_index(input int n);
    if (state == IDLE || test_mode || (state == STOPPING && n >= stop))
      return -1;
    if (n < start + 2 || n >= start + 2 + TEST_OPERATIONS)
      return -1;
    return n - start - 2;
  endfunction

  // FAULT PLACES
  function automatic int macro_index(input string name);
    for (int macro = 0; macro < MACROS; macro++)
      if (name == MACRO_NAMES[macro])
        return macro;
    return -1;
  endfunction

  // Places are picked so that the hist and table cases differ in address bits and both ports are used.
  function automatic bit plant(input int lane, input string text);
    fault_t fault;
    string macro_name;
    string kind;
    int colon;
    bit hist;
    colon = -1;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == ":")
        colon = i;
    if (colon < 1)
      return 0;
    macro_name = text.substr(0, colon - 1);
    kind = text.substr(colon + 1, text.len() - 1);
    fault.macro = macro_index(macro_name);
    if (fault.macro < 0)
      return 0;
    hist = fault.macro < 2;
    fault.side = 0;
    fault.bit_index = 0;
    fault.value = 0;
    fault.other_address = 0;
    fault.other_bit = 0;
    if (hist && kind.len() > 2 && kind.substr(kind.len() - 2, kind.len() - 1) == "_b") begin
      fault.side = 1;
      kind = kind.substr(0, kind.len() - 3);
    end
    else if (hist && kind.len() > 2 && kind.substr(kind.len() - 2, kind.len() - 1) == "_a")
      kind = kind.substr(0, kind.len() - 3);
    else if (hist && kind != "stuck")
      return 0;
    case (kind)
      "stuck": begin
        fault.kind = FAULT_STUCK;
        fault.address = hist ? 'h13A : 'h5C;
        fault.bit_index = 21;
        fault.value = 1;
      end
      "transition": begin
        fault.kind = FAULT_TRANSITION;
        fault.address = hist ? 'h0F1 : 'hE3;
        fault.bit_index = fault.side ? 30 : 6;
        fault.value = !fault.side;
      end
      "alias": begin
        fault.kind = FAULT_ALIAS;
        fault.address = hist ? (fault.side ? 'h0B3 : 'h1C5) : 'hA1;
        fault.other_address = hist ? (fault.side ? 'h033 : 'h0C5) : 'h21;
      end
      "bits": begin
        fault.kind = FAULT_BITS;
        fault.address = hist ? 'h077 : 'h77;
        fault.bit_index = fault.side ? 17 : 3;
        fault.other_bit = fault.side ? 16 : 28;
      end
      "words": begin
        fault.kind = FAULT_WORDS;
        fault.address = hist ? (fault.side ? 'h0C0 : 'h100) : 'h80;
        fault.bit_index = hist ? (fault.side ? 31 : 12) : 9;
        fault.other_address = hist ? (fault.side ? 'h0BF : 'h101) : 'h7F;
        fault.other_bit = hist ? (fault.side ? 0 : 12) : 9;
      end
      default: return 0;
    endcase
    faults[lane] = fault;
    fault_names[lane] = text;
    expected_macro[lane] = fault.macro;
    return 1;
  endfunction

  // CHECKS AFTER EACH EDGE
  pins_t pins_before [LANES][PORTS];
  bit    test_mode_before = 0;
  int    bist_accesses = 0;

  function automatic void check_port(input int n, input int lane, input int port, input int index,
                                     input operation_t op);
    pins_t pins;
    pins_t previous;
    bit active;
    pins = port_pins[lane][port];
    previous = pins_before[lane][port];
    if (pins.bist_bm !== '1)
      fail($sformatf("%s: BIST_BM %h, not all ones", port_label(lane, port), pins.bist_bm));
    // A stop at the edge where BIST_EN would rise, or after the last operation, meets the normal sequence
    // (rise at edge 3, fall at 5 + T) and the stop (fall at f + 3), and either may win.
    if (pins.bist_en !== bist_enabled(n) && !(state == STOPPING && stop == start + 1 && n == stop)
        && !(state == STOPPING && n > start + 2 + TEST_OPERATIONS && n <= stop))
      fail($sformatf("%s: BIST_EN %b, expected %b (start at edge %0d)", port_label(lane, port), pins.bist_en,
                     bist_enabled(n), start));
    if (state == IDLE || test_mode) begin
      if ({pins.bist_en, pins.bist_men, pins.bist_wen, pins.bist_ren} !== 4'b0000)
        fail($sformatf("%s: BIST_EN MEN WEN REN %b while idle or in test mode", port_label(lane, port),
                       {pins.bist_en, pins.bist_men, pins.bist_wen, pins.bist_ren}));
    end
    active = index >= 0 && op.hist == (port < 4) && (port >= 4 || PORT_SIDE_B[port] == op.side_b);
    if (!active) begin
      if (pins.bist_men !== 1'b0)
        fail($sformatf("%s: BIST_MEN high outside its operations (operation %0d)", port_label(lane, port),
                       index));
    end
    else begin
      bist_accesses++;
      if (pins.bist_men !== 1'b1 || pins.bist_wen !== op.write || (!op.write && pins.bist_ren !== 1'b1)
          || pins.bist_addr !== 9'(op.address) || (op.write && pins.bist_din !== op.data))
        fail($sformatf("%s: operation %0d has MEN %b WEN %b REN %b ADDR %0h DIN %h, expected %s of %h at %0h",
                       port_label(lane, port), index, pins.bist_men, pins.bist_wen, pins.bist_ren, pins.bist_addr,
                       pins.bist_din, op.write ? "a write" : "a read", op.data, op.address));
    end
    if (holding(n) && pins.men !== 1'b0)
      fail($sformatf("%s: functional MEN high while the controller holds the macros", port_label(lane, port)));

    // BIST_EN has no timing arc: it may change only with both enables of the port low around it.
    if (!test_mode && !test_mode_before && pins.bist_en !== previous.bist_en
        && {pins.men, pins.bist_men, previous.men, previous.bist_men} !== 4'b0000)
      fail($sformatf("%s: BIST_EN changed with an enable high (MEN %b %b, BIST_MEN %b %b)", port_label(lane, port),
                     previous.men, pins.men, previous.bist_men, pins.bist_men));
    if (pins.bist_men === 1'b1 && pins.bist_en === 1'b1 && previous.bist_en !== 1'b1)
      fail($sformatf("%s: BIST access less than a whole cycle after BIST_EN rose", port_label(lane, port)));
    pins_before[lane][port] = pins;
  endfunction

  // A read performed at edge e is compared at e + 2, so a flag that rises after edge n belongs to the
  // read driven after edge n - 3. With the places of plant(), the first failing read is one of the
  // fault's own words in the first pass through the fault's port.
  function automatic void check_first_failure(input int n, input int lane);
    int index;
    int pass;
    operation_t op;
    fault_t fault;
    fault = faults[lane];
    index = n - start - 5;
    if (index < 0 || index >= TEST_OPERATIONS) begin
      fail($sformatf("lane %0d: flag rose at edge %0d, outside the compares of the test", lane, n));
      return;
    end
    op = operation(index);
    pass = op.hist ? index / (10 * HIST_WORDS) : (index - HIST_OPERATIONS) / (10 * TABLE_WORDS);
    $display("lane %0d: first failing compare at edge %0d, a read of %0h in pass %0d of group %0d through port %s",
             lane, n, op.address, pass, op.hist ? 1 : 2, op.side_b ? "B" : "A");
    if (op.write || op.hist != (fault.macro < 2) || pass != fault.side || op.side_b != fault.side
        || (op.address != fault.address && op.address != fault.other_address))
      fail($sformatf("lane %0d: fault %s first fails on operation %0d, not on a read of its words through port %s",
                     lane, fault_names[lane], index, fault.side ? "B" : "A"));
  endfunction

  function automatic void check_lane(input int n, input int lane);
    logic [MACROS-1:0] flags;
    logic [MACROS-1:0] allowed;
    flags = flags_now[lane];
    allowed = (expected_macro[lane] >= 0) ? MACROS'(1) << expected_macro[lane] : '0;
    if (flags_present[lane]) begin
      if (state == RUNNING && n == start) begin
        if (flags !== '0)
          fail($sformatf("lane %0d: fail flags %b not cleared when the test started", lane, flags));
      end
      else if (state == RUNNING) begin
        if ((flags & ~allowed) !== '0 || (flags_before[lane] & ~flags) !== '0)
          fail($sformatf("lane %0d: fail flags %b after %b, only %b may rise", lane, flags, flags_before[lane],
                         allowed));
        if (flags_before[lane] === '0 && flags !== '0 && faults[lane].kind != FAULT_NONE)
          check_first_failure(n, lane);
      end
      else if (flags !== flags_before[lane])
        fail($sformatf("lane %0d: fail flags %b changed to %b with no test running", lane, flags_before[lane],
                       flags));
    end

    // The lane registers the OR of its flags, and the top registers the lane's output. The flags of the
    // previous test are still there at the start edge, which the specification leaves open. Without the
    // flags, a lane with a fault may fail at any time before done.
    top_fail_expected[lane] = lane_fail_expected[lane];
    if (state != RUNNING)
      lane_fail_expected[lane] = 0;
    else if (n == start)
      lane_fail_expected[lane] = -1;
    else if (flags_present[lane])
      lane_fail_expected[lane] = int'(|flags_before[lane]);
    else if (expected_macro[lane] < 0)
      lane_fail_expected[lane] = 0;
    else
      lane_fail_expected[lane] = (n >= start + 5 + TEST_OPERATIONS) ? 1 : -1;
    if (top_fail_expected[lane] >= 0 && mbist_fail[lane] !== top_fail_expected[lane][0])
      fail($sformatf("lane %0d: top mbist_fail %b, expected %0d", lane, mbist_fail[lane], top_fail_expected[lane]));
    if (lane_present[lane]) begin
      if (lane_fail_expected[lane] >= 0 && lane_fail_now[lane] !== lane_fail_expected[lane][0])
        fail($sformatf("lane %0d: lane mbist_fail %b, expected %0d", lane, lane_fail_now[lane],
                       lane_fail_expected[lane]));
      if (lane_done_now[lane] !== lane_done_expected)
        fail($sformatf("lane %0d: lane mbist_done %b, expected %b", lane, lane_done_now[lane], lane_done_expected));
    end
    flags_before[lane] = flags;
  endfunction

  function automatic void after_edge(input int n);
    int index;
    operation_t op;
    timeline_edge(n);
    if (lane_done_expected && !top_done_expected)
      tests_done++;
    top_done_expected = lane_done_expected;
    lane_done_expected = state == RUNNING && n >= start + 5 + TEST_OPERATIONS;
    if (mbist_done !== top_done_expected)
      fail($sformatf("mbist_done %b, expected %b (start at edge %0d)", mbist_done, top_done_expected, start));
    index = operation_index(n);
    if (index >= 0)
      op = operation(index);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane(n, lane);
      for (int port = 0; port < PORTS; port++)
        check_port(n, lane, port, index, op);
    end
    test_mode_before = test_mode;
  endfunction

  // test_mode holds the BIST enables low at once, without a clock edge.
  function automatic void check_held_by_test_mode();
    pins_t pins;
    if (!test_mode)
      return;
    for (int lane = 0; lane < LANES; lane++)
      for (int port = 0; port < PORTS; port++) begin
        pins = port_pins[lane][port];
        if ({pins.bist_en, pins.bist_men, pins.bist_wen, pins.bist_ren} !== 4'b0000)
          fail($sformatf("lane %0d %s: BIST_EN MEN WEN REN %b with test_mode high", lane, PORT_NAMES[port],
                         {pins.bist_en, pins.bist_men, pins.bist_wen, pins.bist_ren}));
      end
  endfunction

  // The reset clears the controller and its outputs at once.
  function automatic void check_cleared_by_reset();
    pins_t pins;
    if (mbist_done !== 1'b0 || mbist_fail !== 4'b0000)
      fail($sformatf("mbist_done %b mbist_fail %b just after rst_n fell", mbist_done, mbist_fail));
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_present[lane] && (lane_done_now[lane] !== 1'b0 || lane_fail_now[lane] !== 1'b0))
        fail($sformatf("lane %0d: mbist outputs not cleared by reset", lane));
      if (flags_present[lane] && flags_now[lane] !== '0)
        fail($sformatf("lane %0d: fail flags %b not cleared by reset", lane, flags_now[lane]));
      for (int port = 0; port < PORTS; port++) begin
        pins = port_pins[lane][port];
        if ({pins.bist_en, pins.bist_men, pins.bist_wen, pins.bist_ren} !== 4'b0000)
          fail($sformatf("lane %0d %s: BIST enables %b just after rst_n fell", lane, PORT_NAMES[port],
                         {pins.bist_en, pins.bist_men, pins.bist_wen, pins.bist_ren}));
        pins_before[lane][port] = pins;
      end
    end
  endfunction

  function automatic void reset_expectations();
    state = IDLE;
    top_request = 0;
    lane_request = 0;
    lane_done_expected = 0;
    top_done_expected = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_fail_expected[lane] = 0;
      top_fail_expected[lane] = 0;
      flags_before[lane] = '0;
    end
  endfunction

  // EDGE PROCESS
  // The agents take their samples 0.6 ns after the falling edge and plant faults 0.5 ns after the
  // rising edge, so the checks come at 1 ns.
  bit checking = 0;

  function automatic void start_checking();
    for (int lane = 0; lane < LANES; lane++)
      for (int port = 0; port < PORTS; port++) begin
        if (!port_present[lane][port])
          fail($sformatf("%s: no agent in its memory model", port_label(lane, port)));
        pins_before[lane][port] = port_pins[lane][port];
      end
    checking = 1;
  endfunction

  initial begin
    reset_expectations();
    forever begin
      @(negedge clk);
      #1;
      if (checking)
        check_held_by_test_mode();
      @(posedge clk);
      edge_count++;
      #1;
      if (checking)
        after_edge(edge_count);
    end
  end

  always @(negedge rst_n) begin
    #0.5;
    if (checking)
      check_cleared_by_reset();
    reset_expectations();
  end

  // FUNCTIONAL TRAFFIC
  // Build frames of four tile rows back to back, and apply frames 128 rows behind them, with random
  // pixels. Nothing judges the outputs: the traffic only keeps the functional memory enables busy.
  bit          traffic = 0;
  bit          ready_seen = 0;
  int          build_position = 0;
  int          apply_position = -APPLY_LAG;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  always @(negedge clk) begin
    if (!rst_n)
      ready_seen = 0;
    else if (stat_ready === 1'b1)
      ready_seen = 1;
    build_tvalid = 1'b0;
    apply_tvalid = 1'b0;
    if (!traffic || !ready_seen) begin
      build_position = 0;
      apply_position = -APPLY_LAG;
    end
    else begin
      build_tvalid = 1'b1;
      build_tdata = {next_random(), next_random()};
      build_tuser = {1'b0, build_position == 0};
      build_tlast = build_position % 64 == 63;
      build_position = (build_position + 1) % FRAME_BEATS;
      if (apply_position >= 0) begin
        apply_tvalid = 1'b1;
        apply_tdata = next_random();
        apply_tuser = apply_position == 0;
        apply_tlast = apply_position % 64 == 63;
      end
      apply_position = (apply_position + 1 == FRAME_BEATS) ? 0 : apply_position + 1;
    end
  end

  // SEQUENCE
  string sequence_name = "faults";
  int    cycle_limit = 0;

  // Drives at a fixed offset after the falling edge, once the traffic of this cycle is on the ports.
  task automatic next_cycle();
    @(negedge clk);
    #0.2;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic reset_for(input int cycles);
    rst_n = 1'b0;
    mbist_en = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
  endtask

  task automatic wait_ready();
    while (stat_ready !== 1'b1)
      next_cycle();
    if (edge_count + 1 - release_edge != READY_EDGES)
      fail($sformatf("stat_ready high %0d edges after the release", edge_count + 1 - release_edge));
  endtask

  // Starts the test at an edge where a table bank of lane 0 takes a word, with a pixel and an apply beat
  // going in at the same edge.
  function automatic bit table_write_due();
    for (int port = 4; port < PORTS; port++)
      if (port_pins[0][port].men === 1'b1 && port_pins[0][port].wen === 1'b1)
        return 1;
    return 0;
  endfunction

  task automatic start_in_traffic();
    next_cycle();
    if (!traffic) begin
      wait_cycles(10);
      mbist_en = 1'b1;
      return;
    end
    while (!(table_write_due() && build_tvalid && apply_tvalid))
      next_cycle();
    mbist_en = 1'b1;
    $display("mbist_en rises at edge %0d with a table write, a pixel and an apply beat in flight", edge_count + 1);
  endtask

  task automatic wait_done(input int extra);
    while (!(state == RUNNING && edge_count >= start + 6 + TEST_OPERATIONS + extra))
      next_cycle();
  endtask

  function automatic logic [MACROS-1:0] expected_flags(input int lane);
    return (expected_macro[lane] >= 0) ? MACROS'(1) << expected_macro[lane] : '0;
  endfunction

  // After a whole test: done high, the flag of the planted macro alone, and its lane's fail bit.
  task automatic check_results(input string label);
    if (mbist_done !== 1'b1)
      fail($sformatf("%s: mbist_done low after the test", label));
    for (int lane = 0; lane < LANES; lane++) begin
      if (flags_present[lane] && flags_now[lane] !== expected_flags(lane))
        fail($sformatf("%s: lane %0d fail flags %b (lut2 to hist0), expected %b", label, lane, flags_now[lane],
                       expected_flags(lane)));
      if (mbist_fail[lane] !== (expected_flags(lane) != 0))
        fail($sformatf("%s: mbist_fail[%0d] %b, expected %b", label, lane, mbist_fail[lane],
                       expected_flags(lane) != 0));
      $display("%s: lane %0d fault %s, acted %0d times, flags %s, mbist_fail %b", label, lane, fault_names[lane],
               fault_activations[lane], flags_present[lane] ? $sformatf("%b", flags_now[lane]) : "not seen",
               mbist_fail[lane]);
    end
  endtask

  // After a stop the outputs are low and the flags keep what the test found.
  task automatic check_stopped(input string label);
    if (mbist_done !== 1'b0 || mbist_fail !== 4'b0000)
      fail($sformatf("%s: mbist_done %b mbist_fail %b after the stop", label, mbist_done, mbist_fail));
    for (int lane = 0; lane < LANES; lane++)
      if (flags_present[lane] && flags_now[lane] !== expected_flags(lane))
        fail($sformatf("%s: lane %0d fail flags %b (lut2 to hist0), expected %b", label, lane, flags_now[lane],
                       expected_flags(lane)));
    $display("%s: outputs low, flags kept", label);
  endtask

  // After the reset that follows a test, the start-up has cleared the histograms and written the
  // identity table. The agents compare their own arrays, except the words of a planted fault.
  task automatic check_start_up();
    content_request = 1'b1;
    #0.1;
    content_request = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      for (int macro = 0; macro < MACROS; macro++)
        if (content_wrong[lane][macro] != 0)
          fail($sformatf("lane %0d %s: %0d words differ from the start-up contents", lane, MACRO_NAMES[macro],
                         content_wrong[lane][macro]));
    $display("start-up contents checked");
  endtask

  task automatic run_faults();
    start_in_traffic();
    wait_done(20);
    check_results("test");
  endtask

  // Stops at the start and at the end of a test: pulses of one to three cycles, then two whole tests
  // whose controller stops one and two edges after BIST_MEN falls.
  task automatic run_stops();
    for (int cycles = 1; cycles <= 3; cycles++) begin
      mbist_en = 1'b1;
      wait_cycles(cycles);
      mbist_en = 1'b0;
      wait_cycles(30);
    end
    for (int late = 1; late <= 2; late++) begin
      mbist_en = 1'b1;
      while (!(state == RUNNING && edge_count + 1 == start + TEST_OPERATIONS + late))
        next_cycle();
      mbist_en = 1'b0;
      wait_cycles(30);
      if (tests_done != 0)
        fail("a test cut at its end raised mbist_done");
      check_stopped($sformatf("test cut %0d edges after its last operation", late));
    end
  endtask

  // Mode changes with faults in some lanes, so that mbist_fail is high when it must fall.
  task automatic run_modes();
    start_in_traffic();
    wait_done(20);
    check_results("first test");

    // a one-cycle drop restarts the test
    mbist_en = 1'b0;
    next_cycle();
    mbist_en = 1'b1;
    wait_cycles(20000);

    // test_mode in mid-test, then a whole test from its fall
    test_mode = 1'b1;
    wait_cycles(10);
    test_mode = 1'b0;
    wait_done(20);
    check_results("test after test_mode");
    test_mode = 1'b1;
    wait_cycles(10);
    mbist_en = 1'b0;
    wait_cycles(5);
    test_mode = 1'b0;
    wait_cycles(20);

    // mbist_en falls in mid-test, the flags stay, then a reset in mid-test
    mbist_en = 1'b1;
    wait_cycles(20000);
    mbist_en = 1'b0;
    wait_cycles(50);
    mbist_en = 1'b1;
    wait_cycles(15000);
    traffic = 0;
    reset_for(4);
    wait_ready();
    check_start_up();
  endtask

  // MAIN
  initial begin
    string text;
    string expect_text;
    clear_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if ($value$plusargs($sformatf("fault%0d=%%s", lane), text) && !plant(lane, text)) begin
        $display("ERROR unknown fault %s", text);
        $display("BENCH FAIL");
        $finish;
      end
      // The self-test names another macro, or none, to show that a wrong expectation fails.
      if ($value$plusargs($sformatf("expect%0d=%%s", lane), expect_text))
        expected_macro[lane] = macro_index(expect_text);
    end
    void'($value$plusargs("sequence=%s", sequence_name));
    cycle_limit = (sequence_name == "faults") ? 130000 : 300000;

    reset_for(5);
    wait_cycles(2);
    start_checking();
    wait_ready();
    traffic = 1;
    void'($value$plusargs("traffic=%d", traffic));
    case (sequence_name)
      "faults": run_faults();
      "modes": run_modes();
      "stops": run_stops();
      default: fail($sformatf("unknown sequence %s", sequence_name));
    endcase

    for (int lane = 0; lane < LANES; lane++)
      if (faults[lane].kind != FAULT_NONE && fault_activations[lane] == 0)
        fail($sformatf("lane %0d: fault %s never acted", lane, fault_names[lane]));
    if (bist_accesses == 0)
      fail("no BIST access was checked");
    final_request = 1'b1;
    #0.1;
    for (int lane = 0; lane < LANES; lane++)
      if (clocks_apart[lane] != 0)
        fail($sformatf("lane %0d: a BIST_CLK pin apart from its port's clock %0d times", lane, clocks_apart[lane]));
    $display("run %s: %0d edges, %0d tests finished, %0d BIST port accesses checked, lane outputs seen in %0d lanes, flags in %0d",
             sequence_name, edge_count, tests_done, bist_accesses, lane_present.sum() with (int'(item)),
             flags_present.sum() with (int'(item)));
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (cycle_limit > 0);
    wait (edge_count > cycle_limit);
    fail("watchdog: run did not finish");
    $display("%0d mismatches", failures);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// AGENTS
// Each agent finds its lane and macro in its own instance path, copies its pins into the bench and, in
// the memory models, plants the fault that the bench gives its lane.
module glm_mbist_hist_agent (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_BIST_CLK,
  input logic        A_BIST_EN,
  input logic        A_BIST_MEN,
  input logic        A_BIST_WEN,
  input logic        A_BIST_REN,
  input logic [8:0]  A_BIST_ADDR,
  input logic [31:0] A_BIST_DIN,
  input logic [31:0] A_BIST_BM,
  input logic        A_MEN_MUX,
  input logic        A_WEN_MUX,
  input logic        A_REN_MUX,
  input logic [8:0]  A_ADDR_MUX,
  input logic        B_CLK,
  input logic        B_MEN,
  input logic        B_WEN,
  input logic        B_BIST_CLK,
  input logic        B_BIST_EN,
  input logic        B_BIST_MEN,
  input logic        B_BIST_WEN,
  input logic        B_BIST_REN,
  input logic [8:0]  B_BIST_ADDR,
  input logic [31:0] B_BIST_DIN,
  input logic [31:0] B_BIST_BM,
  input logic        B_MEN_MUX,
  input logic        B_WEN_MUX,
  input logic        B_REN_MUX,
  input logic [8:0]  B_ADDR_MUX
);
  import glm_mbist_faults::*;

  int          lane = -1;
  int          macro = -1;
  bit          armed = 0;
  fault_t      fault;
  access_t     access;
  logic [31:0] word_before;
  logic [31:0] other_before;

  function automatic void copy_a();
    pins_t pins;
    pins = '{A_MEN, A_WEN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
    if (lane >= 0 && macro < 2)
      glm_mbist_tb.port_pins[lane][2 * macro] = pins;
  endfunction

  function automatic void copy_b();
    pins_t pins;
    pins = '{B_MEN, B_WEN, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM};
    if (lane >= 0 && macro < 2)
      glm_mbist_tb.port_pins[lane][2 * macro + 1] = pins;
  endfunction

  initial begin
    #0.1;
    place_of($sformatf("%m"), lane, macro);
    if (lane >= 0 && macro >= 0 && macro < 2) begin
      glm_mbist_tb.port_present[lane][2 * macro] = 1;
      glm_mbist_tb.port_present[lane][2 * macro + 1] = 1;
      copy_a();
      copy_b();
    end
  end

  always @(A_MEN, A_WEN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM)
    copy_a();

  always @(B_MEN, B_WEN, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM)
    copy_b();

  // Every BIST_CLK pin is on its port's clock net, so the rising edges match in number.
  int clock_edges = 0;
  int bist_clock_edges = 0;

  always @(posedge A_CLK)
    clock_edges++;

  always @(posedge A_BIST_CLK)
    bist_clock_edges++;

  always @(posedge B_CLK)
    clock_edges++;

  always @(posedge B_BIST_CLK)
    bist_clock_edges++;

  // FAULT
  // The model has written by 0.5 ns after the rising edge. The port's access and the fault's words
  // are taken 0.6 ns after the falling edge, when the inputs of the next edge stand. A build that
  // traces the design leaves the faults out, because their writes into the model stop Verilator 5.046
  // with an internal error there.
`ifndef MBIST_NO_FAULTS
  initial begin
    logic [31:0] word;
    logic [31:0] other;
    bit read_forced;
    #0.2;
    if (lane >= 0 && macro >= 0) begin
      fault = glm_mbist_tb.faults[lane];
      armed = fault.kind != FAULT_NONE && fault.macro == macro;
    end
    while (armed) begin
      @(negedge A_CLK);
      #0.6;
      access = fault.side ? '{B_MEN_MUX, B_WEN_MUX, B_REN_MUX, int'(B_ADDR_MUX)}
                          : '{A_MEN_MUX, A_WEN_MUX, A_REN_MUX, int'(A_ADDR_MUX)};
      word_before = SRAM_2P_behavioral_bm_bist.mem_arr[fault.address];
      other_before = SRAM_2P_behavioral_bm_bist.mem_arr[fault.other_address];
      @(posedge A_CLK);
      #0.5;
      word = SRAM_2P_behavioral_bm_bist.mem_arr[fault.address];
      other = SRAM_2P_behavioral_bm_bist.mem_arr[fault.other_address];
      if (bend(fault, access, word_before, other_before, word, other, read_forced)) begin
        glm_mbist_tb.fault_activations[lane]++;
        SRAM_2P_behavioral_bm_bist.mem_arr[fault.address] = word;
        if (fault.other_address != fault.address)
          SRAM_2P_behavioral_bm_bist.mem_arr[fault.other_address] = other;
        if (read_forced && fault.side)
          SRAM_2P_behavioral_bm_bist.dr_b_r = other_before;
        else if (read_forced)
          SRAM_2P_behavioral_bm_bist.dr_a_r = other_before;
      end
    end
  end
`endif

  // ON REQUEST
  always @(posedge glm_mbist_tb.content_request) begin
    int wrong;
    wrong = 0;
    for (int address = 0; address < 512; address++)
      if (!(armed && (address == fault.address || address == fault.other_address))
          && SRAM_2P_behavioral_bm_bist.mem_arr[address] !== '0)
        wrong++;
    if (lane >= 0 && macro >= 0)
      glm_mbist_tb.content_wrong[lane][macro] = wrong;
  end

  always @(posedge glm_mbist_tb.final_request)
    if (lane >= 0 && clock_edges != bist_clock_edges)
      glm_mbist_tb.clocks_apart[lane]++;

endmodule

module glm_mbist_table_agent (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_BIST_CLK,
  input logic        A_BIST_EN,
  input logic        A_BIST_MEN,
  input logic        A_BIST_WEN,
  input logic        A_BIST_REN,
  input logic [7:0]  A_BIST_ADDR,
  input logic [31:0] A_BIST_DIN,
  input logic [31:0] A_BIST_BM,
  input logic        MEN_MUX,
  input logic        WEN_MUX,
  input logic        REN_MUX,
  input logic [7:0]  ADDR_MUX
);
  import glm_mbist_faults::*;

  int          lane = -1;
  int          macro = -1;
  bit          armed = 0;
  fault_t      fault;
  access_t     access;
  logic [31:0] word_before;
  logic [31:0] other_before;

  function automatic void copy();
    pins_t pins;
    pins = '{A_MEN, A_WEN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, 9'(A_BIST_ADDR), A_BIST_DIN, A_BIST_BM};
    if (lane >= 0 && macro >= 2)
      glm_mbist_tb.port_pins[lane][macro + 2] = pins;
  endfunction

  initial begin
    #0.1;
    place_of($sformatf("%m"), lane, macro);
    if (lane >= 0 && macro >= 2) begin
      glm_mbist_tb.port_present[lane][macro + 2] = 1;
      copy();
    end
  end

  always @(A_MEN, A_WEN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM)
    copy();

  int clock_edges = 0;
  int bist_clock_edges = 0;

  always @(posedge A_CLK)
    clock_edges++;

  always @(posedge A_BIST_CLK)
    bist_clock_edges++;

  // FAULT
`ifndef MBIST_NO_FAULTS
  initial begin
    logic [31:0] word;
    logic [31:0] other;
    bit read_forced;
    #0.2;
    if (lane >= 0 && macro >= 0) begin
      fault = glm_mbist_tb.faults[lane];
      armed = fault.kind != FAULT_NONE && fault.macro == macro;
    end
    while (armed) begin
      @(negedge A_CLK);
      #0.6;
      access = '{MEN_MUX, WEN_MUX, REN_MUX, int'(ADDR_MUX)};
      word_before = SRAM_1P_behavioral_bm_bist.memory[fault.address];
      other_before = SRAM_1P_behavioral_bm_bist.memory[fault.other_address];
      @(posedge A_CLK);
      #0.5;
      word = SRAM_1P_behavioral_bm_bist.memory[fault.address];
      other = SRAM_1P_behavioral_bm_bist.memory[fault.other_address];
      if (bend(fault, access, word_before, other_before, word, other, read_forced)) begin
        glm_mbist_tb.fault_activations[lane]++;
        SRAM_1P_behavioral_bm_bist.memory[fault.address] = word;
        if (fault.other_address != fault.address)
          SRAM_1P_behavioral_bm_bist.memory[fault.other_address] = other;
        if (read_forced)
          SRAM_1P_behavioral_bm_bist.dr_r = other_before;
      end
    end
  end
`endif

  // ON REQUEST
  // The identity table holds 4 v in all three columns.
  always @(posedge glm_mbist_tb.content_request) begin
    int wrong;
    logic [9:0] entry;
    wrong = 0;
    for (int address = 0; address < 256; address++) begin
      entry = 10'(4 * address);
      if (!(armed && (address == fault.address || address == fault.other_address))
          && SRAM_1P_behavioral_bm_bist.memory[address] !== {2'b00, entry, entry, entry})
        wrong++;
    end
    if (lane >= 0 && macro >= 0)
      glm_mbist_tb.content_wrong[lane][macro] = wrong;
  end

  always @(posedge glm_mbist_tb.final_request)
    if (lane >= 0 && clock_edges != bist_clock_edges)
      glm_mbist_tb.clocks_apart[lane]++;

endmodule

module glm_mbist_flag_agent (
  input logic [4:0] fail_flag
);
  import glm_mbist_faults::*;

  int lane = -1;
  int macro = -1;

  initial begin
    #0.1;
    place_of($sformatf("%m"), lane, macro);
    if (lane >= 0) begin
      glm_mbist_tb.flags_present[lane] = 1;
      glm_mbist_tb.flags_now[lane] = fail_flag;
    end
  end

  always @(fail_flag)
    if (lane >= 0)
      glm_mbist_tb.flags_now[lane] = fail_flag;

endmodule

module glm_mbist_output_agent (
  input logic mbist_done,
  input logic mbist_fail
);
  import glm_mbist_faults::*;

  int lane = -1;
  int macro = -1;

  initial begin
    #0.1;
    place_of($sformatf("%m"), lane, macro);
    if (lane >= 0) begin
      glm_mbist_tb.lane_present[lane] = 1;
      glm_mbist_tb.lane_done_now[lane] = mbist_done;
      glm_mbist_tb.lane_fail_now[lane] = mbist_fail;
    end
  end

  always @(mbist_done, mbist_fail)
    if (lane >= 0) begin
      glm_mbist_tb.lane_done_now[lane] = mbist_done;
      glm_mbist_tb.lane_fail_now[lane] = mbist_fail;
    end

endmodule

bind SRAM_2P_behavioral_bm_bist glm_mbist_hist_agent u_mbist_agent (
  .A_CLK       (A_CLK),
  .A_MEN       (A_MEN),
  .A_WEN       (A_WEN),
  .A_BIST_CLK  (A_BIST_CLK),
  .A_BIST_EN   (A_BIST_EN),
  .A_BIST_MEN  (A_BIST_MEN),
  .A_BIST_WEN  (A_BIST_WEN),
  .A_BIST_REN  (A_BIST_REN),
  .A_BIST_ADDR (A_BIST_ADDR),
  .A_BIST_DIN  (A_BIST_DIN),
  .A_BIST_BM   (A_BIST_BM),
  .A_MEN_MUX   (A_MEN_MUX),
  .A_WEN_MUX   (A_WEN_MUX),
  .A_REN_MUX   (A_REN_MUX),
  .A_ADDR_MUX  (A_ADDR_MUX),
  .B_CLK       (B_CLK),
  .B_MEN       (B_MEN),
  .B_WEN       (B_WEN),
  .B_BIST_CLK  (B_BIST_CLK),
  .B_BIST_EN   (B_BIST_EN),
  .B_BIST_MEN  (B_BIST_MEN),
  .B_BIST_WEN  (B_BIST_WEN),
  .B_BIST_REN  (B_BIST_REN),
  .B_BIST_ADDR (B_BIST_ADDR),
  .B_BIST_DIN  (B_BIST_DIN),
  .B_BIST_BM   (B_BIST_BM),
  .B_MEN_MUX   (B_MEN_MUX),
  .B_WEN_MUX   (B_WEN_MUX),
  .B_REN_MUX   (B_REN_MUX),
  .B_ADDR_MUX  (B_ADDR_MUX)
);

bind SRAM_1P_behavioral_bm_bist glm_mbist_table_agent u_mbist_agent (
  .A_CLK       (A_CLK),
  .A_MEN       (A_MEN),
  .A_WEN       (A_WEN),
  .A_BIST_CLK  (A_BIST_CLK),
  .A_BIST_EN   (A_BIST_EN),
  .A_BIST_MEN  (A_BIST_MEN),
  .A_BIST_WEN  (A_BIST_WEN),
  .A_BIST_REN  (A_BIST_REN),
  .A_BIST_ADDR (A_BIST_ADDR),
  .A_BIST_DIN  (A_BIST_DIN),
  .A_BIST_BM   (A_BIST_BM),
  .MEN_MUX     (MEN_MUX),
  .WEN_MUX     (WEN_MUX),
  .REN_MUX     (REN_MUX),
  .ADDR_MUX    (ADDR_MUX)
);

bind glm_mbist glm_mbist_flag_agent u_flag_agent (.fail_flag(fail_flag));

bind glm_lane glm_mbist_output_agent u_output_agent (.mbist_done(mbist_done), .mbist_fail(mbist_fail));
