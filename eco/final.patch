# ============================================================================
# final.patch : base RTL changes of the final revision
# ============================================================================

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -14,8 +14,11 @@
     "rtl/hrc_linebuf.sv",
     "rtl/hrc_window.sv",
     "rtl/hrc_search.sv",
+    "rtl/hrc_luma_slope.sv",
     "rtl/hrc_weight.sv",
+    "rtl/hrc_luma_propagate.sv",
     "rtl/hrc_propagate.sv",
+    "rtl/hrc_extrapolate.sv",
     "rtl/hrc_reconstruct.sv",
     "rtl/hrc_egress.sv",
     "rtl/ouse_hrc.sv"
diff -ruN a/rtl/hrc_control.sv b/rtl/hrc_control.sv
--- a/rtl/hrc_control.sv
+++ b/rtl/hrc_control.sv
@@ -23,6 +23,9 @@
   output logic [11:0]     clip_thr_g,
   output logic [11:0]     clip_thr_b,
   output logic [1:0]      clip_phase,
+  output logic [11:0]     out_thr_r,
+  output logic [11:0]     out_thr_g,
+  output logic [11:0]     out_thr_b,
   output logic            discard_valid,
   output logic [2:0]      discard_line,
 
@@ -42,9 +45,12 @@
   localparam logic [15:0] TIMER_LIMIT    = 16'hffff;
 
   typedef struct packed {
-    logic [1:0] phase;
-    logic [4:0] decay;
-    logic [4:0] desat;
+    logic [11:0] thr_r;
+    logic [11:0] thr_g;
+    logic [11:0] thr_b;
+    logic [1:0]  phase;
+    logic [4:0]  decay;
+    logic [4:0]  desat;
   } output_config_t;
 
   // Line of each window row, with rows outside the frame mirrored
@@ -198,6 +204,11 @@
   assign clip_thr_b    = start_beat ? shadow.thr_b : in_config.thr_b;
   assign clip_phase    = start_beat ? shadow.phase : in_config.phase;
 
+  // Thresholds of the frame that the output side is on
+  assign out_thr_r = out_config.thr_r;
+  assign out_thr_g = out_config.thr_g;
+  assign out_thr_b = out_config.thr_b;
+
   assign clip_clock_enable = write_valid | write_valid_delayed;
 
   // ---------------------------------------------------------------------------
@@ -252,7 +263,8 @@
   // Output-side values switch where output row 0 starts
   always_comb begin
     if (frame_read && frame_first)
-      out_config_next = '{phase: in_config.phase, decay: in_config.decay, desat: in_config.desat};
+      out_config_next = '{thr_r: in_config.thr_r, thr_g: in_config.thr_g, thr_b: in_config.thr_b,
+                          phase: in_config.phase, decay: in_config.decay, desat: in_config.desat};
     else if (emit_read && emit_first)
       out_config_next = emit_config;
     else
@@ -399,7 +411,8 @@
       emit_col      <= end_height ? 10'd0 : emit_start_col;
       emit_row      <= row - (end_height ? 12'd3 : 12'd4 - {11'd0, read_wraps});
       emit_base     <= base;
-      emit_config   <= '{phase: in_config.phase, decay: in_config.decay, desat: in_config.desat};
+      emit_config   <= '{thr_r: in_config.thr_r, thr_g: in_config.thr_g, thr_b: in_config.thr_b,
+                         phase: in_config.phase, decay: in_config.decay, desat: in_config.desat};
       emit_wait     <= interval_left[16] ? 16'd0 : interval_left[15:0];
       emit_pace     <= pace_interval - 16'd1;
 
@@ -439,7 +452,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tail_count          <= 2'd0;
-      out_config          <= '{phase: CONFIG_DEFAULT.phase, decay: CONFIG_DEFAULT.decay, desat: CONFIG_DEFAULT.desat};
+      out_config          <= '{thr_r: CONFIG_DEFAULT.thr_r, thr_g: CONFIG_DEFAULT.thr_g, thr_b: CONFIG_DEFAULT.thr_b,
+                               phase: CONFIG_DEFAULT.phase, decay: CONFIG_DEFAULT.decay, desat: CONFIG_DEFAULT.desat};
       history_newest      <= '0;
       history_oldest      <= '0;
       newest_from_frame   <= 1'b0;
