// =============================================================================
// hrc_tb_monitor.sv : egress checker against the expected beats
// =============================================================================

`timescale 1ns/1ps

module hrc_tb_monitor (
  input  logic        pix_clk,
  input  logic        rx_clk,
  input  logic        pix_rst_n,
  input  logic        rx_rst_n,
  input  logic        in_tvalid,
  input  logic [47:0] out_tdata,
  input  logic        out_tvalid,
  input  logic [4:0]  out_tuser,
  input  logic        out_tlast,
  input  logic        init_done,
  input  logic        driver_done,
  output logic        drained,
  output logic        stalled,
  output int          errors
);

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  localparam int MAX_BEATS   = 1 << 17;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_FRAMES  = 64;
  localparam int MAX_ROWS    = 1024;
  localparam int MAX_WINDOWS = 64;
  localparam int MAX_FIXES   = 2;
  localparam int NONE        = 'hFFFFFF;

  localparam logic [3:0] OP_HEADER  = 4'h1;
  localparam logic [3:0] OP_SEGMENT = 4'h2;
  localparam logic [3:0] OP_FRAME   = 4'h3;
  localparam logic [3:0] OP_ROW     = 4'h4;
  localparam logic [3:0] OP_FIX     = 4'h5;
  localparam logic [3:0] OP_WINDOW  = 4'h6;
  localparam logic [3:0] OP_REMAIN  = 4'h7;
  localparam logic [3:0] OP_TEST    = 4'h8;
  localparam logic [3:0] OP_END     = 4'hF;

  localparam int FLAG_LOWER_BOUND = 1;
  localparam int FLAG_CUT         = 2;
  localparam int FLAG_AT_ONCE     = 4;
  localparam int FLAG_ADJACENT    = 8;

  // Latency bound beyond four line intervals, and the floor of the lower bound
  localparam real UPPER_MARGIN = 32.0;
  localparam real LOWER_OFFSET = 1024.0 - 32.0;

  // An error ends a frame at once, so its emission starts within the pipeline budget
  // of the beat that ends it (for an rx reset, the first beat driven in reset)
  localparam real AT_ONCE_CYCLES = 32.0;

  // Egress beats idle this long after the driver ends count as a stall
  localparam int STALL_CYCLES = 20000;

  // Emitted rows are read at one column a cycle, so a pace below a row and
  // its two tail events does not show in their spacing
  localparam int PACE_CHECKED = 1026;
  localparam int LAST_COLUMN  = 1023;

  logic [55:0] expected [MAX_BEATS];
  logic [63:0] records  [MAX_RECORDS];
  real         beat_time[MAX_BEATS];

  // Frames in egress order
  int frame_rows     [MAX_FRAMES];
  int frame_flags    [MAX_FRAMES];
  int frame_beats    [MAX_FRAMES];
  int frame_end      [MAX_FRAMES];
  int frame_first_row[MAX_FRAMES];
  int frame_first_k  [MAX_FRAMES];
  int frame_remaining[MAX_FRAMES];
  int row_start      [MAX_ROWS];
  real row_egress    [MAX_ROWS];
  int fix_column     [MAX_ROWS][MAX_FIXES];
  int fix_shift      [MAX_ROWS][MAX_FIXES];
  int fix_count      [MAX_ROWS];
  int segment_first  [MAX_FRAMES];
  int segment_end_k  [MAX_FRAMES];
  int window_kind    [MAX_WINDOWS];
  int window_low     [MAX_WINDOWS];
  int window_high    [MAX_WINDOWS];

  // Egress timing per frame
  real    first_time[MAX_FRAMES];
  real    last_time [MAX_FRAMES];
  int     received  [MAX_FRAMES];
  real    excess    [MAX_FRAMES];

  string  test_name;
  real    period_ns;
  int     added_cycles;
  logic   check_margin;
  logic   check_ppc;
  logic   check_pace;
  logic   print_busy;
  logic   test_mode;
  logic   test_mode_record;
  logic [63:0] test_mode_header;
  int     expected_count;
  int     frame_count;
  int     row_count;
  int     segment_count;
  int     window_count;
  int     window_next;
  logic   loaded;

  // Position in the expected stream
  int     k;
  int     segment;
  int     frame;
  int     row;
  int     column;
  int     in_count;
  logic   armed;
  logic   last_reset;
  real    reset_fall_ns;
  int     quiet_cycles;
  real    first_egress_ns;
  real    last_ingress_ns;

  // Worst latency beyond four line intervals
  int     timed_beats;
  real    worst_excess;
  int     worst_frame;
  int     worst_row;
  int     worst_column;
  real    worst_interval;

  // Failure counts by kind
  int     bad_data;
  int     bad_idle;
  int     bad_reset_outputs;
  int     unknown_valid;
  int     late;
  int     early;
  int     no_margin;
  int     slow_end;
  int     off_pace;
  int     unexpected;
  int     missing;
  int     window_misses;
  int     file_errors;
  int     ordering;
  int     not_adjacent;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] fold(input logic [63:0] word);
    return word[31:0] ^ word[63:32];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) $display("ERROR monitor @%0.3f ns: %s", $realtime, message);
  endtask

  function automatic int beat_index(input int frame_number, input int row_number,
                                    input int column_number);
    int global_row;
    int shift;
    global_row = frame_first_row[frame_number] + row_number;
    shift = 0;
    for (int n = 0; n < fix_count[global_row]; n++) begin
      if (column_number >= fix_column[global_row][n]) shift = fix_shift[global_row][n];
    end
    return row_start[global_row] + column_number + shift;
  endfunction

  // Interval in cycles between the first beats of rows k and k+1 of a frame
  function automatic real interval(input int frame_number, input int k_row);
    int first_index;
    int next_index;
    int rows;
    rows = frame_rows[frame_number];
    first_index = row_start[frame_first_row[frame_number] + k_row];
    if (k_row + 1 < rows) next_index = row_start[frame_first_row[frame_number] + k_row + 1];
    else next_index = frame_end[frame_number];
    if (first_index == NONE || next_index == NONE) return -1.0;
    if (next_index >= in_count) return -1.0;
    return (beat_time[next_index] - beat_time[first_index]) / period_ns;
  endfunction

  // ---------------------------------------------------------------------------
  // Loading
  // ---------------------------------------------------------------------------
  task automatic load();
    string folder;
    logic [63:0] word;
    logic [31:0] sum;
    int current_row;

    loaded = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      file_errors++;
      fail("no +test given");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      file_errors++;
      fail("no +period_ns given");
      return;
    end
    check_margin = $value$plusargs("added_cycles=%d", added_cycles);
    check_ppc = $test$plusargs("ppc");
    check_pace = $test$plusargs("rx_at_pix");
    print_busy = $test$plusargs("busy");
    test_mode = $test$plusargs("test_mode");
    test_mode_record = 1'b0;

    // The final revision's expectations lie in a folder of their own
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/";
    folder = {folder, test_name};
    $readmemh({folder, "/frames.hex"}, records);
    word = records[0];
    if (word[63:60] !== OP_HEADER) begin
      file_errors++;
      fail({"no readable ", folder, "/frames.hex"});
      return;
    end
    expected_count = int'(word[55:32]);
    if (expected_count < 0 || expected_count > MAX_BEATS) begin
      file_errors++;
      fail($sformatf("expected count %0d out of range", expected_count));
      return;
    end

    if (expected_count > 0) $readmemh({folder, "/out.hex"}, expected, 0, expected_count - 1);
    sum = '0;
    for (int n = 0; n < expected_count; n++) sum = sum * 32'd31 + fold({8'd0, expected[n]});
    if (sum !== word[31:0]) begin
      file_errors++;
      fail({folder, "/out.hex does not match its checksum"});
    end

    frame_count = 0;
    row_count = 0;
    segment_count = 1;
    window_count = 0;
    segment_first[0] = 0;
    current_row = -1;
    for (int n = 1; n < MAX_RECORDS; n++) begin
      word = records[n];
      if (word[63:60] === OP_END) break;
      if (frame_count >= MAX_FRAMES || row_count >= MAX_ROWS || window_count >= MAX_WINDOWS
          || segment_count >= MAX_FRAMES) begin
        file_errors++;
        fail("frames.hex holds more records than the monitor's tables");
        break;
      end
      case (word[63:60])
        OP_SEGMENT: begin
          segment_first[segment_count] = frame_count;
          segment_count++;
        end
        OP_FRAME: begin
          frame_rows[frame_count]      = int'(word[59:48]);
          frame_flags[frame_count]     = int'(word[47:44]);
          frame_beats[frame_count]     = int'(word[43:24]);
          frame_end[frame_count]       = int'(word[23:0]);
          frame_first_row[frame_count] = row_count;
          frame_remaining[frame_count] = -1;
          frame_count++;
        end
        OP_ROW: begin
          row_start[row_count] = int'(word[23:0]);
          fix_count[row_count] = 0;
          current_row = row_count;
          row_count++;
        end
        OP_FIX: begin
          if (current_row < 0 || fix_count[current_row] >= MAX_FIXES) begin
            file_errors++;
            fail("misplaced insertion record");
          end else begin
            fix_column[current_row][fix_count[current_row]] = int'(word[47:36]);
            fix_shift[current_row][fix_count[current_row]]  = int'(word[23:0]);
            fix_count[current_row]++;
          end
        end
        OP_REMAIN: begin
          if (frame_count == 0) begin
            file_errors++;
            fail("misplaced record of the remaining beats");
          end else begin
            frame_remaining[frame_count - 1] = int'(word[23:0]);
          end
        end
        OP_WINDOW: begin
          window_kind[window_count] = int'(word[59:56]);
          window_low[window_count]  = int'(word[55:28]);
          window_high[window_count] = int'(word[27:0]);
          window_count++;
        end
        OP_TEST: begin
          test_mode_record = 1'b1;
          test_mode_header = word;
        end
        default: begin
          file_errors++;
          fail($sformatf("unknown frame record %h", word));
        end
      endcase
      if (n == MAX_RECORDS - 1) begin
        file_errors++;
        fail("frames.hex has no end record");
      end
    end

    // A case whose output depends on test_mode has its own expected beats for it
    if (test_mode && test_mode_record) begin
      if (int'(test_mode_header[55:32]) != expected_count) begin
        file_errors++;
        fail("out_test_mode.hex and out.hex differ in length");
      end else begin
        $readmemh({folder, "/out_test_mode.hex"}, expected, 0, expected_count - 1);
        sum = '0;
        for (int n = 0; n < expected_count; n++) sum = sum * 32'd31 + fold({8'd0, expected[n]});
        if (sum !== test_mode_header[31:0]) begin
          file_errors++;
          fail({folder, "/out_test_mode.hex does not match its checksum"});
        end else begin
          $display("INFO expected beats of test_mode from %s/out_test_mode.hex", folder);
        end
      end
    end

    // Expected index at which each frame and segment starts
    begin
      int start;
      start = 0;
      for (int f = 0; f < frame_count; f++) begin
        frame_first_k[f] = start;
        start += frame_beats[f];
      end
      if (start != expected_count) begin
        file_errors++;
        fail($sformatf("frames hold %0d beats, out.hex %0d", start, expected_count));
      end
      for (int s = 0; s < segment_count; s++) begin
        int last;
        last = (s + 1 < segment_count) ? segment_first[s + 1] : frame_count;
        segment_end_k[s] = (last < frame_count) ? frame_first_k[last] : expected_count;
      end
    end
    loaded = file_errors == 0;
  endtask

  // ---------------------------------------------------------------------------
  // Expected stream position
  // ---------------------------------------------------------------------------
  task automatic enter_segment(input int number);
    segment = number;
    frame = segment_first[number];
    k = (frame < frame_count) ? frame_first_k[frame] : expected_count;
    row = 0;
    column = 0;
  endtask

  task automatic advance();
    k++;
    column++;
    if (column == 1024) begin
      column = 0;
      row++;
    end
    if (frame < frame_count && k == frame_first_k[frame] + frame_beats[frame]) begin
      frame++;
      row = 0;
      column = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Latency of one egress beat
  // ---------------------------------------------------------------------------
  task automatic check_latency();
    int rows;
    int index;
    real latency;
    real t_max;
    real t_min;
    real value;
    logic lower;

    rows = frame_rows[frame];
    index = beat_index(frame, row, column);
    if (index == NONE || index >= in_count) begin
      ordering++;
      fail($sformatf("frame %0d row %0d beat %0d leaves before its ingress beat",
                     frame, row, column));
      return;
    end
    latency = ($realtime - beat_time[index]) / period_ns;

    // First beat emitted after an error ends the frame
    if ((frame_flags[frame] & FLAG_AT_ONCE) != 0
        && k - frame_first_k[frame] == frame_remaining[frame]
        && frame_end[frame] < in_count) begin
      value = ($realtime - beat_time[frame_end[frame]]) / period_ns;
      if (value > AT_ONCE_CYCLES) begin
        slow_end++;
        fail($sformatf("frame %0d: emission starts %0.1f cycles after the beat that ends it",
                       frame, value));
      end
    end

    // Upper bound over the intervals from row r to r+4, and the last one
    t_max = -1.0;
    for (int n = row; n <= row + 4 && n <= rows - 2; n++) begin
      value = interval(frame, n);
      if (value > t_max) t_max = value;
    end
    value = interval(frame, rows - 2);
    if (value > t_max) t_max = value;
    if (frame_end[frame] != NONE && row + 4 >= rows - 1) begin
      value = interval(frame, rows - 1);
      if (value > t_max) t_max = value;
    end
    if (t_max < 0.0) t_max = 1024.0;
    if (latency > 4.0 * t_max + UPPER_MARGIN) begin
      late++;
      fail($sformatf("frame %0d row %0d beat %0d: latency %0.1f cycles above 4T+32 with T %0.1f",
                     frame, row, column, latency, t_max));
    end

    // Worst excess over the same four intervals
    if (received[frame] == 0 || latency - 4.0 * t_max > excess[frame])
      excess[frame] = latency - 4.0 * t_max;
    timed_beats++;
    if (timed_beats == 1 || latency - 4.0 * t_max > worst_excess) begin
      worst_excess   = latency - 4.0 * t_max;
      worst_frame    = frame;
      worst_row      = row;
      worst_column   = column;
      worst_interval = t_max;
    end

    // Lower bound over the intervals that the latency spans
    lower = (frame_flags[frame] & FLAG_LOWER_BOUND) != 0;
    if (lower) begin
      t_min = 1.0e9;
      for (int n = row; n <= row + 3 && n <= rows - 2; n++) begin
        value = interval(frame, n);
        if (value >= 0.0 && value < t_min) t_min = value;
      end
      value = interval(frame, rows - 2);
      if (value >= 0.0 && value < t_min) t_min = value;
      if (frame_end[frame] != NONE && row + 3 >= rows - 1) begin
        value = interval(frame, rows - 1);
        if (value >= 0.0 && value < t_min) t_min = value;
      end
      if (t_min < 1.0e9 && latency < 3.0 * t_min + LOWER_OFFSET) begin
        early++;
        fail($sformatf("frame %0d row %0d beat %0d: latency %0.1f cycles below 3T+992 with T %0.1f",
                       frame, row, column, latency, t_min));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Egress check in every cycle
  // ---------------------------------------------------------------------------

  // A reset edge may share its time step with a pix_clk edge. Outputs must be clear
  // at every edge after the reset fell, and a reset that falls at an edge counts from
  // the next one. The fall time reads as the far future until this step has seen it.
  always @(negedge pix_rst_n) reset_fall_ns = $realtime;
  always @(posedge pix_rst_n) reset_fall_ns = 1.0e18;

  always @(posedge pix_clk) begin
    if (!armed) begin
      if (pix_rst_n === 1'b0) armed = 1'b1;
    end else if (pix_rst_n !== 1'b1 && (last_reset !== 1'b1 || reset_fall_ns < $realtime)) begin
      if (out_tvalid !== 1'b0 || out_tdata !== '0 || out_tuser !== '0 || out_tlast !== 1'b0) begin
        bad_reset_outputs++;
        fail("outputs not cleared while pix_rst_n is low");
      end
    end else begin
      check_egress();
    end

    if (init_done === 1'b1 && last_reset === 1'b1 && pix_rst_n !== 1'b1) begin
      check_window(1, "pix_clk");
      if (segment + 1 < segment_count) enter_segment(segment + 1);
      else begin
        file_errors++;
        fail("pix reset with no segment after it");
      end
    end
    last_reset = pix_rst_n;
  end

  task automatic check_egress();
    if (out_tvalid === 1'b1) begin
      quiet_cycles = 0;
      if (first_egress_ns < 0.0) first_egress_ns = $realtime;
      if (!loaded || k >= segment_end_k[segment]) begin
        unexpected++;
        fail($sformatf("unexpected egress beat %h %h %b", out_tuser, out_tdata, out_tlast));
      end else begin
        if ({out_tlast, out_tuser, out_tdata} !== expected[k][53:0]) begin
          bad_data++;
          fail($sformatf("beat %0d (frame %0d row %0d beat %0d): got %b %h %h, expected %b %h %h",
                         k, frame, row, column, out_tlast, out_tuser, out_tdata,
                         expected[k][53], expected[k][52:48], expected[k][47:0]));
        end
        check_latency();
        if (received[frame] == 0) first_time[frame] = $realtime;
        if (column == 0) row_egress[frame_first_row[frame] + row] = $realtime;
        last_time[frame] = $realtime;
        received[frame]++;
        advance();
      end
    end else if (out_tvalid === 1'b0) begin
      quiet_cycles = quiet_cycles + 1;
      if (out_tdata !== '0 || out_tuser !== '0 || out_tlast !== 1'b0) begin
        bad_idle++;
        fail($sformatf("outputs %h %h %b while out_tvalid is low", out_tuser, out_tdata, out_tlast));
      end
    end else begin
      unknown_valid++;
      fail("out_tvalid is unknown");
    end
  endtask

  // Ingress times of every beat driven, dropped ones included
  always @(posedge rx_clk) begin
    if (in_tvalid === 1'b1 && in_count < MAX_BEATS) begin
      beat_time[in_count] = $realtime;
      in_count = in_count + 1;
      last_ingress_ns = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets after power-on
  // ---------------------------------------------------------------------------
  task automatic check_window(input int kind, input string name);
    if (window_next >= window_count) begin
      window_misses++;
      fail({"reset of ", name, " with no window record"});
    end else begin
      if (window_kind[window_next] != kind) begin
        window_misses++;
        fail({"reset of ", name, " out of order"});
      end else if (k < window_low[window_next] || k > window_high[window_next]) begin
        window_misses++;
        fail($sformatf("reset of %s after %0d expected beats, outside %0d..%0d", name, k,
                       window_low[window_next], window_high[window_next]));
      end else begin
        $display("INFO reset of %s after %0d expected beats, inside %0d..%0d", name, k,
                 window_low[window_next], window_high[window_next]);
      end
      window_next++;
    end
  endtask

  always @(negedge rx_rst_n) begin
    if (init_done === 1'b1) check_window(0, "rx_clk");
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  assign drained = loaded && segment == segment_count - 1 && k == expected_count;
  assign stalled = driver_done === 1'b1 && !drained && quiet_cycles > STALL_CYCLES;

  // ---------------------------------------------------------------------------
  // Pace of the emitted rows
  // ---------------------------------------------------------------------------
  // With rx_clk at the pix_clk period a measured line interval is exact, so
  // the first beats of the rows emitted at the end of a frame must leave
  // exactly the pace apart: the shorter of the last two intervals, or one
  // cycle less than both when they are equal. A frame followed by any beat
  // during its emission is left out, because a next frame's writes can move
  // the emission ahead.
  function automatic real cycles_between(input int first_index, input int next_index);
    return real'($rtoi((beat_time[next_index] - beat_time[first_index]) / period_ns + 0.5));
  endfunction

  task automatic check_pace_of(input int f);
    int   rows;
    int   first_row;
    int   last_start;
    int   next_index;
    real  previous;
    real  last;
    real  pace;
    real  spacing;

    rows = frame_rows[f];
    first_row = frame_first_row[f];
    if (frame_end[f] != NONE || rows < 5 || received[f] != frame_beats[f]) return;
    last_start = row_start[first_row + rows - 1];
    if (last_start >= in_count) return;
    previous = cycles_between(row_start[first_row + rows - 3], row_start[first_row + rows - 2]);
    last     = cycles_between(row_start[first_row + rows - 2], last_start);
    if (previous == last) pace = last - 1.0;
    else pace = (previous < last) ? previous : last;
    if (pace < real'(PACE_CHECKED)) return;

    next_index = beat_index(f, rows - 1, LAST_COLUMN) + 1;
    if (next_index < in_count && cycles_between(last_start, next_index) < 5.0 * pace) return;

    for (int r = rows - 4; r < rows; r++) begin
      spacing = real'($rtoi((row_egress[first_row + r] - row_egress[first_row + r - 1]) / period_ns + 0.5));
      if (spacing != pace) begin
        off_pace++;
        fail($sformatf("frame %0d: emitted row %0d starts %0.0f cycles after row %0d, not the pace of %0.0f",
                       f, r, spacing, r - 1, pace));
      end
    end
    $display("INFO frame %0d: emitted rows checked at a pace of %0.0f cycles", f, pace);
  endtask

  // ---------------------------------------------------------------------------
  // Frames that leave back to back
  // ---------------------------------------------------------------------------
  // A flagged frame's last egress beat and the next frame's first must leave
  // in consecutive pix_clk cycles. Their data are checked with every beat.
  task automatic check_adjacent(input int f);
    int cycles;

    if (f + 1 >= frame_count || received[f] != frame_beats[f] || received[f + 1] == 0) begin
      not_adjacent++;
      fail($sformatf("frame %0d: no last beat of it and first beat of frame %0d to compare",
                     f, f + 1));
      return;
    end
    cycles = $rtoi((first_time[f + 1] - last_time[f]) / period_ns + 0.5);
    if (cycles != 1) begin
      not_adjacent++;
      fail($sformatf("frame %0d: last beat %0d cycles before the first beat of frame %0d, not 1",
                     f, cycles, f + 1));
    end else begin
      $display("INFO frame %0d: last beat and the first beat of frame %0d in consecutive cycles",
               f, f + 1);
    end
  endtask

  // Called by the top once the run is over
  task automatic report();
    real lowest;
    real figure;
    real margin;
    int cycles;

    if (!drained) begin
      missing++;
      fail($sformatf("%0d of %0d expected beats received in segment %0d of %0d",
                     k, expected_count, segment + 1, segment_count));
    end
    if (window_next != window_count) begin
      window_misses++;
      fail($sformatf("%0d of %0d planned resets seen", window_next, window_count));
    end

    if (check_ppc) begin
      lowest = 1.0e9;
      for (int f = 0; f < frame_count; f++) begin
        if ((frame_flags[f] & FLAG_CUT) != 0 || received[f] != frame_beats[f]) continue;
        cycles = $rtoi((last_time[f] - first_time[f]) / period_ns + 0.5) + 1;
        figure = 4.0 * real'(received[f]) / real'(cycles);
        if (figure < lowest) lowest = figure;
      end
      if (lowest > 1.0e8) begin
        fail("no complete frame for the throughput figure");
      end else begin
        $display("FIGURE pixels_per_cycle %0.4f", lowest);
        if (lowest < 4.0) fail($sformatf("egress rate %0.4f pixels per cycle, below 4.0", lowest));
      end
    end

    // Worst latency, and the margin left once +added_cycles join the pipeline
    if (timed_beats == 0) begin
      no_margin++;
      fail("no egress beat for the latency figure");
    end else begin
      $display("INFO worst latency %0.2f cycles beyond 4T at frame %0d row %0d beat %0d, T %0.2f, over %0d beats",
               worst_excess, worst_frame, worst_row, worst_column, worst_interval, timed_beats);
      $display("FIGURE latency_excess_cycles %0.2f", worst_excess);
    end
    if (check_margin && timed_beats > 0) begin
      for (int f = 0; f < frame_count; f++) begin
        if (received[f] > 0) $display("INFO frame %0d worst latency %0.2f cycles beyond 4T", f, excess[f]);
      end
      margin = UPPER_MARGIN - worst_excess - real'(added_cycles);
      $display("FIGURE latency_margin_cycles %0.2f", margin);
      if (margin < 0.0) begin
        no_margin++;
        fail($sformatf("latency %0.2f + %0d cycles exceeds 4T+32 by %0.2f cycles",
                       worst_excess, added_cycles, -margin));
      end
    end

    if (check_pace) begin
      for (int f = 0; f < frame_count; f++) check_pace_of(f);
    end

    for (int f = 0; f < frame_count; f++) begin
      if ((frame_flags[f] & FLAG_ADJACENT) != 0) check_adjacent(f);
    end

    if (print_busy) begin
      $display("FIGURE busy_start_ns %0.1f", first_egress_ns);
      $display("FIGURE busy_end_ns %0.1f", last_ingress_ns);
    end

    if (bad_data > 0)          $display("FAILED data mismatches: %0d beats", bad_data);
    if (bad_idle > 0)          $display("FAILED outputs not zero while out_tvalid low: %0d cycles", bad_idle);
    if (bad_reset_outputs > 0) $display("FAILED outputs not cleared in pix reset: %0d cycles", bad_reset_outputs);
    if (unknown_valid > 0)     $display("FAILED out_tvalid unknown: %0d cycles", unknown_valid);
    if (late > 0)              $display("FAILED latency above the bound: %0d beats", late);
    if (early > 0)             $display("FAILED latency below the bound: %0d beats", early);
    if (no_margin > 0)         $display("FAILED latency margin for the final revision");
    if (slow_end > 0)          $display("FAILED emission after an error not at once: %0d frames", slow_end);
    if (off_pace > 0)          $display("FAILED emitted rows off their pace: %0d rows", off_pace);
    if (ordering > 0)          $display("FAILED egress before ingress: %0d beats", ordering);
    if (not_adjacent > 0)      $display("FAILED frames not back to back: %0d", not_adjacent);
    if (unexpected > 0)        $display("FAILED unexpected egress beats: %0d", unexpected);
    if (missing > 0)           $display("FAILED expected beats missing");
    if (window_misses > 0)     $display("FAILED resets outside their windows: %0d", window_misses);
    if (file_errors > 0)       $display("FAILED case files: %0d errors", file_errors);
  endtask

  // ---------------------------------------------------------------------------
  // Start state
  // ---------------------------------------------------------------------------
  initial begin
    errors            = 0;
    bad_data          = 0;
    bad_idle          = 0;
    bad_reset_outputs = 0;
    unknown_valid     = 0;
    late              = 0;
    slow_end          = 0;
    off_pace          = 0;
    early             = 0;
    no_margin         = 0;
    timed_beats       = 0;
    worst_excess      = 0.0;
    worst_frame       = 0;
    worst_row         = 0;
    worst_column      = 0;
    worst_interval    = 0.0;
    added_cycles      = 0;
    check_margin      = 1'b0;
    unexpected        = 0;
    missing           = 0;
    window_misses     = 0;
    file_errors       = 0;
    ordering          = 0;
    not_adjacent      = 0;
    test_mode         = 1'b0;
    test_mode_record  = 1'b0;
    test_mode_header  = '0;
    armed             = 1'b0;
    last_reset        = 1'b0;
    reset_fall_ns     = 1.0e18;
    in_count          = 0;
    quiet_cycles      = 0;
    window_next       = 0;
    first_egress_ns   = -1.0;
    last_ingress_ns   = 0.0;
    period_ns         = 1.0;
    expected_count    = 0;
    frame_count       = 0;
    segment_count     = 1;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      received[f]   = 0;
      excess[f]     = 0.0;
      first_time[f] = 0.0;
      last_time[f]  = 0.0;
      segment_first[f] = 0;
      segment_end_k[f] = 0;
    end
    load();
    enter_segment(0);
  end

endmodule
