// ============================================================================
// hrc_control.sv : frame, line and window event sequencing
// ============================================================================

module hrc_control
  import hrc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            beat_valid,
  input  stream_t         beat,
  input  logic            writer_ready,
  input  config_t         shadow,

  output logic            write_valid,
  output logic            write_keep,
  output logic [2:0]      write_line,
  output logic [9:0]      write_col,
  output logic [47:0]     write_pixels,
  output logic            write_odd,
  output logic [11:0]     clip_thr_r,
  output logic [11:0]     clip_thr_g,
  output logic [11:0]     clip_thr_b,
  output logic [1:0]      clip_phase,
  output logic            discard_valid,
  output logic [2:0]      discard_line,

  output logic            request_valid,
  output logic            request_read,
  output logic [9:0]      request_col,
  output logic [8:0][2:0] request_lines,
  output logic            request_newest,
  output logic            request_mirror,
  output event_t          request_info,

  output logic            clip_clock_enable
);

  localparam logic [9:0]  LAST_COLUMN    = 10'd1023;
  localparam logic [15:0] RESET_INTERVAL = 16'd1024;
  localparam logic [15:0] TIMER_LIMIT    = 16'hffff;

  typedef struct packed {
    logic [1:0] phase;
    logic [4:0] decay;
    logic [4:0] desat;
  } output_config_t;

  // Line of each window row, with rows outside the frame mirrored
  function automatic logic [8:0][2:0] window_lines(
    input logic [2:0] first_line,
    input logic [2:0] out_row,
    input logic       near_top,
    input logic [2:0] rows_below
  );
    logic [8:0][2:0] lines;
    logic [2:0]      distance;
    logic [2:0]      source;

    for (int window_row = 0; window_row < WINDOW_ROWS; window_row++) begin
      if (window_row < 4) begin
        distance = 3'(4 - window_row);
        if (near_top && out_row < distance)
          source = distance - out_row;
        else
          source = out_row - distance;
      end
      else begin
        distance = 3'(window_row - 4);
        if (distance > rows_below)
          source = out_row + {rows_below[1:0], 1'b0} - distance;
        else
          source = out_row + distance;
      end
      lines[window_row] = first_line + source;
    end
    return lines;
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic           in_frame;
  logic           dropping;
  logic [11:0]    row;
  logic [9:0]     col;
  logic [2:0]     base;
  logic [2:0]     row_line;
  config_t        in_config;
  logic [15:0]    line_timer;
  logic [15:0]    line_interval;
  logic [15:0]    line_interval_previous;
  logic [15:0]    pace_interval;

  logic           emit_active;
  logic [1:0]     emit_index;
  logic [9:0]     emit_col;
  logic [11:0]    emit_row;
  logic [2:0]     emit_released;
  logic [15:0]    emit_wait;
  logic [15:0]    emit_pace;
  logic [2:0]     emit_base;
  output_config_t emit_config;

  logic [1:0]     tail_count;
  output_config_t out_config;
  event_t         history_newest;
  event_t         history_oldest;
  logic           newest_from_frame;
  logic           oldest_from_frame;
  logic           newest_mirror;
  logic           oldest_mirror;
  logic           write_valid_delayed;

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------
  logic beat_taken;
  logic pixel_beat;
  logic start_beat;
  logic row_beat;
  logic dropped_last;
  logic row_has_output;
  logic last_column;
  logic last_row;

  assign beat_taken     = beat_valid & writer_ready;
  assign pixel_beat     = beat_taken & ~beat.user[1];
  assign start_beat     = pixel_beat & beat.user[0];
  assign row_beat       = pixel_beat & ~beat.user[0] & in_frame & ~dropping;
  assign dropped_last   = pixel_beat & ~beat.user[0] & in_frame & dropping & beat.last;
  assign row_has_output = |row[11:2];
  assign last_column    = (col == LAST_COLUMN);
  assign last_row       = (row == in_config.height - 12'd1);

  // ---------------------------------------------------------------------------
  // Frame end
  // ---------------------------------------------------------------------------
  logic        frame_read;
  logic        end_start;
  logic        end_short;
  logic        end_height;
  logic        end_reset;
  logic        frame_end;
  logic        emission_starts;
  logic [2:0]  next_base;
  logic [16:0] interval_left;
  logic        read_wraps;
  logic [9:0]  emit_start_col;

  assign frame_read      = in_frame & row_has_output & (row_beat | start_beat);
  assign end_start       = start_beat & in_frame;
  assign end_short       = row_beat & beat.last & ~last_column;
  assign end_height      = row_beat & last_column & last_row;
  assign end_reset       = ~writer_ready & in_frame;
  assign frame_end       = end_start | end_short | end_height | end_reset;
  assign emission_starts = end_height | (frame_end & row_has_output);
  assign read_wraps      = frame_read & last_column;
  assign emit_start_col  = frame_read ? col + 10'd1 : col;

  // A frame that produced output moves the base past its rows
  always_comb begin
    if (!emission_starts)
      next_base = base;
    else if (end_height)
      next_base = row_line + 3'd1;
    else
      next_base = row_line;
  end

  // Emitted rows are released one line interval apart, counted from the
  // first beat of the last row received, so they keep the offset of the
  // rows before them. With asynchronous clocks a measured interval is the
  // line time rounded either way. Two unequal intervals straddle it, so the
  // shorter is never late; two equal ones may both be rounded up, and one
  // cycle less is then taken, so that no emitted row leaves later than the
  // line time places it. The pace is held from the start of the emission,
  // because the rows of a next frame measure new intervals meanwhile.
  assign pace_interval = (line_interval_previous < line_interval) ? line_interval_previous :
                         (line_interval < line_interval_previous) ? line_interval :
                         line_interval - 16'd1;
  assign interval_left = {1'b0, pace_interval} - {1'b0, line_timer} - 17'd1;

  // ---------------------------------------------------------------------------
  // Write request
  // ---------------------------------------------------------------------------
  // The last beat of a short row serves the window but is never read back,
  // so it is not written.
  assign write_valid   = start_beat | row_beat;
  assign write_keep    = ~end_short;
  assign write_line    = start_beat ? next_base : row_line;
  assign write_col     = start_beat ? 10'd0 : col;
  assign write_pixels  = beat.data;
  assign write_odd     = ~start_beat & row[0];
  assign clip_thr_r    = start_beat ? shadow.thr_r : in_config.thr_r;
  assign clip_thr_g    = start_beat ? shadow.thr_g : in_config.thr_g;
  assign clip_thr_b    = start_beat ? shadow.thr_b : in_config.thr_b;
  assign clip_phase    = start_beat ? shadow.phase : in_config.phase;

  assign clip_clock_enable = write_valid | write_valid_delayed;

  // ---------------------------------------------------------------------------
  // Emission advance
  // ---------------------------------------------------------------------------
  logic        release_now;
  logic        emit_free;
  logic [11:0] write_position;
  logic [11:0] emit_position;
  logic        catch_up;
  logic        emit_read;
  logic        emit_last;

  // A write of the next frame at a point that the emission has not passed
  // moves the emission one column in the same cycle. The emission then ends
  // before that frame's row 4, whose reads need the window.
  assign release_now    = emit_active & (emit_released != 3'd4) & (emit_wait == 16'd0);
  assign emit_free      = emit_active & ({1'b0, emit_index} < emit_released + {2'b00, release_now});
  assign write_position = start_beat ? 12'd0 : {row[1:0], col};
  assign emit_position  = {emit_index, emit_col};
  assign catch_up       = emit_active & write_valid & (write_position >= emit_position);
  assign emit_read      = emit_free | catch_up;
  assign emit_last      = (emit_col == LAST_COLUMN);

  // ---------------------------------------------------------------------------
  // Window event
  // ---------------------------------------------------------------------------
  logic            read;
  logic            flush;
  logic            tail_hold;
  logic            window_event;
  logic            frame_first;
  logic            emit_first;
  output_config_t  out_config_next;
  event_t          frame_record;
  event_t          emit_record;
  event_t          new_record;
  logic            cut;
  logic            newest_cut;
  logic            oldest_cut;
  logic            new_mirror;
  logic [8:0][2:0] frame_lines;
  logic [8:0][2:0] emit_lines;

  assign read         = frame_read | emit_read;
  assign flush        = (tail_count != 2'd0) & ~read;
  assign tail_hold    = flush & (tail_count == 2'd1);
  assign window_event = read | flush;
  assign frame_first  = (row == 12'd4) & (col == 10'd0);
  assign emit_first   = (emit_row == 12'd0) & (emit_col == 10'd0);

  // Output-side values switch where output row 0 starts
  always_comb begin
    if (frame_read && frame_first)
      out_config_next = '{phase: in_config.phase, decay: in_config.decay, desat: in_config.desat};
    else if (emit_read && emit_first)
      out_config_next = emit_config;
    else
      out_config_next = out_config;
  end

  always_comb begin
    frame_record.out_valid = 1'b1;
    frame_record.out_sof   = frame_first;
    frame_record.out_last  = last_column;
    frame_record.out_odd   = row[0];
    frame_record.out_top   = (row < 12'd6);
    frame_record.out_col   = col;
    frame_record.phase     = out_config_next.phase;
    frame_record.decay     = out_config_next.decay;
    frame_record.desat     = out_config_next.desat;

    emit_record.out_valid  = 1'b1;
    emit_record.out_sof    = emit_first;
    emit_record.out_last   = emit_last;
    emit_record.out_odd    = emit_row[0];
    emit_record.out_top    = (emit_row < 12'd2);
    emit_record.out_col    = emit_col;
    emit_record.phase      = out_config_next.phase;
    emit_record.decay      = out_config_next.decay;
    emit_record.desat      = out_config_next.desat;

    if (frame_read)
      new_record = frame_record;
    else if (emit_read)
      new_record = emit_record;
    else
      new_record = '{out_valid: 1'b0, out_sof: 1'b0, out_last: 1'b0, out_odd: 1'b0, out_top: 1'b0,
                     out_col: 10'd0, phase: out_config_next.phase, decay: out_config_next.decay,
                     desat: out_config_next.desat};
  end

  // Row r+4 is the beat itself while its row arrives, and the mirror of row
  // r+2 once the frame has ended. Output beats of row R-4 formed after row R
  // was cut still hold row R in the older columns of the window, so they are
  // marked, and the window takes its own row r+2 for them.
  assign cut        = frame_end & ~end_height & row_has_output;
  assign newest_cut = cut & newest_from_frame & history_newest.out_valid & (history_newest.out_odd == row[0]);
  assign oldest_cut = cut & oldest_from_frame & history_oldest.out_valid & (history_oldest.out_odd == row[0]);
  assign new_mirror = frame_read ? cut : (emit_read & (emit_index == 2'd0));

  assign frame_lines = window_lines(base, row[2:0] + 3'd4, row < 12'd8, start_beat ? 3'd3 : 3'd4);
  assign emit_lines  = window_lines(emit_base, emit_row[2:0], emit_row < 12'd4, 3'd3 - {1'b0, emit_index});

  // ---------------------------------------------------------------------------
  // Input frame registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame  <= 1'b0;
      dropping  <= 1'b0;
      row       <= 12'd0;
      col       <= 10'd0;
      base      <= 3'd0;
      row_line  <= 3'd0;
      in_config <= CONFIG_DEFAULT;
    end
    else if (start_beat) begin
      in_frame  <= ~beat.last;
      dropping  <= 1'b0;
      row       <= 12'd0;
      col       <= 10'd1;
      base      <= next_base;
      row_line  <= next_base;
      in_config <= shadow;
    end
    else if (frame_end) begin
      in_frame  <= 1'b0;
      dropping  <= 1'b0;
      base      <= next_base;
      row_line  <= next_base;
    end
    else if (row_beat && last_column) begin
      row       <= row + 12'd1;
      col       <= 10'd0;
      row_line  <= row_line + 3'd1;
      dropping  <= ~beat.last;
    end
    else if (row_beat) begin
      col       <= col + 10'd1;
    end
    else if (dropped_last) begin
      dropping  <= 1'b0;
    end
  end

  // A row cut short is never read again, so its writes still queued are
  // dropped. The queue then keeps alternating between the banks when a start
  // of frame follows a row cut after an even number of beats.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_valid <= 1'b0;
      discard_line  <= 3'd0;
    end
    else begin
      discard_valid <= in_frame & (end_short | ((end_start | end_reset) & (col != 10'd0)));
      discard_line  <= row_line;
    end
  end

  // Line interval
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_timer             <= 16'd0;
      line_interval          <= RESET_INTERVAL;
      line_interval_previous <= RESET_INTERVAL;
    end
    else if (start_beat) begin
      line_timer             <= 16'd1;
    end
    else if (row_beat && col == 10'd0) begin
      line_timer             <= 16'd1;
      line_interval          <= line_timer;
      line_interval_previous <= line_interval;
    end
    else if (line_timer != TIMER_LIMIT) begin
      line_timer    <= line_timer + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Emission registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active   <= 1'b0;
      emit_index    <= 2'd0;
      emit_col      <= 10'd0;
      emit_row      <= 12'd0;
      emit_released <= 3'd0;
      emit_wait     <= 16'd0;
      emit_pace     <= 16'd0;
      emit_base     <= 3'd0;
      emit_config   <= '0;
    end
    else if (emission_starts) begin
      emit_active   <= 1'b1;
      emit_index    <= {1'b0, read_wraps & ~end_height};
      emit_col      <= end_height ? 10'd0 : emit_start_col;
      emit_row      <= row - (end_height ? 12'd3 : 12'd4 - {11'd0, read_wraps});
      emit_base     <= base;
      emit_config   <= '{phase: in_config.phase, decay: in_config.decay, desat: in_config.desat};
      emit_wait     <= interval_left[16] ? 16'd0 : interval_left[15:0];
      emit_pace     <= pace_interval - 16'd1;

      // Short rows and receiver resets emit at once, a start of frame in
      // mid-row has already begun its first emitted row.
      if (end_short || end_reset)
        emit_released <= 3'd4;
      else if (end_start && col != 10'd0)
        emit_released <= 3'd1;
      else
        emit_released <= 3'd0;
    end
    else if (emit_active) begin
      if (emit_read && emit_last) begin
        emit_col    <= 10'd0;
        emit_row    <= emit_row + 12'd1;
        emit_index  <= emit_index + 2'd1;
        emit_active <= (emit_index != 2'd3);
      end
      else if (emit_read) begin
        emit_col    <= emit_col + 10'd1;
      end

      if (release_now) begin
        emit_released <= emit_released + 3'd1;
        emit_wait     <= emit_pace;
      end
      else if (emit_wait != 16'd0) begin
        emit_wait     <= emit_wait - 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count          <= 2'd0;
      out_config          <= '{phase: CONFIG_DEFAULT.phase, decay: CONFIG_DEFAULT.decay, desat: CONFIG_DEFAULT.desat};
      history_newest      <= '0;
      history_oldest      <= '0;
      newest_from_frame   <= 1'b0;
      oldest_from_frame   <= 1'b0;
      newest_mirror       <= 1'b0;
      oldest_mirror       <= 1'b0;
      write_valid_delayed <= 1'b0;
    end
    else begin
      write_valid_delayed <= write_valid;
      out_config          <= out_config_next;

      // Two events follow the last column of a row. In a cycle with no
      // read they are flushes, and each read of the next row takes one.
      if (read)
        tail_count <= (frame_read ? last_column : emit_last) ? 2'd2 :
                      (tail_count == 2'd2) ? 2'd1 : 2'd0;
      else if (flush)
        tail_count <= tail_count - 2'd1;

      // A second tail event that is a flush forms the row's last beat and
      // keeps the newest record, which may already be the next row's
      // column 0. The window keeps its taps for this event too.
      if (tail_hold) begin
        history_oldest    <= new_record;
        oldest_from_frame <= newest_from_frame;
        oldest_mirror     <= newest_mirror | newest_cut;
        newest_mirror     <= newest_mirror | newest_cut;
      end
      else if (window_event) begin
        history_oldest    <= history_newest;
        history_newest    <= new_record;
        oldest_from_frame <= newest_from_frame;
        newest_from_frame <= frame_read;
        oldest_mirror     <= newest_mirror | newest_cut;
        newest_mirror     <= new_mirror;
      end
      else begin
        oldest_mirror     <= oldest_mirror | oldest_cut;
        newest_mirror     <= newest_mirror | newest_cut;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_read   <= 1'b0;
      request_newest <= 1'b0;
      request_mirror <= 1'b0;
      request_col    <= 10'd0;
      request_lines  <= '0;
      request_info   <= '0;
    end
    else begin
      request_valid  <= window_event;
      request_read   <= read;
      request_newest <= frame_read & row_beat;
      if (window_event) begin
        request_col    <= frame_read ? col : emit_col;
        request_lines  <= frame_read ? frame_lines : emit_lines;
        request_info   <= history_oldest;
        request_mirror <= oldest_mirror | (start_beat & oldest_cut);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The checks wait for a known reset, so that the unknown state before the
  // first clock edge of a four-state simulation is not reported.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end
    else if (rst_n) begin
      assert (!(frame_read && emit_active));
      assert (!(emission_starts && emit_active && !(emit_read && emit_last && emit_index == 2'd3)));
      assert (!(emit_active && write_valid && write_position > emit_position));
    end
  end

endmodule
