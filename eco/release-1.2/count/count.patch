diff --git a/rtl/jsf.sv b/rtl/jsf.sv
index d471b4f..31429d6 100644
--- a/rtl/jsf.sv
+++ b/rtl/jsf.sv
@@ -504,6 +504,7 @@ module jsf
   // Pixel window and blender
   logic [2:0][2:0][31:0] pixel_window;
   logic [31:0]           blended_beat;
+  logic [1:0]            luma_moved;
 
   jsf_pixwin #(
     .TRACE_REACH (TRACE_REACH)
@@ -521,10 +522,12 @@ module jsf
     .direction    (direction),
     .pixel_window (pixel_window),
     .beat         (blended_beat),
-    // The output stage counts the frame from the weights, so the blender's flag stays open
+    // The output stage counts the frame from the weights and the moved flags, so the blender's
+    // count of weighted lanes stays open
     /* verilator lint_off PINCONNECTEMPTY */
-    .blended      ()
+    .blended      (),
     /* verilator lint_on PINCONNECTEMPTY */
+    .moved        (luma_moved)
   );
 
   // Output
@@ -544,6 +547,7 @@ module jsf
     .enable        (frame_enable),
     .framing_error (framing_error),
     .weight        (weight),
+    .moved         (luma_moved),
     .beat          (blended_beat),
     .pix_out_valid (pix_out_valid),
     .pix_out_ready (pix_out_ready),
diff --git a/rtl/jsf_blend.sv b/rtl/jsf_blend.sv
index 15f3c1b..65465df 100644
--- a/rtl/jsf_blend.sv
+++ b/rtl/jsf_blend.sv
@@ -4,7 +4,8 @@
 // chroma towards the chroma of the partner of the lane with the larger weight. Every sample is then
 // clipped to 16..235 for luma or 16..240 for chroma, and with enable clear the beat passes unchanged
 // and unclipped. Stage 1 picks the partner samples and forms the differences, stage 2 scales them by
