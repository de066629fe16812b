// ============================================================================
// hrc_extrapolate.sv : fully clipped quads from gain and ratios
// ============================================================================

module hrc_extrapolate
  import hrc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [11:0]        thr_r,
  input  logic [11:0]        thr_g,
  input  logic [11:0]        thr_b,
  input  logic               in_valid,
  input  tail_t              in_info,
  input  state_t [1:0]       in_state,
  input  luma_t  [1:0]       in_luma,
  input  logic   [1:0][4:0]  in_blend,
  input  logic   [3:0]       in_full,
  input  logic               stage_1_valid,
  output logic   [3:0][11:0] out_linear,
  output logic   [3:0]       out_full
);

  localparam logic [7:0] RED_DEFAULT   = threshold_level(CONFIG_DEFAULT.thr_r);
  localparam logic [7:0] GREEN_DEFAULT = threshold_level(CONFIG_DEFAULT.thr_g);
  localparam logic [7:0] BLUE_DEFAULT  = threshold_level(CONFIG_DEFAULT.thr_b);

  function automatic logic [11:0] exp2_level(input logic signed [10:0] level);
    logic [15:0] shifted;
    if (level < 11'sd0)
      return 12'd1;
    if (level >= 11'sd192)
      return 12'd4095;
    shifted = {11'd0, 1'b1, level[3:0]} << level[7:4];
    return shifted[15:4];
  endfunction

  // ---------------------------------------------------------------------------
  // Clip levels of the frame
  // ---------------------------------------------------------------------------
  // The output side switches to a frame's thresholds at its first beat
  logic [7:0] red_level;
  logic [7:0] green_level;
  logic [7:0] blue_level;
  logic [7:0] red_now;
  logic [7:0] green_now;
  logic [7:0] blue_now;

  assign red_now   = in_info.sof ? threshold_level(thr_r) : red_level;
  assign green_now = in_info.sof ? threshold_level(thr_g) : green_level;
  assign blue_now  = in_info.sof ? threshold_level(thr_b) : blue_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      red_level   <= RED_DEFAULT;
      green_level <= GREEN_DEFAULT;
      blue_level  <= BLUE_DEFAULT;
    end
    else if (in_valid && in_info.sof) begin
      red_level   <= red_now;
      green_level <= green_now;
      blue_level  <= blue_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: level, hue offset from neutral and its weight
  // ---------------------------------------------------------------------------
  // A row holds either the R or the B pixel of a quad, never both, so each
  // quad needs one ratio, that of the color pixel beside its G pixel.
  logic        [8:0] level_1       [1:0];
  logic signed [9:0] color_level_1 [1:0];
  logic signed [9:0] offset_1      [1:0];
  logic        [5:0] keep_1        [1:0];
  logic        [3:0] color_1;
  logic        [3:0] full_1;

  always_ff @(posedge clk) begin
    logic              red_row;
    logic              color_column;
    logic signed [9:0] neutral;
    logic signed [9:0] ratio;
    logic        [8:0] level;
    red_row      = ~(in_info.odd ^ in_info.phase[1]);
    color_column = in_info.odd ^ in_info.phase[1] ^ in_info.phase[0];
    neutral      = red_row ? $signed({2'b00, red_now}) - $signed({2'b00, green_now})
                           : $signed({2'b00, blue_now}) - $signed({2'b00, green_now});
    if (in_valid) begin
      for (int quad = 0; quad < 2; quad++) begin
        ratio = red_row ? $signed({{2{in_state[quad].rg[7]}}, in_state[quad].rg})
                        : $signed({{2{in_state[quad].bg[7]}}, in_state[quad].bg});
        level = {1'b0, green_now} + {3'b000, in_luma[quad].gain};
        level_1[quad]       <= level;
        color_level_1[quad] <= $signed({1'b0, level}) + neutral;
        offset_1[quad]      <= ratio - neutral;
        keep_1[quad]        <= 6'd32 - {1'b0, in_blend[quad]};
      end
      for (int pixel = 0; pixel < 4; pixel++)
        color_1[pixel] <= (1'(pixel % 2) == color_column);
      full_1 <= in_full;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: hue drawn toward neutral, log estimates
  // ---------------------------------------------------------------------------
  // Low confidence keeps the extrapolated level and pulls only the hue
  // toward the ratio of the thresholds, which is white after white balance.
  logic signed [10:0] estimate_2 [3:0];

  always_ff @(posedge clk) begin
    logic signed [16:0] scaled;
    logic signed [10:0] hue;
    if (stage_1_valid) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        scaled = offset_1[pixel / 2] * $signed({1'b0, keep_1[pixel / 2]});
        hue    = 11'(scaled >>> 5);
        if (color_1[pixel])
          estimate_2[pixel] <= color_level_1[pixel / 2] + hue;
        else
          estimate_2[pixel] <= $signed({2'b00, level_1[pixel / 2]});
      end
      out_full <= full_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Log to linear, in front of the result select
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++)
      out_linear[pixel] = exp2_level(estimate_2[pixel]);
  end

endmodule
