// ============================================================================
// ouse_hrc.sv : clipped-highlight color reconstructor top
// ============================================================================

module ouse_hrc
  import hrc_pkg::*;
#(
  parameter int NUM_DIRECTIONS = 12
)(
  // Ingress stream
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [47:0] in_tdata,
  input  logic        in_tvalid,
  input  logic [1:0]  in_tuser,
  input  logic        in_tlast,

  // Egress stream
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic [47:0] out_tdata,
  output logic        out_tvalid,
  output logic [4:0]  out_tuser,
  output logic        out_tlast,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic pix_reset_n;
  logic rx_reset_n;

  hrc_reset_sync u_pix_reset_sync (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (pix_reset_n)
  );

  // The rx side also stays in reset while the pix side is, so that neither
  // FIFO pointer moves until both sides are out of reset.
  hrc_reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n & pix_reset_n),
    .test_mode  (test_mode),
    .rst_n_sync (rx_reset_n)
  );

  // --------------------------------------------------------------------------
  // Ingress and crossing FIFO
  // --------------------------------------------------------------------------
  logic    fifo_write_valid;
  stream_t fifo_write_data;
  logic    beat_valid;
  stream_t beat;
  logic    writer_ready;

  hrc_ingress u_ingress (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_reset_n),
    .in_tdata         (in_tdata),
    .in_tvalid        (in_tvalid),
    .in_tuser         (in_tuser),
    .in_tlast         (in_tlast),
    .fifo_write_valid (fifo_write_valid),
    .fifo_write_data  (fifo_write_data)
  );

  hrc_cdc_fifo #(
    .WIDTH ($bits(stream_t))
  ) u_cdc_fifo (
    .test_enable       (scan_en),
    .write_clk         (rx_clk),
    .write_rst_n       (rx_reset_n),
    .write_valid       (fifo_write_valid),
    .write_data        (fifo_write_data),
    .read_clk          (pix_clk),
    .read_rst_n        (pix_reset_n),
    .read_valid        (beat_valid),
    .read_data         (beat),
    .read_writer_ready (writer_ready)
  );

  // --------------------------------------------------------------------------
  // Configuration and control
  // --------------------------------------------------------------------------
  config_t          shadow;
  logic             write_valid;
  logic             write_keep;
  logic [2:0]       write_line;
  logic [9:0]       write_col;
  logic [47:0]      write_pixels;
  logic             write_odd;
  logic [11:0]      clip_thr_r;
  logic [11:0]      clip_thr_g;
  logic [11:0]      clip_thr_b;
  logic [1:0]       clip_phase;
  logic             discard_valid;
  logic [2:0]       discard_line;
  logic             request_valid;
  logic             request_read;
  logic [9:0]       request_col;
  logic [8:0][2:0]  request_lines;
  logic             request_newest;
  logic             request_mirror;
  event_t           request_info;
  logic             clip_clock_enable;

  hrc_config u_config (
    .clk          (pix_clk),
    .rst_n        (pix_reset_n),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .writer_ready (writer_ready),
    .shadow       (shadow)
  );

  hrc_control u_control (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .beat_valid        (beat_valid),
    .beat              (beat),
    .writer_ready      (writer_ready),
    .shadow            (shadow),
    .write_valid       (write_valid),
    .write_keep        (write_keep),
    .write_line        (write_line),
    .write_col         (write_col),
    .write_pixels      (write_pixels),
    .write_odd         (write_odd),
    .clip_thr_r        (clip_thr_r),
    .clip_thr_g        (clip_thr_g),
    .clip_thr_b        (clip_thr_b),
    .clip_phase        (clip_phase),
    .discard_valid     (discard_valid),
    .discard_line      (discard_line),
    .request_valid     (request_valid),
    .request_read      (request_read),
    .request_col       (request_col),
    .request_lines     (request_lines),
    .request_newest    (request_newest),
    .request_mirror    (request_mirror),
    .request_info      (request_info),
    .clip_clock_enable (clip_clock_enable)
  );

  // --------------------------------------------------------------------------
  // Clip detection
  // --------------------------------------------------------------------------
  logic        clip_clk;
  logic        store_valid;
  logic        store_write;
  logic [2:0]  store_line;
  logic [9:0]  store_col;
  logic [63:0] store_word;

  hrc_clock_gate u_gate_clip (
    .clk         (pix_clk),
    .enable      (clip_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clip_clk)
  );

  hrc_clip u_clip (
    .clk           (clip_clk),
    .rst_n         (pix_reset_n),
    .write_valid   (write_valid),
    .write_keep    (write_keep),
    .write_line    (write_line),
    .write_col     (write_col),
    .write_pixels  (write_pixels),
    .write_odd     (write_odd),
    .thr_r         (clip_thr_r),
    .thr_g         (clip_thr_g),
    .thr_b         (clip_thr_b),
    .phase         (clip_phase),
    .store_valid   (store_valid),
    .store_write   (store_write),
    .store_line    (store_line),
    .store_col     (store_col),
    .store_word    (store_word)
  );

  // --------------------------------------------------------------------------
  // Line buffers
  // --------------------------------------------------------------------------
  logic             event_valid;
  logic             event_read;
  logic             event_mirror;
  logic [8:0][63:0] event_rows;
  event_t           event_info;

  hrc_linebuf u_linebuf (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .test_enable    (scan_en),
    .test_mode      (test_mode),
    .store_valid    (store_valid),
    .store_write    (store_write),
    .store_line     (store_line),
    .store_col      (store_col),
    .store_word     (store_word),
    .discard_valid  (discard_valid),
    .discard_line   (discard_line),
    .request_valid  (request_valid),
    .request_read   (request_read),
    .request_newest (request_newest),
    .request_mirror (request_mirror),
    .request_col    (request_col),
    .request_lines  (request_lines),
    .request_info   (request_info),
    .event_valid    (event_valid),
    .event_read     (event_read),
    .event_mirror   (event_mirror),
    .event_rows     (event_rows),
    .event_info     (event_info)
  );

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  logic                                         window_clk;
  logic                                         quad_valid;
  candidate_t [GRID_ROWS-1:0][GRID_COLUMNS-1:0] quad_grid;
  quad_t      [1:0]                             quad_center;
  logic                                         center_valid;
  beat_t                                        center_info;
  quad_t      [1:0]                             center_quads;
  pixel_t     [3:0]                             center_pixels;

  hrc_window u_window (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .test_enable   (scan_en),
    .test_mode     (test_mode),
    .event_valid   (event_valid),
    .event_read    (event_read),
    .event_mirror  (event_mirror),
    .event_rows    (event_rows),
    .event_info    (event_info),
    .section_clk   (window_clk),
    .quad_valid    (quad_valid),
    .quad_grid     (quad_grid),
    .quad_center   (quad_center),
    .center_valid  (center_valid),
    .center_info   (center_info),
    .center_quads  (center_quads),
    .center_pixels (center_pixels)
  );

  // --------------------------------------------------------------------------
  // Directional search
  // --------------------------------------------------------------------------
  vote_t [NUM_DIRECTIONS-1:0][1:0] votes;

  for (genvar direction = 0; direction < NUM_DIRECTIONS; direction++) begin : g_direction
    hrc_search #(
      .DIRECTION (direction)
    ) u_search (
      .clk         (window_clk),
      .rst_n       (pix_reset_n),
      .test_mode   (test_mode),
      .in_valid    (quad_valid),
      .in_grid     (quad_grid),
      .in_center   (quad_center),
      .out_vote    (votes[direction])
    );
  end

  // --------------------------------------------------------------------------
  // Weighting
  // --------------------------------------------------------------------------
  logic         lookahead_valid;
  logic [9:0]   lookahead_col;
  logic         estimate_valid;
  beat_t        estimate_info;
  state_t [1:0] estimate;

  hrc_weight #(
    .NUM_DIRECTIONS (NUM_DIRECTIONS)
  ) u_weight (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .test_enable     (scan_en),
    .test_mode       (test_mode),
    .in_valid        (center_valid),
    .in_info         (center_info),
    .in_quads        (center_quads),
    .in_votes        (votes),
    .lookahead_valid (lookahead_valid),
    .lookahead_col   (lookahead_col),
    .out_valid       (estimate_valid),
    .out_info        (estimate_info),
    .out_estimate    (estimate)
  );

  // --------------------------------------------------------------------------
  // Propagation
  // --------------------------------------------------------------------------
  logic         state_valid;
  tail_t        state_info;
  state_t [1:0] state;

  hrc_propagate u_propagate (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .test_enable     (scan_en),
    .lookahead_valid (lookahead_valid),
    .lookahead_col   (lookahead_col),
    .in_valid        (estimate_valid),
    .in_info         (estimate_info),
    .in_estimate     (estimate),
    .out_valid       (state_valid),
    .out_info        (state_info),
    .out_state       (state)
  );

  // --------------------------------------------------------------------------
  // Reconstruction and egress
  // --------------------------------------------------------------------------
  logic        egress_clk;
  logic        result_valid;
  logic        result_sof;
  logic        result_last;
  logic [47:0] result_data;
  logic [3:0]  result_flags;

  hrc_reconstruct u_reconstruct (
    .clk          (pix_clk),
    .rst_n        (pix_reset_n),
    .test_enable  (scan_en),
    .side_valid   (center_valid),
    .side_quads   (center_quads),
    .side_pixels  (center_pixels),
    .in_valid     (state_valid),
    .in_info      (state_info),
    .in_state     (state),
    .egress_valid (out_tvalid),
    .section_clk  (egress_clk),
    .out_valid    (result_valid),
    .out_sof      (result_sof),
    .out_last     (result_last),
    .out_data     (result_data),
    .out_flags    (result_flags)
  );

  hrc_egress u_egress (
    .clk        (egress_clk),
    .rst_n      (pix_reset_n),
    .in_valid   (result_valid),
    .in_sof     (result_sof),
    .in_last    (result_last),
    .in_data    (result_data),
    .in_flags   (result_flags),
    .out_tvalid (out_tvalid),
    .out_tdata  (out_tdata),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched in the layout, which drives these outputs.
  assign scan_out = '0;

endmodule
