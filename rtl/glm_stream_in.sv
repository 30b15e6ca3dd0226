// Input registers, framing and pairing of the build and apply streams.
module glm_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,

  input  logic        build_tvalid,
  input  logic [63:0] build_tdata,
  input  logic [1:0]  build_tuser,
  input  logic        build_tlast,
  input  logic        apply_tvalid,
  input  logic [31:0] apply_tdata,
  input  logic        apply_tuser,
  input  logic        apply_tlast,

  input  logic [3:0]  pending_height,
  input  logic [3:0]  active_height,
  output logic        write_min_count,
  output logic        write_max_spread,
  output logic        write_height,
  output logic [12:0] config_value,
  output logic        frame_start,

  output logic        bld_valid,
  output logic [63:0] bld_pixels,
  output logic        bld_tile_end,
  output logic        bld_abort,
  output logic [7:0]  tile_row,        // tile row that ended with bld_tile_end
  output logic [1:0]  tile_bank,

  output logic        app_valid,
  output logic [31:0] app_pixels,
  output logic [5:0]  app_x,
  output logic [5:0]  app_y,
  output logic [1:0]  app_bank_hi,
  output logic [1:0]  app_bank_lo,
  output logic        app_bypass,
  output logic        app_first,
  output logic        app_last,
  output logic [7:0]  read_row,        // newest table the apply stream reads
  output logic [7:0]  finished_row,    // newest table the apply stream is done with

  output logic        build_error,
  output logic        apply_error,
  output logic        packet_error
);

  // INPUT REGISTERS
  logic        build_in_valid;
  logic [63:0] build_in_data;
  logic [1:0]  build_in_user;
  logic        build_in_last;
  logic        apply_in_valid;
  logic [31:0] apply_in_data;
  logic        apply_in_user;
  logic        apply_in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_in_valid <= 1'b0;
      apply_in_valid <= 1'b0;
    end else begin
      build_in_valid <= build_tvalid & ready;
      apply_in_valid <= apply_tvalid & ready;
    end
  end

  always_ff @(posedge clk) begin
    build_in_data <= build_tdata;
    build_in_user <= build_tuser;
    build_in_last <= build_tlast;
    apply_in_data <= apply_tdata;
    apply_in_user <= apply_tuser;
    apply_in_last <= apply_tlast;
  end

  // CONFIGURATION PACKETS
  logic packet;
  logic packet_sync;

  assign packet = build_in_valid & build_in_user[1];
  assign packet_sync = build_in_data[63:56] == 8'hA5;
  assign write_min_count = packet & packet_sync & (build_in_data[55:48] == 8'h01);
  assign write_max_spread = packet & packet_sync & (build_in_data[55:48] == 8'h02);
  assign write_height = packet & packet_sync & (build_in_data[55:48] == 8'h03);
  assign config_value = build_in_data[12:0];

  // PAIRING ENTRIES
  // Every build start of frame leaves an entry, since the apply stream
  // carries a frame for each. An entry waits here until an apply frame takes
  // it, and its completed-row count is kept up to date while its build frame
  // runs. Once a start of frame finds no free slot, pairing by order is lost
  // and every later apply frame is unpaired until reset.
  logic [3:0] entry_tag [8];
  logic [7:0] entry_row [8];
  logic [1:0] entry_bank [8];
  logic [3:0] entry_last_tile [8];
  logic [4:0] entry_done [8];
  logic [2:0] entry_write;
  logic [2:0] entry_read;
  logic [3:0] entry_count;
  logic       entry_full;
  logic       entry_ready;
  logic       entry_push;
  logic       entry_pop;
  logic       entry_taken;
  logic       pairing_lost;

  assign entry_full = entry_count[3];
  assign entry_ready = entry_count != 4'd0;

  // BUILD FRAMING
  logic       build_started;
  logic       build_in_frame;
  logic       build_recover;
  logic [9:0] recover_count;
  logic [5:0] build_column;
  logic [5:0] build_line;
  logic [3:0] build_tile;
  logic [3:0] build_last_tile;
  logic [7:0] build_row;
  logic [1:0] build_bank;
  logic [7:0] next_row;
  logic [1:0] next_bank;
  logic [3:0] next_tag;
  logic [3:0] build_tag;
  logic [2:0] build_slot;
  logic [4:0] rows_done;

  logic       pixel_beat;
  logic       start_beat;
  logic       start_allowed;
  logic       start_taken;
  logic       start_error;
  logic       stray_error;
  logic       last_error;
  logic       framing_error;
  logic       pixel_taken;
  logic [5:0] column_now;
  logic [5:0] line_now;
  logic [3:0] tile_now;
  logic [3:0] last_tile_now;
  logic       row_end;
  logic       tile_end;
  logic       frame_end;
  logic [4:0] frame_height;
  logic [1:0] height_mod3;
  logic [2:0] bank_sum;

  assign pixel_beat = build_in_valid & ~build_in_user[1];
  assign start_beat = pixel_beat & build_in_user[0];
  assign start_allowed = ~build_recover | (&recover_count);
  assign start_taken = start_beat & start_allowed & ~build_in_frame & ~entry_full;
  assign start_error = start_beat & (build_in_frame | entry_full);
  assign stray_error = pixel_beat & ~build_in_user[0] & ~build_in_frame & build_started & ~build_recover;
  assign frame_start = start_beat;

  assign column_now = start_taken ? 6'd0 : build_column;
  assign line_now = start_taken ? 6'd0 : build_line;
  assign tile_now = start_taken ? 4'd0 : build_tile;
  assign last_tile_now = start_taken ? pending_height - 4'd1 : build_last_tile;
  assign row_end = &column_now;
  assign last_error = pixel_beat & (start_taken | (build_in_frame & ~build_in_user[0])) & (build_in_last != row_end);
  assign framing_error = start_error | stray_error | last_error;
  assign pixel_taken = pixel_beat & (start_taken | (build_in_frame & ~build_in_user[0])) & ~last_error;
  assign tile_end = pixel_taken & row_end & (&line_now);
  assign frame_end = tile_end & (tile_now == last_tile_now);

  // Height 0 stands for 16 tile rows.
  assign frame_height = {pending_height == 4'd0, pending_height};
  assign height_mod3 = 2'(frame_height % 5'd3);
  assign bank_sum = {1'b0, next_bank} + {1'b0, height_mod3};

  assign entry_push = start_beat & ~entry_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_started <= 1'b0;
      build_in_frame <= 1'b0;
      build_recover <= 1'b0;
      recover_count <= '0;
      build_column <= '0;
      build_line <= '0;
      build_tile <= '0;
      build_last_tile <= '0;
      build_row <= '0;
      build_bank <= '0;
      next_row <= '0;
      next_bank <= '0;
      next_tag <= '0;
      build_tag <= '0;
      build_slot <= '0;
      rows_done <= '0;
    end else begin
      if (framing_error) begin
        build_recover <= 1'b1;
        recover_count <= '0;
      end else if (start_taken) begin
        build_recover <= 1'b0;
      end else if (build_recover && !(&recover_count)) begin
        recover_count <= recover_count + 10'd1;
      end

      if (start_beat) begin
        next_row <= next_row + {3'd0, frame_height};
        next_bank <= bank_sum >= 3'd3 ? 2'(bank_sum - 3'd3) : bank_sum[1:0];
      end

      if (entry_push) begin
        build_started <= 1'b1;
        build_last_tile <= pending_height - 4'd1;
        build_row <= next_row;
        build_bank <= next_bank;
        next_tag <= next_tag + 4'd1;
        build_tag <= next_tag;
        build_slot <= entry_write;
        rows_done <= '0;
      end

      if (framing_error || frame_end) begin
        build_in_frame <= 1'b0;
      end else if (start_taken) begin
        build_in_frame <= 1'b1;
      end

      if (pixel_taken) begin
        build_column <= column_now + 6'd1;
        build_line <= row_end ? line_now + 6'd1 : line_now;
        build_tile <= tile_end ? tile_now + 4'd1 : tile_now;
      end

      if (tile_end) begin
        rows_done <= rows_done + 5'd1;
        build_row <= build_row + 8'd1;
        build_bank <= build_bank == 2'd2 ? 2'd0 : build_bank + 2'd1;
      end
    end
  end

  // LANE BUILD REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bld_valid <= 1'b0;
      bld_tile_end <= 1'b0;
      bld_abort <= 1'b0;
      tile_row <= '0;
      tile_bank <= '0;
    end else begin
      bld_valid <= pixel_taken;
      bld_tile_end <= tile_end;
      bld_abort <= framing_error;
      if (tile_end) begin
        tile_row <= build_row;
        tile_bank <= build_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_taken) begin
      bld_pixels <= build_in_data;
    end
  end

  // APPLY FRAMING
  logic       apply_started;
  logic       apply_in_frame;
  logic       apply_paired;
  logic [5:0] apply_column;
  logic [5:0] apply_line;
  logic [3:0] apply_tile;
  logic [3:0] apply_last_tile;
  logic [7:0] apply_row;
  logic [1:0] apply_bank;
  logic [3:0] apply_tag;
  logic [4:0] apply_done;

  logic       apply_start;
  logic       apply_pixel;
  logic       paired_now;
  logic [5:0] apply_column_now;
  logic [5:0] apply_line_now;
  logic [3:0] apply_tile_now;
  logic [3:0] apply_last_tile_now;
  logic [7:0] apply_row_now;
  logic [1:0] apply_bank_now;
  logic [3:0] apply_tag_now;
  logic [4:0] apply_done_now;
  logic [4:0] done_live;
  logic       lower_half;
  logic       first_tile;
  logic       last_tile;
  logic       apply_row_end;
  logic       apply_tile_end;
  logic       apply_frame_end;
  logic [1:0] bank_before;
  logic [1:0] bank_after;
  logic [4:0] lower_tile;

  assign apply_start = apply_in_valid & apply_in_user;
  assign apply_pixel = apply_in_valid & (apply_in_user | apply_in_frame);
  assign entry_pop = apply_start & entry_ready;
  assign entry_taken = entry_ready & ~pairing_lost;

  assign paired_now = apply_start ? entry_taken : apply_paired;
  assign apply_column_now = apply_start ? 6'd0 : apply_column;
  assign apply_line_now = apply_start ? 6'd0 : apply_line;
  assign apply_tile_now = apply_start ? 4'd0 : apply_tile;
  assign apply_row_now = apply_start ? entry_row[entry_read] : apply_row;
  assign apply_bank_now = apply_start ? entry_bank[entry_read] : apply_bank;
  assign apply_tag_now = apply_start ? entry_tag[entry_read] : apply_tag;
  assign apply_done_now = apply_start ? entry_done[entry_read] : apply_done;

  // An unpaired frame runs for the active frame height.
  always_comb begin
    apply_last_tile_now = apply_last_tile;
    if (apply_start) begin
      apply_last_tile_now = entry_taken ? entry_last_tile[entry_read] : active_height - 4'd1;
    end
  end

  // The build frame that an apply frame pairs with may still be running, so
  // its completed-row count is followed while the tags match.
  assign done_live = apply_tag_now == build_tag ? rows_done : apply_done_now;

  assign lower_half = apply_line_now[5];
  assign first_tile = apply_tile_now == 4'd0;
  assign last_tile = apply_tile_now == apply_last_tile_now;
  assign apply_row_end = &apply_column_now;
  assign apply_tile_end = apply_pixel & apply_row_end & (&apply_line_now);
  assign apply_frame_end = apply_tile_end & last_tile;
  assign bank_before = apply_bank_now == 2'd0 ? 2'd2 : apply_bank_now - 2'd1;
  assign bank_after = apply_bank_now == 2'd2 ? 2'd0 : apply_bank_now + 2'd1;
  assign lower_tile = (lower_half & ~last_tile) ? {1'b0, apply_tile_now} + 5'd1 : {1'b0, apply_tile_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_started <= 1'b0;
      apply_in_frame <= 1'b0;
      apply_paired <= 1'b0;
      apply_column <= '0;
      apply_line <= '0;
      apply_tile <= '0;
      apply_last_tile <= '0;
      apply_row <= '0;
      apply_bank <= '0;
      apply_tag <= '0;
      apply_done <= '0;
    end else begin
      if (apply_start) begin
        apply_started <= 1'b1;
        apply_paired <= entry_taken;
        apply_last_tile <= apply_last_tile_now;
        apply_tag <= apply_tag_now;
      end
      apply_done <= done_live;

      if (apply_frame_end) begin
        apply_in_frame <= 1'b0;
      end else if (apply_start) begin
        apply_in_frame <= 1'b1;
      end

      if (apply_pixel) begin
        apply_column <= apply_column_now + 6'd1;
        apply_line <= apply_row_end ? apply_line_now + 6'd1 : apply_line_now;
        apply_tile <= apply_tile_end ? apply_tile_now + 4'd1 : apply_tile_now;
        apply_row <= apply_tile_end ? apply_row_now + 8'd1 : apply_row_now;
        apply_bank <= apply_tile_end ? bank_after : apply_bank_now;
      end
    end
  end

  // LANE APPLY REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      app_valid <= 1'b0;
      app_first <= 1'b0;
      app_last <= 1'b0;
    end else begin
      app_valid <= apply_pixel;
      if (apply_pixel) begin
        app_first <= apply_in_user;
        app_last <= apply_in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (apply_pixel) begin
      app_pixels <= apply_in_data;
      app_x <= apply_column_now;
      app_y <= apply_line_now;
      app_bank_hi <= (lower_half | first_tile) ? apply_bank_now : bank_before;
      app_bank_lo <= (lower_half & ~last_tile) ? bank_after : apply_bank_now;
      app_bypass <= ~paired_now | (lower_tile >= done_live);
    end
  end

  // TABLE USE
  // Tables up to finished_row are no longer read, and read_row is the newest
  // one read. Both start at -1, which lets tables 0 to 2 be written at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row <= 8'hFF;
      finished_row <= 8'hFF;
    end else if (apply_pixel && paired_now) begin
      read_row <= (lower_half & ~last_tile) ? apply_row_now + 8'd1 : apply_row_now;
      if (apply_frame_end) begin
        finished_row <= apply_row_now;
      end else if (lower_half || first_tile) begin
        finished_row <= apply_row_now - 8'd1;
      end else begin
        finished_row <= apply_row_now - 8'd2;
      end
    end else if (apply_start) begin
      finished_row <= read_row;
    end
  end

  // PAIRING FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= '0;
      entry_read <= '0;
      entry_count <= '0;
      pairing_lost <= 1'b0;
    end else begin
      if (entry_push) begin
        entry_write <= entry_write + 3'd1;
      end
      if (entry_pop) begin
        entry_read <= entry_read + 3'd1;
      end
      if (entry_push && !entry_pop) begin
        entry_count <= entry_count + 4'd1;
      end else if (entry_pop && !entry_push) begin
        entry_count <= entry_count - 4'd1;
      end
      if (start_beat && entry_full) begin
        pairing_lost <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_push) begin
      entry_tag[entry_write] <= next_tag;
      entry_row[entry_write] <= next_row;
      entry_bank[entry_write] <= next_bank;
      entry_last_tile[entry_write] <= pending_height - 4'd1;
      entry_done[entry_write] <= '0;
    end else if (tile_end) begin
      entry_done[build_slot] <= rows_done + 5'd1;
    end
  end

  // ERRORS
  assign build_error = framing_error;
  assign apply_error = (apply_start & (apply_in_frame | ~entry_taken))
                     | (apply_pixel & (apply_in_last != apply_row_end))
                     | (apply_in_valid & ~apply_pixel & apply_started);
  assign packet_error = packet & ~(write_min_count | write_max_spread | write_height);

endmodule
