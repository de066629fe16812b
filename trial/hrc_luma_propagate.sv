// ============================================================================
// hrc_luma_propagate.sv : gradient and gain beside the ratio propagation
// ============================================================================

module hrc_luma_propagate
  import hrc_pkg::*;
  import hrc_trial_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [7:0]                    clip_level,
  input  logic                          in_valid,
  input  beat_t                         in_info,
  input  state_t [1:0]                  in_estimate,
  input  quad_t  [1:0]                  in_quads,
  input  logic   [1:0][GRADIENT_BITS-1:0] in_slope,
  input  luma_t  [1:0]                  in_above,
  input  logic   [1:0]                  queue_load,
  input  logic   [1:0]                  queue_pending,
  output logic                          out_valid,
  output luma_t  [1:0]                  out_luma,
  output luma_t  [1:0][1:0]             write_luma
);

  // ---------------------------------------------------------------------------
  // Luminance of each quad
  // ---------------------------------------------------------------------------
  // A quad with G clipped takes its G estimate from the local ratios, as
  // reconstruction does. Only a fully clipped quad has no luminance.
  logic signed [1:0][9:0] level;
  logic        [1:0]      known;

  always_comb begin
    logic signed [9:0] lr;
    logic signed [9:0] lg;
    logic signed [9:0] lb;
    logic signed [9:0] rg;
    logic signed [9:0] bg;
    logic signed [9:0] green_both;
    for (int quad = 0; quad < 2; quad++) begin
      lr = $signed({2'b00, in_quads[quad].lr});
      lg = $signed({2'b00, in_quads[quad].lg});
      lb = $signed({2'b00, in_quads[quad].lb});
      rg = $signed({{2{in_estimate[quad].rg[7]}}, in_estimate[quad].rg});
      bg = $signed({{2{in_estimate[quad].bg[7]}}, in_estimate[quad].bg});
      green_both = lr - rg + lb - bg;
      if (!in_quads[quad].cg)
        level[quad] = lg;
      else if (!in_quads[quad].cr && !in_quads[quad].cb)
        level[quad] = green_both >>> 1;
      else if (!in_quads[quad].cr)
        level[quad] = lr - rg;
      else
        level[quad] = lb - bg;
      known[quad] = ~(in_quads[quad].cr & in_quads[quad].cg & in_quads[quad].cb);
    end
  end

  // ---------------------------------------------------------------------------
  // Luminance of the last two beats
  // ---------------------------------------------------------------------------
  logic signed [1:0][9:0] level_history [2:1];
  logic        [1:0]      known_history [2:1];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      level_history[1] <= level;
      known_history[1] <= known;
      level_history[2] <= level_history[1];
      known_history[2] <= known_history[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Quad row phase
  // ---------------------------------------------------------------------------
  logic [1:0] row_phase;
  logic [1:0] row_phase_now;

  assign row_phase_now = in_info.top ? 2'd0 : row_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_phase <= 2'd0;
    else if (in_valid && in_info.last && in_info.odd)
      row_phase <= row_phase_now + 2'd1;
    else if (in_valid)
      row_phase <= row_phase_now;
  end

  // ---------------------------------------------------------------------------
  // Candidate stage
  // ---------------------------------------------------------------------------
  // The slope along the row spans four quads, which gives it quarter levels
  localparam logic signed [10:0] RISE_LIMIT   = 11'sd31;
  localparam logic signed [10:0] EXCESS_LIMIT = 11'sd63;

  luma_t [1:0] candidate_next;
  luma_t [1:0] candidate;
  logic  [1:0] candidate_known;
  logic        valid_candidate;
  logic        first;
  logic        column_odd;
  logic [1:0]  row_phase_loop;
  logic [4:0]  decay;

  // Every step right or down adds one to x + q, so the phase steps once a
  // quad along any path. Its bits are swapped, so that the rounding errors
  // along a path alternate in sign.
  function automatic logic [1:0] step_phase(input logic [1:0] column_position, input logic [1:0] row_position);
    logic [1:0] position;
    position = column_position + row_position;
    return {position[0], position[1]};
  endfunction

  always_comb begin
    logic signed [10:0]      rise;
    logic signed [10:0]      excess;
    logic [GRADIENT_BITS-1:0] along;
    luma_t                    local_luma;
    luma_t                    above;
    for (int quad = 0; quad < 2; quad++) begin
      rise   = $signed(level[quad]) - $signed(level_history[2][quad]);
      excess = $signed(level[quad]) - $signed({3'b000, clip_level});

      if (in_info.col < 10'd2 || !known_history[2][quad] || rise <= 11'sd0)
        along = '0;
      else if (rise > RISE_LIMIT)
        along = GRADIENT_MAX;
      else
        along = rise[GRADIENT_BITS-1:0];

      local_luma.gradient = (along > in_slope[quad]) ? along : in_slope[quad];
      if (excess <= 11'sd0)
        local_luma.gain = '0;
      else if (excess > EXCESS_LIMIT)
        local_luma.gain = GAIN_MAX;
      else
        local_luma.gain = excess[GAIN_BITS-1:0];

      above = in_info.top ? '0 : in_above[quad];
      candidate_next[quad] = known[quad] ? local_luma : extend(above, step_phase({in_info.col[0], 1'(quad)}, row_phase_now), in_info.decay);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_candidate <= 1'b0;
    else
      valid_candidate <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      candidate       <= candidate_next;
      candidate_known <= known;
      first           <= (in_info.col == 10'd0);
      column_odd      <= in_info.col[0];
      row_phase_loop  <= row_phase_now;
      decay           <= in_info.decay;
    end
  end

  // ---------------------------------------------------------------------------
  // Row loop, two quads a cycle
  // ---------------------------------------------------------------------------
  // A fully clipped quad keeps the larger gain of its two extrapolations, so
  // this loop does not wait for the ratio loop beside it. Every extension is
  // formed beside the two comparisons, and carry holds the last state already
  // extended into quad 0 of the next beat, so the loop itself is two
  // comparisons and their selects.
  luma_t [1:0] luma_next;
  luma_t       carry;
  luma_t       carry_next;

  always_comb begin
    luma_t      left;
    luma_t      left_extended;
    luma_t      left_twice;
    luma_t      from_candidate;
    luma_t      from_candidate_twice;
    luma_t      last_extended;
    logic [1:0] phase_second;
    logic [1:0] phase_next;
    logic       take_first;
    logic       take_second;

    phase_second = step_phase({column_odd, 1'b1}, row_phase_loop);
    phase_next   = step_phase({~column_odd, 1'b0}, row_phase_loop);

    left                 = first ? '0 : carry;
    left_extended        = extend(left, phase_second, decay);
    left_twice           = extend(left_extended, phase_next, decay);
    from_candidate       = extend(candidate[0], phase_second, decay);
    from_candidate_twice = extend(from_candidate, phase_next, decay);
    last_extended        = extend(candidate[1], phase_next, decay);

    take_first   = candidate_known[0] || candidate[0].gain >= left.gain;
    luma_next[0] = take_first ? candidate[0] : left;

    if (take_first)
      take_second = candidate_known[1] || candidate[1].gain >= from_candidate.gain;
    else
      take_second = candidate_known[1] || candidate[1].gain >= left_extended.gain;

    if (take_second)
      luma_next[1] = candidate[1];
    else if (take_first)
      luma_next[1] = from_candidate;
    else
      luma_next[1] = left_extended;

    if (take_second)
      carry_next = last_extended;
    else if (take_first)
      carry_next = from_candidate_twice;
    else
      carry_next = left_twice;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid_candidate;
  end

  always_ff @(posedge clk) begin
    if (valid_candidate) begin
      out_luma <= luma_next;
      carry    <= carry_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Write queue fields
  // ---------------------------------------------------------------------------
  luma_t [1:0][1:0] pending_luma;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (queue_load[bank])
        pending_luma[bank] <= out_luma;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++)
      write_luma[bank] = queue_pending[bank] ? pending_luma[bank] : out_luma;
  end

endmodule
