// ============================================================================
// hrc_reconstruct.sv : rebuild clipped pixels and blend by confidence
// ============================================================================

module hrc_reconstruct
  import hrc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            side_valid,
  input  quad_t  [1:0]    side_quads,
  input  pixel_t [3:0]    side_pixels,
  input  logic            in_valid,
  input  tail_t           in_info,
  input  state_t [1:0]    in_state,
  input  logic            egress_valid,
  output logic            section_clk,
  output logic            out_valid,
  output logic            out_sof,
  output logic            out_last,
  output logic [47:0]     out_data,
  output logic [3:0]      out_flags
);

  typedef struct packed {
    logic [7:0] lr;
    logic [7:0] lg;
    logic [7:0] lb;
    logic       cr;
    logic       cg;
    logic       cb;
  } quad_log_t;

  typedef struct packed {
    quad_log_t [1:0] quads;
    pixel_t    [3:0] pixels;
  } side_t;

  localparam int SIDE_DELAY = WEIGHT_LATENCY + PROPAGATE_LATENCY;

  localparam logic [1:0] CHANNEL_RED  = 2'd0;
  localparam logic [1:0] CHANNEL_BLUE = 2'd3;

  function automatic logic [11:0] exp2_level(input logic signed [9:0] level);
    logic [15:0] shifted;
    if (level < 10'sd0)
      return 12'd1;
    if (level >= 10'sd192)
      return 12'd4095;
    shifted = {11'd0, 1'b1, level[3:0]} << level[7:4];
    return shifted[15:4];
  endfunction

  // ---------------------------------------------------------------------------
  // Section clock gate
  // ---------------------------------------------------------------------------
  logic [SIDE_DELAY:1] side_valid_stage;
  logic [3:1]          valid_stage;
  logic                section_busy;

  assign section_busy = side_valid | (|side_valid_stage) | in_valid | (|valid_stage) | egress_valid;

  hrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (section_busy),
    .test_enable (test_enable),
    .gated_clk   (section_clk)
  );

  // ---------------------------------------------------------------------------
  // Quad records and pixels beside weighting and propagation
  // ---------------------------------------------------------------------------
  side_t side_input;
  side_t side_stage [SIDE_DELAY:1];

  always_comb begin
    for (int quad = 0; quad < 2; quad++) begin
      side_input.quads[quad].lr = side_quads[quad].lr;
      side_input.quads[quad].lg = side_quads[quad].lg;
      side_input.quads[quad].lb = side_quads[quad].lb;
      side_input.quads[quad].cr = side_quads[quad].cr;
      side_input.quads[quad].cg = side_quads[quad].cg;
      side_input.quads[quad].cb = side_quads[quad].cb;
    end
    side_input.pixels = side_pixels;
  end

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n)
      side_valid_stage <= '0;
    else
      side_valid_stage <= {side_valid_stage[SIDE_DELAY-1:1], side_valid};
  end

  always_ff @(posedge section_clk) begin
    if (side_valid)
      side_stage[1] <= side_input;
    for (int stage = 2; stage <= SIDE_DELAY; stage++) begin
      if (side_valid_stage[stage - 1])
        side_stage[stage] <= side_stage[stage - 1];
    end
  end

  side_t side;

  assign side = side_stage[SIDE_DELAY];

  // ---------------------------------------------------------------------------
  // Stage 1: log estimates and blend
  // ---------------------------------------------------------------------------
  logic [3:0][9:0]  estimate_next;
  logic [3:0]       rebuild_next;
  logic [1:0][4:0]  blend_next;
  logic [3:0][9:0]  estimate_1;
  logic [3:0]       rebuild_1;
  logic [1:0][4:0]  blend_1;
  logic [3:0][11:0] value_1;
  logic             sof_1;
  logic             last_1;

  always_comb begin
    logic signed [10:0]      lr;
    logic signed [10:0]      lg;
    logic signed [10:0]      lb;
    logic signed [10:0]      rg;
    logic signed [10:0]      bg;
    logic signed [10:0]      green_both;
    logic signed [1:0][10:0] red_estimate;
    logic signed [1:0][10:0] blue_estimate;
    logic signed [1:0][10:0] green_estimate;
    logic        [1:0]       channel;
    logic        [9:0]       blend_product;

    for (int quad = 0; quad < 2; quad++) begin
      lr = $signed({3'b000, side.quads[quad].lr});
      lg = $signed({3'b000, side.quads[quad].lg});
      lb = $signed({3'b000, side.quads[quad].lb});
      rg = $signed({{3{in_state[quad].rg[7]}}, in_state[quad].rg});
      bg = $signed({{3{in_state[quad].bg[7]}}, in_state[quad].bg});

      // A clipped R or B pixel has its own flag set, so its G reference
      // comes from the other color when G is clipped too.
      red_estimate[quad]  = side.quads[quad].cg ? lb - bg + rg : lg + rg;
      blue_estimate[quad] = side.quads[quad].cg ? lr - rg + bg : lg + bg;

      green_both = lr - rg + lb - bg;
      if (!side.quads[quad].cr && !side.quads[quad].cb)
        green_estimate[quad] = green_both >>> 1;
      else if (!side.quads[quad].cr)
        green_estimate[quad] = lr - rg;
      else
        green_estimate[quad] = lb - bg;

      blend_product    = {5'd0, 5'd31 - in_state[quad].conf} * {5'd0, in_info.desat};
      blend_next[quad] = blend_product[9:5];
    end

    // Pixels 0 and 1 belong to the first quad, 2 and 3 to the second
    for (int pixel = 0; pixel < 4; pixel++) begin
      channel = {in_info.odd, 1'(pixel % 2)} ^ in_info.phase;
      if (channel == CHANNEL_RED)
        estimate_next[pixel] = red_estimate[pixel / 2][9:0];
      else if (channel == CHANNEL_BLUE)
        estimate_next[pixel] = blue_estimate[pixel / 2][9:0];
      else
        estimate_next[pixel] = green_estimate[pixel / 2][9:0];
      rebuild_next[pixel] = side.pixels[pixel].flag
                          & ~(side.quads[pixel / 2].cr & side.quads[pixel / 2].cg & side.quads[pixel / 2].cb);
    end
  end

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[2:1], in_valid};
  end

  always_ff @(posedge section_clk) begin
    if (in_valid) begin
      estimate_1 <= estimate_next;
      rebuild_1  <= rebuild_next;
      blend_1    <= blend_next;
      sof_1      <= in_info.sof;
      last_1     <= in_info.last;
      for (int pixel = 0; pixel < 4; pixel++)
        value_1[pixel] <= side.pixels[pixel].value;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: exp2 and the larger of value and estimate
  // ---------------------------------------------------------------------------
  logic [3:0][11:0] upper_next;
  logic [3:0][11:0] gap_next;
  logic [3:0][11:0] upper_2;
  logic [3:0][11:0] gap_2;
  logic [3:0]       rebuild_2;
  logic [1:0][4:0]  blend_2;
  logic             sof_2;
  logic             last_2;

  always_comb begin
    logic [11:0]        linear;
    logic signed [12:0] excess;
    for (int pixel = 0; pixel < 4; pixel++) begin
      linear = exp2_level(estimate_1[pixel]);
      excess = $signed({1'b0, linear}) - $signed({1'b0, value_1[pixel]});
      if (rebuild_1[pixel] && excess > 13'sd0) begin
        upper_next[pixel] = linear;
        gap_next[pixel]   = excess[11:0];
      end
      else begin
        upper_next[pixel] = value_1[pixel];
        gap_next[pixel]   = 12'd0;
      end
    end
  end

  always_ff @(posedge section_clk) begin
    if (valid_stage[1]) begin
      upper_2   <= upper_next;
      gap_2     <= gap_next;
      rebuild_2 <= rebuild_1;
      blend_2   <= blend_1;
      sof_2     <= sof_1;
      last_2    <= last_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: blend toward the clipped value
  // ---------------------------------------------------------------------------
  // u - ((d * a) >> 5) is formed as (32u + 31 - d * a) >> 5, one sum
  logic [3:0][11:0] result_next;

  always_comb begin
    logic [16:0] blended;
    for (int pixel = 0; pixel < 4; pixel++) begin
      blended            = {upper_2[pixel], 5'b11111} - gap_2[pixel] * blend_2[pixel / 2];
      result_next[pixel] = blended[16:5];
    end
  end

  always_ff @(posedge section_clk) begin
    if (valid_stage[2]) begin
      out_data  <= result_next;
      out_flags <= rebuild_2;
      out_sof   <= sof_2;
      out_last  <= last_2;
    end
  end

  assign out_valid = valid_stage[3];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  assert_side_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid == side_valid_stage[SIDE_DELAY]);

endmodule