diff -ruN a/rtl/hrc_pkg.sv b/rtl/hrc_pkg.sv
--- a/rtl/hrc_pkg.sv
+++ b/rtl/hrc_pkg.sv
@@ -142,6 +142,37 @@
   } ratio_word_t;
 
   // ---------------------------------------------------------------------------
+  // Gradient and gain of the final revision
+  // ---------------------------------------------------------------------------
+  // gradient in quarter levels per quad, gain in levels above the G clip level
+  typedef struct packed {
+    logic [5:0] gain;
+    logic [4:0] gradient;
+  } luma_t;
+
+  typedef struct packed {
+    logic [7:0] lr;
+    logic [7:0] lg;
+    logic [7:0] lb;
+    logic       cr;
+    logic       cg;
+    logic       cb;
+  } record_t;
+
+  // Logarithm of a threshold, as the window takes it of a pixel
+  function automatic logic [7:0] threshold_level(input logic [11:0] value);
+    logic [3:0]  exponent;
+    logic [11:0] normal;
+    exponent = 4'd0;
+    for (int position = 1; position < 12; position++) begin
+      if (value[position])
+        exponent = 4'(position);
+    end
+    normal = value << (4'd11 - exponent);
+    return {exponent, normal[10:7]};
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Ingress stream word
   // ---------------------------------------------------------------------------
   typedef struct packed {
diff -ruN a/rtl/hrc_propagate.sv b/rtl/hrc_propagate.sv
--- a/rtl/hrc_propagate.sv
+++ b/rtl/hrc_propagate.sv
@@ -5,17 +5,21 @@
 module hrc_propagate
   import hrc_pkg::*;
 (
-  input  logic         clk,
-  input  logic         rst_n,
-  input  logic         test_enable,
-  input  logic         lookahead_valid,
-  input  logic [9:0]   lookahead_col,
-  input  logic         in_valid,
-  input  beat_t        in_info,
-  input  state_t [1:0] in_estimate,
-  output logic         out_valid,
-  output tail_t        out_info,
-  output state_t [1:0] out_state
+  input  logic               clk,
+  input  logic               rst_n,
+  input  logic               test_enable,
+  input  logic [11:0]        thr_g,
+  input  logic               lookahead_valid,
+  input  logic [9:0]         lookahead_col,
+  input  logic               in_valid,
+  input  beat_t              in_info,
+  input  state_t  [1:0]      in_estimate,
+  input  record_t [1:0]      in_records,
+  input  logic    [1:0][4:0] in_slope,
+  output logic               out_valid,
+  output tail_t              out_info,
+  output state_t  [1:0]      out_state,
+  output luma_t   [1:0]      out_luma
 );
 
   localparam int EVEN = 0;
@@ -47,10 +51,10 @@
     return tail;
   endfunction
 
-  function automatic ratio_word_t ratio_word(input state_t state);
+  function automatic ratio_word_t ratio_word(input state_t state, input luma_t luma);
     ratio_word_t word;
-    word.gain     = 6'd0;
-    word.gradient = 5'd0;
+    word.gain     = luma.gain;
+    word.gradient = luma.gradient;
     word.conf     = state.conf;
     word.bg       = state.bg;
     word.rg       = state.rg;
@@ -168,6 +172,34 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Gradient and gain
+  // ---------------------------------------------------------------------------
+  luma_t [1:0] above_luma;
+
+  always_comb begin
+    ratio_word_t above;
+    for (int quad = 0; quad < 2; quad++) begin
+      above                     = bank_read_data[read_bank[RATIO_READ_AHEAD]][32 * quad +: 32];
+      above_luma[quad].gain     = above.gain;
+      above_luma[quad].gradient = above.gradient;
+    end
+  end
+
+  hrc_luma_propagate u_luma_propagate (
+    .clk             (section_clk),
+    .rst_n           (rst_n),
+    .thr_g           (thr_g),
+    .in_valid        (in_valid),
+    .in_info         (in_info),
+    .in_estimate     (in_estimate),
+    .in_records      (in_records),
+    .in_slope        (in_slope),
+    .in_above        (above_luma),
+    .candidate_valid (valid_candidate),
+    .out_luma        (out_luma)
+  );
+
+  // ---------------------------------------------------------------------------
   // Row loop, two quads a cycle
   // ---------------------------------------------------------------------------
   state_t [1:0] state_next;
@@ -225,14 +257,17 @@
   logic   [1:0]      incoming;
   logic   [1:0][8:0] pending_address;
   state_t [1:0][1:0] pending_state;
+  luma_t  [1:0][1:0] pending_luma;
 
   always_comb begin
     state_t [1:0] word_state;
+    luma_t  [1:0] word_luma;
     for (int bank = 0; bank < 2; bank++) begin
       incoming[bank]        = valid_loop & info_loop.tail.odd & (info_loop.col[0] == bank[0]);
       bank_write[bank]      = (pending[bank] | incoming[bank]) & ~bank_read[bank];
       word_state            = pending[bank] ? pending_state[bank] : out_state;
-      bank_write_data[bank] = {ratio_word(word_state[1]), ratio_word(word_state[0])};
+      word_luma             = pending[bank] ? pending_luma[bank] : out_luma;
+      bank_write_data[bank] = {ratio_word(word_state[1], word_luma[1]), ratio_word(word_state[0], word_luma[0])};
       if (bank_write[bank])
         bank_address[bank] = pending[bank] ? pending_address[bank] : info_loop.col[9:1];
       else
@@ -259,6 +294,7 @@
       if (incoming[bank] && (pending[bank] || bank_read[bank])) begin
         pending_address[bank] <= info_loop.col[9:1];
         pending_state[bank]   <= out_state;
+        pending_luma[bank]    <= out_luma;
       end
     end
   end
diff -ruN a/rtl/hrc_reconstruct.sv b/rtl/hrc_reconstruct.sv
--- a/rtl/hrc_reconstruct.sv
+++ b/rtl/hrc_reconstruct.sv
@@ -8,12 +8,17 @@
   input  logic            clk,
   input  logic            rst_n,
   input  logic            test_enable,
+  input  logic [11:0]     thr_r,
+  input  logic [11:0]     thr_g,
+  input  logic [11:0]     thr_b,
   input  logic            side_valid,
   input  quad_t  [1:0]    side_quads,
   input  pixel_t [3:0]    side_pixels,
+  output record_t [1:0]   tap_records,
   input  logic            in_valid,
   input  tail_t           in_info,
   input  state_t [1:0]    in_state,
+  input  luma_t  [1:0]    in_luma,
   input  logic            egress_valid,
   output logic            section_clk,
   output logic            out_valid,
@@ -106,11 +111,15 @@
 
   assign side = side_stage[SIDE_DELAY];
 
+  // Records of the beat that enters propagation
+  assign tap_records = side_stage[WEIGHT_LATENCY].quads;
+
   // ---------------------------------------------------------------------------
   // Stage 1: log estimates and blend
   // ---------------------------------------------------------------------------
   logic [3:0][9:0]  estimate_next;
   logic [3:0]       rebuild_next;
+  logic [3:0]       full_next;
   logic [1:0][4:0]  blend_next;
   logic [3:0][9:0]  estimate_1;
   logic [3:0]       rebuild_1;
@@ -167,6 +176,8 @@
         estimate_next[pixel] = green_estimate[pixel / 2][9:0];
       rebuild_next[pixel] = side.pixels[pixel].flag
                           & ~(side.quads[pixel / 2].cr & side.quads[pixel / 2].cg & side.quads[pixel / 2].cb);
+      full_next[pixel]    = side.pixels[pixel].flag
+                          & side.quads[pixel / 2].cr & side.quads[pixel / 2].cg & side.quads[pixel / 2].cb;
     end
   end
 
@@ -190,6 +201,29 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Fully clipped quads, stages 1 and 2 beside these
+  // ---------------------------------------------------------------------------
+  logic [3:0][11:0] extrapolated;
+  logic [3:0]       extrapolated_full;
+
+  hrc_extrapolate u_extrapolate (
+    .clk           (section_clk),
+    .rst_n         (rst_n),
+    .thr_r         (thr_r),
+    .thr_g         (thr_g),
+    .thr_b         (thr_b),
+    .in_valid      (in_valid),
+    .in_info       (in_info),
+    .in_state      (in_state),
+    .in_luma       (in_luma),
+    .in_blend      (blend_next),
+    .in_full       (full_next),
+    .stage_1_valid (valid_stage[1]),
+    .out_linear    (extrapolated),
+    .out_full      (extrapolated_full)
+  );
+
+  // ---------------------------------------------------------------------------
   // Stage 2: exp2 and the larger of value and estimate
   // ---------------------------------------------------------------------------
   logic [3:0][11:0] upper_next;
@@ -238,15 +272,20 @@
   always_comb begin
     logic [16:0] blended;
     for (int pixel = 0; pixel < 4; pixel++) begin
-      blended            = {upper_2[pixel], 5'b11111} - gap_2[pixel] * blend_2[pixel / 2];
-      result_next[pixel] = blended[16:5];
+      blended = {upper_2[pixel], 5'b11111} - gap_2[pixel] * blend_2[pixel / 2];
+
+      // A fully clipped pixel has no gap, so upper_2 holds its clipped value
+      if (extrapolated_full[pixel] && extrapolated[pixel] > upper_2[pixel])
+        result_next[pixel] = extrapolated[pixel];
+      else
+        result_next[pixel] = blended[16:5];
     end
   end
 
   always_ff @(posedge section_clk) begin
     if (valid_stage[2]) begin
       out_data  <= result_next;
-      out_flags <= rebuild_2;
+      out_flags <= rebuild_2 | extrapolated_full;
       out_sof   <= sof_2;
       out_last  <= last_2;
     end
diff -ruN a/rtl/hrc_window.sv b/rtl/hrc_window.sv
--- a/rtl/hrc_window.sv
+++ b/rtl/hrc_window.sv
@@ -18,6 +18,8 @@
   output logic                                         quad_valid,
   output candidate_t [GRID_ROWS-1:0][GRID_COLUMNS-1:0] quad_grid,
   output quad_t      [1:0]                             quad_center,
+  output logic       [1:0][7:0]                        above_lg,
+  output logic       [1:0]                             above_cg,
   output logic                                         center_valid,
   output beat_t                                        center_info,
   output quad_t      [1:0]                             center_quads,
@@ -370,8 +372,11 @@
 
   always_ff @(posedge section_clk) begin
     if (valid_taps) begin
-      for (int quad = 0; quad < 2; quad++)
+      for (int quad = 0; quad < 2; quad++) begin
         quad_center[quad] <= records[GRID_CENTER_ROW - 1][GRID_CENTER_QUAD + quad];
+        above_lg[quad]    <= records[GRID_CENTER_ROW - 2][GRID_CENTER_QUAD + quad].lg;
+        above_cg[quad]    <= records[GRID_CENTER_ROW - 2][GRID_CENTER_QUAD + quad].cg;
+      end
       pixels_quads <= pixels_taps;
       info_quads   <= info_taps;
     end
diff -ruN a/rtl/ouse_hrc.sv b/rtl/ouse_hrc.sv
--- a/rtl/ouse_hrc.sv
+++ b/rtl/ouse_hrc.sv
@@ -101,6 +101,9 @@
   logic [11:0]      clip_thr_g;
   logic [11:0]      clip_thr_b;
   logic [1:0]       clip_phase;
+  logic [11:0]      frame_thr_r;
+  logic [11:0]      frame_thr_g;
+  logic [11:0]      frame_thr_b;
   logic             discard_valid;
   logic [2:0]       discard_line;
   logic             request_valid;
@@ -138,6 +141,9 @@
     .clip_thr_g        (clip_thr_g),
     .clip_thr_b        (clip_thr_b),
     .clip_phase        (clip_phase),
+    .out_thr_r         (frame_thr_r),
+    .out_thr_g         (frame_thr_g),
+    .out_thr_b         (frame_thr_b),
     .discard_valid     (discard_valid),
     .discard_line      (discard_line),
     .request_valid     (request_valid),
@@ -229,6 +235,8 @@
   logic                                         quad_valid;
   candidate_t [GRID_ROWS-1:0][GRID_COLUMNS-1:0] quad_grid;
   quad_t      [1:0]                             quad_center;
+  logic       [1:0][7:0]                        above_lg;
+  logic       [1:0]                             above_cg;
   logic                                         center_valid;
   beat_t                                        center_info;
   quad_t      [1:0]                             center_quads;
@@ -248,6 +256,8 @@
     .quad_valid    (quad_valid),
     .quad_grid     (quad_grid),
     .quad_center   (quad_center),
+    .above_lg      (above_lg),
+    .above_cg      (above_cg),
     .center_valid  (center_valid),
     .center_info   (center_info),
     .center_quads  (center_quads),
@@ -274,6 +284,22 @@
   end
 
   // --------------------------------------------------------------------------
+  // G rise from the quad above
+  // --------------------------------------------------------------------------
+  logic [1:0][4:0] slope;
+
+  hrc_luma_slope u_luma_slope (
+    .clk         (pix_clk),
+    .rst_n       (pix_reset_n),
+    .test_enable (scan_en),
+    .in_valid    (quad_valid),
+    .in_center   (quad_center),
+    .in_above_lg (above_lg),
+    .in_above_cg (above_cg),
+    .out_slope   (slope)
+  );
+
+  // --------------------------------------------------------------------------
   // Weighting
   // --------------------------------------------------------------------------
   logic         lookahead_valid;
@@ -303,22 +329,28 @@
   // --------------------------------------------------------------------------
   // Propagation
   // --------------------------------------------------------------------------
-  logic         state_valid;
-  tail_t        state_info;
-  state_t [1:0] state;
+  logic          state_valid;
+  tail_t         state_info;
+  state_t  [1:0] state;
+  luma_t   [1:0] luma;
+  record_t [1:0] estimate_records;
 
   hrc_propagate u_propagate (
     .clk             (pix_clk),
     .rst_n           (pix_reset_n),
     .test_enable     (scan_en),
+    .thr_g           (frame_thr_g),
     .lookahead_valid (lookahead_valid),
     .lookahead_col   (lookahead_col),
     .in_valid        (estimate_valid),
     .in_info         (estimate_info),
     .in_estimate     (estimate),
+    .in_records      (estimate_records),
+    .in_slope        (slope),
     .out_valid       (state_valid),
     .out_info        (state_info),
-    .out_state       (state)
+    .out_state       (state),
+    .out_luma        (luma)
   );
 
   // --------------------------------------------------------------------------
@@ -335,12 +367,17 @@
     .clk          (pix_clk),
     .rst_n        (pix_reset_n),
     .test_enable  (scan_en),
+    .thr_r        (frame_thr_r),
+    .thr_g        (frame_thr_g),
+    .thr_b        (frame_thr_b),
     .side_valid   (center_valid),
     .side_quads   (center_quads),
     .side_pixels  (center_pixels),
+    .tap_records  (estimate_records),
     .in_valid     (state_valid),
     .in_info      (state_info),
     .in_state     (state),
+    .in_luma      (luma),
     .egress_valid (out_tvalid),
     .section_clk  (egress_clk),
     .out_valid    (result_valid),
