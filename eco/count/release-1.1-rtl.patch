deliberate test bug: puts release 1.1's RTL back into the patched copy, whose bench must then fail on the frame count

diff --git a/build/eco_count/rtl/jsf.sv b/build/eco_count/rtl/jsf.sv
index 31429d6..d471b4f 100644
--- a/build/eco_count/rtl/jsf.sv
+++ b/build/eco_count/rtl/jsf.sv
@@ -504,7 +504,6 @@ module jsf
   // Pixel window and blender
   logic [2:0][2:0][31:0] pixel_window;
   logic [31:0]           blended_beat;
-  logic [1:0]            luma_moved;
 
   jsf_pixwin #(
     .TRACE_REACH (TRACE_REACH)
@@ -522,12 +521,10 @@ module jsf
     .direction    (direction),
     .pixel_window (pixel_window),
     .beat         (blended_beat),
-    // The output stage counts the frame from the weights and the moved flags, so the blender's
-    // count of weighted lanes stays open
+    // The output stage counts the frame from the weights, so the blender's flag stays open
     /* verilator lint_off PINCONNECTEMPTY */
-    .blended      (),
+    .blended      ()
     /* verilator lint_on PINCONNECTEMPTY */
-    .moved        (luma_moved)
   );
 
   // Output
@@ -547,7 +544,6 @@ module jsf
     .enable        (frame_enable),
     .framing_error (framing_error),
     .weight        (weight),
-    .moved         (luma_moved),
     .beat          (blended_beat),
     .pix_out_valid (pix_out_valid),
     .pix_out_ready (pix_out_ready),
diff --git a/build/eco_count/rtl/jsf_blend.sv b/build/eco_count/rtl/jsf_blend.sv
index 65465df..15f3c1b 100644
--- a/build/eco_count/rtl/jsf_blend.sv
+++ b/build/eco_count/rtl/jsf_blend.sv
@@ -4,8 +4,7 @@
 // chroma towards the chroma of the partner of the lane with the larger weight. Every sample is then
 // clipped to 16..235 for luma or 16..240 for chroma, and with enable clear the beat passes unchanged
 // and unclipped. Stage 1 picks the partner samples and forms the differences, stage 2 scales them by
-// the weights, and stage 3 rounds, adds and clips. In stage 2 each luma lane also flags whether
-// its rounded step is not zero, for the frame count.
+// the weights, and stage 3 rounds, adds and clips.
 
 module jsf_blend (
   input  logic                  clk,
@@ -14,8 +13,7 @@ module jsf_blend (
   input  logic [1:0][2:0]       direction,
   input  logic [2:0][2:0][31:0] pixel_window,
   output logic [31:0]           beat,
-  output logic [1:0]            blended,
-  output logic [1:0]            moved
+  output logic [1:0]            blended
 );
 
   localparam logic [2:0] DIRECTION_UP = 3'd1;
@@ -132,13 +130,6 @@ module jsf_blend (
     scaled[CHROMA_R] = weighted(difference[CHROMA_R], {1'b0, chroma_weight});
   end
 
-  // Luma steps that are not zero: the step (w * d + 32) >> 6 is zero exactly when w * d lies in
-  // -32..31, that is when bits 13 to 5 of the product are all equal
-  always_comb begin
-    moved[0] = scaled[LUMA_0][13:5] != 9'h000 && scaled[LUMA_0][13:5] != 9'h1FF;
-    moved[1] = scaled[LUMA_1][13:5] != 9'h000 && scaled[LUMA_1][13:5] != 9'h1FF;
-  end
-
   // Bits 4 to 0 of the product cannot reach the result
   logic [3:0][7:0] centre_beat_2;
   logic [3:0][13:5] product;
diff --git a/build/eco_count/rtl/jsf_out.sv b/build/eco_count/rtl/jsf_out.sv
index d58bb2e..62d4d4c 100644
--- a/build/eco_count/rtl/jsf_out.sv
+++ b/build/eco_count/rtl/jsf_out.sv
@@ -1,10 +1,9 @@
 // Output register, skid buffer of four beats and frame count
 //
 // The tag of the code window's centre travels beside the tracer, fitter and blender. At the
-// fitter's output the lanes with a weight are flagged, and of those the lanes whose luma step in
-// the blender is not zero add to the frame count. The frame's last beat latches the frame
-// result, and at the blender's output a beat of an output row enters the buffer with its sof
-// and eol. The buffer head drives the port. The pipeline stops before the
+// fitter's output the lanes with a weight add to the frame count and the frame's last beat
+// latches the frame result, and at the blender's output a beat of an output row enters the
+// buffer with its sof and eol. The buffer head drives the port. The pipeline stops before the
 // buffer is full, which covers the beats sent before backpressure, registered on entry,
 // reaches the advance.
 
@@ -26,7 +25,6 @@ module jsf_out
   input  logic        enable,
   input  logic        framing_error,
   input  logic [1:0][5:0] weight,
-  input  logic [1:0]  moved,
   input  logic [31:0] beat,
   output logic        pix_out_valid,
   input  logic        pix_out_ready,
@@ -54,8 +52,6 @@ module jsf_out
   logic [21:0]          total_next;
   logic                 final_beat;
   logic                 final_beat_q;
-  logic [1:0]           counted;
-  logic                 final_beat_counted;
   logic [3:0][33:0]     entry;
   logic                 move;
   logic [2:0]           kept;
@@ -102,36 +98,29 @@ module jsf_out
   end
 
   // Frame count: lanes with a weight at the fitter's output, while the filter is enabled. The
-  // lanes and the frame's last beat are registered, since the weights come from the blender's
-  // slices across the die. In the next cycle the blender's stage 2 holds the same beat, as the
-  // blender advances with this stage, and its moved flags keep the lanes whose luma step is not
-  // zero. Those lanes are registered again before they are counted, since the flags come late
-  // out of the blender's multipliers, and the last beat's flag is delayed to match.
+  // lanes and the frame's last beat are registered before they are counted, since the weights
+  // come from the blender's slices across the die.
   assign weighted = {weight[1] != 6'd0, weight[0] != 6'd0} & {2{enable && advance && stage_valid[FIT_STAGE]}};
   assign final_beat = advance && stage_valid[FIT_STAGE] && stage_bottom[FIT_STAGE] && stage_eol[FIT_STAGE];
-  assign total_next = total + 22'(counted[0]) + 22'(counted[1]);
+  assign total_next = total + 22'(weighted_q[0]) + 22'(weighted_q[1]);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       weighted_q <= 2'd0;
       final_beat_q <= 1'b0;
-      counted <= 2'd0;
-      final_beat_counted <= 1'b0;
       total <= 22'd0;
       frame_result <= '0;
       frame_result_load <= 1'b0;
     end else begin
       weighted_q <= weighted;
       final_beat_q <= final_beat;
-      counted <= weighted_q & moved;
-      final_beat_counted <= final_beat_q;
       if (count_clear) begin
         total <= 22'd0;
       end else begin
         total <= total_next;
       end
-      frame_result_load <= final_beat_counted;
-      if (final_beat_counted) begin
+      frame_result_load <= final_beat_q;
+      if (final_beat_q) begin
         frame_result <= '{framing_error: framing_error, count: total_next};
       end
     end
