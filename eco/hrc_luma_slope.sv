// ============================================================================
// hrc_luma_slope.sv : G rise from the quad above
// ============================================================================

module hrc_luma_slope
  import hrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  quad_t [1:0]      in_center,
  input  logic  [1:0][7:0] in_above_lg,
  input  logic  [1:0]      in_above_cg,
  output logic  [1:0][4:0] out_slope
);

  localparam int STAGES = SEARCH_LATENCY + WEIGHT_LATENCY;

  // ---------------------------------------------------------------------------
  // Section clock gate
  // ---------------------------------------------------------------------------
  logic [STAGES:1] valid_stage;
  logic            section_busy;
  logic            section_clk;

  assign section_busy = in_valid | (|valid_stage);

  hrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (section_busy),
    .test_enable (test_enable),
    .gated_clk   (section_clk)
  );

  // ---------------------------------------------------------------------------
  // Slope
  // ---------------------------------------------------------------------------
  // The quad above is one quad away, so a rise of one level is four quarter
  // levels and eight levels or more reach the field's limit.
  logic [1:0][4:0] slope_next;

  always_comb begin
    logic signed [8:0] rise;
    for (int quad = 0; quad < 2; quad++) begin
      rise = $signed({1'b0, in_center[quad].lg}) - $signed({1'b0, in_above_lg[quad]});
      if (in_center[quad].cg || in_above_cg[quad] || rise <= 9'sd0)
        slope_next[quad] = 5'd0;
      else if (rise >= 9'sd8)
        slope_next[quad] = 5'd31;
      else
        slope_next[quad] = {rise[2:0], 2'b00};
    end
  end

  // ---------------------------------------------------------------------------
  // Delay through search and weighting
  // ---------------------------------------------------------------------------
  logic [1:0][4:0] slope_stage [STAGES:1];

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[STAGES-1:1], in_valid};
  end

  always_ff @(posedge section_clk) begin
    if (in_valid)
      slope_stage[1] <= slope_next;
    for (int stage = 2; stage <= STAGES; stage++) begin
      if (valid_stage[stage - 1])
        slope_stage[stage] <= slope_stage[stage - 1];
    end
  end

  assign out_slope = slope_stage[STAGES];

endmodule
