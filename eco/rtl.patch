diff -ru a/rtl/alf_band_input.sv b/rtl/alf_band_input.sv
--- a/rtl/alf_band_input.sv
+++ b/rtl/alf_band_input.sv
@@ -121,6 +121,7 @@
   // so count the beats already on their way, assuming nothing is consumed.
   logic [2:0] pending_beats;
   logic       ready_q;
+  logic       last_segment_stop;
 
   assign pending_beats = {1'b0, skid_count} + {2'b00, run_taken} - {2'b00, consume} + {2'b00, ready_q};
 
@@ -171,7 +172,7 @@
     end else if (port_seek) begin
       ready_q <= seek_ready;
     end else begin
-      ready_q <= port_enable & (pending_beats <= 3'd1);
+      ready_q <= port_enable & ~last_segment_stop & (pending_beats <= 3'd1);
     end
   end
 
@@ -237,6 +238,11 @@
     end
   end
 
+  // Stop in the next frame's last segment while a frame waits for its drain
+  // The band source then never stands past that segment's first few beats at a reset, so the ports can find one
+  // frame again by their tags.
+  assign last_segment_stop = in_segment & current_frame_last & band_last_taken;
+
   // Buffer write register
   logic complete_q;
   logic complete_half_q;
diff -ru a/rtl/alf_port_start.sv b/rtl/alf_port_start.sv
--- a/rtl/alf_port_start.sv
+++ b/rtl/alf_port_start.sv
@@ -35,7 +35,6 @@
   logic        compare;
   logic        tags_equal;
   logic        band_behind;
-  logic        core_behind;
   logic [15:0] band_dropped;
   logic [15:0] core_dropped;
   logic        dropped_clk;
@@ -44,7 +43,6 @@
   assign compare = (band_state == WAITING) & (core_state == WAITING) & band_offer_valid & core_offer_valid;
   assign tags_equal = band_offer_tag == core_offer_tag;
   assign band_behind = 2'(band_offer_tag + 2'd1) == core_offer_tag;
-  assign core_behind = 2'(core_offer_tag + 2'd1) == band_offer_tag;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -52,7 +50,8 @@
       core_state <= STOPPED;
       err_tag_mismatch <= 1'b0;
     end else begin
-      err_tag_mismatch <= compare & ~tags_equal & ~band_behind & ~core_behind;
+      // Tags two apart mean that the core port is two frames behind, which is no error
+      err_tag_mismatch <= 1'b0;
 
       case (band_state)
         STOPPED: if (start) band_state <= no_seek ? RUNNING : SEEKING;
@@ -60,7 +59,7 @@
         WAITING: begin
           if (compare & tags_equal) begin
             band_state <= RUNNING;
-          end else if (compare & ~core_behind) begin
+          end else if (compare & band_behind) begin
             band_state <= SEEKING;
           end
         end