-// the weights, and stage 3 rounds, adds and clips.
+// the weights, and stage 3 rounds, adds and clips. In stage 2 each luma lane also flags whether
+// its rounded step is not zero, for the frame count.
 
 module jsf_blend (
   input  logic                  clk,
@@ -13,7 +14,8 @@ module jsf_blend (
   input  logic [1:0][2:0]       direction,
   input  logic [2:0][2:0][31:0] pixel_window,
   output logic [31:0]           beat,
-  output logic [1:0]            blended
+  output logic [1:0]            blended,
+  output logic [1:0]            moved
 );
 
   localparam logic [2:0] DIRECTION_UP = 3'd1;
@@ -130,6 +132,13 @@ module jsf_blend (
     scaled[CHROMA_R] = weighted(difference[CHROMA_R], {1'b0, chroma_weight});
   end
 
+  // Luma steps that are not zero: the step (w * d + 32) >> 6 is zero exactly when w * d lies in
+  // -32..31, that is when bits 13 to 5 of the product are all equal
+  always_comb begin
+    moved[0] = scaled[LUMA_0][13:5] != 9'h000 && scaled[LUMA_0][13:5] != 9'h1FF;
+    moved[1] = scaled[LUMA_1][13:5] != 9'h000 && scaled[LUMA_1][13:5] != 9'h1FF;
+  end
+
   // Bits 4 to 0 of the product cannot reach the result
   logic [3:0][7:0] centre_beat_2;
   logic [3:0][13:5] product;
diff --git a/rtl/jsf_out.sv b/rtl/jsf_out.sv
index 62d4d4c..d58bb2e 100644
--- a/rtl/jsf_out.sv
+++ b/rtl/jsf_out.sv
@@ -1,9 +1,10 @@
 // Output register, skid buffer of four beats and frame count
 //
 // The tag of the code window's centre travels beside the tracer, fitter and blender. At the
-// fitter's output the lanes with a weight add to the frame count and the frame's last beat
-// latches the frame result, and at the blender's output a beat of an output row enters the
-// buffer with its sof and eol. The buffer head drives the port. The pipeline stops before the
+// fitter's output the lanes with a weight are flagged, and of those the lanes whose luma step in
+// the blender is not zero add to the frame count. The frame's last beat latches the frame
+// result, and at the blender's output a beat of an output row enters the buffer with its sof
+// and eol. The buffer head drives the port. The pipeline stops before the
 // buffer is full, which covers the beats sent before backpressure, registered on entry,
 // reaches the advance.
 
@@ -25,6 +26,7 @@ module jsf_out
   input  logic        enable,
   input  logic        framing_error,
   input  logic [1:0][5:0] weight,
+  input  logic [1:0]  moved,
   input  logic [31:0] beat,
   output logic        pix_out_valid,
   input  logic        pix_out_ready,
@@ -52,6 +54,8 @@ module jsf_out
   logic [21:0]          total_next;
   logic                 final_beat;
   logic                 final_beat_q;
+  logic [1:0]           counted;
+  logic                 final_beat_counted;
   logic [3:0][33:0]     entry;
   logic                 move;
   logic [2:0]           kept;
@@ -98,29 +102,36 @@ module jsf_out
   end
 
   // Frame count: lanes with a weight at the fitter's output, while the filter is enabled. The
-  // lanes and the frame's last beat are registered before they are counted, since the weights
-  // come from the blender's slices across the die.
+  // lanes and the frame's last beat are registered, since the weights come from the blender's
+  // slices across the die. In the next cycle the blender's stage 2 holds the same beat, as the
+  // blender advances with this stage, and its moved flags keep the lanes whose luma step is not
+  // zero. Those lanes are registered again before they are counted, since the flags come late
+  // out of the blender's multipliers, and the last beat's flag is delayed to match.
   assign weighted = {weight[1] != 6'd0, weight[0] != 6'd0} & {2{enable && advance && stage_valid[FIT_STAGE]}};
   assign final_beat = advance && stage_valid[FIT_STAGE] && stage_bottom[FIT_STAGE] && stage_eol[FIT_STAGE];
-  assign total_next = total + 22'(weighted_q[0]) + 22'(weighted_q[1]);
+  assign total_next = total + 22'(counted[0]) + 22'(counted[1]);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       weighted_q <= 2'd0;
       final_beat_q <= 1'b0;
+      counted <= 2'd0;
+      final_beat_counted <= 1'b0;
       total <= 22'd0;
       frame_result <= '0;
       frame_result_load <= 1'b0;
     end else begin
       weighted_q <= weighted;
       final_beat_q <= final_beat;
+      counted <= weighted_q & moved;
+      final_beat_counted <= final_beat_q;
       if (count_clear) begin
         total <= 22'd0;
       end else begin
         total <= total_next;
       end
-      frame_result_load <= final_beat_q;
-      if (final_beat_q) begin
+      frame_result_load <= final_beat_counted;
+      if (final_beat_counted) begin
         frame_result <= '{framing_error: framing_error, count: total_next};
       end
     end
diff --git a/model/jsf_model_pkg.sv b/model/jsf_model_pkg.sv
index 5bcdcb1..3db4e32 100644
--- a/model/jsf_model_pkg.sv
+++ b/model/jsf_model_pkg.sv
@@ -83,8 +83,13 @@ package jsf_model_pkg;
       return value;
     endfunction
 
+    // Step towards the partner before clipping; >>> rounds towards minus infinity
+    static function automatic int blend_step(int own, int partner, int weight);
+      return (weight * (partner - own) + 32) >>> 6;
+    endfunction
+
     static function automatic int blend(int own, int partner, int weight, int low, int high);
-      return clip(own + ((weight * (partner - own) + 32) >>> 6), low, high);
+      return clip(own + blend_step(own, partner, weight), low, high);
     endfunction
 
     static function automatic bit [3:0] classify(int gx, int gy, int edge_threshold);
@@ -278,13 +283,14 @@ package jsf_model_pkg;
 
           for (int l = 0; l < 2; l++) begin
             int x;
+            int partner_luma;
             x = 2 * p + l;
             index = y * frame.width + x;
-            if (frame.weight[index] != 0)
+            partner_luma = luma_at(frame, frame.partner_x[index], frame.partner_y[index]);
+            // Count rule of release 1.2: the luma step before clipping is not zero; chroma does not count
+            if (blend_step(frame.luma[index], partner_luma, frame.weight[index]) != 0)
               count++;
-            luma_out[l] = 8'(blend(frame.luma[index],
-                                   luma_at(frame, frame.partner_x[index], frame.partner_y[index]),
-                                   frame.weight[index], LUMA_MIN, LUMA_MAX));
+            luma_out[l] = 8'(blend(frame.luma[index], partner_luma, frame.weight[index], LUMA_MIN, LUMA_MAX));
           end
 
           // Chroma takes the lane with the larger weight, lane 0 on a tie
diff --git a/tb/jsf_tb.sv b/tb/jsf_tb.sv
index c25cac6..ab43617 100644
--- a/tb/jsf_tb.sv
+++ b/tb/jsf_tb.sv
@@ -600,10 +600,13 @@ module jsf_tb;
       for (int i = 0; i < settings.width * settings.height && shown < 8; i++)
         if (frame.weight[i] != 0) begin
           shown++;
-          $display("  model blends x %0d y %0d: code %h, w %0d, partner (%0d, %0d), Y %0d and %0d",
+          $display("  model blends x %0d y %0d: code %h, w %0d, partner (%0d, %0d), Y %0d and %0d, step %0d",
                    i % settings.width, i / settings.width, frame.code[i], frame.weight[i], frame.partner_x[i],
                    frame.partner_y[i], frame.luma[i],
-                   frame.luma[frame.partner_y[i] * settings.width + frame.partner_x[i]]);
+                   frame.luma[frame.partner_y[i] * settings.width + frame.partner_x[i]],
+                   jsf_model::blend_step(frame.luma[i],
+                                         frame.luma[frame.partner_y[i] * settings.width + frame.partner_x[i]],
+                                         frame.weight[i]));
           if (shown == 1)
             for (int y = 0; y < settings.height && y < 10; y++) begin
               string row;
@@ -1767,6 +1770,161 @@ module jsf_tb;
       end
     endfunction
 
+    // Lines an edge has moved on at a position along it: the segments that end at or before that position
+    static function automatic int stair_offset(int segments[$], int along);
+      int segment_end;
+      int steps;
+      segment_end = 0;
+      steps = 0;
+      foreach (segments[s]) begin
+        segment_end += segments[s];
+        if (along >= segment_end)
+          steps++;
+      end
+      return steps;
+    endfunction
+
+    // Two stair-stepped edges without noise, one in each half of the lines across: each starts one line into
+    // its half and moves one line on at the end of each segment. Levels are above and below the upper edge,
+    // then above and below the lower one. A pair takes the first chroma when its left pixel has levels[0].
+    static function automatic void two_stairs(int width, int rows, bit transposed, int upper[$], int lower[$],
+                                              int levels [4], output beat_t beats[$]);
+      int lines;
+      int pairs;
+      lines = transposed ? width : rows;
+      pairs = width / 2;
+      beats = {};
+      for (int y = 0; y < rows; y++) begin
+        for (int p = 0; p < pairs; p++) begin
+          int luma [2];
+          bit first_side;
+          for (int l = 0; l < 2; l++) begin
+            int along;
+            int across;
+            along = transposed ? y : 2 * p + l;
+            across = transposed ? 2 * p + l : y;
+            if (across < lines / 2)
+              luma[l] = (across <= 1 + stair_offset(upper, along)) ? levels[0] : levels[1];
+            else
+              luma[l] = (across <= lines / 2 + 1 + stair_offset(lower, along)) ? levels[2] : levels[3];
+          end
+          first_side = (luma[0] == levels[0]);
+          beats.push_back({first_side ? 8'd192 : 8'd80, 8'(luma[1]), first_side ? 8'd64 : 8'd176, 8'(luma[0])});
+        end
+      end
+    endfunction
+
+  endclass
+
+  // -------------------------------------------------------------------------
+  // Frames for the count rule and the properties they are built for
+
+  // Static methods, so that Verilator compiles each once
+  class count_cases;
+
+    static function automatic model_settings_t settings_of(reg_set_t set, int rows);
+      return '{enable: set.enable, edge_threshold: set.edge_threshold, run_min: set.run_min,
+               width: jsf_model::width_in_use(set.frame_width), height: rows, trace_reach: TRACE_REACH};
+    endfunction
+
+    static function automatic int partner_luma(const ref frame_state_t frame, input int index);
+      return frame.luma[frame.partner_y[index] * frame.width + frame.partner_x[index]];
+    endfunction
+
+    static function automatic int luma_step(const ref frame_state_t frame, input int index);
+      return jsf_model::blend_step(frame.luma[index], partner_luma(frame, index), frame.weight[index]);
+    endfunction
+
+    // Pixels with a weight, the count of release 1.1
+    static function automatic int weighted(const ref frame_state_t frame);
+      int found;
+      found = 0;
+      foreach (frame.weight[i])
+        if (frame.weight[i] != 0)
+          found++;
+      return found;
+    endfunction
+
+    // Pixels of rows first..last that count under release 1.2
+    static function automatic int moved(const ref frame_state_t frame, input int first, input int last);
+      int found;
+      found = 0;
+      for (int i = first * frame.width; i < (last + 1) * frame.width && i < frame.width * frame.height; i++)
+        if (luma_step(frame, i) != 0)
+          found++;
+      return found;
+    endfunction
+
+    // Pixels of one lane with weight w and partner luma minus own luma equal to difference
+    static function automatic int pixels_with(const ref frame_state_t frame, input int w, input int difference,
+                                              input int lane);
+      int found;
+      found = 0;
+      foreach (frame.weight[i])
+        if (frame.weight[i] == w && partner_luma(frame, i) - frame.luma[i] == difference && i % 2 == lane)
+          found++;
+      return found;
+    endfunction
+
+    // Pixels with a nonzero step whose luma before and after the step lies beyond one clip limit
+    static function automatic int clip_cancelled(const ref frame_state_t frame, input bit upper);
+      int found;
+      found = 0;
+      foreach (frame.weight[i]) begin
+        int step;
+        step = luma_step(frame, i);
+        if (step == 0)
+          continue;
+        if (upper && frame.luma[i] > LUMA_MAX && frame.luma[i] + step > LUMA_MAX)
+          found++;
+        if (!upper && frame.luma[i] < LUMA_MIN && frame.luma[i] + step < LUMA_MIN)
+          found++;
+      end
+      return found;
+    endfunction
+
+    // Pixels with a weight and a zero step whose luma the clip changes
+    static function automatic int clipped_unmoved(const ref frame_state_t frame);
+      int found;
+      found = 0;
+      foreach (frame.weight[i])
+        if (frame.weight[i] != 0 && luma_step(frame, i) == 0
+            && (frame.luma[i] > LUMA_MAX || frame.luma[i] < LUMA_MIN))
+          found++;
+      return found;
+    endfunction
+
+    // Pairs whose chroma the filter changes while neither luma sample counts
+    static function automatic int chroma_alone(const ref frame_state_t frame, input beat_t beats_in[$],
+                                               input beat_t beats_out[$]);
+      int found;
+      found = 0;
+      foreach (beats_out[p]) begin
+        int index;
+        index = (p / (frame.width / 2)) * frame.width + 2 * (p % (frame.width / 2));
+        if (beats_out[p][15:8] != beats_in[p][15:8] || beats_out[p][31:24] != beats_in[p][31:24])
+          if (luma_step(frame, index) == 0 && luma_step(frame, index + 1) == 0)
+            found++;
+      end
+      return found;
+    endfunction
+
+    static function automatic void expect_property(bit holds, string label, string wanted);
+      if (!holds)
+        tb::fail($sformatf("%s: the frame has no %s, so the case tests nothing; find other stairs with the model",
+                           label, wanted));
+    endfunction
+
+    // The two counts of a frame, and the rule of release 1.2 against that of release 1.1
+    static function automatic void check_counts(const ref frame_state_t frame, input string label,
+                                                output int count);
+      int old_count;
+      count = moved(frame, 0, frame.height - 1);
+      old_count = weighted(frame);
+      tb::note($sformatf("%s: %0d pixels count, %0d have a weight", label, count, old_count));
+      expect_property(count != old_count, label, "pixel with a weight and a zero step");
+    endfunction
+
   endclass
 
   // -------------------------------------------------------------------------
@@ -1785,9 +1943,25 @@ module jsf_tb;
       '{1, 1, 7, 123, 145}, '{1, 2, 8, 100, 200}, '{1, 1, 5, 108, 180}};
     // L, d, w
     int weight_table [6][3] = '{'{7, 0, 27}, '{7, 2, 9}, '{5, 0, 25}, '{6, 1, 15}, '{33, 0, 31}, '{2, 0, 16}};
+    // Y, partner Y, w, step: the rounding boundary at contrast 2, contrast 1, and beyond the clip limits
+    int step_table [8][4] = '{'{100, 102, 15, 0}, '{100, 102, 16, 1}, '{102, 100, 16, 0}, '{102, 100, 17, -1},
+                              '{120, 121, 31, 0}, '{121, 120, 31, 0}, '{240, 252, 16, 3}, '{12, 2, 16, -2}};
     int failures;
     failures = 0;
 
