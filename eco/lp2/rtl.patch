--- a/rtl/pixel_in.sv
+++ b/rtl/pixel_in.sv
@@ -164,6 +164,7 @@
   logic       accept_next;
   logic       hold [2];
   logic       start_frame;
+  logic       gap_done [2];
 
   for (genvar port = 0; port < 2; port++) begin : g_port
     assign push[port] = valid_in[port] & port_ready[port];
@@ -200,9 +201,30 @@
         count[port] <= count_next[port];
         write_slot[port] <= write_slot[port] ^ push[port];
         read_slot[port] <= read_slot[port] ^ pop[port];
-        ready[port] <= (count_next[port] != 2'd2) & accept_next;
+        ready[port] <= (count_next[port] != 2'd2) & accept_next & gap_done[port];
       end
     end
+
+    // Below C = 4 the join takes a group every PASSES cycles. Hold tready
+    // low for PASSES - 1 cycles after each transfer, or the buffer fills
+    // ahead of the join and adds its depth to the turnaround.
+    if (PASSES > 1) begin : g_gap
+      logic [1:0] gap;
+      logic [1:0] gap_next;
+
+      assign gap_next = push[port] ? 2'(PASSES - 1) : gap - {1'b0, gap != 2'd0};
+      assign gap_done[port] = gap_next == 2'd0;
+
+      always_ff @(posedge clk) begin
+        if (reset) begin
+          gap <= '0;
+        end else begin
+          gap <= gap_next;
+        end
+      end
+    end else begin : g_no_gap
+      assign gap_done[port] = 1'b1;
+    end
   end
 
   // Frame position
@@ -253,21 +275,51 @@
 
   assign pace_done = pace == 2'd0;
 
-  assign start_frame = ~in_frame & start_allowed & pace_done
-                     & head_valid[0] & head[0].user
-                     & head_valid[1] & head[1].user;
+  // Waiting for a start, a beat without tuser is dropped unless the other
+  // head carries tuser and the beat can be the frame's first group, whose
+  // tuser was lost or which follows a lost first beat. A stripe's last
+  // group, and the beats of a port that ended the last frame behind, are
+  // left over from that frame.
+  logic heads_valid;
+  logic behind [2];
+
+  assign heads_valid = head_valid[0] & head_valid[1];
+
+  assign drop[0] = ~in_frame & start_allowed & head_valid[0] & ~head[0].user
+                 & (~head_valid[1] | ~head[1].user | head[0].last | behind[0]);
+  assign drop[1] = ~in_frame & start_allowed & head_valid[1] & ~head[1].user
+                 & (~head_valid[0] | ~head[0].user | head[1].last | behind[1]);
+
+  assign start_frame = ~in_frame & start_allowed & pace_done & heads_valid
+                     & (head[0].user | head[1].user)
+                     & ~drop[0] & ~drop[1];
 
   assign join_group = start_frame
                     | (in_frame & pace_done & head_valid[0] & head_valid[1]);
 
   // Inside a frame, a port that shows tuser while the other does not has
-  // run ahead by a lost beat. Hold its beat and use it as the pair's data,
-  // so the frame ends on count and the next one starts aligned.
-  assign hold[0] = in_frame & head[0].user & ~head[1].user;
-  assign hold[1] = in_frame & head[1].user & ~head[0].user;
+  // either run ahead by lost beats or carries a stray flag. Hold its beat
+  // as the pair's data, so the frame ends on count and the next one starts
+  // aligned, except where the flag must be stray: in the first stripe, and
+  // before column 2 of the last stripe in a frame that started on a beat
+  // held at the end of the last one. A stray flag marks its port behind.
+  logic first_stripe;
+  logic hold_window;
+  logic held_last [2];
+  logic lone_user [2];
+  logic stray [2];
+
+  assign first_stripe = in_frame & (stripe == 10'd0);
+  assign hold_window = last_stripe & (column[9:1] != 9'd0);
 
-  assign drop[0] = ~in_frame & start_allowed & head_valid[0] & ~head[0].user;
-  assign drop[1] = ~in_frame & start_allowed & head_valid[1] & ~head[1].user;
+  assign lone_user[0] = in_frame & head[0].user & ~head[1].user;
+  assign lone_user[1] = in_frame & head[1].user & ~head[0].user;
+
+  assign hold[0] = lone_user[0] & ~first_stripe & (~held_last[0] | hold_window);
+  assign hold[1] = lone_user[1] & ~first_stripe & (~held_last[1] | hold_window);
+
+  assign stray[0] = join_group & lone_user[0] & ~hold[0];
+  assign stray[1] = join_group & lone_user[1] & ~hold[1];
 
   assign expected_last = last_column;
   assign flag_error = join_group
@@ -315,6 +367,26 @@
       end
     end
   end
+
+  // A port is behind after a stray tuser, or when its beat in a frame's
+  // last group lacked tlast, and then drops beats until one with tuser
+  for (genvar port = 0; port < 2; port++) begin : g_behind
+    always_ff @(posedge clk) begin
+      if (reset | start_frame) begin
+        behind[port] <= 1'b0;
+      end else if (stray[port] | (frame_end & ~head[port].last & ~hold[port])) begin
+        behind[port] <= 1'b1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        held_last[port] <= 1'b0;
+      end else if (frame_end) begin
+        held_last[port] <= hold[port];
+      end
+    end
+  end
 
   // Hold-off counts
   always_ff @(posedge clk) begin
