// ============================================================================
// hrc_luma_slope.sv : vertical luminance slope beside search and weighting
// ============================================================================

module hrc_luma_slope
  import hrc_pkg::*;
  import hrc_trial_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             in_valid,
  input  quad_t [1:0]                      in_quads,
  input  logic  [1:0][7:0]                 in_above_lg,
  input  logic  [1:0]                      in_above_cg,
  output logic  [1:0][GRADIENT_BITS-1:0]   out_slope
);

  localparam int STAGES = SEARCH_LATENCY + WEIGHT_LATENCY;

  // ---------------------------------------------------------------------------
  // Slope from the quad above
  // ---------------------------------------------------------------------------
  // The window holds one quad row above, so the vertical slope is a whole
  // level per quad, four in the field's quarter levels.
  logic [1:0][GRADIENT_BITS-1:0] slope_input;

  always_comb begin
    logic signed [8:0] rise;
    for (int quad = 0; quad < 2; quad++) begin
      rise = $signed({1'b0, in_quads[quad].lg}) - $signed({1'b0, in_above_lg[quad]});
      if (in_quads[quad].cg || in_above_cg[quad] || rise <= 9'sd0)
        slope_input[quad] = '0;
      else if (rise >= 9'sd8)
        slope_input[quad] = GRADIENT_MAX;
      else
        slope_input[quad] = {rise[2:0], 2'b00};
    end
  end

  // ---------------------------------------------------------------------------
  // Delay through the search and weighting stages
  // ---------------------------------------------------------------------------
  logic [STAGES:1]               valid_stage;
  logic [1:0][GRADIENT_BITS-1:0] slope_stage [STAGES:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[STAGES-1:1], in_valid};
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      slope_stage[1] <= slope_input;
    for (int stage = 2; stage <= STAGES; stage++) begin
      if (valid_stage[stage - 1])
        slope_stage[stage] <= slope_stage[stage - 1];
    end
  end

  assign out_slope = slope_stage[STAGES];

endmodule