+    foreach (step_table[t])
+      if (jsf_model::blend_step(step_table[t][0], step_table[t][1], step_table[t][2]) != step_table[t][3]) begin
+        failures++;
+        tb::fail($sformatf("model: step for Y %0d, partner Y %0d, w %0d is %0d, worked value %0d", step_table[t][0],
+                           step_table[t][1], step_table[t][2],
+                           jsf_model::blend_step(step_table[t][0], step_table[t][1], step_table[t][2]),
+                           step_table[t][3]));
+      end
+    if (jsf_model::blend(240, 252, 16, LUMA_MIN, LUMA_MAX) != LUMA_MAX) begin
+      failures++;
+      tb::fail("model: Y 240 blended towards 252 with w 16 is not clipped to 235");
+    end
+
     for (int t = 0; t < 6; t++)
       if (jsf_model::coverage_weight(weight_table[t][0], weight_table[t][1]) != weight_table[t][2]) begin
         failures++;
@@ -1874,7 +2048,7 @@ module jsf_tb;
     end
 
     if (failures == 0)
-      tb::note("model self-test: worked staircase values, weights, limits and clipping agree");
+      tb::note("model self-test: worked staircase values, weights, steps, limits and clipping agree");
   endtask
 
   // -------------------------------------------------------------------------
