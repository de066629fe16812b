// ============================================================================
// hrc_clip.sv : clip flags and line-buffer word
// ============================================================================

module hrc_clip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic        write_keep,
  input  logic [2:0]  write_line,
  input  logic [9:0]  write_col,
  input  logic [47:0] write_pixels,
  input  logic        write_odd,
  input  logic [11:0] thr_r,
  input  logic [11:0] thr_g,
  input  logic [11:0] thr_b,
  input  logic [1:0]  phase,
  output logic        store_valid,
  output logic        store_write,
  output logic [2:0]  store_line,
  output logic [9:0]  store_col,
  output logic [63:0] store_word
);

  logic [63:0] word;

  // Channel index p ^ phase selects R, G, G or B
  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic [1:0]  channel;
      logic [11:0] value;
      logic [11:0] threshold;

      channel = {write_odd, pixel[0]} ^ phase;
      value   = write_pixels[12 * pixel +: 12];
      case (channel)
        2'd0:    threshold = thr_r;
        2'd3:    threshold = thr_b;
        default: threshold = thr_g;
      endcase

      word[16 * pixel +: 16] = {3'b000, value >= threshold, value};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_write <= 1'b0;
      store_line  <= 3'd0;
      store_col   <= 10'd0;
    end
    else begin
      store_valid <= write_valid;
      store_write <= write_valid & write_keep;
      if (write_valid) begin
        store_line <= write_line;
        store_col  <= write_col;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid)
      store_word <= word;
  end

endmodule
