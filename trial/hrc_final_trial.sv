// ============================================================================
// hrc_final_trial.sv : added logic of the final revision, for synthesis
// ============================================================================

module hrc_final_trial
  import hrc_pkg::*;
  import hrc_trial_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [11:0]                   thr_r,
  input  logic [11:0]                   thr_g,
  input  logic [11:0]                   thr_b,

  // Window output
  input  logic                          entry_valid,
  input  quad_t  [1:0]                  entry_quads,
  input  logic   [1:0][7:0]             entry_above_lg,
  input  logic   [1:0]                  entry_above_cg,

  // Propagation input and ratio row
  input  logic                          estimate_valid,
  input  beat_t                         estimate_info,
  input  state_t [1:0]                  estimate,
  input  quad_t  [1:0]                  estimate_quads,
  input  luma_t  [1:0]                  above_luma,
  input  logic   [1:0]                  queue_load,
  input  logic   [1:0]                  queue_pending,
  output luma_t  [1:0][1:0]             write_luma,

  // Reconstruction input
  input  logic                          state_valid,
  input  tail_t                         state_info,
  input  state_t [1:0]                  state,
  input  quad_t  [1:0]                  side_quads,
  input  pixel_t [3:0]                  side_pixels,

  // Egress input
  input  logic   [47:0]                 base_data,
  input  logic   [3:0]                  base_flags,
  output logic   [47:0]                 result_data,
  output logic   [3:0]                  result_flags,
  output logic                          luma_valid,
  output logic                          extrapolate_valid
);

  // ---------------------------------------------------------------------------
  // Clip levels and neutral ratios
  // ---------------------------------------------------------------------------
  logic [7:0]        clip_level;
  logic signed [8:0] neutral_rg;
  logic signed [8:0] neutral_bg;

  always_ff @(posedge clk) begin
    logic [7:0] red_level;
    logic [7:0] blue_level;
    red_level  = log_level(thr_r);
    blue_level = log_level(thr_b);
    clip_level <= log_level(thr_g);
    neutral_rg <= $signed({1'b0, red_level}) - $signed({1'b0, log_level(thr_g)});
    neutral_bg <= $signed({1'b0, blue_level}) - $signed({1'b0, log_level(thr_g)});
  end

  // ---------------------------------------------------------------------------
  // Vertical slope
  // ---------------------------------------------------------------------------
  logic [1:0][GRADIENT_BITS-1:0] slope;

  hrc_luma_slope u_luma_slope (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (entry_valid),
    .in_quads    (entry_quads),
    .in_above_lg (entry_above_lg),
    .in_above_cg (entry_above_cg),
    .out_slope   (slope)
  );

  // ---------------------------------------------------------------------------
  // Gradient and gain propagation
  // ---------------------------------------------------------------------------
  luma_t [1:0] luma;

  hrc_luma_propagate u_luma_propagate (
    .clk           (clk),
    .rst_n         (rst_n),
    .clip_level    (clip_level),
    .in_valid      (estimate_valid),
    .in_info       (estimate_info),
    .in_estimate   (estimate),
    .in_quads      (estimate_quads),
    .in_slope      (slope),
    .in_above      (above_luma),
    .queue_load    (queue_load),
    .queue_pending (queue_pending),
    .out_valid     (luma_valid),
    .out_luma      (luma),
    .write_luma    (write_luma)
  );

  // ---------------------------------------------------------------------------
  // Fully clipped quads
  // ---------------------------------------------------------------------------
  logic [1:0]       side_full;
  logic [3:0][11:0] extrapolated;
  logic [3:0]       extrapolated_full;

  always_comb begin
    for (int quad = 0; quad < 2; quad++)
      side_full[quad] = side_quads[quad].cr & side_quads[quad].cg & side_quads[quad].cb;
  end

  hrc_extrapolate u_extrapolate (
    .clk        (clk),
    .rst_n      (rst_n),
    .clip_level (clip_level),
    .neutral_rg (neutral_rg),
    .neutral_bg (neutral_bg),
    .in_valid   (state_valid),
    .in_info    (state_info),
    .in_state   (state),
    .in_luma    (luma),
    .in_full    (side_full),
    .in_pixels  (side_pixels),
    .out_valid  (extrapolate_valid),
    .out_linear (extrapolated),
    .out_full   (extrapolated_full)
  );

  // ---------------------------------------------------------------------------
  // Select in front of the egress register
  // ---------------------------------------------------------------------------
  // The base passes a fully clipped pixel unchanged, so its result is the
  // clipped value that the extrapolation must not fall below.
  always_comb begin
    logic [11:0] clipped;
    logic        raise;
    for (int pixel = 0; pixel < 4; pixel++) begin
      clipped = base_data[12 * pixel +: 12];
      raise   = extrapolated_full[pixel] & (extrapolated[pixel] > clipped);
      result_data[12 * pixel +: 12] = raise ? extrapolated[pixel] : clipped;
    end
    result_flags = base_flags | extrapolated_full;
  end

endmodule
