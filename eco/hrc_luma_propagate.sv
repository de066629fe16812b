// ============================================================================
// hrc_luma_propagate.sv : gradient and gain beside the ratio loop
// ============================================================================

module hrc_luma_propagate
  import hrc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [11:0]        thr_g,
  input  logic               in_valid,
  input  beat_t              in_info,
  input  state_t  [1:0]      in_estimate,
  input  record_t [1:0]      in_records,
  input  logic    [1:0][4:0] in_slope,
  input  luma_t   [1:0]      in_above,
  input  logic               candidate_valid,
  output luma_t   [1:0]      out_luma
);

  localparam logic [7:0] CLIP_DEFAULT = threshold_level(CONFIG_DEFAULT.thr_g);

  // One quad of extrapolation. The gain grows by a quarter of the gradient,
  // rounded down after the phase is added, and the gradient falls by whole
  // levels, so its quarters stay the same along a path and any four steps
  // add the gradient exactly.
  function automatic luma_t extend(input luma_t from, input logic [1:0] phase, input logic [4:0] decay);
    luma_t      result;
    logic [5:0] phased;
    logic [6:0] gain_sum;
    logic [6:0] fall;
    phased          = {1'b0, from.gradient} + {4'd0, phase};
    gain_sum        = {1'b0, from.gain} + {3'd0, phased[5:2]};
    fall            = {decay, 2'b00};
    result.gain     = gain_sum[6] ? 6'd63 : gain_sum[5:0];
    result.gradient = ({2'b00, from.gradient} > fall) ? from.gradient - fall[4:0] : 5'd0;
    return result;
  endfunction

  // Every step right or down adds one to x + q, so the phase steps once a
  // quad along any path. Its bits are swapped, so that the rounding errors
  // along a path alternate in sign.
  function automatic logic [1:0] step_phase(input logic [1:0] column_position, input logic [1:0] row_position);
    logic [1:0] position;
    position = column_position + row_position;
    return {position[0], position[1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Clip level of the frame
  // ---------------------------------------------------------------------------
  // The output side switches to a frame's thresholds at its first beat
  logic [7:0] clip_level;
  logic [7:0] clip_now;

  assign clip_now = in_info.sof ? threshold_level(thr_g) : clip_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clip_level <= CLIP_DEFAULT;
    else if (in_valid && in_info.sof)
      clip_level <= clip_now;
  end

  // ---------------------------------------------------------------------------
  // Luminance of each quad
  // ---------------------------------------------------------------------------
  // A quad with G clipped takes its G estimate from the local ratios. Only a
  // fully clipped quad has no luminance.
  logic [1:0][9:0] level;
  logic [1:0]      known;

  always_comb begin
    logic signed [10:0] lr;
    logic signed [10:0] lg;
    logic signed [10:0] lb;
    logic signed [10:0] rg;
    logic signed [10:0] bg;
    logic signed [10:0] green_both;
    logic signed [10:0] green_red;
    logic signed [10:0] green_blue;
    for (int quad = 0; quad < 2; quad++) begin
      lr = $signed({3'b000, in_records[quad].lr});
      lg = $signed({3'b000, in_records[quad].lg});
      lb = $signed({3'b000, in_records[quad].lb});
      rg = $signed({{3{in_estimate[quad].rg[7]}}, in_estimate[quad].rg});
      bg = $signed({{3{in_estimate[quad].bg[7]}}, in_estimate[quad].bg});
      green_red  = lr - rg;
      green_blue = lb - bg;
      green_both = (green_red + green_blue) >>> 1;
      if (!in_records[quad].cg)
        level[quad] = lg[9:0];
      else if (!in_records[quad].cr && !in_records[quad].cb)
        level[quad] = green_both[9:0];
      else if (!in_records[quad].cr)
        level[quad] = green_red[9:0];
      else
        level[quad] = green_blue[9:0];
      known[quad] = ~(in_records[quad].cr & in_records[quad].cg & in_records[quad].cb);
    end
  end

  // ---------------------------------------------------------------------------
  // Luminance of the last two beats
  // ---------------------------------------------------------------------------
  logic [1:0][9:0] level_history [2:1];
  logic [1:0]      known_history [2:1];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      level_history[1] <= level;
      known_history[1] <= known;
      level_history[2] <= level_history[1];
      known_history[2] <= known_history[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Quad row position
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
  // The rise along the row spans four quads, which gives quarter levels
  luma_t [1:0] candidate_next;
  luma_t [1:0] candidate;
  logic  [1:0] candidate_known;
  logic        first;
  logic        column_odd;
  logic [1:0]  row_phase_loop;
  logic [4:0]  decay;

  always_comb begin
    logic signed [10:0] rise;
    logic signed [10:0] excess;
    logic [4:0]         along;
    logic [4:0]         down;
    luma_t              local_luma;
    luma_t              above;
    for (int quad = 0; quad < 2; quad++) begin
      rise   = $signed(level[quad]) - $signed(level_history[2][quad]);
      excess = $signed(level[quad]) - $signed({3'b000, clip_now});

      if (in_info.col < 10'd2 || !known_history[2][quad] || rise <= 11'sd0)
        along = 5'd0;
      else if (rise > 11'sd31)
        along = 5'd31;
      else
        along = rise[4:0];

      down = in_info.top ? 5'd0 : in_slope[quad];
      local_luma.gradient = (along > down) ? along : down;

      if (excess <= 11'sd0)
        local_luma.gain = 6'd0;
      else if (excess > 11'sd63)
        local_luma.gain = 6'd63;
      else
        local_luma.gain = excess[5:0];

      above = in_info.top ? '0 : in_above[quad];
      if (known[quad])
        candidate_next[quad] = local_luma;
      else
        candidate_next[quad] = extend(above, step_phase({in_info.col[0], 1'(quad)}, row_phase_now), in_info.decay);
    end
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
  // A fully clipped quad keeps the larger gain of its two extensions, so
  // this loop does not wait for the ratio loop. Every extension is formed
  // beside the comparisons, and carry holds the last state already extended
  // into quad 0 of the next beat, so the loop itself is two comparisons and
  // their selects.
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

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      out_luma <= luma_next;
      carry    <= carry_next;
    end
  end

endmodule