@@ -2233,6 +2407,132 @@ module jsf_tb;
       finish_output();
       check_result(record);
     end
+
+    count_rule_edges();
+  endtask
+
+  // A frame whose settings were committed in time is judged, and matches under those settings alone
+  function automatic void check_own_set(frame_record record, reg_set_t set);
+    if (!record.judged_ok)
+      tb::fail($sformatf("frame %0d (%s) was not judged", record.id, record.label));
+    foreach (record.matched_sets[i])
+      if (record.matched_sets[i] != set)
+        tb::fail($sformatf("frame %0d (%s) matches the model under %s, not only under its own set %s", record.id,
+                           record.label, tb::set_text(record.matched_sets[i]), tb::set_text(set)));
+  endfunction
+
+  // A constructed frame under its own set, judged and its count read over the ring
+  task automatic run_constructed(string label, reg_set_t set, beat_t beats[$], pacing_t pacing);
+    frame_record record;
+    apply_settings(set);
+    record = tb::new_record(label, jsf_model::width_in_use(set.frame_width),
+                            jsf_model::height_in_use(set.frame_height), beats);
+    tb::queue_record(record, pacing);
+    finish_output();
+    check_result(record);
+    check_own_set(record, set);
+  endtask
+
+  // Count rule of release 1.2 at edges: steps that round to zero at contrast 1 and 2, and steps that the clip
+  // cancels. Each frame fails the run if it lacks the pixels it is built for.
+  task automatic count_rule_edges();
+    int upper[$];
+    int lower[$];
+    int weights [4] = '{15, 16, 16, 17};
+    int differences [4] = '{2, 2, -2, -2};
+    reg_set_t set;
+    model_settings_t settings;
+    frame_state_t frame;
+    beat_t beats[$];
+    beat_t out[$];
+    string label;
+    int count;
+    int model_count;
+
+    // Edges of contrast 1 and 2, along rows and along columns. A threshold equal to the contrast makes a straight
+    // edge just strong, since its gradient sum is 4 x the contrast.
+    for (int contrast = 1; contrast <= 2; contrast++) begin
+      for (int transposed = 0; transposed < 2; transposed++) begin
+        int width;
+        int rows;
+        int low;
+        int high;
+        string orientation;
+        orientation = transposed ? "columns" : "rows";
+        width = transposed ? 32 : 64;
+        rows = transposed ? 40 : 12;
+        low = (contrast == 1) ? 120 : 100;
+        high = low + contrast;
+        // Segment lengths found with the model for the weights below
+        if (transposed) begin
+          upper = {3, 7, 8, 6, 8, 5};
+          lower = {3, 6, 2, 4, 3, 8, 2, 9, 2};
+        end else begin
+          upper = {23, 18, 13, 6, 14};
+          lower = {11, 22, 11, 18, 11};
+        end
+        label = $sformatf("count rule contrast %0d along %s", contrast, orientation);
+        set = tb::make_set(width, rows, 1'b1, contrast, 2);
+        settings = count_cases::settings_of(set, rows);
+        image_maker::two_stairs(width, rows, transposed, upper, lower, '{low, high, high, low}, beats);
+        jsf_model::analyse_frame(beats, settings, frame);
+        count_cases::check_counts(frame, label, count);
+
+        if (contrast == 1) begin
+          // No pixel moves, yet the chroma of some pairs does
+          for (int lane = 0; lane < 2; lane++) begin
+            int found;
+            found = 0;
+            for (int w = 1; w < 32; w++)
+              found += count_cases::pixels_with(frame, w, 1, lane) + count_cases::pixels_with(frame, w, -1, lane);
+            count_cases::expect_property(found > 0, label,
+                                         $sformatf("pixel in lane %0d with a weight on the edge", lane));
+          end
+          count_cases::expect_property(count == 0, label, "count of 0");
+          jsf_model::filter_frame(beats, settings, out, model_count);
+          count_cases::expect_property(count_cases::chroma_alone(frame, beats, out) > 0, label,
+                                       "pair whose chroma is blended while its luma does not move");
+        end else begin
+          // Both sides of the rounding boundary. A vertical run is at most nine lines long, which gives no w 17.
+          foreach (weights[k]) begin
+            string direction;
+            if (transposed && weights[k] == 17)
+              continue;
+            direction = (differences[k] > 0) ? "rising" : "falling";
+            for (int lane = 0; lane < 2; lane++)
+              count_cases::expect_property(count_cases::pixels_with(frame, weights[k], differences[k], lane) > 0,
+                                           label, $sformatf("pixel in lane %0d with w %0d on a %s step of 2", lane,
+                                                            weights[k], direction));
+          end
+        end
+        run_constructed(label, set, beats, tb::steady());
+
+        // Again with input gaps and output backpressure, which stall the pipeline between weight and step
+        if (contrast == 2 && !transposed) begin
+          output_ready_percent = 45;
+          run_constructed({label, " under backpressure"}, set, beats, tb::ragged(5, 6, 20, 3));
+          output_ready_percent = 100;
+        end
+      end
+    end
+
+    // Both sides beyond a clip limit: Y 240 against 252 above the upper edge, Y 12 against 2 at the lower one
+    upper = {23, 18, 13, 6, 14};
+    lower = {11, 22, 11, 18, 11};
+    label = "count rule beyond the clip limits";
+    set = tb::make_set(64, 12, 1'b1, 2, 2);
+    image_maker::two_stairs(64, 12, 1'b0, upper, lower, '{240, 252, 12, 2}, beats);
+    jsf_model::analyse_frame(beats, count_cases::settings_of(set, 12), frame);
+    count_cases::check_counts(frame, label, count);
+    count_cases::expect_property(count_cases::pixels_with(frame, 16, 12, 0) + count_cases::pixels_with(frame, 16, 12, 1)
+                                 > 0, label, "pixel of Y 240 with partner Y 252 and w 16");
+    count_cases::expect_property(count_cases::clip_cancelled(frame, 1'b1) > 0, label,
+                                 "pixel whose step the clip at 235 cancels");
+    count_cases::expect_property(count_cases::clip_cancelled(frame, 1'b0) > 0, label,
+                                 "pixel whose step the clip at 16 cancels");
+    count_cases::expect_property(count_cases::clipped_unmoved(frame) > 0, label,
+                                 "pixel with a weight and a zero step that the clip changes");
+    run_constructed(label, set, beats, tb::steady());
   endtask
 
   // Enable switched between frames, review finding 7 and case b
@@ -2301,6 +2601,104 @@ module jsf_tb;
       finish_output();
       check_result(next);
     end
+
+    count_rule_boundaries();
+  endtask
+
+  // Count rule of release 1.2 across frame boundaries: frames back to back with ENABLE cleared and set at frame
+  // starts, a framing error and an early frame end. Every frame but one of contrast 1 has pixels that count in its
+  // first rows and in its last five, which leave in the drain, so a count that takes pixels from a neighbour or
+  // follows release 1.1 fails.
+  task automatic count_rule_boundaries();
+    localparam int FRAMES = 7;
+    localparam int WIDTH = 64;
+    bit enables [FRAMES] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
+    int heights [FRAMES] = '{12, 12, 12, 12, 24, 12, 12};
+    int rows_sent [FRAMES] = '{12, 12, 12, 12, 10, 12, 12};
+    int levels [FRAMES] = '{100, 60, 150, 120, 80, 100, 150};
+    reg_set_t sets [FRAMES];
+    frame_record frames [FRAMES];
+    int counts [FRAMES];
+
+    foreach (frames[f]) begin
+      int upper[$];
+      int lower[$];
+      int contrast;
+      int count;
+      beat_t beats[$];
+      frame_state_t frame;
+      string label;
+
+      case (f)
+        1: begin
+          upper = {11, 22, 11, 18, 11};
+          lower = {23, 18, 13, 6, 14};
+        end
+        2, 6: begin
+          upper = {16, 16, 16};
+          lower = {9, 14, 20, 12};
+        end
+        4: begin
+          upper = {12, 20, 17};
+          lower = {8, 24, 10};
+        end
+        default: begin
+          upper = {23, 18, 13, 6, 14};
+          lower = {11, 22, 11, 18, 11};
+        end
+      endcase
+      // Frame 3 has an edge of contrast 1, where no pixel counts
+      contrast = (f == 3) ? 1 : 2;
+      sets[f] = tb::make_set(WIDTH, heights[f], enables[f], 1, 2);
+      label = $sformatf("count rule boundaries %0d, enable %0d", f, enables[f]);
+      image_maker::two_stairs(WIDTH, rows_sent[f], 1'b0, upper, lower,
+                              '{levels[f], levels[f] + contrast, levels[f] + contrast, levels[f]}, beats);
+
+      // A disabled frame is analysed as if enabled: it must have pixels that would count
+      jsf_model::analyse_frame(beats, count_cases::settings_of(sets[f], rows_sent[f]), frame);
+      count_cases::check_counts(frame, label, count);
+      if (contrast == 1) begin
+        count_cases::expect_property(count == 0, label, "count of 0");
+      end else begin
+        count_cases::expect_property(count_cases::moved(frame, 0, 4) > 0, label, "pixel that counts in rows 0 to 4");
+        count_cases::expect_property(count_cases::moved(frame, rows_sent[f] - 5, rows_sent[f] - 1) > 0, label,
+                                     "pixel that counts in the last five rows");
+      end
+      counts[f] = enables[f] ? count : 0;
+      if (f > 0)
+        count_cases::expect_property(counts[f] != counts[f - 1], label, "count that differs from the previous frame's");
+
+      // Frame 2 has a stray eol in row 3, and frame 4 ends early at the sof of frame 5. The beats of frame 5
+      // behind its sof wait in the drain of frame 4.
+      frames[f] = tb::new_record(label, WIDTH, rows_sent[f], beats);
+      frames[f].stall_free = (f != 5);
+      if (f == 2)
+        frames[f].eol_flags[3 * WIDTH / 2 + 5] = 1'b1;
+      if (f == 4)
+        frames[f].expected_beats = -1;
+    end
+
+    // Each sof offered right after the frame before
+    apply_settings(sets[0]);
+    foreach (frames[f])
+      tb::queue_record(frames[f], tb::steady());
+
+    // The next set is committed once a frame has started. After an early end the frame starts only when the
+    // drain is over, so we wait for the previous frame to close: its output ends with the drain.
+    foreach (frames[f]) begin
+      wait_accepted(frames[f], 0);
+      if (f > 0)
+        wait_closed(frames[f - 1]);
+      if (f + 1 < FRAMES)
+        apply_settings(sets[f + 1], 1'b0);
+      if (f > 0) begin
+        check_result(frames[f - 1]);
+        check_own_set(frames[f - 1], sets[f - 1]);
+      end
+    end
+    finish_output();
+    check_result(frames[FRAMES - 1]);
+    check_own_set(frames[FRAMES - 1], sets[FRAMES - 1]);
   endtask
 
   // Framing marks and the framing-error bit
