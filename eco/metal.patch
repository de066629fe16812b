# ============================================================================
# metal.patch : full_off field switch on the final revision
# ============================================================================

diff -ruN a/rtl/hrc_config.sv b/rtl/hrc_config.sv
--- a/rtl/hrc_config.sv
+++ b/rtl/hrc_config.sv
@@ -10,7 +10,8 @@
   input  logic    beat_valid,
   input  stream_t beat,
   input  logic    writer_ready,
-  output config_t shadow
+  output config_t shadow,
+  output logic    shadow_full_off
 );
 
   typedef enum logic [1:0] {
@@ -77,4 +78,13 @@
     end
   end
 
+  // A register of its own, outside config_t, so that the shadow registers of
+  // the routed layout keep their names and bit indices.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      shadow_full_off <= 1'b0;
+    else if (accept)
+      shadow_full_off <= beat.data[12];
+  end
+
 endmodule
diff -ruN a/rtl/hrc_control.sv b/rtl/hrc_control.sv
--- a/rtl/hrc_control.sv
+++ b/rtl/hrc_control.sv
@@ -12,6 +12,7 @@
   input  stream_t         beat,
   input  logic            writer_ready,
   input  config_t         shadow,
+  input  logic            shadow_full_off,
 
   output logic            write_valid,
   output logic            write_keep,
@@ -26,6 +27,7 @@
   output logic [11:0]     out_thr_r,
   output logic [11:0]     out_thr_g,
   output logic [11:0]     out_thr_b,
+  output logic            out_full_off,
   output logic            discard_valid,
   output logic [2:0]      discard_line,
 
@@ -94,6 +96,7 @@
   logic [2:0]     base;
   logic [2:0]     row_line;
   config_t        in_config;
+  logic           frame_full_off;
   logic [15:0]    line_timer;
   logic [15:0]    line_interval;
   logic [15:0]    line_interval_previous;
@@ -108,6 +111,7 @@
   logic [15:0]    emit_pace;
   logic [2:0]     emit_base;
   output_config_t emit_config;
+  logic           emit_full_off;
 
   logic [1:0]     tail_count;
   output_config_t out_config;
@@ -243,6 +247,7 @@
   logic            frame_first;
   logic            emit_first;
   output_config_t  out_config_next;
+  logic            out_full_off_next;
   event_t          frame_record;
   event_t          emit_record;
   event_t          new_record;
@@ -272,6 +277,15 @@
   end
 
   always_comb begin
+    if (frame_read && frame_first)
+      out_full_off_next = frame_full_off;
+    else if (emit_read && emit_first)
+      out_full_off_next = emit_full_off;
+    else
+      out_full_off_next = out_full_off;
+  end
+
+  always_comb begin
     frame_record.out_valid = 1'b1;
     frame_record.out_sof   = frame_first;
     frame_record.out_last  = last_column;
@@ -356,6 +370,14 @@
     end
   end
 
+  // Frame copy of full_off
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      frame_full_off <= 1'b0;
+    else if (start_beat)
+      frame_full_off <= shadow_full_off;
+  end
+
   // A row cut short is never read again, so its writes still queued are
   // dropped. The queue then keeps alternating between the banks when a start
   // of frame follows a row cut after an even number of beats.
@@ -404,6 +426,7 @@
       emit_pace     <= 16'd0;
       emit_base     <= 3'd0;
       emit_config   <= '0;
+      emit_full_off <= 1'b0;
     end
     else if (emission_starts) begin
       emit_active   <= 1'b1;
@@ -413,6 +436,7 @@
       emit_base     <= base;
       emit_config   <= '{thr_r: in_config.thr_r, thr_g: in_config.thr_g, thr_b: in_config.thr_b,
                          phase: in_config.phase, decay: in_config.decay, desat: in_config.desat};
+      emit_full_off <= frame_full_off;
       emit_wait     <= interval_left[16] ? 16'd0 : interval_left[15:0];
       emit_pace     <= pace_interval - 16'd1;
 
@@ -454,6 +478,7 @@
       tail_count          <= 2'd0;
       out_config          <= '{thr_r: CONFIG_DEFAULT.thr_r, thr_g: CONFIG_DEFAULT.thr_g, thr_b: CONFIG_DEFAULT.thr_b,
                                phase: CONFIG_DEFAULT.phase, decay: CONFIG_DEFAULT.decay, desat: CONFIG_DEFAULT.desat};
+      out_full_off        <= 1'b0;
       history_newest      <= '0;
       history_oldest      <= '0;
       newest_from_frame   <= 1'b0;
@@ -465,6 +490,7 @@
     else begin
       write_valid_delayed <= write_valid;
       out_config          <= out_config_next;
+      out_full_off        <= out_full_off_next;
 
       // Two events follow the last column of a row. In a cycle with no
       // read they are flushes, and each read of the next row takes one.
