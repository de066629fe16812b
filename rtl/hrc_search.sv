// ============================================================================
// hrc_search.sv : nearest unclipped quad along one direction
// ============================================================================

module hrc_search
  import hrc_pkg::*;
#(
  parameter int DIRECTION = 0
)(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_mode,
  input  logic                                         in_valid,
  input  candidate_t [GRID_ROWS-1:0][GRID_COLUMNS-1:0] in_grid,
  input  quad_t      [1:0]                             in_center,
  output vote_t      [1:0]                             out_vote
);

  // ---------------------------------------------------------------------------
  // Candidate table
  // ---------------------------------------------------------------------------
  localparam int CANDIDATES = 3;

  // Offsets (dy, dx) in quads, in search order
  localparam int OFFSET_Y [MAX_DIRECTIONS][CANDIDATES] = '{
    '{ 0,  0,  0},    // E
    '{ 0,  0,  0},    // W
    '{-1, -1, -2},    // N
    '{ 1,  1,  2},    // S
    '{-1, -2, -2},    // NE
    '{ 1,  2,  2},    // SW
    '{-1, -2, -2},    // NW
    '{ 1,  2,  2},    // SE
    '{ 0, -1, -2},    // ENE
    '{ 0,  1,  2},    // WSW
    '{ 0, -1, -2},    // WNW
    '{ 0,  1,  2}     // ESE
  };

  localparam int OFFSET_X [MAX_DIRECTIONS][CANDIDATES] = '{
    '{ 1,  2,  3},    // E
    '{-1, -2, -3},    // W
    '{ 0, -1,  0},    // N
    '{ 0,  1,  0},    // S
    '{ 1,  2,  1},    // NE
    '{-1, -2, -1},    // SW
    '{-1, -2, -1},    // NW
    '{ 1,  2,  1},    // SE
    '{ 1,  2,  3},    // ENE
    '{-1, -2, -3},    // WSW
    '{-1, -2, -3},    // WNW
    '{ 1,  2,  3}     // ESE
  };

  function automatic int distance(input int index);
    int dy;
    int dx;
    dy = (OFFSET_Y[DIRECTION][index] < 0) ? -OFFSET_Y[DIRECTION][index] : OFFSET_Y[DIRECTION][index];
    dx = (OFFSET_X[DIRECTION][index] < 0) ? -OFFSET_X[DIRECTION][index] : OFFSET_X[DIRECTION][index];
    return (dy > dx) ? dy : dx;
  endfunction

  function automatic logic [7:0] magnitude(input logic [7:0] a, input logic [7:0] b);
    logic signed [8:0] forward;
    logic signed [8:0] backward;
    forward  = $signed({a[7], a}) - $signed({b[7], b});
    backward = $signed({b[7], b}) - $signed({a[7], a});
    return forward[8] ? backward[7:0] : forward[7:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Quads that need the search
  // ---------------------------------------------------------------------------
  // Only a quad with a clip flag takes its estimate from the votes. Both
  // stages of each quad therefore load only for such a quad, through clock
  // gates of their own.
  logic [1:0] search_quad;
  logic [1:0] valid_choice;

  always_comb begin
    for (int quad = 0; quad < 2; quad++)
      search_quad[quad] = in_valid & (in_center[quad].cr | in_center[quad].cg | in_center[quad].cb);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_choice <= 2'b00;
    else
      valid_choice <= search_quad;
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    logic choice_clk;
    logic vote_clk;

    hrc_clock_gate u_choice_gate (
      .clk         (clk),
      .enable      (search_quad[quad]),
      .test_enable (test_mode),
      .gated_clk   (choice_clk)
    );

    hrc_clock_gate u_vote_gate (
      .clk         (clk),
      .enable      (valid_choice[quad]),
      .test_enable (test_mode),
      .gated_clk   (vote_clk)
    );

    // -------------------------------------------------------------------------
    // First unclipped candidate
    // -------------------------------------------------------------------------
    // Base weights 28 - 6 * dist are even, so bit 0 is not stored
    logic       [4:0] base_next;
    candidate_t       chosen_next;
    logic       [7:0] rg_difference_next;
    logic       [7:0] bg_difference_next;
    logic       [4:1] base_choice;
    candidate_t       chosen;
    logic       [7:0] rg_difference;
    logic       [7:0] bg_difference;

    always_comb begin
      candidate_t candidate;
      logic       rg_known;
      logic       bg_known;
      chosen_next = '0;
      base_next   = 5'd0;

      // Scanned from the last, so the first unclipped candidate wins
      for (int index = CANDIDATES - 1; index >= 0; index--) begin
        candidate = in_grid[GRID_CENTER_ROW + OFFSET_Y[DIRECTION][index]][GRID_CENTER_QUAD + quad + OFFSET_X[DIRECTION][index]];
        if (candidate.has_rg | candidate.has_bg) begin
          chosen_next = candidate;
          base_next   = 5'(28 - 6 * distance(index));
        end
      end

      // Agreement terms only where both sides give the ratio
      rg_known = ~(in_center[quad].cr | in_center[quad].cg);
      bg_known = ~(in_center[quad].cb | in_center[quad].cg);
      rg_difference_next = (chosen_next.has_rg & rg_known) ? magnitude(chosen_next.rg, in_center[quad].rg) : 8'd0;
      bg_difference_next = (chosen_next.has_bg & bg_known) ? magnitude(chosen_next.bg, in_center[quad].bg) : 8'd0;
    end

    always_ff @(posedge choice_clk) begin
      base_choice   <= base_next[4:1];
      chosen        <= chosen_next;
      rg_difference <= rg_difference_next;
      bg_difference <= bg_difference_next;
    end

    // -------------------------------------------------------------------------
    // Agreement and weights
    // -------------------------------------------------------------------------
    vote_t vote_next;
    vote_t vote;

    always_comb begin
      logic [8:0]        agree;
      logic signed [9:0] difference;
      logic [4:0]        weight;
      agree      = {1'b0, rg_difference} + {1'b0, bg_difference};
      difference = $signed({5'b00000, base_choice, 1'b0}) - $signed({2'b00, agree[8:1]});
      weight     = difference[9] ? 5'd0 : difference[4:0];

      vote_next.weight_rg = chosen.has_rg ? weight : 5'd0;
      vote_next.weight_bg = chosen.has_bg ? weight : 5'd0;
      vote_next.rg        = chosen.rg;
      vote_next.bg        = chosen.bg;
    end

    always_ff @(posedge vote_clk) begin
      vote <= vote_next;
    end

    assign out_vote[quad] = vote;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The missing ratio of a half quad passes into the vote unmasked, so the
  // window must give it as 0. Only a beat with a clip flag is checked,
  // because the window loads the grid for no other beat.
  logic half_quads_legal;

  always_comb begin
    candidate_t candidate;
    half_quads_legal = 1'b1;
    for (int row = 0; row < GRID_ROWS; row += GRID_ROWS - 1) begin
      for (int column = 0; column < GRID_COLUMNS; column++) begin
        candidate        = in_grid[row][column];
        half_quads_legal = half_quads_legal & ~(candidate.has_rg & candidate.has_bg)
                                            & ~(candidate.has_rg & (candidate.bg != 8'd0))
                                            & ~(candidate.has_bg & (candidate.rg != 8'd0));
      end
    end
  end

  assert_half_quads: assert property (@(posedge clk) disable iff (!rst_n)
    (|search_quad) |-> half_quads_legal);

endmodule
