--- a/rtl/pixel_in.sv
+++ b/rtl/pixel_in.sv
@@ -126,6 +126,7 @@
   logic       hold [2];
   logic       start_frame;
   logic       gap_done [2];
+  logic       slot_near;
 
   for (genvar port = 0; port < 2; port++) begin : g_port
     assign push[port] = valid_in[port] & port_ready[port];
@@ -166,15 +167,17 @@
       end
     end
 
-    // Below C = 4 the join takes a group every PASSES cycles. Hold tready
-    // low for PASSES - 1 cycles after each transfer, or the buffer fills
-    // ahead of the join and adds its depth to the turnaround.
+    // Below C = 4 the join takes a group every PASSES cycles. Take a beat
+    // only into an empty buffer, PASSES cycles after the last one and in
+    // time for the join's next slot. A beat that waited past its cycle in
+    // the buffer would otherwise make every later beat of the port wait as
+    // long, and add to the turnaround.
     if (PASSES > 1) begin : g_gap
       logic [1:0] gap;
       logic [1:0] gap_next;
 
       assign gap_next = push[port] ? 2'(PASSES - 1) : gap - {1'b0, gap != 2'd0};
-      assign gap_done[port] = gap_next == 2'd0;
+      assign gap_done[port] = (gap_next == 2'd0) & (count_next[port] == 2'd0) & slot_near;
 
       always_ff @(posedge clk) begin
         if (reset) begin
@@ -236,6 +239,9 @@
 
   assign pace_done = pace == 2'd0;
 
+  // Next cycle's pace is at most 1, so a beat taken then can join at once
+  assign slot_near = (join_group ? 2'(PASSES - 1) : pace - {1'b0, ~pace_done}) <= 2'd1;
+
   // Waiting for a start, a beat without tuser is dropped unless the other
   // head carries tuser and the beat can be the frame's first group, whose
   // tuser was lost or which follows a lost first beat. A stripe's last
