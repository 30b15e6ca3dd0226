// Memory test controller: March C- on the lane's five macros through their BIST pins.
module glm_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,                  // lane input register, low in test mode

  output logic        hold,
  output logic        bist_select,
  output logic        hist_a_enable,
  output logic        hist_b_enable,
  output logic        lut_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [8:0]  bist_addr,
  output logic [31:0] bist_wdata,

  output logic        check_hist_a,
  output logic        check_hist_b,
  output logic        check_lut,
  output logic [31:0] expected_word,
  input  logic [4:0]  mismatch,                 // bit 0 u_hist0 to bit 4 u_lut2

  output logic        done,
  output logic        fail
);

  // PASS PORTS
  localparam logic [1:0] PORT_A = 2'd0;
  localparam logic [1:0] PORT_B = 2'd1;
  localparam logic [1:0] PORT_CROSS = 2'd2;  // port B writes, port A reads
  localparam logic [2:0] LAST_BACKGROUND = 3'd5;

  // DATA BACKGROUNDS
  function automatic logic [31:0] background_word(input logic [2:0] number);
    case (number)
      3'd1:    return 32'h5555_5555;
      3'd2:    return 32'h3333_3333;
      3'd3:    return 32'h0F0F_0F0F;
      3'd4:    return 32'h00FF_00FF;
      3'd5:    return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // CONTROL
  typedef enum logic [3:0] {
    IDLE,
    START,
    ARM,
    RUN,
    FLUSH,
    RELEASE,
    DONE,
    ABORT,
    ABORT_RELEASE
  } state_t;

  state_t state;
  state_t state_next;
  logic   finished;
  logic   launch;
  logic   testing;

  assign launch = request & ((state == ARM) | (state == RUN)) & ~finished;

  // CLOCK GATE
  // Idle with no request, nothing in the controller changes, so its clock
  // stops and the functional workload pays nothing for it. The gate stays
  // open in reset, so that a simulation that starts in reset resets it too.
  logic controller_clk;

  glm_clock_gate u_gate (
    .clk         (clk),
    .enable      (request | (state != IDLE) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (controller_clk)
  );
  assign testing = (state != IDLE) & (state != ABORT) & (state != ABORT_RELEASE);

  // A falling request always leads through ABORT and ABORT_RELEASE, even
  // after a finished test, so every stop takes the same edges: operations
  // end, then the select falls, then the hold falls as the controller goes
  // idle.
  always_comb begin
    state_next = state;
    case (state)
      IDLE:          if (request) state_next = START;
      START:         state_next = request ? ARM : ABORT;
      ARM:           state_next = request ? RUN : ABORT;
      RUN:           if (!request) state_next = ABORT;
                     else if (finished) state_next = FLUSH;
      FLUSH:         state_next = request ? RELEASE : ABORT;
      RELEASE:       state_next = request ? DONE : ABORT;
      DONE:          if (!request) state_next = ABORT;
      ABORT:         state_next = ABORT_RELEASE;
      ABORT_RELEASE: state_next = IDLE;
      default:       state_next = IDLE;
    endcase
  end

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hold <= 1'b0;
      bist_select <= 1'b0;
    end else begin
      state <= state_next;
      if (state == IDLE && request)
        hold <= 1'b1;
      else if (state_next == IDLE || state_next == DONE)
        hold <= 1'b0;
      if (state == START && request)
        bist_select <= 1'b1;
      else if (state_next == RELEASE || state_next == ABORT_RELEASE)
        bist_select <= 1'b0;
    end
  end

  assign done = request & (state == DONE);

  // SEQUENCER
  // Holds the next operation: group, pass, element, address and the half of
  // a read-write pair. Elements 1 to 4 read and then write each address.
  logic       lut_group;
  logic [1:0] port;
  logic [2:0] background;
  logic [2:0] element;
  logic       write_half;
  logic [8:0] address;

  logic       pair;
  logic       down;
  logic       op_write;
  logic       address_done;
  logic       element_done;
  logic       pass_done;
  logic       last_pass;
  logic       turn;
  logic [8:0] address_step;

  assign pair = (element != 3'd0) & (element != 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | (pair & write_half);
  assign address_done = ~pair | write_half;
  assign element_done = address_done & (down ? (address == 9'd0) : (address == {~lut_group, 8'hFF}));
  assign pass_done = element_done & (element == 3'd5);
  assign last_pass = lut_group & (background == LAST_BACKGROUND);

  // Elements 2 and 4 end on the address where the next element starts.
  assign turn = element_done & ((element == 3'd2) | (element == 3'd4));
  assign address_step = down ? address - 9'd1 : address + 9'd1;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      lut_group <= 1'b0;
      port <= PORT_A;
      background <= 3'd0;
      element <= 3'd0;
      write_half <= 1'b0;
      address <= 9'd0;
      finished <= 1'b0;
    end else if (state == IDLE) begin
      lut_group <= 1'b0;
      port <= PORT_A;
      background <= 3'd0;
      element <= 3'd0;
      write_half <= 1'b0;
      address <= 9'd0;
      finished <= 1'b0;
    end else if (launch) begin
      write_half <= pair & ~write_half;
      if (address_done && !turn)
        address <= {address_step[8] & ~lut_group, address_step[7:0]};
      if (element_done)
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
      if (pass_done) begin
        if (last_pass) begin
          finished <= 1'b1;
        end else if (lut_group) begin
          background <= background + 3'd1;
        end else begin
          case (port)
            PORT_A: port <= PORT_B;
            PORT_B: begin
              if (background == LAST_BACKGROUND) begin
                port <= PORT_CROSS;
                background <= 3'd0;
              end else begin
                port <= PORT_A;
                background <= background + 3'd1;
              end
            end
            default: begin
              lut_group <= 1'b1;
              port <= PORT_A;
            end
          endcase
        end
      end
    end
  end

  // BIST PIN REGISTERS
  // Elements 1 and 3 write ~D and read D, elements 2 and 4 write D and read ~D.
  logic read_invert;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_a_enable <= 1'b0;
      hist_b_enable <= 1'b0;
      lut_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end else begin
      hist_a_enable <= launch & ~lut_group & (op_write ? (port == PORT_A) : (port != PORT_B));
      hist_b_enable <= launch & ~lut_group & (op_write ? (port != PORT_A) : (port == PORT_B));
      lut_enable <= launch & lut_group;
      bist_write <= launch & op_write;
      bist_read <= launch & ~op_write;
    end
  end

  always_ff @(posedge controller_clk) begin
    if (launch) begin
      bist_addr <= address;
      bist_wdata <= background_word(background) ^ {32{element[0]}};
      read_invert <= ~element[0];
    end
  end

  // CHECK PIPELINE
  // A read driven at edge d is performed at d + 1, captured at d + 2 and
  // compared into the flags at d + 3.
  logic [2:0] read_stage;
  logic       invert_stage;
  logic [2:0] check_background;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 3'b000;
      check_hist_a <= 1'b0;
      check_hist_b <= 1'b0;
      check_lut <= 1'b0;
    end else begin
      read_stage <= {lut_enable, hist_b_enable, hist_a_enable} & {3{bist_read}};
      {check_lut, check_hist_b, check_hist_a} <= read_stage;
    end
  end

  // The background changes only where a pass starts, and a pass starts with
  // N writes, so the last compare of the previous pass is over long before
  // the sequencer reaches element 1 and the new background is taken over.
  // The expected word is registered, because it travels to every compare and
  // its result travels back to the flags within one cycle.
  logic [2:0] background_next;

  assign background_next = (element != 3'd0) ? background : check_background;

  always_ff @(posedge controller_clk) begin
    invert_stage <= read_invert;
    check_background <= background_next;
    expected_word <= background_word(background_next) ^ {32{invert_stage}};
  end

  // FAIL FLAGS
  // Cleared as a test starts. A compare counts only while the request is
  // high and the test has not been stopped.
  logic [4:0] fail_flag;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n)
      fail_flag <= 5'd0;
    else if (state == IDLE && request)
      fail_flag <= 5'd0;
    else if (request && testing)
      fail_flag <= fail_flag | mismatch;
  end

  assign fail = request & testing & (|fail_flag);

endmodule
