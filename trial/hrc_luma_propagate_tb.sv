// ============================================================================
// hrc_luma_propagate_tb.sv : gradient and gain loop against the model
// ============================================================================

`timescale 1ns/1ps

module hrc_luma_propagate_tb;
  import hrc_pkg::*;
  import hrc_trial_pkg::*;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic [7:0]                    clip_level;
  logic                          in_valid = 1'b0;
  beat_t                         in_info;
  state_t [1:0]                  in_estimate;
  quad_t  [1:0]                  in_quads;
  logic   [1:0][GRADIENT_BITS-1:0] in_slope;
  luma_t  [1:0]                  in_above;
  logic                          out_valid;
  luma_t  [1:0]                  out_luma;
  luma_t  [1:0][1:0]             write_luma;

  always #5 clk = ~clk;

  hrc_luma_propagate u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clip_level    (clip_level),
    .in_valid      (in_valid),
    .in_info       (in_info),
    .in_estimate   (in_estimate),
    .in_quads      (in_quads),
    .in_slope      (in_slope),
    .in_above      (in_above),
    .queue_load    (2'b00),
    .queue_pending (2'b00),
    .out_valid     (out_valid),
    .out_luma      (out_luma),
    .write_luma    (write_luma)
  );

  // ---------------------------------------------------------------------------
  // Expected states, two cycles behind the beats
  // ---------------------------------------------------------------------------
  luma_t [1:0] expected [$];
  int          compared = 0;
  int          mismatches = 0;

  always @(posedge clk) begin
    luma_t [1:0] want;
    if (out_valid) begin
      want = expected.pop_front();
      compared++;
      if (out_luma !== want) begin
        mismatches++;
        if (mismatches <= 10)
          $display("mismatch at state %0d: got %h, expected %h", compared, out_luma, want);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beats from the vector file
  // ---------------------------------------------------------------------------
  initial begin
    string       path;
    int          file;
    int          count;
    int          top;
    int          last;
    int          col;
    int          decay;
    int          clip;
    int          level [2];
    int          known [2];
    int          slope [2];
    int          above_gradient [2];
    int          above_gain [2];
    int          gradient [2];
    int          gain [2];
    luma_t [1:0] want;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    in_estimate = '0;
    in_quads    = '0;
    in_info     = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      top, last, col, decay, clip,
                      level[0], known[0], slope[0], above_gradient[0], above_gain[0],
                      level[1], known[1], slope[1], above_gradient[1], above_gain[1],
                      gradient[0], gain[0], gradient[1], gain[1]);
      if (count != 19)
        $fatal(1, "unreadable vector line after %0d beats", compared);

      in_valid       <= 1'b1;
      clip_level     <= 8'(clip);
      in_info.top    <= 1'(top);
      in_info.last   <= 1'(last);
      in_info.odd    <= 1'b1;
      in_info.col    <= 10'(col);
      in_info.decay  <= 5'(decay);
      for (int quad = 0; quad < 2; quad++) begin
        in_quads[quad].lg       <= 8'(level[quad]);
        in_quads[quad].cr       <= ~1'(known[quad]);
        in_quads[quad].cg       <= ~1'(known[quad]);
        in_quads[quad].cb       <= ~1'(known[quad]);
        in_slope[quad]          <= GRADIENT_BITS'(slope[quad]);
        in_above[quad].gradient <= GRADIENT_BITS'(above_gradient[quad]);
        in_above[quad].gain     <= GAIN_BITS'(above_gain[quad]);
        want[quad].gradient     = GRADIENT_BITS'(gradient[quad]);
        want[quad].gain         = GAIN_BITS'(gain[quad]);
      end
      expected.push_back(want);
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (4) @(posedge clk);

    $display("propagation check: %0d states compared, %0d mismatches", compared, mismatches);
    if (compared == 0 || mismatches != 0 || expected.size() != 0)
      $error("propagation check failed");
    else
      $display("propagation check passed");
    $finish;
  end

endmodule
