// ============================================================================
// hrc_window.sv : window taps, logarithm and quad records
// ============================================================================

module hrc_window
  import hrc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_enable,
  input  logic                                         test_mode,
  input  logic                                         event_valid,
  input  logic                                         event_read,
  input  logic                                         event_mirror,
  input  logic       [WINDOW_ROWS-1:0][63:0]           event_rows,
  input  event_t                                       event_info,
  output logic                                         section_clk,
  output logic                                         quad_valid,
  output candidate_t [GRID_ROWS-1:0][GRID_COLUMNS-1:0] quad_grid,
  output quad_t      [1:0]                             quad_center,
  output logic                                         center_valid,
  output beat_t                                        center_info,
  output quad_t      [1:0]                             center_quads,
  output pixel_t     [3:0]                             center_pixels
);

  // ---------------------------------------------------------------------------
  // Sizes and helpers
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       flag;
    logic [7:0] level;
  } log_pixel_t;

  typedef struct packed {
    logic [7:0] red;
    logic [7:0] green_a;
    logic [7:0] green_b;
    logic [7:0] blue;
    logic       cr;
    logic       cg;
    logic       cb;
  } quad_pixels_t;

  typedef struct packed {
    logic [7:0] color;
    logic [7:0] green;
    logic       clipped;
  } half_pixels_t;

  // The taps hold pixel columns 2 to 19 of the five held beats, because
  // columns 0 and 1 of the oldest beat belong to no searched quad.
  localparam int FIRST_COLUMN = 2;
  localparam int TAP_COLUMNS  = 4 * WINDOW_BEATS - FIRST_COLUMN;
  localparam int VIEW_COLUMNS = 16;
  localparam int PASS_ROWS    = WINDOW_ROWS - 1;
  localparam int WHOLE_ROWS   = 3;
  localparam int CENTER_ROW   = 4;
  localparam int NEWEST_ROW   = WINDOW_ROWS - 1;
  localparam int MIRROR_ROW   = WINDOW_ROWS - 3;

  // Grid rows of the two half quads
  localparam int LOWER_HALF = 0;
  localparam int UPPER_HALF = GRID_ROWS - 1;

  localparam int EDGE_LEFT_0  = 0;
  localparam int EDGE_LEFT_1  = 1;
  localparam int EDGE_RIGHT_0 = 2;
  localparam int EDGE_RIGHT_1 = 3;

  function automatic logic [7:0] log_level(input logic [11:0] value);
    logic [3:0]  exponent;
    logic [11:0] normal;
    exponent = 4'd0;
    for (int position = 1; position < 12; position++) begin
      if (value[position])
        exponent = 4'(position);
    end
    normal = value << (4'd11 - exponent);
    return {exponent, normal[10:7]};
  endfunction

  // Pixel column read in place of column when out_col needs the mirror
  function automatic int mirror_source(input int edge_case, input int column);
    case (edge_case)
      EDGE_LEFT_0:  return (column < 8)  ? 16 - column : column;
      EDGE_LEFT_1:  return (column < 4)  ? 8 - column  : column;
      EDGE_RIGHT_0: return (column > 15) ? 30 - column : column;
      default:      return (column > 11) ? 22 - column : column;
    endcase
  endfunction

  function automatic quad_pixels_t channels(input log_pixel_t [3:0] position, input logic [1:0] phase);
    log_pixel_t   first;
    log_pixel_t   second;
    log_pixel_t   green_a;
    log_pixel_t   green_b;
    quad_pixels_t quad;

    // Color diagonal, then R or B first on it
    if (phase[0] ^ phase[1]) begin
      first   = position[1];
      second  = position[2];
      green_a = position[0];
      green_b = position[3];
    end
    else begin
      first   = position[0];
      second  = position[3];
      green_a = position[1];
      green_b = position[2];
    end
    quad.red     = phase[1] ? second.level : first.level;
    quad.blue    = phase[1] ? first.level : second.level;
    quad.cr      = phase[1] ? second.flag : first.flag;
    quad.cb      = phase[1] ? first.flag : second.flag;
    quad.green_a = green_a.level;
    quad.green_b = green_b.level;
    quad.cg      = green_a.flag | green_b.flag;
    return quad;
  endfunction

  // One row of a quad: the color pixel sits on the color diagonal
  function automatic half_pixels_t half_channels(input log_pixel_t left, input log_pixel_t right,
                                                 input logic lower, input logic [1:0] phase);
    half_pixels_t half;
    logic         color_right;

    color_right  = phase[0] ^ phase[1] ^ lower;
    half.color   = color_right ? right.level : left.level;
    half.green   = color_right ? left.level : right.level;
    half.clipped = left.flag | right.flag;
    return half;
  endfunction

  function automatic logic [7:0] sat8(input logic signed [9:0] value);
    if (value > 10'sd127)
      return 8'h7f;
    if (value < -10'sd128)
      return 8'h80;
    return value[7:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Section clock gate
  // ---------------------------------------------------------------------------
  logic                    valid_taps;
  logic                    valid_quads;
  logic [SEARCH_LATENCY:1] valid_search;
  logic                    section_busy;

  assign section_busy = event_valid | valid_taps | valid_quads | (|valid_search);

  hrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (section_busy),
    .test_enable (test_enable),
    .gated_clk   (section_clk)
  );

  // ---------------------------------------------------------------------------
  // Window entry
  // ---------------------------------------------------------------------------
  log_pixel_t [WINDOW_ROWS-1:0][3:0]             entry;
  log_pixel_t [WINDOW_ROWS-1:0][TAP_COLUMNS-1:0] taps;
  log_pixel_t [WINDOW_ROWS-1:0][TAP_COLUMNS-1:0] taps_next;
  logic       [2:0][3:0][11:0]                   center_raw;
  logic       [2:0][3:0][11:0]                   center_raw_next;

  always_comb begin
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        entry[row][pixel].flag  = event_rows[row][16 * pixel + 12];
        entry[row][pixel].level = log_level(event_rows[row][16 * pixel +: 12]);
      end
    end
  end

  // A flush event shifts the taps but leaves the newest beat unloaded
  always_comb begin
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int column = 0; column < TAP_COLUMNS - 4; column++)
        taps_next[row][column] = taps[row][column + 4];
      for (int pixel = 0; pixel < 4; pixel++)
        taps_next[row][TAP_COLUMNS - 4 + pixel] = event_read ? entry[row][pixel] : taps[row][TAP_COLUMNS - 4 + pixel];
    end
    center_raw_next[0] = center_raw[1];
    center_raw_next[1] = center_raw[2];
    for (int pixel = 0; pixel < 4; pixel++)
      center_raw_next[2][pixel] = event_read ? event_rows[CENTER_ROW][16 * pixel +: 12] : center_raw[2][pixel];
  end

  // The flush that forms column 1023 leaves the taps as they are, because
  // the next row's column 0 may already be in place.
  logic taps_load;

  assign taps_load = event_valid & (event_read | (event_info.out_col != 10'd1023));

  always_ff @(posedge section_clk) begin
    if (taps_load) begin
      taps       <= taps_next;
      center_raw <= center_raw_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Row selection, horizontal mirror and color order
  // ---------------------------------------------------------------------------
  // These act on the taps as they are after the event, so that the quad
  // arithmetic has a cycle of its own. The even pass takes window rows 1 to
  // 8 and the odd pass rows 0 to 7, which are the rows 2q-3 to 2q+4 of
  // quad row q. A beat marked by event_mirror takes row r+2 for row r+4.
  logic       [3:0]                               edge_case;
  log_pixel_t [PASS_ROWS-1:0][TAP_COLUMNS-1:0]    pass_rows;
  log_pixel_t [PASS_ROWS-1:0][VIEW_COLUMNS-1:0]   view;
  quad_pixels_t [WHOLE_ROWS-1:0][GRID_COLUMNS-1:0] quad_pixels_next;
  half_pixels_t [1:0][GRID_COLUMNS-1:0]            half_pixels_next;
  pixel_t     [3:0]                               center_next;

  assign edge_case[EDGE_LEFT_0]  = (event_info.out_col == 10'd0);
  assign edge_case[EDGE_LEFT_1]  = (event_info.out_col == 10'd1);
  assign edge_case[EDGE_RIGHT_0] = (event_info.out_col == 10'd1022);
  assign edge_case[EDGE_RIGHT_1] = (event_info.out_col == 10'd1023);

  always_comb begin
    for (int row = 0; row < PASS_ROWS - 1; row++)
      pass_rows[row] = event_info.out_odd ? taps_next[row] : taps_next[row + 1];
    if (event_info.out_odd)
      pass_rows[PASS_ROWS - 1] = taps_next[PASS_ROWS - 1];
    else if (event_mirror)
      pass_rows[PASS_ROWS - 1] = taps_next[MIRROR_ROW];
    else
      pass_rows[PASS_ROWS - 1] = taps_next[NEWEST_ROW];
  end

  always_comb begin
    for (int row = 0; row < PASS_ROWS; row++) begin
      for (int column = FIRST_COLUMN; column < FIRST_COLUMN + VIEW_COLUMNS; column++) begin
        view[row][column - FIRST_COLUMN] = pass_rows[row][column - FIRST_COLUMN];
        if (edge_case[EDGE_LEFT_0])
          view[row][column - FIRST_COLUMN] = pass_rows[row][mirror_source(EDGE_LEFT_0, column) - FIRST_COLUMN];
        if (edge_case[EDGE_LEFT_1])
          view[row][column - FIRST_COLUMN] = pass_rows[row][mirror_source(EDGE_LEFT_1, column) - FIRST_COLUMN];
        if (edge_case[EDGE_RIGHT_0])
          view[row][column - FIRST_COLUMN] = pass_rows[row][mirror_source(EDGE_RIGHT_0, column) - FIRST_COLUMN];
        if (edge_case[EDGE_RIGHT_1])
          view[row][column - FIRST_COLUMN] = pass_rows[row][mirror_source(EDGE_RIGHT_1, column) - FIRST_COLUMN];
      end
    end
  end

  always_comb begin
    log_pixel_t [3:0] position;
    for (int quad_row = 0; quad_row < WHOLE_ROWS; quad_row++) begin
      for (int quad_column = 0; quad_column < GRID_COLUMNS; quad_column++) begin
        position[0] = view[2 * quad_row + 1][2 * quad_column];
        position[1] = view[2 * quad_row + 1][2 * quad_column + 1];
        position[2] = view[2 * quad_row + 2][2 * quad_column];
        position[3] = view[2 * quad_row + 2][2 * quad_column + 1];
        quad_pixels_next[quad_row][quad_column] = channels(position, event_info.phase);
      end
    end
    for (int quad_column = 0; quad_column < GRID_COLUMNS; quad_column++) begin
      half_pixels_next[0][quad_column] = half_channels(view[0][2 * quad_column], view[0][2 * quad_column + 1],
                                                       1'b1, event_info.phase);
      half_pixels_next[1][quad_column] = half_channels(view[PASS_ROWS - 1][2 * quad_column],
                                                       view[PASS_ROWS - 1][2 * quad_column + 1],
                                                       1'b0, event_info.phase);
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      center_next[pixel].flag  = taps_next[CENTER_ROW][8 + pixel - FIRST_COLUMN].flag;
      center_next[pixel].value = center_raw_next[0][pixel];
    end
  end

  quad_pixels_t [WHOLE_ROWS-1:0][GRID_COLUMNS-1:0] quad_pixels;
  half_pixels_t [1:0][GRID_COLUMNS-1:0]            half_pixels;
  pixel_t       [3:0]                              pixels_taps;
  beat_t                                           info_taps;

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n)
      valid_taps <= 1'b0;
    else
      valid_taps <= event_valid & event_info.out_valid;
  end

  always_ff @(posedge section_clk) begin
    if (event_valid && event_info.out_valid) begin
      quad_pixels     <= quad_pixels_next;
      half_pixels     <= half_pixels_next;
      pixels_taps     <= center_next;
      info_taps.sof   <= event_info.out_sof;
      info_taps.last  <= event_info.out_last;
      info_taps.odd   <= event_info.out_odd;
      info_taps.top   <= event_info.out_top;
      info_taps.col   <= event_info.out_col;
      info_taps.phase <= event_info.phase;
      info_taps.decay <= event_info.decay;
      info_taps.desat <= event_info.desat;
    end
  end

  // ---------------------------------------------------------------------------
  // Quad records
  // ---------------------------------------------------------------------------
  quad_t      [WHOLE_ROWS-1:0][GRID_COLUMNS-1:0] records;
  candidate_t [GRID_ROWS-1:0][GRID_COLUMNS-1:0]  candidates;

  always_comb begin
    quad_pixels_t       quad;
    half_pixels_t       half;
    logic [8:0]         green_sum;
    logic signed [10:0] red_twice;
    logic signed [10:0] blue_twice;
    logic               red_half;
    logic [7:0]         ratio;
    int                 grid_row;
    for (int quad_row = 0; quad_row < WHOLE_ROWS; quad_row++) begin
      for (int quad_column = 0; quad_column < GRID_COLUMNS; quad_column++) begin
        quad      = quad_pixels[quad_row][quad_column];
        green_sum = {1'b0, quad.green_a} + {1'b0, quad.green_b};

        // Own ratios are taken as (2L + 1 - G1 - G2) >> 1, which equals
        // L - ((G1 + G2) >> 1) and keeps the G mean out of the adder chain.
        red_twice  = $signed({2'b00, quad.red, 1'b1}) - $signed({3'b000, quad.green_a}) - $signed({3'b000, quad.green_b});
        blue_twice = $signed({2'b00, quad.blue, 1'b1}) - $signed({3'b000, quad.green_a}) - $signed({3'b000, quad.green_b});

        records[quad_row][quad_column].lr = quad.red;
        records[quad_row][quad_column].lg = green_sum[8:1];
        records[quad_row][quad_column].lb = quad.blue;
        records[quad_row][quad_column].cr = quad.cr;
        records[quad_row][quad_column].cg = quad.cg;
        records[quad_row][quad_column].cb = quad.cb;
        records[quad_row][quad_column].rg = sat8(red_twice[10:1]);
        records[quad_row][quad_column].bg = sat8(blue_twice[10:1]);

        candidates[quad_row + 1][quad_column].has_rg = ~(quad.cr | quad.cg | quad.cb);
        candidates[quad_row + 1][quad_column].has_bg = ~(quad.cr | quad.cg | quad.cb);
        candidates[quad_row + 1][quad_column].rg     = records[quad_row][quad_column].rg;
        candidates[quad_row + 1][quad_column].bg     = records[quad_row][quad_column].bg;
      end
    end

    // A half quad gives rg when its color pixel is R, which is the upper row
    // for phases 0 and 1 and the lower row for phases 2 and 3
    for (int side = 0; side < 2; side++) begin
      grid_row = (side == 0) ? LOWER_HALF : UPPER_HALF;
      red_half = (side == 1) ^ info_taps.phase[1];
      for (int quad_column = 0; quad_column < GRID_COLUMNS; quad_column++) begin
        half  = half_pixels[side][quad_column];
        ratio = sat8($signed({2'b00, half.color}) - $signed({2'b00, half.green}));
        candidates[grid_row][quad_column].has_rg = ~half.clipped & red_half;
        candidates[grid_row][quad_column].has_bg = ~half.clipped & ~red_half;
        candidates[grid_row][quad_column].rg     = red_half ? ratio : 8'd0;
        candidates[grid_row][quad_column].bg     = red_half ? 8'd0 : ratio;
      end
    end
  end

  pixel_t [3:0] pixels_quads;
  beat_t        info_quads;

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n)
      valid_quads <= 1'b0;
    else
      valid_quads <= valid_taps;
  end

  always_ff @(posedge section_clk) begin
    if (valid_taps) begin
      for (int quad = 0; quad < 2; quad++)
        quad_center[quad] <= records[GRID_CENTER_ROW - 1][GRID_CENTER_QUAD + quad];
      pixels_quads <= pixels_taps;
      info_quads   <= info_taps;
    end
  end

  assign quad_valid = valid_quads;

  // ---------------------------------------------------------------------------
  // Candidate grid
  // ---------------------------------------------------------------------------
  // Only the search reads the grid, and only for a quad with a clip flag,
  // so the grid loads only for a beat in which either quad has one. The
  // own ratios of both quads travel in quad_center.
  logic grid_load;
  logic grid_clk;

  always_comb begin
    grid_load = 1'b0;
    for (int quad = 0; quad < 2; quad++) begin
      grid_load = grid_load | records[GRID_CENTER_ROW - 1][GRID_CENTER_QUAD + quad].cr
                            | records[GRID_CENTER_ROW - 1][GRID_CENTER_QUAD + quad].cg
                            | records[GRID_CENTER_ROW - 1][GRID_CENTER_QUAD + quad].cb;
    end
    grid_load = grid_load & valid_taps;
  end

  hrc_clock_gate u_grid_gate (
    .clk         (section_clk),
    .enable      (grid_load),
    .test_enable (test_mode),
    .gated_clk   (grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    quad_grid <= candidates;
  end

  // ---------------------------------------------------------------------------
  // Center beat alongside the search
  // ---------------------------------------------------------------------------
  beat_t           info_search   [SEARCH_LATENCY:1];
  quad_t  [1:0]    quads_search  [SEARCH_LATENCY:1];
  pixel_t [3:0]    pixels_search [SEARCH_LATENCY:1];

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n)
      valid_search <= '0;
    else
      valid_search <= {valid_search[SEARCH_LATENCY-1:1], valid_quads};
  end

  always_ff @(posedge section_clk) begin
    if (valid_quads) begin
      info_search[1]   <= info_quads;
      quads_search[1]  <= quad_center;
      pixels_search[1] <= pixels_quads;
    end
    for (int stage = 2; stage <= SEARCH_LATENCY; stage++) begin
      if (valid_search[stage - 1]) begin
        info_search[stage]   <= info_search[stage - 1];
        quads_search[stage]  <= quads_search[stage - 1];
        pixels_search[stage] <= pixels_search[stage - 1];
      end
    end
  end

  assign center_valid  = valid_search[SEARCH_LATENCY];
  assign center_info   = info_search[SEARCH_LATENCY];
  assign center_quads  = quads_search[SEARCH_LATENCY];
  assign center_pixels = pixels_search[SEARCH_LATENCY];

endmodule
