// ============================================================================
// hrc_linebuf.sv : eight line buffers in even and odd banks
// ============================================================================

module hrc_linebuf
  import hrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             test_mode,

  input  logic             store_valid,
  input  logic             store_write,
  input  logic [2:0]       store_line,
  input  logic [9:0]       store_col,
  input  logic [63:0]      store_word,
  input  logic             discard_valid,
  input  logic [2:0]       discard_line,

  input  logic             request_valid,
  input  logic             request_read,
  input  logic             request_newest,
  input  logic             request_mirror,
  input  logic [9:0]       request_col,
  input  logic [8:0][2:0]  request_lines,
  input  event_t           request_info,

  output logic             event_valid,
  output logic             event_read,
  output logic             event_mirror,
  output logic [8:0][63:0] event_rows,
  output event_t           event_info
);

  localparam logic [63:0] PIXEL_BITS = {4{16'h1fff}};
  localparam int          WAITING    = 2;

  // The write enables of each bank are decoded as a write is queued, which
  // leaves little logic between the queue and the macro pins.
  typedef struct packed {
    logic [2:0]       line;
    logic [LINES-1:0] even_lines;
    logic [LINES-1:0] odd_lines;
    logic             odd;
    logic [8:0]       address;
    logic [63:0]      word;
  } write_t;

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------
  // Every event reads all eight lines in the bank of its column, so a write
  // can only go to the other bank. A beat is queued in the cycle its own
  // event reads that column and written at the earliest in the next cycle,
  // which keeps it behind the last read of the old row. The macros are
  // written from the queue's registers alone, one write a cycle, the oldest
  // whose bank is free. Queued writes alternate between the banks, so at
  // most one waits for its bank and the queue holds two.
  write_t [WAITING-1:0] waiting;
  logic   [WAITING-1:0] waiting_valid;
  logic   [WAITING-1:0] waiting_kept;
  logic   [WAITING-1:0] waiting_free;
  logic   [WAITING-1:0] waiting_taken;
  write_t [WAITING:0]   queue;
  logic   [WAITING:0]   queue_valid;
  write_t [WAITING-1:0] waiting_next;
  logic   [WAITING-1:0] waiting_valid_next;
  write_t               arriving;
  logic                 queue_overflow;
  logic                 bank_read;
  write_t               write_entry;

  assign bank_read = request_valid & request_read;

  always_comb begin
    arriving.line    = store_line;
    arriving.odd     = store_col[0];
    arriving.address = store_col[9:1];
    arriving.word    = store_word;
    for (int line = 0; line < LINES; line++) begin
      arriving.even_lines[line] = (store_line == 3'(line)) & ~store_col[0];
      arriving.odd_lines[line]  = (store_line == 3'(line)) & store_col[0];
    end
  end

  // A row cut short drops its own queued writes, whose words no read needs.
  always_comb begin
    for (int slot = 0; slot < WAITING; slot++) begin
      waiting_kept[slot] = waiting_valid[slot] & ~(discard_valid & (waiting[slot].line == discard_line));
      waiting_free[slot] = waiting_kept[slot] & ~(bank_read & (waiting[slot].odd == request_col[0]));
    end
    waiting_taken[0] = waiting_free[0];
    waiting_taken[1] = waiting_free[1] & ~waiting_free[0];
    write_entry      = waiting_taken[0] ? waiting[0] : waiting[1];
  end

  always_comb begin
    int kept;
    for (int slot = 0; slot < WAITING; slot++) begin
      queue[slot]       = waiting[slot];
      queue_valid[slot] = waiting_kept[slot] & ~waiting_taken[slot];
    end
    queue[WAITING]       = arriving;
    queue_valid[WAITING] = store_valid & store_write;

    kept               = 0;
    waiting_next       = waiting;
    waiting_valid_next = '0;
    queue_overflow     = 1'b0;
    for (int slot = 0; slot <= WAITING; slot++) begin
      if (queue_valid[slot]) begin
        if (kept < WAITING) begin
          waiting_next[kept]       = queue[slot];
          waiting_valid_next[kept] = 1'b1;
        end
        else begin
          queue_overflow = 1'b1;
        end
        kept++;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      waiting_valid <= '0;
    else
      waiting_valid <= waiting_valid_next;
  end

  // The queue's words and the input row load in few cycles, and while the
  // stream is idle in none, so each group has a clock gate on its loads.
  logic waiting_load;
  logic waiting_clk;

  assign waiting_load = |waiting_valid_next;

  hrc_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (waiting_load),
    .test_enable (test_mode),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    for (int slot = 0; slot < WAITING; slot++) begin
      if (waiting_valid_next[slot])
        waiting[slot] <= waiting_next[slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank access
  // ---------------------------------------------------------------------------
  logic [LINES-1:0]       write_even;
  logic [LINES-1:0]       write_odd;
  logic                   read_even;
  logic                   read_odd;
  logic [LINES-1:0][63:0] even_data;
  logic [LINES-1:0][63:0] odd_data;

  assign read_even = bank_read & ~request_col[0];
  assign read_odd  = bank_read & request_col[0];

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      write_even[line] = (waiting_taken[0] & waiting[0].even_lines[line])
                       | (waiting_taken[1] & waiting[1].even_lines[line]);
      write_odd[line]  = (waiting_taken[0] & waiting[0].odd_lines[line])
                       | (waiting_taken[1] & waiting[1].odd_lines[line]);
    end
  end

  for (genvar line = 0; line < LINES; line++) begin : g_line
    hrc_sram_512x64 u_bank_even (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (write_even[line] | read_even),
      .write       (write_even[line]),
      .address     (write_even[line] ? write_entry.address : request_col[9:1]),
      .write_data  (write_entry.word),
      .read_data   (even_data[line])
    );

    hrc_sram_512x64 u_bank_odd (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (write_odd[line] | read_odd),
      .write       (write_odd[line]),
      .address     (write_odd[line] ? write_entry.address : request_col[9:1]),
      .write_data  (write_entry.word),
      .read_data   (odd_data[line])
    );
  end

  // ---------------------------------------------------------------------------
  // Row order
  // ---------------------------------------------------------------------------
  // Unmirrored window rows read consecutive lines from row r-4, so the rows
  // are gathered with one rotation of the eight lines. A mirrored row then
  // copies the rotated row of the same line, which always has the same
  // parity and lies within the few positions that a mirror can reach. Row
  // r+4 is the input beat while its row is received.
  logic [2:0]      request_rotation;
  logic [8:0][2:0] request_source;

  assign request_rotation = request_lines[4] - 3'd4;

  always_comb begin
    for (int window_row = 0; window_row < WINDOW_ROWS; window_row++)
      request_source[window_row] = request_lines[window_row] - request_rotation;
  end

  function automatic logic source_allowed(input int window_row, input logic [2:0] source);
    case (window_row)
      0, 8:    return source inside {3'd0, 3'd2, 3'd4, 3'd6};
      1, 7:    return source inside {3'd1, 3'd3, 3'd5, 3'd7};
      2, 6:    return source inside {3'd2, 3'd4, 3'd6};
      3, 5:    return source inside {3'd3, 3'd5};
      default: return source == 3'd4;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Event pipeline
  // ---------------------------------------------------------------------------
  logic [1:0]            stage_valid;
  logic [1:0]            stage_read;
  logic [1:0]            stage_newest;
  logic [1:0]            stage_mirror;
  logic [1:0]            stage_odd;
  logic [1:0][2:0]       stage_rotation;
  logic [1:0][8:0][2:0]  stage_source;
  event_t [1:0]          stage_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid    <= '0;
      stage_read     <= '0;
      stage_newest   <= '0;
      stage_mirror   <= '0;
      stage_odd      <= '0;
      stage_rotation <= '0;
      stage_source   <= '0;
      stage_info     <= '0;
    end
    else begin
      stage_valid <= {stage_valid[0], request_valid};
      stage_read  <= {stage_read[0], request_valid & request_read};
      if (request_valid) begin
        stage_newest[0]   <= request_newest;
        stage_mirror[0]   <= request_mirror;
        stage_odd[0]      <= request_col[0];
        stage_rotation[0] <= request_rotation;
        stage_source[0]   <= request_source;
        stage_info[0]     <= request_info;
      end
      if (stage_valid[0]) begin
        stage_newest[1]   <= stage_newest[0];
        stage_mirror[1]   <= stage_mirror[0];
        stage_odd[1]      <= stage_odd[0];
        stage_rotation[1] <= stage_rotation[0];
        stage_source[1]   <= stage_source[0];
        stage_info[1]     <= stage_info[0];
      end
    end
  end

  // Input row, held until the line-buffer rows of its event are captured
  logic [1:0][63:0] newest_word;
  logic             newest_load;
  logic             newest_clk;

  assign newest_load = (request_valid & request_newest) | (stage_valid[0] & stage_newest[0]);

  hrc_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (newest_load),
    .test_enable (test_mode),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    if (request_valid && request_newest)
      newest_word[0] <= store_word & PIXEL_BITS;
    if (stage_valid[0] && stage_newest[0])
      newest_word[1] <= newest_word[0];
  end

  // ---------------------------------------------------------------------------
  // Row select from the capture registers
  // ---------------------------------------------------------------------------
  logic [LINES-1:0][63:0] bank_data;
  logic [LINES-1:0][63:0] rotate_one;
  logic [LINES-1:0][63:0] rotate_two;
  logic [LINES-1:0][63:0] rotated;

  always_comb begin
    for (int line = 0; line < LINES; line++)
      bank_data[line] = stage_odd[1] ? odd_data[line] : even_data[line];

    for (int line = 0; line < LINES; line++)
      rotate_one[line] = stage_rotation[1][0] ? bank_data[(line + 1) % LINES] : bank_data[line];

    for (int line = 0; line < LINES; line++)
      rotate_two[line] = stage_rotation[1][1] ? rotate_one[(line + 2) % LINES] : rotate_one[line];

    for (int line = 0; line < LINES; line++)
      rotated[line] = stage_rotation[1][2] ? rotate_two[(line + 4) % LINES] : rotate_two[line];
  end

  // Mirrored rows. Bits 15:13 of each pixel are written as zero and are not
  // carried, which leaves their capture registers unloaded.
  logic [8:0][63:0] selected_rows;

  always_comb begin
    for (int window_row = 0; window_row < WINDOW_ROWS; window_row++) begin
      selected_rows[window_row] = rotated[window_row % LINES] & PIXEL_BITS;
      for (int source = 0; source < LINES; source++) begin
        if (source_allowed(window_row, 3'(source)) && stage_source[1][window_row] == 3'(source))
          selected_rows[window_row] = rotated[source] & PIXEL_BITS;
      end
    end
    if (stage_newest[1])
      selected_rows[8] = newest_word[1];
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // The selected rows are registered here, because the bank select, rotation
  // and mirror copy together with the window's own entry logic missed the
  // period by about 1 ns on the wires from the macro stacks to the band.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid  <= 1'b0;
      event_read   <= 1'b0;
      event_mirror <= 1'b0;
      event_info   <= '0;
    end
    else begin
      event_valid <= stage_valid[1];
      event_read  <= stage_read[1];
      if (stage_valid[1]) begin
        event_mirror <= stage_mirror[1];
        event_info   <= stage_info[1];
      end
    end
  end

  logic rows_clk;

  hrc_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    event_rows <= selected_rows;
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
      assert ((write_even & {LINES{read_even}}) == '0);
      assert ((write_odd & {LINES{read_odd}}) == '0);
      assert ($countones({write_even, write_odd}) <= 1);
      assert (!queue_overflow);
      if (request_valid && request_read) begin
        for (int window_row = 0; window_row < WINDOW_ROWS; window_row++) begin
          if (window_row < 8 || !request_newest)
            assert (source_allowed(window_row, request_source[window_row]));
        end
      end
    end
  end

endmodule
