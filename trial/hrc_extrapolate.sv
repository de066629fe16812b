// ============================================================================
// hrc_extrapolate.sv : rebuild fully clipped quads from gain and ratios
// ============================================================================

module hrc_extrapolate
  import hrc_pkg::*;
  import hrc_trial_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [7:0]             clip_level,
  input  logic signed [8:0]      neutral_rg,
  input  logic signed [8:0]      neutral_bg,
  input  logic                   in_valid,
  input  tail_t                  in_info,
  input  state_t [1:0]           in_state,
  input  luma_t  [1:0]           in_luma,
  input  logic   [1:0]           in_full,
  input  pixel_t [3:0]           in_pixels,
  output logic                   out_valid,
  output logic   [3:0][11:0]     out_linear,
  output logic   [3:0]           out_full
);

  function automatic logic [11:0] exp2_level(input logic signed [11:0] level);
    logic [15:0] shifted;
    if (level < 12'sd0)
      return 12'd1;
    if (level >= 12'sd192)
      return 12'd4095;
    shifted = {11'd0, 1'b1, level[3:0]} << level[7:4];
    return shifted[15:4];
  endfunction

  logic [3:1] valid_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[2:1], in_valid};
  end

  assign out_valid = valid_stage[3];

  // ---------------------------------------------------------------------------
  // Stage 1: level, hue offset from neutral and blend
  // ---------------------------------------------------------------------------
  // A row holds either the R or the B pixel of a quad, never both, so each
  // quad needs one ratio: the one of the pixel beside its G pixel.
  logic        [1:0][8:0]  level_1;
  logic signed [1:0][9:0]  offset_1;
  logic        [1:0][5:0]  keep_1;
  logic        [3:0]       chroma_1;
  logic                    red_row_1;
  logic        [3:0]       full_1;

  always_ff @(posedge clk) begin
    logic [9:0] blend_product;
    logic       red_row;
    logic       chroma_low;
    red_row    = ~(in_info.odd ^ in_info.phase[1]);
    chroma_low = ~red_row ^ in_info.phase[0];
    if (in_valid) begin
      for (int quad = 0; quad < 2; quad++) begin
        blend_product  = {5'd0, 5'd31 - in_state[quad].conf} * {5'd0, in_info.desat};
        keep_1[quad]   <= 6'd32 - {1'b0, blend_product[9:5]};
        level_1[quad]  <= {1'b0, clip_level} + {3'b000, in_luma[quad].gain};
        if (red_row)
          offset_1[quad] <= $signed({{2{in_state[quad].rg[7]}}, in_state[quad].rg}) - $signed({neutral_rg[8], neutral_rg});
        else
          offset_1[quad] <= $signed({{2{in_state[quad].bg[7]}}, in_state[quad].bg}) - $signed({neutral_bg[8], neutral_bg});
      end
      for (int pixel = 0; pixel < 4; pixel++) begin
        chroma_1[pixel] <= (1'(pixel % 2) == chroma_low);
        full_1[pixel]   <= in_pixels[pixel].flag & in_full[pixel / 2];
      end
      red_row_1 <= red_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: hue drawn toward neutral, log estimates
  // ---------------------------------------------------------------------------
  // Low confidence keeps the extrapolated level and pulls only the hue
  // toward the ratio of the clip thresholds, which is white.
  logic signed [3:0][11:0] estimate_2;
  logic        [3:0]       full_2;

  always_ff @(posedge clk) begin
    logic signed [16:0]      scaled;
    logic signed [11:0]      neutral;
    logic signed [1:0][11:0] chroma;
    logic signed [11:0]      level;
    neutral = red_row_1 ? {{3{neutral_rg[8]}}, neutral_rg} : {{3{neutral_bg[8]}}, neutral_bg};
    if (valid_stage[1]) begin
      for (int quad = 0; quad < 2; quad++) begin
        scaled       = $signed(offset_1[quad]) * $signed({1'b0, keep_1[quad]});
        chroma[quad] = 12'(scaled >>> 5) + neutral;
      end
      for (int pixel = 0; pixel < 4; pixel++) begin
        level = $signed({3'b000, level_1[pixel / 2]});
        if (chroma_1[pixel])
          estimate_2[pixel] <= level + $signed(chroma[pixel / 2]);
        else
          estimate_2[pixel] <= level;
      end
      full_2 <= full_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: log to linear
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (valid_stage[2]) begin
      for (int pixel = 0; pixel < 4; pixel++)
        out_linear[pixel] <= exp2_level($signed(estimate_2[pixel]));
      out_full <= full_2;
    end
  end

endmodule
