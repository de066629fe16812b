// ============================================================================
// hrc_config.sv : configuration packet decoder and shadow registers
// ============================================================================

module hrc_config
  import hrc_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    beat_valid,
  input  stream_t beat,
  input  logic    writer_ready,
  output config_t shadow
);

  typedef enum logic [1:0] {
    WAIT_FIRST,
    WAIT_SECOND,
    SKIP_TO_LAST
  } packet_state_t;

  packet_state_t state;
  logic [47:0]   first_word;
  logic          config_beat;
  logic          pixel_beat;
  logic          accept;
  logic [11:0]   height_field;

  assign config_beat  = beat_valid & writer_ready & beat.user[1];
  assign pixel_beat   = beat_valid & writer_ready & ~beat.user[1];
  assign accept       = (state == WAIT_SECOND) & config_beat & beat.last;
  assign height_field = first_word[47:36];

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= WAIT_FIRST;
    else if (!writer_ready)
      state <= WAIT_FIRST;
    else begin
      case (state)
        WAIT_FIRST: begin
          if (config_beat && !beat.last)
            state <= WAIT_SECOND;
        end
        WAIT_SECOND: begin
          if (config_beat)
            state <= beat.last ? WAIT_FIRST : SKIP_TO_LAST;
          else if (pixel_beat)
            state <= WAIT_FIRST;
        end
        default: begin
          if (config_beat && beat.last)
            state <= WAIT_FIRST;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (config_beat && state == WAIT_FIRST)
      first_word <= beat.data;
  end

  // Shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shadow <= CONFIG_DEFAULT;
    else if (accept) begin
      shadow.thr_r  <= first_word[11:0];
      shadow.thr_g  <= first_word[23:12];
      shadow.thr_b  <= first_word[35:24];
      shadow.height <= (height_field < 12'd4) ? 12'd4 : height_field;
      shadow.decay  <= beat.data[4:0];
      shadow.desat  <= beat.data[9:5];
      shadow.phase  <= beat.data[11:10];
    end
  end

endmodule
