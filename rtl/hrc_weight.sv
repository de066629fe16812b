// ============================================================================
// hrc_weight.sv : weighted ratio estimate and confidence per quad
// ============================================================================

module hrc_weight
  import hrc_pkg::*;
#(
  parameter int NUM_DIRECTIONS = 8
)(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,
  input  logic                            test_mode,
  input  logic                            in_valid,
  input  beat_t                           in_info,
  input  quad_t [1:0]                     in_quads,
  input  vote_t [NUM_DIRECTIONS-1:0][1:0] in_votes,
  output logic                            lookahead_valid,
  output logic [9:0]                      lookahead_col,
  output logic                            out_valid,
  output beat_t                           out_info,
  output state_t [1:0]                    out_estimate
);

  typedef struct packed {
    logic       unclipped;
    logic [7:0] rg;
    logic [7:0] bg;
  } own_t;

  // ---------------------------------------------------------------------------
  // Division step
  // ---------------------------------------------------------------------------
  // Two quotient bits at shift, from W, 2W and 3W in parallel. The remainder
  // is below 4W << shift, so eleven bits above shift hold it. Returns the two
  // bits and the new remainder.
  function automatic logic [16:0] divide_pair(input logic [14:0] remainder, input logic [8:0] divisor,
                                              input logic [9:0] divisor_3, input int shift);
    logic [10:0] upper;
    logic [11:0] trial_1;
    logic [11:0] trial_2;
    logic [11:0] trial_3;
    logic [1:0]  bits;
    logic [14:0] result;
    upper   = remainder[shift +: 11];
    trial_1 = {1'b0, upper} - {3'b000, divisor};
    trial_2 = {1'b0, upper} - {2'b00, divisor, 1'b0};
    trial_3 = {1'b0, upper} - {2'b00, divisor_3};
    result  = remainder;
    if (!trial_3[11]) begin
      bits                = 2'd3;
      result[shift +: 11] = trial_3[10:0];
    end
    else if (!trial_2[11]) begin
      bits                = 2'd2;
      result[shift +: 11] = trial_2[10:0];
    end
    else if (!trial_1[11]) begin
      bits                = 2'd1;
      result[shift +: 11] = trial_1[10:0];
    end
    else begin
      bits                = 2'd0;
    end
    return {bits, result};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage valids, descriptors and own ratios
  // ---------------------------------------------------------------------------
  localparam int STAGES = WEIGHT_LATENCY;

  logic       [STAGES:1] valid_stage;
  beat_t                 info_stage [STAGES:1];
  own_t       [1:0]      own_stage  [STAGES-1:1];
  own_t       [1:0]      own_input;
  logic                  section_busy;
  logic                  section_clk;

  assign section_busy = in_valid | (|valid_stage);

  hrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (section_busy),
    .test_enable (test_enable),
    .gated_clk   (section_clk)
  );

  always_comb begin
    for (int quad = 0; quad < 2; quad++) begin
      own_input[quad].unclipped = ~(in_quads[quad].cr | in_quads[quad].cg | in_quads[quad].cb);
      own_input[quad].rg        = in_quads[quad].rg;
      own_input[quad].bg        = in_quads[quad].bg;
    end
  end

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[STAGES-1:1], in_valid};
  end

  always_ff @(posedge section_clk) begin
    if (in_valid) begin
      info_stage[1] <= in_info;
      own_stage[1]  <= own_input;
    end
    for (int stage = 2; stage <= STAGES; stage++) begin
      if (valid_stage[stage - 1])
        info_stage[stage] <= info_stage[stage - 1];
    end
    for (int stage = 2; stage < STAGES; stage++) begin
      if (valid_stage[stage - 1])
        own_stage[stage] <= own_stage[stage - 1];
    end
  end

  // The ratio row is read two cycles ahead of the estimate
  assign lookahead_valid = valid_stage[STAGES - RATIO_READ_AHEAD];
  assign lookahead_col   = info_stage[STAGES - RATIO_READ_AHEAD].col;

  // ---------------------------------------------------------------------------
  // Clock gates of each quad's arithmetic
  // ---------------------------------------------------------------------------
  // The sums and the division serve only a quad with a clip flag, since an
  // unclipped quad takes its own ratios at stage 6. Stages 1 to 5 of each
  // quad therefore load only for such a quad.
  state_t [1:0] estimate_next;

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    logic [STAGES-1:1] stage_load;
    logic [STAGES-1:1] stage_clk;

    always_comb begin
      stage_load[1] = in_valid & ~own_input[quad].unclipped;
      for (int stage = 2; stage < STAGES; stage++)
        stage_load[stage] = valid_stage[stage - 1] & ~own_stage[stage - 1][quad].unclipped;
    end

    for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
      hrc_clock_gate u_clock_gate (
        .clk         (section_clk),
        .enable      (stage_load[stage]),
        .test_enable (test_mode),
        .gated_clk   (stage_clk[stage])
      );
    end

    // -------------------------------------------------------------------------
    // Stage 1: products and weight sums
    // -------------------------------------------------------------------------
    // Ratio 0 is rg and ratio 1 is bg, each with its own weight sum
    logic [1:0][NUM_DIRECTIONS-1:0][12:0] product_next;
    logic [1:0][NUM_DIRECTIONS-1:0][12:0] product;
    logic [1:0][8:0]                      weight_next;
    logic [1:0][8:0]                      weight_product;

    always_comb begin
      logic [12:0] rg_weight;
      logic [12:0] bg_weight;
      logic [12:0] rg_wide;
      logic [12:0] bg_wide;
      weight_next = '0;
      for (int direction = 0; direction < NUM_DIRECTIONS; direction++) begin
        rg_weight = {8'd0, in_votes[direction][quad].weight_rg};
        bg_weight = {8'd0, in_votes[direction][quad].weight_bg};
        rg_wide   = {{5{in_votes[direction][quad].rg[7]}}, in_votes[direction][quad].rg};
        bg_wide   = {{5{in_votes[direction][quad].bg[7]}}, in_votes[direction][quad].bg};
        product_next[0][direction] = rg_weight * rg_wide;
        product_next[1][direction] = bg_weight * bg_wide;
        weight_next[0] = weight_next[0] + {4'd0, in_votes[direction][quad].weight_rg};
        weight_next[1] = weight_next[1] + {4'd0, in_votes[direction][quad].weight_bg};
      end
    end

    always_ff @(posedge stage_clk[1]) begin
      product        <= product_next;
      weight_product <= weight_next;
    end

    // -------------------------------------------------------------------------
    // Stage 2: sums
    // -------------------------------------------------------------------------
    logic [1:0][16:0] total_next;
    logic [1:0][16:0] total;
    logic [1:0][8:0]  weight_total;
    logic [1:0][9:0]  triple_total;

    always_comb begin
      for (int ratio = 0; ratio < 2; ratio++) begin
        total_next[ratio] = '0;
        for (int direction = 0; direction < NUM_DIRECTIONS; direction++)
          total_next[ratio] = total_next[ratio] + {{4{product[ratio][direction][12]}}, product[ratio][direction]};
      end
    end

    always_ff @(posedge stage_clk[2]) begin
      total        <= total_next;
      weight_total <= weight_product;
      for (int ratio = 0; ratio < 2; ratio++)
        triple_total[ratio] <= {1'b0, weight_product[ratio]} + {weight_product[ratio], 1'b0};
    end

    // -------------------------------------------------------------------------
    // Stage 3: rounded magnitude and quotient bit 6
    // -------------------------------------------------------------------------
    // n = |S| + (W >> 1) is formed beside n - 64W and n - 128W, so that bit 6
    // needs no second carry chain. A quotient of 128 needs a mean of -127.5 or
    // below, so only a negative sum reaches it. It is flagged apart, so that
    // bit 6 and the three pairs of bits below it cover 0 to 127.
    logic [1:0]       negative_3_next;
    logic [1:0]       limit_3_next;
    logic [1:0]       quotient_3_next;
    logic [1:0][14:0] remainder_3_next;
    logic [1:0]       negative_3;
    logic [1:0]       limit_3;
    logic [1:0]       quotient_3;
    logic [1:0][14:0] remainder_3;
    logic [1:0][8:0]  weight_3;
    logic [1:0][9:0]  triple_3;

    always_comb begin
      logic [17:0] magnitude_base;
      logic [17:0] half_weight;
      logic [17:0] dividend;
      logic [17:0] minus_64;
      logic [17:0] minus_128;
      for (int ratio = 0; ratio < 2; ratio++) begin
        negative_3_next[ratio] = total[ratio][16];

        magnitude_base = {2'b00, negative_3_next[ratio] ? ~total[ratio][15:0] : total[ratio][15:0]};
        half_weight    = {10'd0, weight_total[ratio][8:1]};
        dividend       = magnitude_base + half_weight + {17'd0, negative_3_next[ratio]};
        minus_64       = magnitude_base + half_weight + {17'd0, negative_3_next[ratio]} - {3'b000, weight_total[ratio], 6'd0};
        minus_128      = magnitude_base + half_weight + {17'd0, negative_3_next[ratio]} - {2'b00, weight_total[ratio], 7'd0};

        limit_3_next[ratio]     = ~minus_128[17];
        quotient_3_next[ratio]  = ~minus_64[17];
        remainder_3_next[ratio] = minus_64[17] ? dividend[14:0] : minus_64[14:0];
      end
    end

    always_ff @(posedge stage_clk[3]) begin
      negative_3  <= negative_3_next;
      limit_3     <= limit_3_next;
      quotient_3  <= quotient_3_next;
      remainder_3 <= remainder_3_next;
      weight_3    <= weight_total;
      triple_3    <= triple_total;
    end

    // -------------------------------------------------------------------------
    // Stages 4 and 5: quotient bits 5 to 2
    // -------------------------------------------------------------------------
    logic [1:0][2:0]  quotient_4_next;
    logic [1:0][12:0] remainder_4_next;
    logic [1:0]       negative_4;
    logic [1:0]       limit_4;
    logic [1:0][2:0]  quotient_4;
    logic [1:0][12:0] remainder_4;
    logic [1:0][8:0]  weight_4;
    logic [1:0][9:0]  triple_4;

    always_comb begin
      logic [16:0] step;
      for (int ratio = 0; ratio < 2; ratio++) begin
        step = divide_pair(remainder_3[ratio], weight_3[ratio], triple_3[ratio], 4);
        quotient_4_next[ratio]  = {quotient_3[ratio], step[16:15]};
        remainder_4_next[ratio] = step[12:0];
      end
    end

    always_ff @(posedge stage_clk[4]) begin
      negative_4  <= negative_3;
      limit_4     <= limit_3;
      quotient_4  <= quotient_4_next;
      remainder_4 <= remainder_4_next;
      weight_4    <= weight_3;
      triple_4    <= triple_3;
    end

    logic [1:0][4:0]  quotient_5_next;
    logic [1:0][10:0] remainder_5_next;
    logic [1:0]       negative_5;
    logic [1:0]       limit_5;
    logic [1:0][4:0]  quotient_5;
    logic [1:0][10:0] remainder_5;
    logic [1:0][8:0]  weight_5;
    logic [1:0][9:0]  triple_5;

    always_comb begin
      logic [16:0] step;
      for (int ratio = 0; ratio < 2; ratio++) begin
        step = divide_pair({2'b00, remainder_4[ratio]}, weight_4[ratio], triple_4[ratio], 2);
        quotient_5_next[ratio]  = {quotient_4[ratio], step[16:15]};
        remainder_5_next[ratio] = step[10:0];
      end
    end

    always_ff @(posedge stage_clk[5]) begin
      negative_5  <= negative_4;
      limit_5     <= limit_4;
      quotient_5  <= quotient_5_next;
      remainder_5 <= remainder_5_next;
      weight_5    <= weight_4;
      triple_5    <= triple_4;
    end

    // -------------------------------------------------------------------------
    // Stage 6: quotient bits 1 and 0, sign and selection
    // -------------------------------------------------------------------------
    state_t estimate;

    always_comb begin
      logic [16:0]     step;
      logic [1:0]      low;
      logic [5:0]      negated_high;
      logic [5:0]      inverted_high;
      logic [1:0][7:0] ratio_value;
      logic [8:0]      weaker;
      for (int ratio = 0; ratio < 2; ratio++) begin
        step = divide_pair({4'b0000, remainder_5[ratio]}, weight_5[ratio], triple_5[ratio], 0);
        low  = step[16:15];

        // -(4H + low) is built from -H and ~H, which do not wait for low
        negated_high  = 6'd0 - {1'b0, quotient_5[ratio]};
        inverted_high = ~{1'b0, quotient_5[ratio]};

        if (weight_5[ratio] == 9'd0)
          ratio_value[ratio] = 8'd0;
        else if (limit_5[ratio])
          ratio_value[ratio] = 8'h80;
        else if (!negative_5[ratio])
          ratio_value[ratio] = {1'b0, quotient_5[ratio], low};
        else if (low == 2'd0)
          ratio_value[ratio] = {negated_high, 2'b00};
        else
          ratio_value[ratio] = {inverted_high, 2'd0 - low};
      end

      // Confidence from the weaker of the two sums
      weaker = (weight_5[0] < weight_5[1]) ? weight_5[0] : weight_5[1];

      if (own_stage[STAGES-1][quad].unclipped) begin
        estimate.rg   = own_stage[STAGES-1][quad].rg;
        estimate.bg   = own_stage[STAGES-1][quad].bg;
        estimate.conf = 5'd31;
      end
      else begin
        estimate.rg   = ratio_value[0];
        estimate.bg   = ratio_value[1];
        estimate.conf = weaker[8] ? 5'd31 : weaker[7:3];
      end
    end

    assign estimate_next[quad] = estimate;
  end

  // ---------------------------------------------------------------------------
  // Estimate register
  // ---------------------------------------------------------------------------
  always_ff @(posedge section_clk) begin
    if (valid_stage[STAGES-1])
      out_estimate <= estimate_next;
  end

  assign out_valid = valid_stage[STAGES];
  assign out_info  = info_stage[STAGES];

endmodule
