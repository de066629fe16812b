// =============================================================================
// latency_worst_tb.sv : directed latency test of the two derived worst cases
// =============================================================================

// One scenario a line of +scenarios=FILE:
//   name mode rx_ps offset_ps blank rows cut reset_ps gap height [stops]
// with mode reset (rx_rst_n while row H keeps coming), stop (the input stops
// after beat cut-1, then rx_rst_n), sof (start of frame at beat 0), height
// (the frame ends at its height), stall (as height, with the stops
// row:beat:cycles,... inside its rows) or catchup (as height, and a next
// frame of the same height with cut cycles of row blanking starts gap rx_clk
// cycles after the last beat).

`timescale 1ns/1ps

module latency_worst_tb;

  localparam int MAX_ROWS      = 16;
  localparam int COLS          = 1024;
  localparam real TOLERANCE    = 1.0e-6;

  // Cycles from the crossing of a beat to its egress through the fixed
  // stages, and the look-ahead of an emitted row
  localparam real FIXED_STAGES = 24.0;
  localparam real EMIT_AHEAD   = 2.0;
  localparam real LOWER_OFFSET = 1024.0 - 32.0;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  longint pix_ps;
  longint pix_high_ps;
  longint pix_first_ps;
  real    bound_adjust;
  real    adjust_32;
  int     extra_rows;
  int     trace_scenario;
  int     trace_row;
  int     trace_from;
  int     trace_to;
  int     quiet_cycles;
  real    early_limit;
  real    catchup_adjust;
  int     catchup_lower;
  int     hide_stops;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic   pix_clk;
  logic   rx_clk;
  logic   clocks_ready;

  longint rx_ps;
  longint rx_high_ps;
  logic   align_request;
  longint align_anchor_ps;
  longint align_rx_ps;
  event   aligned;

  // The time in ps; the cast rounds to the nearest integer
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // First pix_clk rising edge at or after time t
  function automatic longint pix_edge_at_or_after(input longint t);
    longint n;
    if (t <= pix_first_ps) return pix_first_ps;
    n = (t - pix_first_ps + pix_ps - 1) / pix_ps;
    return pix_first_ps + n * pix_ps;
  endfunction

  // Crossing phase of a change at time t: the time to the first pix_clk
  // rising edge that samples it, in cycles, 1 for a change on an edge
  function automatic real crossing_phase(input longint t);
    longint rest;
    rest = (t - pix_first_ps) % pix_ps;
    if (rest < 0) rest += pix_ps;
    return real'(pix_ps - rest) / real'(pix_ps);
  endfunction

  // Index of the first pix_clk rising edge that samples a change at time t
  function automatic longint sampling_edge(input longint t);
    return (t - pix_first_ps) / pix_ps + 1;
  endfunction

  // Position of time t after the last pix_clk rising edge, in ps
  function automatic longint after_pix_edge(input longint t);
    longint rest;
    rest = (t - pix_first_ps) % pix_ps;
    if (rest < 0) rest += pix_ps;
    return rest;
  endfunction

  initial begin : pix_clock
    pix_clk = 1'b0;
    wait (clocks_ready === 1'b1);
    #(real'(pix_first_ps) / 1000.0);
    forever begin
      pix_clk = 1'b1;
      #(real'(pix_high_ps) / 1000.0);
      pix_clk = 1'b0;
      #(real'(pix_ps - pix_high_ps) / 1000.0);
    end
  end

  // The low phase is stretched to place a rising edge at a requested time,
  // with a new period from then on
  initial begin : rx_clock
    rx_clk = 1'b0;
    wait (clocks_ready === 1'b1);
    #(real'(pix_first_ps + 1300) / 1000.0);
    forever begin
      rx_clk = 1'b1;
      #(real'(rx_high_ps) / 1000.0);
      rx_clk = 1'b0;
      if (align_request === 1'b1) begin
        if (align_anchor_ps < now_ps() + 1000) $fatal(1, "rx_clk anchor in the past");
        #(real'(align_anchor_ps - now_ps()) / 1000.0);
        rx_ps = align_rx_ps;
        rx_high_ps = (align_rx_ps + 1) / 2;
        align_request = 1'b0;
        -> aligned;
      end
      else begin
        #(real'(rx_ps - rx_high_ps) / 1000.0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        pix_rst_n;
  logic        rx_rst_n;
  logic [47:0] in_tdata;
  logic        in_tvalid;
  logic [1:0]  in_tuser;
  logic        in_tlast;
  logic [47:0] out_tdata;
  logic        out_tvalid;
  logic [4:0]  out_tuser;
  logic        out_tlast;
  logic [15:0] scan_out;

  ouse_hrc dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .in_tdata   (in_tdata),
    .in_tvalid  (in_tvalid),
    .in_tuser   (in_tuser),
    .in_tlast   (in_tlast),
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Scenario state
  // ---------------------------------------------------------------------------
  string  sc_name;
  string  sc_mode;
  longint sc_rx_ps;
  longint sc_offset_ps;
  int     sc_blank;
  int     sc_rows;
  int     sc_cut;
  longint sc_reset_ps;
  int     sc_gap;
  int     sc_height;
  int     sc_index;
  int     sc_frame;
  string  sc_stops;
  logic   sc_at_height;

  // Stops before a beat, in rx_clk cycles, and their sum per row
  int     stop_before [MAX_ROWS][COLS];
  int     stop_cycles [MAX_ROWS];

  longint ingress_ps [MAX_ROWS][COLS];
  logic   sent       [MAX_ROWS][COLS];
  real    row_spacing [MAX_ROWS];
  longint egress_at  [MAX_ROWS][COLS];
  logic   row_caught [4];
  longint first_ps   [MAX_ROWS + 1];
  logic   first_sent [MAX_ROWS + 1];
  longint reset_fall_ps;
  int     complete_rows;
  int     lost_row;
  int     lost_col;
  longint last_beat_ps;
  longint end_beat_ps;

  // Output side of the current scenario
  logic   monitoring;
  int     expected_beats;
  int     got_beats;
  int     seen       [MAX_ROWS][COLS];
  real    row_worst  [MAX_ROWS];
  real    excess_of  [MAX_ROWS][COLS];
  int     row_worst_col [MAX_ROWS];
  real    sc_worst;
  int     sc_worst_row;
  int     sc_worst_col;
  real    sc_worst_latency;
  real    sc_worst_t;
  real    sc_worst_s;
  real    sc_worst_sp;
  real    sc_worst_gt;
  real    sc_worst_gt_s;
  real    sc_min_margin_gt;
  int     sc_worst_sp_row;
  int     sc_worst_sp_col;
  real    sc_min_margin_general;
  real    sc_min_margin_first_beats;
  int     sc_first_beats_row;
  int     sc_first_beats_col;
  real    sc_min_margin_32;
  int     sc_checked_32;
  int     sc_fail_bound;
  int     sc_fail_data;
  int     sc_fail_order;
  int     sc_fail_extra;
  int     sc_fail_idle;
  real    sc_last_egress_latency;
  int     sc_gt_row;
  int     sc_gt_col;
  int     sc_general_row;
  int     sc_general_col;

  // Lower bound, place of the emitted rows and catch-up
  real    sc_min_margin_lower;
  int     sc_lower_row;
  int     sc_lower_col;
  int     sc_checked_lower;
  real    sc_early_min;
  real    sc_early_max;
  int     sc_early_row;
  int     sc_early_col;
  real    sc_early_t;
  int     sc_checked_early;
  real    sc_first_early_min;
  int     sc_first_early_row;
  int     sc_first_early_col;
  real    sc_first_early_t;
  int     sc_checked_first_early;
  real    sc_min_margin_catchup;
  int     sc_catchup_row;
  int     sc_catchup_col;
  int     sc_checked_catchup;
  int     sc_caught_rows;
  int     sc_fail_lower;
  int     sc_fail_early;
  int     sc_fail_catchup;

  // Whole run
  int     errors;
  int     sc_errors;
  int     scenarios_run;
  int     pixels_measured;
  real    run_worst;
  string  run_worst_where;

  // The first ten errors of each scenario are printed
  task automatic fail(input string message);
    errors++;
    sc_errors++;
    if (sc_errors <= 10) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  function automatic logic [47:0] beat_data(input int f, input int r, input int c);
    logic [11:0] p0;
    logic [11:0] p1;
    logic [11:0] p2;
    logic [11:0] p3;
    p0 = 12'(c);
    p1 = 12'(r);
    p2 = 12'(f & 2047);
    p3 = 12'((c * 7 + r * 131 + f * 17 + 5) & 2047);
    return {p3, p2, p1, p0};
  endfunction

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------
  task automatic send(input logic [47:0] data, input logic [1:0] user, input logic last,
                      output longint taken_ps);
    @(negedge rx_clk);
    in_tvalid = 1'b1;
    in_tdata  = data;
    in_tuser  = user;
    in_tlast  = last;
    @(posedge rx_clk);
    taken_ps = now_ps();
  endtask

  task automatic idle(input int cycles, output longint last_ps);
    last_ps = now_ps();
    repeat (cycles) begin
      @(negedge rx_clk);
      in_tvalid = 1'b0;
      in_tdata  = '0;
      in_tuser  = 2'd0;
      in_tlast  = 1'b0;
      @(posedge rx_clk);
      last_ps = now_ps();
    end
  endtask

  // The scenario's first rising edge is placed so that the edge that takes
  // beat 0 of row 0, LEAD_EDGES edges later, lies offset_ps after a pix_clk
  // rising edge
  localparam int LEAD_EDGES = 11;

  task automatic align_rx(input longint offset_ps, input longint period_ps);
    longint t;
    t = now_ps() + 2 * rx_ps + 2 * pix_ps + LEAD_EDGES * period_ps;
    align_anchor_ps = pix_edge_at_or_after(t) + offset_ps - LEAD_EDGES * period_ps;
    align_rx_ps = period_ps;
    align_request = 1'b1;
    @(aligned);
  endtask

  task automatic send_config(input int height);
    longint t;
    logic [47:0] first;
    logic [47:0] second;
    first  = {12'(height), 12'd4095, 12'd4095, 12'd4095};
    second = {36'd0, 2'd0, 5'd16, 5'd2};
    send(first, 2'b10, 1'b0, t);
    send(second, 2'b10, 1'b1, t);
  endtask

  // Row r of frame f goes into the bench's row index, which counts on over
  // the rows of a next frame
  task automatic send_row(input int f, input int r, input int index, input int beats, input logic start);
    longint t;
    longint previous;
    real    spacing;
    for (int c = 0; c < beats; c++) begin
      if (index < MAX_ROWS && stop_before[index][c] > 0) idle(stop_before[index][c], t);
      send(beat_data(f, r, c), {1'b0, start && c == 0}, c == COLS - 1, t);
      if (index < MAX_ROWS) begin
        ingress_ps[index][c] = t;
        sent[index][c] = 1'b1;
        if (c > 0 && !hide_stops) begin
          spacing = real'(t - previous) / real'(pix_ps);
          if (spacing > row_spacing[index]) row_spacing[index] = spacing;
        end
      end
      if (c == 0 && index <= MAX_ROWS) begin
        first_ps[index] = t;
        first_sent[index] = 1'b1;
      end
      previous = t;
      last_beat_ps = t;
    end
  endtask

  // Stops of the scenario, row:beat:cycles separated by commas
  task automatic read_stops(input string text, output logic ok);
    string part;
    int    start;
    int    row;
    int    beat;
    int    cycles;
    ok = 1'b1;
    for (int r = 0; r < MAX_ROWS; r++) begin
      stop_cycles[r] = 0;
      for (int c = 0; c < COLS; c++) stop_before[r][c] = 0;
    end
    if (text == "" || text == "-") return;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        part = text.substr(start, i - 1);
        start = i + 1;
        if ($sscanf(part, "%d:%d:%d", row, beat, cycles) != 3 || row < 0 || row >= sc_rows || beat < 1
            || beat >= COLS || cycles < 1) begin
          ok = 1'b0;
          return;
        end
        stop_before[row][beat] += cycles;
        stop_cycles[row] += cycles;
      end
    end
    for (int r = 0; r < MAX_ROWS; r++)
      if (stop_cycles[r] > sc_blank) ok = 1'b0;
  endtask

  // Beats that rx_rst_n loses, after section 7 of the specification: a beat
  // is written into the crossing FIFO one rx_clk period after it is taken,
  // crosses to the first pix_clk edge after the write (one period later for
  // a write on an edge), passes the two stages of the Gray pointer
  // synchronizer and the pointer compare, and is taken from the FIFO output
  // register in the cycle that starts at the fourth edge. The frame ends in
  // the first cycle in which the synchronized ready flag of the write side is
  // low, and no beat is taken from then on. The flag is taken to pass a
  // two-stage synchronizer, so that it is low from the second pix_clk edge
  // after rx_rst_n falls. The frame ends on the last row whose beats were all
  // taken before, and the first beat lost forms the pixel that can take the
  // cycle of the emission after rx_rst_n.
  task automatic find_lost_beats();
    longint ready_low;
    longint taken;
    ready_low = sampling_edge(reset_fall_ps) + 1;
    complete_rows = sc_rows;
    lost_row = -1;
    lost_col = -1;
    for (int r = 0; r <= sc_rows && lost_row < 0; r++) begin
      for (int c = 0; c < COLS && lost_row < 0; c++) begin
        if (sent[r][c]) begin
          taken = sampling_edge(ingress_ps[r][c] + sc_rx_ps) + 3;
          if (taken >= ready_low) begin
            lost_row = r;
            lost_col = c;
          end
        end
      end
    end
    if (lost_row >= 0 && lost_row < sc_rows) complete_rows = lost_row;
  endtask

  task automatic run_scenario();
    longint t;
    longint reference;
    longint deadline;

    for (int r = 0; r < MAX_ROWS; r++) begin
      for (int c = 0; c < COLS; c++) begin
        sent[r][c] = 1'b0;
        seen[r][c] = 0;
        excess_of[r][c] = -1.0e9;
        ingress_ps[r][c] = 0;
      end
      row_worst[r] = -1.0e9;
      row_worst_col[r] = -1;
      row_spacing[r] = 0.0;
    end
    for (int r = 0; r <= MAX_ROWS; r++) begin
      first_sent[r] = 1'b0;
      first_ps[r] = 0;
    end
    reset_fall_ps = -1;
    end_beat_ps = -1;
    sc_errors = 0;
    got_beats = 0;
    complete_rows = sc_rows;
    lost_row = -1;
    lost_col = -1;
    expected_beats = (complete_rows + extra_rows) * COLS;
    sc_worst = -1.0e9;
    sc_worst_row = -1;
    sc_worst_col = -1;
    sc_worst_latency = 0.0;
    sc_worst_t = 0.0;
    sc_worst_s = 0.0;
    sc_worst_sp = -1.0e9;
    sc_worst_gt = -1.0e9;
    sc_worst_gt_s = 0.0;
    sc_min_margin_gt = 1.0e9;
    sc_worst_sp_row = -1;
    sc_worst_sp_col = -1;
    sc_min_margin_general = 1.0e9;
    sc_min_margin_first_beats = 1.0e9;
    sc_first_beats_row = -1;
    sc_first_beats_col = -1;
    sc_min_margin_32 = 1.0e9;
    sc_checked_32 = 0;
    sc_fail_bound = 0;
    sc_fail_data = 0;
    sc_fail_order = 0;
    sc_fail_extra = 0;
    sc_fail_idle = 0;
    sc_gt_row = -1;
    sc_gt_col = -1;
    sc_general_row = -1;
    sc_general_col = -1;
    sc_min_margin_lower = 1.0e9;
    sc_lower_row = -1;
    sc_lower_col = -1;
    sc_checked_lower = 0;
    sc_early_min = 1.0e9;
    sc_early_max = -1.0e9;
    sc_early_row = -1;
    sc_early_col = -1;
    sc_early_t = 0.0;
    sc_checked_early = 0;
    sc_first_early_min = 1.0e9;
    sc_first_early_row = -1;
    sc_first_early_col = -1;
    sc_first_early_t = 0.0;
    sc_checked_first_early = 0;
    sc_min_margin_catchup = 1.0e9;
    sc_catchup_row = -1;
    sc_catchup_col = -1;
    sc_checked_catchup = 0;
    sc_caught_rows = 0;
    sc_fail_lower = 0;
    sc_fail_early = 0;
    sc_fail_catchup = 0;
    sc_at_height = (sc_mode == "height" || sc_mode == "stall" || sc_mode == "catchup");
    if (sc_mode == "catchup") begin
      complete_rows = 2 * sc_rows;
      expected_beats = (complete_rows + extra_rows) * COLS;
    end

    // rx_clk period and phase of this scenario, then its configuration
    align_rx(sc_offset_ps, sc_rx_ps);
    idle(4, t);
    send_config(sc_height);
    idle(4, t);
    monitoring = 1'b1;

    // Complete rows. A stop takes its cycles from the row blanking that
    // follows, so the rows keep one line interval.
    for (int r = 0; r < sc_rows; r++) begin
      if (r > 0) idle(sc_blank - stop_cycles[r - 1], t);
      send_row(sc_frame, r, r, COLS, r == 0);
    end

    if (sc_mode == "height" || sc_mode == "stall") begin
      idle(1, t);
    end
    else if (sc_mode == "catchup") begin
      // Next frame, counted on from row index H
      idle(sc_gap, t);
      for (int r = 0; r < sc_rows; r++) begin
        if (r > 0) idle(sc_cut, t);
        send_row(sc_frame + 1, r, sc_rows + r, COLS, r == 0);
      end
      idle(1, t);
    end
    else if (sc_mode == "reset" || sc_mode == "stop") begin
      idle(sc_blank, t);
      reference = t;
      if (sc_cut > 0) begin
        send_row(sc_frame, sc_rows, sc_rows, sc_cut, 1'b0);
        reference = last_beat_ps;
      end
      else begin
        last_beat_ps = reference;
      end
      reset_fall_ps = reference + sc_reset_ps;
      find_lost_beats();
      expected_beats = (complete_rows + extra_rows) * COLS;
      fork
        begin
          #(real'(reset_fall_ps - now_ps()) / 1000.0);
          rx_rst_n = 1'b0;
          repeat (8) @(posedge rx_clk);
          @(negedge rx_clk);
          rx_rst_n = 1'b1;
        end
        begin
          // reset: the rest of the row keeps coming and meets the reset, so
          // none of it is taken. stop: the input stops after beat C-1.
          if (sc_mode == "reset") begin
            for (int c = sc_cut; c < COLS; c++) send(beat_data(sc_frame, sc_rows, c), 2'b00, c == COLS - 1, t);
          end
          idle(1, t);
        end
      join
      idle(8, t);
    end
    else begin
      // Start of frame at beat 0, then row 0 of the new frame alone
      idle(sc_blank + sc_gap, t);
      send(beat_data(sc_frame + 1, 0, 0), 2'b01, 1'b0, t);
      end_beat_ps = t;
      first_ps[sc_rows] = t;
      first_sent[sc_rows] = 1'b1;
      for (int c = 1; c < COLS; c++) send(beat_data(sc_frame + 1, 0, c), 2'b00, c == COLS - 1, t);
      idle(1, t);
    end

    // Every output beat of the frame, then a quiet time for extra beats
    deadline = now_ps() + 40000 * pix_ps;
    while (got_beats < expected_beats && now_ps() < deadline) @(posedge pix_clk);
    repeat (quiet_cycles) @(posedge pix_clk);
    monitoring = 1'b0;
    report_scenario();
  endtask

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------
  logic        sample_valid;
  logic [47:0] sample_data;
  logic [4:0]  sample_user;
  logic        sample_last;

  // Outputs are sampled in mid-cycle and taken by the receiver at the next
  // rising edge
  always @(negedge pix_clk) begin
    sample_valid = out_tvalid;
    sample_data  = out_tdata;
    sample_user  = out_tuser;
    sample_last  = out_tlast;
  end

  always @(posedge pix_clk) begin
    if (pix_rst_n === 1'b1 && clocks_ready === 1'b1) begin
      if (sample_valid === 1'b1) take_beat(now_ps());
      else if (sample_valid === 1'b0) begin
        if (sample_data !== '0 || sample_user !== '0 || sample_last !== 1'b0) begin
          sc_fail_idle++;
          fail("outputs not 0 while out_tvalid is low");
        end
      end
      else if (monitoring) begin
        sc_fail_idle++;
        fail("out_tvalid unknown");
      end
    end
    sample_valid = 1'bx;
  end

  // First row index of the frame that holds row index r
  function automatic int frame_base(input int r);
    return (sc_mode == "catchup" && r >= sc_rows) ? sc_rows : 0;
  endfunction

  // T for a pixel of row r: the longest interval between the first beats of
  // rows r to r+4, and of the last rows of the frame, or the shortest for
  // the lower bound. A frame that ends at its height has no first beat after
  // its last row, and the next frame's row 0 must not count as one.
  function automatic real line_interval_of(input int r, input logic shortest);
    real best;
    real value;
    int  base;
    int  top;
    best = -1.0;
    base = frame_base(r);
    top = sc_at_height ? base + sc_rows - 1 : sc_rows;
    for (int k = base; k < top; k++) begin
      if (first_sent[k] && first_sent[k + 1] && ((k >= r && k + 1 <= r + 4) || k >= sc_rows - 2 + base)) begin
        value = real'(first_ps[k + 1] - first_ps[k]) / real'(pix_ps);
        if (best < 0.0 || (shortest ? value < best : value > best)) best = value;
      end
    end
    return best;
  endfunction

  function automatic real line_interval(input int r);
    return line_interval_of(r, 1'b0);
  endfunction

  // S for a pixel of row r and column c, over the rows concerned: its own
  // row and the row r+4 that forms it, or for an emitted row every later
  // row of its frame. When the input stopped more than one rx_clk period
  // before rx_rst_n fell, the pixels formed by beats that were never sent
  // (and the rows emitted at once after the cut) take that gap as S.
  function automatic real beat_spacing(input int r, input int c);
    real spacing;
    real gap;
    int  last;
    spacing = real'(sc_rx_ps) / real'(pix_ps);
    last = frame_base(r) + sc_rows - 1;
    if (r + 4 <= last) begin
      if (row_spacing[r] > spacing) spacing = row_spacing[r];
      if (row_spacing[r + 4] > spacing) spacing = row_spacing[r + 4];
    end
    else begin
      for (int k = r; k <= last; k++)
        if (row_spacing[k] > spacing) spacing = row_spacing[k];
    end
    if (sc_mode != "sof" && reset_fall_ps >= 0 && (r + 4 > sc_rows || (r + 4 == sc_rows && c + 2 >= sc_cut))) begin
      gap = real'(reset_fall_ps - last_beat_ps) / real'(pix_ps);
      if (gap > spacing) spacing = gap;
    end
    return spacing;
  endfunction

  // Pace of the frame that starts at row index base, from its last two
  // measured line intervals as section 4.2 of the specification takes it
  function automatic longint frame_pace(input int base);
    longint measured_1;
    longint measured_2;
    int     last;
    last = base + sc_rows - 1;
    measured_1 = sampling_edge(first_ps[last - 1] + sc_rx_ps) - sampling_edge(first_ps[last - 2] + sc_rx_ps);
    measured_2 = sampling_edge(first_ps[last] + sc_rx_ps) - sampling_edge(first_ps[last - 1] + sc_rx_ps);
    if (measured_1 != measured_2) return (measured_1 < measured_2) ? measured_1 : measured_2;
    return measured_1 - 1;
  endfunction

  task automatic take_beat(input longint egress_ps);
    int  k;
    int  exp_row;
    int  exp_col;
    int  r;
    int  c;
    int  f;
    int  data_row;
    logic next;
    logic own;
    logic [47:0] expected;
    real latency;
    real t_line;
    real p;
    real s;
    real excess;
    real bound;
    real margin;
    real t_column;

    if (!monitoring) begin
      sc_fail_extra++;
      fail($sformatf("egress beat %h %h %b outside a scenario", sample_user, sample_data, sample_last));
      return;
    end
    k = got_beats;
    got_beats++;
    c = int'(sample_data[11:0]);
    r = int'(sample_data[23:12]);
    f = int'(sample_data[35:24]);
    if (k >= expected_beats) begin
      sc_fail_extra++;
      fail($sformatf("scenario %0d: extra egress beat %0d, frame %0d row %0d col %0d", sc_index, k, f, r, c));
      return;
    end
    // Rows of a next frame count on from row index H
    data_row = r;
    next = (sc_mode == "catchup" && f == ((sc_frame + 1) & 2047));
    own = (f == (sc_frame & 2047)) || next;
    if (next) r = r + sc_rows;
    exp_row = k / COLS;
    exp_col = k % COLS;
    if (!own || r != exp_row || c != exp_col) begin
      sc_fail_order++;
      fail($sformatf("scenario %0d: egress beat %0d is frame %0d row %0d col %0d, expected row %0d col %0d",
                     sc_index, k, f, data_row, c, exp_row, exp_col));
    end
    if (r >= complete_rows || c >= COLS || !own) begin
      sc_fail_order++;
      fail($sformatf("scenario %0d: egress beat of frame %0d row %0d col %0d is no output of the frame",
                     sc_index, f, r, c));
      return;
    end
    seen[r][c]++;
    if (seen[r][c] > 1) begin
      sc_fail_order++;
      fail($sformatf("scenario %0d: row %0d col %0d leaves %0d times", sc_index, r, c, seen[r][c]));
      return;
    end
    expected = beat_data(next ? sc_frame + 1 : sc_frame, data_row, c);
    if (sample_data !== expected || sample_user !== {4'd0, data_row == 0 && c == 0}
        || sample_last !== (c == COLS - 1)) begin
      sc_fail_data++;
      fail($sformatf("scenario %0d: row %0d col %0d: got %h %b %b, expected %h %b %b", sc_index, r, c,
                     sample_data, sample_user, sample_last, expected, {4'd0, data_row == 0 && c == 0},
                     c == COLS - 1));
    end
    if (!sent[r][c]) begin
      sc_fail_order++;
      fail($sformatf("scenario %0d: row %0d col %0d leaves before its ingress beat", sc_index, r, c));
      return;
    end

    egress_at[r][c] = egress_ps;
    latency = real'(egress_ps - ingress_ps[r][c]) / real'(pix_ps);
    t_line = line_interval(r);
    if (t_line < 0.0) begin
      sc_fail_order++;
      fail($sformatf("scenario %0d: no line interval for row %0d", sc_index, r));
      return;
    end
    p = real'(sc_rx_ps) / real'(pix_ps);
    s = beat_spacing(r, c);
    excess = latency - 4.0 * t_line;
    pixels_measured++;

    // Where row r+4 of the pixel's frame sent the pixel's column, its four
    // line intervals run to that beat, so that every stop ahead of it counts
    t_column = t_line;
    if (r + 4 <= frame_base(r) + sc_rows - 1 && sent[r + 4][c])
      t_column = real'(ingress_ps[r + 4][c] - ingress_ps[r][c]) / (4.0 * real'(pix_ps));
    // The same bound with T from the rows' first beats, reported only
    margin = 4.0 * t_line + 26.0 + p + 2.0 * s - latency;
    if (margin < sc_min_margin_first_beats) begin
      sc_min_margin_first_beats = margin;
      sc_first_beats_row = r;
      sc_first_beats_col = c;
    end

    bound = 4.0 * t_column + 26.0 + p + 2.0 * s - bound_adjust;
    margin = bound - latency;
    if (margin < sc_min_margin_general) begin
      sc_min_margin_general = margin;
      sc_general_row = r;
      sc_general_col = c;
    end
    if (s > p + TOLERANCE) begin
      if (margin < sc_min_margin_gt) begin
        sc_min_margin_gt = margin;
        sc_gt_row = r;
        sc_gt_col = c;
      end
      if (excess > sc_worst_gt) begin
        sc_worst_gt = excess;
        sc_worst_gt_s = s;
      end
    end
    if (margin < -TOLERANCE) begin
      sc_fail_bound++;
      fail($sformatf("scenario %0d %s: row %0d col %0d: latency %0.4f above 4T + 26 + P + 2S = %0.4f (T %0.4f, P %0.4f, S %0.4f, adjust %0.3f)",
                     sc_index, sc_name, r, c, latency, bound, t_column, p, s, bound_adjust));
    end
    if (sc_rx_ps <= 10000 && s <= p + TOLERANCE) begin
      sc_checked_32++;
      bound = 4.0 * t_line + 32.0 - bound_adjust - adjust_32;
      margin = bound - latency;
      if (margin < sc_min_margin_32) sc_min_margin_32 = margin;
      if (margin < -TOLERANCE) begin
        sc_fail_bound++;
        fail($sformatf("scenario %0d %s: row %0d col %0d: latency %0.4f above 4T + 32 = %0.4f (T %0.4f, excess %0.4f, adjust %0.3f)",
                       sc_index, sc_name, r, c, latency, bound, t_line, excess, bound_adjust + adjust_32));
      end
    end

    if (trace_scenario == sc_index && r == trace_row && c >= trace_from && c <= trace_to)
      $display("TRACE %0d %s row %0d col %0d ingress_ps %0d egress_ps %0d latency %0.4f T %0.4f S %0.4f excess %0.4f",
               sc_index, sc_name, r, c, ingress_ps[r][c], egress_ps, latency, t_line, s, excess);

    if (s <= p + TOLERANCE && excess > sc_worst_sp) begin
      sc_worst_sp = excess;
      sc_worst_sp_row = r;
      sc_worst_sp_col = c;
    end
    excess_of[r][c] = excess;
    if (excess > row_worst[r]) begin
      row_worst[r] = excess;
      row_worst_col[r] = c;
    end
    if (excess > sc_worst) begin
      sc_worst = excess;
      sc_worst_row = r;
      sc_worst_col = c;
      sc_worst_latency = latency;
      sc_worst_t = t_line;
      sc_worst_s = s;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Frames that end at their height
  // ---------------------------------------------------------------------------
  // An emitted row H-4+j counts as caught up when row j of the next frame
  // reaches pix_clk less than two cycles after the pace would read its
  // column 0, because the pace itself may be a cycle late.
  task automatic find_caught_rows();
    longint last_edge;
    longint pace;
    sc_caught_rows = 0;
    for (int j = 0; j < 4; j++) row_caught[j] = 1'b0;
    if (sc_mode != "catchup") return;
    last_edge = sampling_edge(first_ps[sc_rows - 1] + sc_rx_ps);
    pace = frame_pace(0);
    for (int j = 0; j < 4; j++) begin
      if (first_sent[sc_rows + j]
          && sampling_edge(first_ps[sc_rows + j] + sc_rx_ps) < last_edge + (j + 1) * pace + 2) begin
        row_caught[j] = 1'b1;
        sc_caught_rows += 1 << j;
      end
    end
  endtask

  // Lower bound 3T + 992 with the shortest interval that the latency spans,
  // the emitted rows against the place that the line interval gives them
  // (no more than 8 cycles early), and the rows that a next frame catches
  // up against the arrival of its row j: beat c of row H-4+j leaves within
  // the capture, a crossing and the fixed stages of beat c+2 of row j, as
  // if row j were its row r+4.
  task automatic check_frame_rules();
    int     base;
    int     local_row;
    int     j;
    int     ahead;
    logic   caught;
    longint last_first;
    real    crossing;
    real    p;
    real    latency;
    real    t_max;
    real    t_min;
    real    bound;
    real    margin;
    real    place;
    real    error;
    real    limit;

    find_caught_rows();
    if (!sc_at_height) return;
    p = real'(sc_rx_ps) / real'(pix_ps);
    for (int r = 0; r < complete_rows; r++) begin
      base = frame_base(r);
      local_row = r - base;
      j = local_row - (sc_rows - 4);
      caught = base == 0 && j >= 0 && row_caught[j];
      last_first = first_ps[base + sc_rows - 1];
      crossing = crossing_phase(last_first + sc_rx_ps);
      t_max = line_interval_of(r, 1'b0);
      t_min = line_interval_of(r, 1'b1);
      for (int c = 0; c < COLS; c++) begin
        if (seen[r][c] != 1 || !sent[r][c]) continue;
        latency = real'(egress_at[r][c] - ingress_ps[r][c]) / real'(pix_ps);

        if (!caught || catchup_lower) begin
          sc_checked_lower++;
          bound = 3.0 * t_min + LOWER_OFFSET;
          margin = latency - bound;
          if (margin < sc_min_margin_lower) begin
            sc_min_margin_lower = margin;
            sc_lower_row = r;
            sc_lower_col = c;
          end
          if (margin < -TOLERANCE) begin
            sc_fail_lower++;
            fail($sformatf("scenario %0d %s: row %0d col %0d: latency %0.4f below 4T - (T - 1024) - 32 = %0.4f (T %0.4f)",
                           sc_index, sc_name, r, c, latency, bound, t_min));
          end
        end

        if (j >= 0 && !caught) begin
          sc_checked_early++;
          place = p + crossing + FIXED_STAGES + EMIT_AHEAD + real'(c) + real'(j + 1) * t_max;
          error = real'(egress_at[r][c] - last_first) / real'(pix_ps) - place;
          if (error < sc_early_min) begin
            sc_early_min = error;
            sc_early_row = r;
            sc_early_col = c;
            sc_early_t = t_max;
          end
          if (error > sc_early_max) sc_early_max = error;

          // Rows of a first frame that the next frame follows during the emission
          if (sc_mode == "catchup" && base == 0) begin
            sc_checked_first_early++;
            if (error < sc_first_early_min) begin
              sc_first_early_min = error;
              sc_first_early_row = r;
              sc_first_early_col = c;
              sc_first_early_t = t_max;
            end
          end
          if (error < -early_limit - TOLERANCE) begin
            sc_fail_early++;
            fail($sformatf("scenario %0d %s: emitted row %0d col %0d leaves %0.4f cycles before its place, more than %0.3f",
                           sc_index, sc_name, r, c, -error, early_limit));
          end
        end

        if (sc_mode == "catchup" && base == 0 && j >= 0 && first_sent[sc_rows + j]) begin
          sc_checked_catchup++;
          ahead = (c + 2 < COLS) ? c + 2 : COLS - 1;
          limit = p + 1.0 + FIXED_STAGES + real'((c + 2 < COLS) ? 0 : c - (COLS - 3)) - catchup_adjust;
          margin = limit - real'(egress_at[r][c] - ingress_ps[sc_rows + j][ahead]) / real'(pix_ps);
          if (margin < sc_min_margin_catchup) begin
            sc_min_margin_catchup = margin;
            sc_catchup_row = r;
            sc_catchup_col = c;
          end
          if (margin < -TOLERANCE) begin
            sc_fail_catchup++;
            fail($sformatf("scenario %0d %s: emitted row %0d col %0d leaves %0.4f cycles after row %0d of the next frame allows (adjust %0.3f)",
                           sc_index, sc_name, r, c, -margin, j, catchup_adjust));
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scenario report
  // ---------------------------------------------------------------------------
  task automatic report_scenario();
    int  missing;
    int  fr;
    int  fc;
    real phase_forming;
    real phase_end;
    real phase_last;
    real phase_lost;
    int  lost_pixel_row;
    int  lost_pixel_col;
    real lost_pixel_excess;
    longint measured_1;
    longint measured_2;
    longint measured_end;
    longint pace;
    string where;

    missing = 0;
    for (int r = 0; r < complete_rows + extra_rows; r++)
      for (int c = 0; c < COLS; c++)
        if (seen[r][c] == 0) missing++;
    if (missing > 0)
      fail($sformatf("scenario %0d %s: %0d of %0d output beats never left", sc_index, sc_name, missing,
                     expected_beats));
    check_frame_rules();

    // Crossing phase of the beat that forms the worst pixel, where it was
    // sent, and of the beat that ended the frame
    // Output beat c of row r is formed by beat c+2 of row r+4, and its beats
    // 1,022 and 1,023 by beats 0 and 1 of row r+5
    phase_forming = -1.0;
    fr = sc_worst_row + 4;
    fc = sc_worst_col + 2;
    if (fc >= COLS) begin
      fr++;
      fc -= COLS;
    end
    if (sc_worst_row >= 0 && fr < MAX_ROWS && fc < COLS && sent[fr][fc])
      phase_forming = crossing_phase(ingress_ps[fr][fc] + sc_rx_ps);

    // The pixel that the first lost beat forms
    phase_lost = -1.0;
    lost_pixel_row = -1;
    lost_pixel_col = -1;
    lost_pixel_excess = -1.0e9;
    if (lost_row >= 0) begin
      phase_lost = crossing_phase(ingress_ps[lost_row][lost_col] + sc_rx_ps);
      lost_pixel_row = lost_row - 4;
      lost_pixel_col = lost_col - 2;
      if (lost_pixel_col < 0) begin
        lost_pixel_row--;
        lost_pixel_col += COLS;
      end
      if (lost_pixel_row >= 0 && lost_pixel_row < complete_rows) lost_pixel_excess = excess_of[lost_pixel_row][lost_pixel_col];
    end
    phase_end = -1.0;
    if (end_beat_ps >= 0) phase_end = crossing_phase(end_beat_ps + sc_rx_ps);
    phase_last = crossing_phase(first_ps[sc_rows - 1] + sc_rx_ps);

    // Measured line intervals of section 4.2, between the pix_clk edges that
    // sample the first beats of rows H-3, H-2 and H-1 and the beat that ends
    // the frame, and the pace Tp that they give
    measured_1 = sampling_edge(first_ps[sc_rows - 2] + sc_rx_ps) - sampling_edge(first_ps[sc_rows - 3] + sc_rx_ps);
    measured_2 = sampling_edge(first_ps[sc_rows - 1] + sc_rx_ps) - sampling_edge(first_ps[sc_rows - 2] + sc_rx_ps);
    measured_end = -1;
    if (first_sent[sc_rows])
      measured_end = sampling_edge(first_ps[sc_rows] + sc_rx_ps) - sampling_edge(first_ps[sc_rows - 1] + sc_rx_ps);
    pace = (measured_1 != measured_2) ? ((measured_1 < measured_2) ? measured_1 : measured_2) : measured_1 - 1;

    for (int r = 0; r < complete_rows; r++)
      $display("ROW %0d %s row %0d worst_excess %0.5f col %0d", sc_index, sc_name, r, row_worst[r],
               row_worst_col[r]);
    $display("SCENARIO %0d %s mode %s rx_ps %0d offset_ps %0d blank %0d rows %0d cut %0d reset_ps %0d gap %0d height %0d complete %0d first_lost %0d,%0d phase_lost %0.5f lost_pixel %0d,%0d lost_pixel_excess %0.5f beats %0d expected %0d missing %0d worst_excess %0.5f row %0d col %0d latency %0.5f T %0.5f S %0.5f worst_excess_sp %0.5f sp_row %0d sp_col %0d worst_excess_stopped %0.5f stopped_s %0.5f margin_stopped %0.5f phase_forming %0.5f phase_end %0.5f phase_last_row %0.5f intervals %0d,%0d,%0d pace %0d first_row_phase_ps %0d reset_after_pix_edge_ps %0d margin_general %0.5f margin_32 %0.5f checked_32 %0d fail_bound %0d fail_data %0d fail_order %0d fail_extra %0d fail_idle %0d gt_row %0d gt_col %0d general_row %0d general_col %0d margin_lower %0.5f lower_row %0d lower_col %0d checked_lower %0d early_min %0.5f early_max %0.5f early_row %0d early_col %0d checked_early %0d margin_catchup %0.5f catchup_row %0d catchup_col %0d checked_catchup %0d caught_rows %0d early_t %0.5f first_early_min %0.5f first_early_row %0d first_early_col %0d first_early_t %0.5f checked_first_early %0d fail_lower %0d fail_early %0d fail_catchup %0d margin_first_beats %0.5f first_beats_row %0d first_beats_col %0d",
             sc_index, sc_name, sc_mode, sc_rx_ps, sc_offset_ps, sc_blank, sc_rows, sc_cut, sc_reset_ps, sc_gap,
             sc_height, complete_rows, lost_row, lost_col, phase_lost, lost_pixel_row, lost_pixel_col,
             lost_pixel_excess, got_beats, expected_beats, missing, sc_worst, sc_worst_row, sc_worst_col,
             sc_worst_latency, sc_worst_t, sc_worst_s, sc_worst_sp, sc_worst_sp_row, sc_worst_sp_col,
             sc_worst_gt, sc_worst_gt_s, sc_min_margin_gt,
             phase_forming, phase_end, phase_last, measured_1, measured_2, measured_end, pace,
             first_sent[0] ? after_pix_edge(first_ps[0]) : -1,
             reset_fall_ps >= 0 ? after_pix_edge(reset_fall_ps) : -1,
             sc_min_margin_general, sc_checked_32 > 0 ? sc_min_margin_32 : 0.0, sc_checked_32,
             sc_fail_bound, sc_fail_data, sc_fail_order, sc_fail_extra, sc_fail_idle, sc_gt_row, sc_gt_col,
             sc_general_row, sc_general_col,
             sc_checked_lower > 0 ? sc_min_margin_lower : 0.0, sc_lower_row, sc_lower_col, sc_checked_lower,
             sc_checked_early > 0 ? sc_early_min : 0.0, sc_checked_early > 0 ? sc_early_max : 0.0, sc_early_row,
             sc_early_col, sc_checked_early, sc_checked_catchup > 0 ? sc_min_margin_catchup : 0.0, sc_catchup_row,
             sc_catchup_col, sc_checked_catchup, sc_caught_rows, sc_early_t,
             sc_checked_first_early > 0 ? sc_first_early_min : 0.0, sc_first_early_row, sc_first_early_col,
             sc_first_early_t, sc_checked_first_early, sc_fail_lower, sc_fail_early, sc_fail_catchup,
             sc_min_margin_first_beats, sc_first_beats_row, sc_first_beats_col);
    if (scenarios_run == 0 || sc_worst > run_worst) begin
      run_worst = sc_worst;
      run_worst_where = $sformatf("scenario %0d %s row %0d col %0d", sc_index, sc_name, sc_worst_row, sc_worst_col);
    end
    scenarios_run++;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin : main
    string  file_name;
    string  trace_text;
    string  line;
    int     fd;
    int     fields;
    int     expected_scenarios;
    longint t;
    logic   at_height;
    logic   stops_ok;

    errors = 0;
    scenarios_run = 0;
    pixels_measured = 0;
    run_worst = 0.0;
    run_worst_where = "none";
    monitoring = 1'b0;
    align_request = 1'b0;
    clocks_ready = 1'b0;
    in_tvalid = 1'b0;
    in_tdata = '0;
    in_tuser = 2'd0;
    in_tlast = 1'b0;
    pix_rst_n = 1'b0;
    rx_rst_n = 1'b0;

    if (!$value$plusargs("pix_ps=%d", pix_ps)) pix_ps = 7843;
    pix_high_ps = (pix_ps + 1) / 2;
    pix_first_ps = pix_ps - pix_high_ps;
    rx_ps = 10000;
    rx_high_ps = 5000;
    if (!$value$plusargs("bound_adjust=%f", bound_adjust)) bound_adjust = 0.0;
    if (!$value$plusargs("adjust_32=%f", adjust_32)) adjust_32 = 0.0;
    if (!$value$plusargs("quiet_cycles=%d", quiet_cycles)) quiet_cycles = 3000;
    if (!$value$plusargs("extra_rows=%d", extra_rows)) extra_rows = 0;
    if (!$value$plusargs("early_limit=%f", early_limit)) early_limit = 8.0;
    if (!$value$plusargs("catchup_adjust=%f", catchup_adjust)) catchup_adjust = 0.0;
    catchup_lower = $test$plusargs("catchup_lower");
    hide_stops = $test$plusargs("hide_stops");
    // +trace=SCENARIO,ROW,FROM,TO prints the latency of every pixel of a row's columns
    trace_scenario = -1;
    if ($value$plusargs("trace=%s", trace_text))
      if ($sscanf(trace_text, "%d,%d,%d,%d", trace_scenario, trace_row, trace_from, trace_to) != 4)
        trace_scenario = -1;
    if (!$value$plusargs("expect_scenarios=%d", expected_scenarios)) expected_scenarios = -1;
    if (!$value$plusargs("scenarios=%s", file_name)) begin
      $display("LATWORST VERDICT FAIL no +scenarios given");
      $fatal(1, "no +scenarios given");
    end
    fd = $fopen(file_name, "r");
    if (fd == 0) begin
      $display("LATWORST VERDICT FAIL cannot open %s", file_name);
      $fatal(1, "cannot open scenarios");
    end
    $display("INFO pix_clk %0d ps, scenarios from %s, bounds lowered by %0.3f cycles, 4T + 32 by %0.3f more",
             pix_ps, file_name, bound_adjust, adjust_32);
    $display("INFO early limit %0.3f cycles, catch-up limit lowered by %0.3f cycles%s%s",
             early_limit, catchup_adjust, catchup_lower ? ", caught-up rows held to the lower bound" : "",
             hide_stops ? ", S taken without the stops" : "");
    clocks_ready = 1'b1;

    // Both resets, released away from the clock edges
    repeat (10) @(posedge rx_clk);
    #2.1;
    pix_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    idle(20, t);

    sc_index = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") continue;
      sc_stops = "-";
      fields = $sscanf(line, "%s %s %d %d %d %d %d %d %d %d %s", sc_name, sc_mode, sc_rx_ps, sc_offset_ps,
                       sc_blank, sc_rows, sc_cut, sc_reset_ps, sc_gap, sc_height, sc_stops);
      if (fields != 10 && !(fields == 11 && sc_mode == "stall")) begin
        fail($sformatf("scenario line with %0d fields: %s", fields, line));
        break;
      end
      at_height = (sc_mode == "height" || sc_mode == "stall" || sc_mode == "catchup");
      if (sc_rows < 4 || sc_rows + 1 >= MAX_ROWS
          || (sc_mode != "reset" && sc_mode != "stop" && sc_mode != "sof" && !at_height)
          || (sc_mode == "reset" && (sc_reset_ps <= 0 || sc_reset_ps >= sc_rx_ps))
          || (sc_mode == "stop" && sc_reset_ps <= 0)
          || (sc_mode == "catchup" && (2 * sc_rows + 1 >= MAX_ROWS || sc_gap < 0))
          || sc_cut < 0 || sc_cut > COLS - 1 || sc_offset_ps < 0 || sc_offset_ps >= pix_ps
          || sc_rx_ps < pix_ps || (!at_height && sc_height <= sc_rows) || (at_height && sc_height != sc_rows)
          || sc_height > 4095) begin
        fail($sformatf("bad scenario: %s", line));
        break;
      end
      read_stops(sc_stops, stops_ok);
      if (!stops_ok) begin
        fail($sformatf("bad stops: %s", line));
        break;
      end
      sc_frame = 16 + 2 * sc_index;
      run_scenario();
      sc_index++;
    end
    $fclose(fd);

    if (expected_scenarios >= 0 && scenarios_run != expected_scenarios)
      fail($sformatf("%0d scenarios run, %0d expected", scenarios_run, expected_scenarios));
    if (scenarios_run == 0) fail("no scenario run");
    $display("LATWORST pixels %0d scenarios %0d worst_excess %0.4f at %s errors %0d", pixels_measured,
             scenarios_run, run_worst, run_worst_where, errors);
    if (errors == 0) begin
      $display("LATWORST VERDICT PASS");
      $finish;
    end
    else begin
      $display("LATWORST VERDICT FAIL %0d errors", errors);
      $fatal(1, "latency_worst_tb failed");
    end
  end

endmodule
