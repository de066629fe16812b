// ============================================================================
// hrc_search.sv : nearest unclipped quad along one direction
// ============================================================================

module hrc_search
  import hrc_pkg::*;
#(
  parameter int DIRECTION = 0
)(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  candidate_t [2:0][7:0] in_grid,
  input  quad_t      [1:0]      in_center,
  output vote_t      [1:0]      out_vote
);

  // ---------------------------------------------------------------------------
  // Candidate table
  // ---------------------------------------------------------------------------
  localparam int CANDIDATES  = 3;
  localparam int CENTER_QUAD = 3;

  // Offsets (dy, dx) in quads, in search order
  localparam int OFFSET_Y [MAX_DIRECTIONS][CANDIDATES] = '{
    '{ 0,  0,  0},    // E
    '{ 0,  0,  0},    // W
    '{-1, -1, -1},    // N
    '{ 1,  1,  1},    // S
    '{-1, -1, -1},    // NE
    '{ 1,  1,  1},    // SW
    '{-1, -1, -1},    // NW
    '{ 1,  1,  1},    // SE
    '{ 0, -1, -1},    // ENE
    '{ 0,  1,  1},    // WSW
    '{ 0, -1, -1},    // WNW
    '{ 0,  1,  1}     // ESE
  };

  localparam int OFFSET_X [MAX_DIRECTIONS][CANDIDATES] = '{
    '{ 1,  2,  3},    // E
    '{-1, -2, -3},    // W
    '{ 0, -1,  1},    // N
    '{ 0,  1, -1},    // S
    '{ 1,  2,  3},    // NE
    '{-1, -2, -3},    // SW
    '{-1, -2, -3},    // NW
    '{ 1,  2,  3},    // SE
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
  // First unclipped candidate
  // ---------------------------------------------------------------------------
  // Base weights 28 - 6 * dist are even, so bit 0 is not stored
  logic            valid_choice;
  logic [1:0][4:0] base_next;
  logic [1:0][7:0] rg_next;
  logic [1:0][7:0] bg_next;
  logic [1:0][7:0] rg_difference_next;
  logic [1:0][7:0] bg_difference_next;
  logic [1:0][4:1] base_choice;
  logic [1:0][7:0] rg_choice;
  logic [1:0][7:0] bg_choice;
  logic [1:0][7:0] rg_difference;
  logic [1:0][7:0] bg_difference;

  always_comb begin
    candidate_t chosen;
    for (int quad = 0; quad < 2; quad++) begin
      chosen          = '0;
      base_next[quad] = 5'd0;

      // Scanned from the last, so the first unclipped candidate wins
      for (int index = CANDIDATES - 1; index >= 0; index--) begin
        if (in_grid[1 + OFFSET_Y[DIRECTION][index]][CENTER_QUAD + quad + OFFSET_X[DIRECTION][index]].unclipped) begin
          chosen          = in_grid[1 + OFFSET_Y[DIRECTION][index]][CENTER_QUAD + quad + OFFSET_X[DIRECTION][index]];
          base_next[quad] = 5'(28 - 6 * distance(index));
        end
      end

      rg_next[quad]            = chosen.rg;
      bg_next[quad]            = chosen.bg;
      rg_difference_next[quad] = (in_center[quad].cr | in_center[quad].cg) ? 8'd0 : magnitude(chosen.rg, in_center[quad].rg);
      bg_difference_next[quad] = (in_center[quad].cb | in_center[quad].cg) ? 8'd0 : magnitude(chosen.bg, in_center[quad].bg);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_choice <= 1'b0;
    else
      valid_choice <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int quad = 0; quad < 2; quad++)
        base_choice[quad] <= base_next[quad][4:1];
      rg_choice     <= rg_next;
      bg_choice     <= bg_next;
      rg_difference <= rg_difference_next;
      bg_difference <= bg_difference_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Agreement and weight
  // ---------------------------------------------------------------------------
  vote_t [1:0] vote_next;

  always_comb begin
    logic [8:0]        agree;
    logic signed [9:0] weight;
    for (int quad = 0; quad < 2; quad++) begin
      agree                  = {1'b0, rg_difference[quad]} + {1'b0, bg_difference[quad]};
      weight                 = $signed({5'b00000, base_choice[quad], 1'b0}) - $signed({2'b00, agree[8:1]});
      vote_next[quad].weight = weight[9] ? 5'd0 : weight[4:0];
      vote_next[quad].rg     = rg_choice[quad];
      vote_next[quad].bg     = bg_choice[quad];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_choice)
      out_vote <= vote_next;
  end

endmodule
