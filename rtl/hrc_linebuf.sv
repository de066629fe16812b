// ============================================================================
// hrc_linebuf.sv : eight line buffers in even and odd banks
// ============================================================================

module hrc_linebuf
  import hrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             store_valid,
  input  logic [2:0]       store_line,
  input  logic [9:0]       store_col,
  input  logic [63:0]      store_word,

  input  logic             request_valid,
  input  logic             request_read,
  input  logic [9:0]       request_col,
  input  logic [6:0][2:0]  request_lines,
  input  event_t           request_info,

  output logic             event_valid,
  output logic             event_read,
  output logic [6:0][63:0] event_rows,
  output event_t           event_info
);

  localparam logic [63:0] PIXEL_BITS = {4{16'h1fff}};

  logic [LINES-1:0]        line_read;
  logic [LINES-1:0]        write_even;
  logic [LINES-1:0]        write_odd;
  logic [LINES-1:0]        read_even;
  logic [LINES-1:0]        read_odd;
  logic [LINES-1:0][63:0]  even_data;
  logic [LINES-1:0][63:0]  odd_data;

  // ---------------------------------------------------------------------------
  // Bank access
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      line_read[line] = 1'b0;
      for (int window_row = 0; window_row < WINDOW_ROWS; window_row++) begin
        if (request_lines[window_row] == 3'(line))
          line_read[line] = 1'b1;
      end
      line_read[line]  = line_read[line] & request_valid & request_read;
      write_even[line] = store_valid & (store_line == 3'(line)) & ~store_col[0];
      write_odd[line]  = store_valid & (store_line == 3'(line)) & store_col[0];
      read_even[line]  = line_read[line] & ~request_col[0];
      read_odd[line]   = line_read[line] & request_col[0];
    end
  end

  for (genvar line = 0; line < LINES; line++) begin : g_line
    hrc_sram_512x64 u_bank_even (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (write_even[line] | read_even[line]),
      .write       (write_even[line]),
      .address     (write_even[line] ? store_col[9:1] : request_col[9:1]),
      .write_data  (store_word),
      .read_data   (even_data[line])
    );

    hrc_sram_512x64 u_bank_odd (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (write_odd[line] | read_odd[line]),
      .write       (write_odd[line]),
      .address     (write_odd[line] ? store_col[9:1] : request_col[9:1]),
      .write_data  (store_word),
      .read_data   (odd_data[line])
    );
  end

  // ---------------------------------------------------------------------------
  // Row order
  // ---------------------------------------------------------------------------
  // Unmirrored window rows read consecutive lines from the centre row, so the
  // rows are gathered with one rotation of the eight lines. A mirrored row
  // then copies the rotated row of the same line, which always has the same
  // parity and lies within the few positions that a mirror can reach.
  logic [2:0]             request_rotation;
  logic [6:0][2:0]        request_source;

  assign request_rotation = request_lines[3] - 3'd3;

  always_comb begin
    for (int window_row = 0; window_row < WINDOW_ROWS; window_row++)
      request_source[window_row] = request_lines[window_row] - request_rotation;
  end

  function automatic logic source_allowed(input int window_row, input logic [2:0] source);
    case (window_row)
      0:       return source inside {3'd0, 3'd2, 3'd4, 3'd6};
      1:       return source inside {3'd1, 3'd3, 3'd5};
      2:       return source inside {3'd2, 3'd4};
      4:       return source inside {3'd4, 3'd2};
      5:       return source inside {3'd5, 3'd3, 3'd1};
      6:       return source inside {3'd6, 3'd4, 3'd2, 3'd0};
      default: return source == 3'd3;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Event pipeline
  // ---------------------------------------------------------------------------
  logic [1:0]            stage_valid;
  logic [1:0]            stage_read;
  logic [1:0]            stage_odd;
  logic [1:0][2:0]       stage_rotation;
  logic [1:0][6:0][2:0]  stage_source;
  event_t [1:0]          stage_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid    <= '0;
      stage_read     <= '0;
      stage_odd      <= '0;
      stage_rotation <= '0;
      stage_source   <= '0;
      stage_info     <= '0;
    end
    else begin
      stage_valid <= {stage_valid[0], request_valid};
      stage_read  <= {stage_read[0], request_valid & request_read};
      if (request_valid) begin
        stage_odd[0]      <= request_col[0];
        stage_rotation[0] <= request_rotation;
        stage_source[0]   <= request_source;
        stage_info[0]     <= request_info;
      end
      if (stage_valid[0]) begin
        stage_odd[1]      <= stage_odd[0];
        stage_rotation[1] <= stage_rotation[0];
        stage_source[1]   <= stage_source[0];
        stage_info[1]     <= stage_info[0];
      end
    end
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
  logic [6:0][63:0] selected_rows;

  always_comb begin
    for (int window_row = 0; window_row < WINDOW_ROWS; window_row++) begin
      selected_rows[window_row] = rotated[window_row] & PIXEL_BITS;
      for (int source = 0; source < WINDOW_ROWS; source++) begin
        if (source_allowed(window_row, 3'(source)) && stage_source[1][window_row] == 3'(source))
          selected_rows[window_row] = rotated[source] & PIXEL_BITS;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // The selected rows are registered here, because the bank select, rotation
  // and mirror copy together with the window's own entry logic missed the
  // period by about 1 ns on the wires from the macro stacks to the band.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_read  <= 1'b0;
      event_info  <= '0;
    end
    else begin
      event_valid <= stage_valid[1];
      event_read  <= stage_read[1];
      if (stage_valid[1])
        event_info <= stage_info[1];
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
      assert (((write_even | write_odd) & line_read) == '0);
      assert ((write_even & read_even) == '0);
      assert ((write_odd & read_odd) == '0);
      if (request_valid && request_read) begin
        for (int window_row = 0; window_row < WINDOW_ROWS; window_row++)
          assert (source_allowed(window_row, request_source[window_row]));
      end
    end
  end

endmodule