diff -ruN a/rtl/hrc_reconstruct.sv b/rtl/hrc_reconstruct.sv
--- a/rtl/hrc_reconstruct.sv
+++ b/rtl/hrc_reconstruct.sv
@@ -8,9 +8,11 @@
   input  logic            clk,
   input  logic            rst_n,
   input  logic            test_enable,
+  input  logic            test_mode,
   input  logic [11:0]     thr_r,
   input  logic [11:0]     thr_g,
   input  logic [11:0]     thr_b,
+  input  logic            full_off,
   input  logic            side_valid,
   input  quad_t  [1:0]    side_quads,
   input  pixel_t [3:0]    side_pixels,
@@ -223,6 +225,25 @@
     .out_full      (extrapolated_full)
   );
 
+  // The field's copy is on the ungated clock, as the spare flip-flops are.
+  // It loads as the first beat of output row 0 enters stage 2, whose
+  // registers the result select reads, so that the last beat of the previous
+  // frame, which can be one cycle ahead, keeps its own value.
+  logic       recon_full_off;
+  logic       full_off_active;
+  logic [3:0] full_select;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      recon_full_off <= 1'b0;
+    else if (valid_stage[1] && sof_1)
+      recon_full_off <= full_off;
+  end
+
+  // Test mode reads the copy as 0 because it is on no scan chain.
+  assign full_off_active = recon_full_off & ~test_mode;
+  assign full_select     = extrapolated_full & {4{~full_off_active}};
+
   // ---------------------------------------------------------------------------
   // Stage 2: exp2 and the larger of value and estimate
   // ---------------------------------------------------------------------------
@@ -275,7 +296,7 @@
       blended = {upper_2[pixel], 5'b11111} - gap_2[pixel] * blend_2[pixel / 2];
 
       // A fully clipped pixel has no gap, so upper_2 holds its clipped value
-      if (extrapolated_full[pixel] && extrapolated[pixel] > upper_2[pixel])
+      if (full_select[pixel] && extrapolated[pixel] > upper_2[pixel])
         result_next[pixel] = extrapolated[pixel];
       else
         result_next[pixel] = blended[16:5];
@@ -285,7 +306,7 @@
   always_ff @(posedge section_clk) begin
     if (valid_stage[2]) begin
       out_data  <= result_next;
-      out_flags <= rebuild_2 | extrapolated_full;
+      out_flags <= rebuild_2 | full_select;
       out_sof   <= sof_2;
       out_last  <= last_2;
     end
diff -ruN a/rtl/ouse_hrc.sv b/rtl/ouse_hrc.sv
--- a/rtl/ouse_hrc.sv
+++ b/rtl/ouse_hrc.sv
@@ -91,6 +91,7 @@
   // Configuration and control
   // --------------------------------------------------------------------------
   config_t          shadow;
+  logic             shadow_full_off;
   logic             write_valid;
   logic             write_keep;
   logic [2:0]       write_line;
@@ -104,6 +105,7 @@
   logic [11:0]      frame_thr_r;
   logic [11:0]      frame_thr_g;
   logic [11:0]      frame_thr_b;
+  logic             full_off;
   logic             discard_valid;
   logic [2:0]       discard_line;
   logic             request_valid;
@@ -116,12 +118,13 @@
   logic             clip_clock_enable;
 
   hrc_config u_config (
-    .clk          (pix_clk),
-    .rst_n        (pix_reset_n),
-    .beat_valid   (beat_valid),
-    .beat         (beat),
-    .writer_ready (writer_ready),
-    .shadow       (shadow)
+    .clk             (pix_clk),
+    .rst_n           (pix_reset_n),
+    .beat_valid      (beat_valid),
+    .beat            (beat),
+    .writer_ready    (writer_ready),
+    .shadow          (shadow),
+    .shadow_full_off (shadow_full_off)
   );
 
   hrc_control u_control (
@@ -131,6 +134,7 @@
     .beat              (beat),
     .writer_ready      (writer_ready),
     .shadow            (shadow),
+    .shadow_full_off   (shadow_full_off),
     .write_valid       (write_valid),
     .write_keep        (write_keep),
     .write_line        (write_line),
@@ -144,6 +148,7 @@
     .out_thr_r         (frame_thr_r),
     .out_thr_g         (frame_thr_g),
     .out_thr_b         (frame_thr_b),
+    .out_full_off      (full_off),
     .discard_valid     (discard_valid),
     .discard_line      (discard_line),
     .request_valid     (request_valid),
@@ -367,9 +372,11 @@
     .clk          (pix_clk),
     .rst_n        (pix_reset_n),
     .test_enable  (scan_en),
+    .test_mode    (test_mode),
     .thr_r        (frame_thr_r),
     .thr_g        (frame_thr_g),
     .thr_b        (frame_thr_b),
+    .full_off     (full_off),
     .side_valid   (center_valid),
     .side_quads   (center_quads),
     .side_pixels  (center_pixels),
