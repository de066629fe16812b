// =============================================================================
// hrc_tb_driver.sv : ingress beat player with blanking and resets
// =============================================================================

`timescale 1ns/1ps

module hrc_tb_driver (
  input  logic        rx_clk,
  output logic        rx_rst_n,
  output logic        pix_rst_n,
  output logic [47:0] in_tdata,
  output logic        in_tvalid,
  output logic [1:0]  in_tuser,
  output logic        in_tlast,
  output logic        rx_align,
  output int          rx_align_ps,
  output logic        init_done,
  output logic        done,
  output longint      planned_cycles,
  output int          beats_sent,
  output int          errors
);

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  localparam int MAX_BEATS   = 1 << 17;
  localparam int MAX_ENTRIES = 4096;

  localparam logic [3:0] OP_HEADER  = 4'h1;
  localparam logic [3:0] OP_GAP     = 4'h2;
  localparam logic [3:0] OP_RESET   = 4'h3;
  localparam logic [3:0] OP_NOBLANK = 4'h4;
  localparam logic [3:0] OP_END     = 4'hF;

  logic [51:0] beats    [MAX_BEATS];
  logic [63:0] schedule [MAX_ENTRIES];

  string       test_name;
  int          row_blank;
  int          frame_blank;
  int          sweep_steps;
  real         pix_period_ns;
  int          frames_aligned;
  int          beat_count;
  int          entry_count;
  logic [31:0] sum;

  // ---------------------------------------------------------------------------
  // Bus helpers
  // ---------------------------------------------------------------------------
  logic [63:0] junk;
  logic        release_rx;
  logic        release_pix;

  function automatic logic [31:0] fold(input logic [63:0] word);
    return word[31:0] ^ word[63:32];
  endfunction

  function automatic logic is_start(input logic [51:0] word);
    return word[49:48] == 2'b01;
  endfunction

  function automatic logic is_row_end(input logic [51:0] word);
    return word[50] && !word[49];
  endfunction

  // Inputs and resets change this long after the rx_clk edge, clear of sampling
  localparam real DRIVE_DELAY_NS = 1.0;

  // One rx_clk cycle: a beat, or junk with in_tvalid low
  task automatic cycle(input logic valid, input logic [51:0] word,
                       input logic assert_rx, input logic assert_pix);
    @(posedge rx_clk);
    #(DRIVE_DELAY_NS);
    rx_align = 1'b0;
    if (release_rx) rx_rst_n = 1'b1;
    if (release_pix) pix_rst_n = 1'b1;
    release_rx  = 1'b0;
    release_pix = 1'b0;
    if (assert_rx) rx_rst_n = 1'b0;
    if (assert_pix) pix_rst_n = 1'b0;

    junk = {junk[62:0], junk[63] ^ junk[62] ^ junk[60] ^ junk[59]};
    in_tvalid = valid;
    if (valid) begin
      in_tdata = word[47:0];
      in_tuser = word[49:48];
      in_tlast = word[50];
    end else begin
      in_tdata = junk[47:0];
      in_tuser = junk[49:48];
      in_tlast = junk[50];
    end
  endtask

  task automatic idle_cycles(input int count);
    for (int n = 0; n < count; n++) cycle(1'b0, '0, 1'b0, 1'b0);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR driver: %s", message);
  endtask

  // The rx_clk edge before a start of frame is placed a set time after a pix_clk
  // edge, stepping through one pix_clk period in sweep_steps frames. The offsets
  // sit half a step clear of the pix_clk edge itself.
  task automatic request_alignment();
    int step;
    step = frames_aligned % sweep_steps;
    rx_align_ps = $rtoi(pix_period_ns * 1000.0 * real'(2 * step + 1) / real'(2 * sweep_steps) + 0.5);
    rx_align = 1'b1;
    frames_aligned++;
  endtask

  // ---------------------------------------------------------------------------
  // Loading
  // ---------------------------------------------------------------------------
  task automatic load();
    string folder;
    logic [63:0] header;
    int rows;
    int starts;
    longint gaps;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test given");
      return;
    end
    if (!$value$plusargs("row_blank=%d", row_blank)) row_blank = 0;
    if (!$value$plusargs("frame_blank=%d", frame_blank)) frame_blank = 0;
    if (!$value$plusargs("rx_sweep=%d", sweep_steps)) sweep_steps = 0;
    if (!$value$plusargs("period_ns=%f", pix_period_ns)) pix_period_ns = 0.0;
    if (sweep_steps < 0 || sweep_steps > 0 && pix_period_ns <= 0.0) begin
      fail("+rx_sweep needs a positive step count and +period_ns");
      return;
    end

    // The final revision's expectations lie in a folder of their own
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/";
    folder = {folder, test_name};
    $readmemh({folder, "/sched.hex"}, schedule);
    header = schedule[0];
    if (header[63:60] !== OP_HEADER) begin
      fail({"no readable ", folder, "/sched.hex"});
      return;
    end
    beat_count = int'(header[55:32]);
    if (beat_count <= 0 || beat_count > MAX_BEATS) begin
      fail($sformatf("beat count %0d out of range", beat_count));
      return;
    end

    entry_count = 0;
    for (int n = 1; n < MAX_ENTRIES; n++) begin
      if (schedule[n][63:60] === OP_END) break;
      if (n == MAX_ENTRIES - 1) fail("sched.hex has no end record");
      entry_count++;
    end

    $readmemh({folder, "/in.hex"}, beats, 0, beat_count - 1);
    sum = '0;
    rows = 0;
    starts = 0;
    for (int n = 0; n < beat_count; n++) begin
      sum = sum * 32'd31 + fold({12'd0, beats[n]});
      if (is_row_end(beats[n])) rows++;
      if (is_start(beats[n])) starts++;
    end
    if (sum !== header[31:0]) fail({folder, "/in.hex does not match its checksum"});

    gaps = 0;
    for (int n = 1; n <= entry_count; n++) begin
      if (schedule[n][63:60] == OP_GAP) gaps += longint'(schedule[n][31:0]);
    end
    planned_cycles = longint'(beat_count) + gaps + longint'(rows) * row_blank
                   + longint'(starts) * frame_blank;
  endtask

  // ---------------------------------------------------------------------------
  // Playback
  // ---------------------------------------------------------------------------
  initial begin : playback
    int index;
    int entry;
    int idle;
    int pending_row_blank;
    int reset_left;
    logic immediate;
    logic skip_blank;
    logic [1:0] reset_domain;
    logic [63:0] item;

    init_done      = 1'b0;
    done           = 1'b0;
    rx_align       = 1'b0;
    rx_align_ps    = 0;
    frames_aligned = 0;
    rx_rst_n       = 1'b0;
    pix_rst_n      = 1'b0;
    in_tdata       = '0;
    in_tvalid      = 1'b0;
    in_tuser       = '0;
    in_tlast       = 1'b0;
    planned_cycles = 0;
    beats_sent     = 0;
    errors         = 0;
    junk           = 64'h9E37_79B9_7F4A_7C15;
    release_rx     = 1'b0;
    release_pix    = 1'b0;
    beat_count     = 0;
    entry_count    = 0;

    load();

    // Power-on reset of both domains
    idle_cycles(8);
    release_rx  = 1'b1;
    release_pix = 1'b1;
    idle_cycles(16);
    init_done = 1'b1;

    index = 0;
    entry = 1;
    pending_row_blank = 0;
    immediate = 1'b0;
    reset_left = 0;
    reset_domain = 2'd0;
    while (errors == 0 && index < beat_count) begin
      idle = 0;
      skip_blank = 1'b0;
      reset_left = 0;
      while (entry <= entry_count && int'(schedule[entry][55:32]) == index) begin
        item = schedule[entry];
        case (item[63:60])
          OP_GAP:     idle += int'(item[31:0]);
          OP_NOBLANK: skip_blank = 1'b1;
          OP_RESET: begin
            reset_left = int'(item[31:0]);
            reset_domain = item[57:56];
          end
          default: fail($sformatf("unknown schedule record %h", item));
        endcase
        entry++;
      end

      if (immediate) begin
        idle = 0;
      end else if (!skip_blank) begin
        idle += pending_row_blank;
        if (is_start(beats[index])) idle += frame_blank;
      end
      idle_cycles(idle);

      // Beats driven while a reset is asserted, then one in the first cycle after it
      if (reset_left > 0) begin
        for (int n = 0; n < reset_left; n++) begin
          cycle(1'b1, beats[index], n == 0 && reset_domain == 2'd1,
                n == 0 && reset_domain == 2'd2);
          index++;
          beats_sent++;
        end
        release_rx  = reset_domain == 2'd1;
        release_pix = reset_domain == 2'd2;
        immediate = 1'b1;
        pending_row_blank = 0;
        continue;
      end

      if (sweep_steps > 0 && is_start(beats[index])) request_alignment();
      cycle(1'b1, beats[index], 1'b0, 1'b0);
      pending_row_blank = is_row_end(beats[index]) ? row_blank : 0;
      immediate = 1'b0;
      index++;
      beats_sent++;
    end

    // Quiet bus after the last beat
    @(posedge rx_clk);
    #(DRIVE_DELAY_NS);
    if (release_rx) rx_rst_n = 1'b1;
    if (release_pix) pix_rst_n = 1'b1;
    release_rx  = 1'b0;
    release_pix = 1'b0;
    in_tvalid = 1'b0;
    in_tdata  = '0;
    in_tuser  = '0;
    in_tlast  = 1'b0;
    @(posedge rx_clk);
    done = 1'b1;
  end

endmodule
