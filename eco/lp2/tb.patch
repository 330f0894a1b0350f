--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,13 +5,13 @@
 only. It holds its own scoreboard, written from the specification and the
 interface page: the group sums, windows, SSIM terms, the Q6.8 logarithm with
 its table built in the bench, scores, block weights, the frame mean and every
-offset word. This is the bench of release 2.1. The scoreboard rounds each
-block's offset half away from zero, as release 1.1 does, holds the pixel port
-error count at 65,535 and restarts it when the core takes a register set, and
-expects ``ID`` to read ``0x4151_4502``. Each word on ``qp_*`` is compared
-with the scoreboard in order, with its frame field and ``qp_tlast``. The
-register ring is driven with packets, and every byte that the node sends back
-is checked one cycle after it entered.
+offset word. This is the bench of releases 3.2 and 4.1. The scoreboard rounds
+each block's offset half away from zero, as release 1.1 does, holds the pixel
+port error count at 65,535 and restarts it when the core takes a register
+set, and expects ``ID`` to read ``0x4151_4502``. Each word on ``qp_*`` is
+compared with the scoreboard in order, with its frame field and ``qp_tlast``.
+The register ring is driven with packets, and every byte that the node sends
+back is checked one cycle after it entered.
 
 The files are ``aqe_ref_pkg.sv`` (the reference arithmetic and the scoreboard
 types) and ``aqe_tb.sv`` (clocks, drivers, monitors, the ring model and the
@@ -27,6 +27,12 @@
 ``+watchdog_ns=N`` the time limit (300,000 ns, and 1,000,000 ns for ``sizes``,
 whose 1024x520 frame alone takes about 380 us).
 
+The bench has a parameter ``C`` (1, 2 or 4, default 4), which it passes to
+the DUT only when the macro ``BENCH_PARAMETERS`` is defined, because sign-off
+runs the bench on the design as built. ``run_bench`` in ``tools/tools.mk``
+sets both for the ``pace`` run at ``C`` of 2 and 1. The other runs are
+written for ``C = 4``.
+
 With Verilator::
 
     verilator --binary --timing -Wno-fatal -j 4 --top-module aqe_tb \
@@ -67,7 +73,14 @@
                  beats while waiting, ``tuser`` on one port only, a frame cut short on one port,
                  beats lost on either port with frames back to back, and a beat added on one
                  port. After each loss or addition the frames that follow must be exact.
-                 ``STATUS`` is read after each case. Then the error count at full scale.
+                 ``STATUS`` is read after each case. Then one fault on one port in frames of
+                 32x16 groups back to back: the first beat lost or without ``tuser``,
+                 ``tuser`` on a data beat (group 289 or 300, the last beat, the first
+                 stripe), a ``tuser`` beat sent twice and a frame cut short after its first
+                 stripe, each on either port. The frames after the fault must be exact, no
+                 beat may be left waiting, and the error count must be the one that the
+                 frame rules give. ``+fault=NAME`` runs one case alone (the names are in
+                 ``frame_fault_names``). Then the error count at full scale.
 ``arith``        Probe frames that put blocks on offset ties, and the log2 table, the window
                  reciprocals, the rounding of P, every bit of ``SR`` and every mantissa bit of
                  small terms on rounding edges (see below).
@@ -92,10 +105,18 @@
                  36 groups is offered behind 32 to 38 unread blocks, and must stream in
                  exactly when its group count is at least the unread count. Last, random
                  stalls with frames queued.
+``pace``         For ``C`` of 2 and 1. Eight 16x2 frames back to back with ``tvalid`` held
+                 high must take exactly one group every 4/C cycles at each port and read out
+                 exact, each with its turnaround measured. Then six more, in which
+                 ``pix_src`` holds ``tvalid`` low for 4/C cycles before group 1 of the first
+                 frame and loses that frame's last beat. The first frame counts one error,
+                 and the five after it must read out exact, each with its turnaround
+                 measured. Then frames of other sizes with bubbles and random ``qp_tready``.
 ===============  ==============================================================================
 
 Every run that ends a frame with ``qp_tready`` high prints
-``FIGURE turnaround_cycles N`` for its worst frame and fails above 25.
+``FIGURE turnaround_cycles N`` for its worst frame and fails above 25, or
+above 27 at ``C = 1``, where the input adds 3 cycles.
 
 ``ID`` is read in ``core_reset``, ``ring_reset`` (also in the first cycle
 after a ring reset) and ``both_resets``.
@@ -140,10 +161,14 @@
 --------------------------
 
 The scoreboard follows the accepted beats of each port and joins them by the
-frame rules, so a dropped, lost or misflagged beat is predicted rather than
-avoided. Inside a frame, a ``tuser`` beat on one port only is used as the
-pair's data and stays at the head of its port, while the other port's beat
-is consumed. Error counts and frames read out are compared with ``STATUS``.
+frame rules of the specification (Frames, rules 1 to 4), so a dropped, lost
+or misflagged beat is predicted rather than avoided. At each edge it takes
+one group, or the drops of one cycle, from the beats accepted before that
+edge, and below ``C = 4`` one group every 4/C cycles. It drops nothing while
+the hold-off forbids a start. Rule 3 takes a lone ``tuser`` as stray in the
+first stripe and, in a frame whose group 0 used a beat held at the end of
+the frame before, at every group up to column 1 of the last stripe. Error
+counts and frames read out are compared with ``STATUS``.
 Every error adds one to the count up to 65,535, where it stays. A frame
 counts as exact when both ports gave it the beats of one frame in order, and
 the ``errors`` run checks how many exact frames were read out.
@@ -185,7 +210,9 @@
   evaluated one cycle ahead and a start comes at the earliest one cycle
   after they allow it,
 * ``qp_tdata`` and ``qp_tlast`` hold while ``qp_tvalid`` waits for
-  ``qp_tready``.
+  ``qp_tready``,
+* below ``C = 4``, no pixel port takes two beats less than 4/C cycles
+  apart.
 
 Arithmetic probes
 -----------------
--- a/tb/aqe_ref_pkg.sv
+++ b/tb/aqe_ref_pkg.sv
@@ -266,12 +266,14 @@
     return cols;
   endfunction
 
-  // Accepted beat, identified by its frame description and index
+  // Accepted beat, identified by its frame description and index, with the
+  // edge that took it
   typedef struct packed {
     int   desc;
     int   index;
     logic tuser;
     logic tlast;
+    int   cycle;
   } beat_t;
 
   // Register set that the core may hold from a time on
@@ -324,6 +326,7 @@
     bit          measurable;
     bit          vector;
     bit          exact;
+    int          errors;
     logic [31:0] words[$];
     logic [31:0] vector_words[$];
     longint      dvs[$];
@@ -344,6 +347,12 @@
     int       flt_holds[$];
     int       src_last;
     int       flt_last;
+    bit       src_behind;
+    bit       flt_behind;
+    bit       held_at_end;
+    bit       start_held;
+    int       next_pair_cycle;
+    int       frame_errors;
     int       frame_number;
     tally_t   tallies[$];
     int       frames_read;
@@ -357,6 +366,7 @@
     int       last_join_cycle;
     int       worst_turnaround;
     int       measured;
+    int       clean_turnarounds[$];
     int       starts;
     bit       dead;
     string    reason;
@@ -373,6 +383,12 @@
       flt_start = 0;
       src_last = -1;
       flt_last = -1;
+      src_behind = 0;
+      flt_behind = 0;
+      held_at_end = 0;
+      start_held = 0;
+      next_pair_cycle = 0;
+      frame_errors = 0;
       frame_number = 0;
       tallies.push_back('{next_takeover: 0, count: 0, restart_from_ps: -1, restart_to_ps: -1});
       frames_read = 0;
@@ -406,6 +422,12 @@
       other.flt_holds = flt_holds;
       other.src_last = src_last;
       other.flt_last = flt_last;
+      other.src_behind = src_behind;
+      other.flt_behind = flt_behind;
+      other.held_at_end = held_at_end;
+      other.start_held = start_held;
+      other.next_pair_cycle = next_pair_cycle;
+      other.frame_errors = frame_errors;
       other.frame_number = frame_number;
       other.tallies = tallies;
       other.frames_read = frames_read;
@@ -419,6 +441,7 @@
       other.last_join_cycle = last_join_cycle;
       other.worst_turnaround = worst_turnaround;
       other.measured = measured;
+      other.clean_turnarounds = clean_turnarounds;
       other.starts = starts;
       other.dead = dead;
       other.reason = reason;
--- a/tb/aqe_tb.sv
+++ b/tb/aqe_tb.sv
@@ -1,16 +1,23 @@
 // Bauru-AQE top-level testbench
-module aqe_tb;
+module aqe_tb #(
+  parameter int C = 4
+);
   timeunit 1ns;
   timeprecision 1ps;
 
   import aqe_ref_pkg::*;
 
+  // Cycles a group takes at the ports and the join
+  localparam int GROUP_CYCLES = 4 / C;
+
   localparam int KIND_GEN = 0;
   localparam int KIND_VECTOR = 1;
   localparam int KIND_PROBE = 2;
   localparam int PROBE_BLOCKS = 48;
   localparam int LAG = 8;
-  localparam int TURNAROUND_LIMIT = 25;
+
+  // Below C = 4 the input adds 4/C - 1 cycles to the 24 of the budget
+  localparam int TURNAROUND_LIMIT = (GROUP_CYCLES == 1) ? 25 : 24 + GROUP_CYCLES - 1;
   localparam int VECTOR_BEATS = 8192;
   localparam int VECTOR_CASES = 9;
   localparam string VECTOR_DIR = "tests/cases/release-1.1";
@@ -49,7 +56,15 @@
   logic [15:0]  scan_in = 16'h0000;
   logic [15:0]  scan_out;
 
+  // Sign-off runs the bench on the design as built, without overrides, so C
+  // reaches the DUT only in runs that define BENCH_PARAMETERS
+`ifdef BENCH_PARAMETERS
+  aqe #(
+    .C (C)
+  ) dut (
+`else
   aqe dut (
+`endif
     .clk            (clk),
     .rst_n          (rst_n),
     .ring_clk       (ring_clk),
@@ -409,6 +424,11 @@
     a.flt_start = a.flt_pos;
     a.src_holds.delete();
     a.flt_holds.delete();
+    a.src_behind = 1'b0;
+    a.flt_behind = 1'b0;
+    a.start_held = a.held_at_end;
+    a.held_at_end = 1'b0;
+    a.frame_errors = 0;
     a.starts++;
   endfunction
 
@@ -435,85 +455,136 @@
     return at_cycle <= a.last_join_cycle + 1 && position == last_position + 1;
   endfunction
 
-  // Join the beats of one alternative, forking at each frame start
+  // Take the pair at the heads of both ports as the frame's next group
+  function automatic void take_pair(alt_state a, event_t ev);
+    int w = frame_w(a.regs);
+    int h = frame_h(a.regs);
+    int g = a.group % w;
+    beat_t sb = src_hist[a.src_pos - src_base];
+    beat_t fb = flt_hist[a.flt_pos - flt_base];
+    bit src_held = 1'b0;
+    bit flt_held = 1'b0;
+    bit stray;
+    if ((sb.tuser != (a.group == 0)) || (fb.tuser != (a.group == 0))
+        || (sb.tlast != (g == w - 1)) || (fb.tlast != (g == w - 1))) begin
+      a.add_error();
+      a.frame_errors++;
+    end
+    a.src_last = a.src_pos;
+    a.flt_last = a.flt_pos;
+
+    // Rule 3: a lone tuser beat is stray in the first stripe, and up to
+    // column 2 of the last stripe after a start on a held beat; elsewhere it
+    // stays at the head of its port as the pair's data
+    if (a.group > 0 && sb.tuser != fb.tuser) begin
+      stray = a.group < w || (a.start_held && a.group < (h - 1) * w + 2);
+      if (stray && sb.tuser)
+        a.src_behind = 1'b1;
+      else if (stray)
+        a.flt_behind = 1'b1;
+      else if (sb.tuser)
+        src_held = 1'b1;
+      else
+        flt_held = 1'b1;
+    end
+    if (src_held)
+      a.src_holds.push_back(a.group);
+    else
+      a.src_pos++;
+    if (flt_held)
+      a.flt_holds.push_back(a.group);
+    else
+      a.flt_pos++;
+    a.next_pair_cycle = ev.cycle + GROUP_CYCLES;
+    a.group++;
+
+    // Rule 4: a port whose last beat lacked tlast and was consumed is behind
+    if (a.group == w * h) begin
+      frame_exp f;
+      a.last_join_cycle = (sb.cycle > fb.cycle) ? sb.cycle : fb.cycle;
+      f = compute_frame(a, a.last_join_cycle);
+      f.measurable = (a.readq.size() == 0);
+      f.errors = a.frame_errors;
+      a.readq.push_back(f);
+      a.in_frame = 1'b0;
+      a.frame_number = (a.frame_number + 1) % 2048;
+      if (!src_held && !sb.tlast)
+        a.src_behind = 1'b1;
+      if (!flt_held && !fb.tlast)
+        a.flt_behind = 1'b1;
+      a.held_at_end = src_held || flt_held;
+    end
+  endfunction
+
+  // One edge of the join for every alternative: a group, the drops of rule 1
+  // or a frame start, from the beats taken before this edge. A start forks
+  // the alternative for each register set that the core may hold.
   function automatic void join_beats(event_t ev, ref alt_state out[$]);
-    alt_state work[$];
     alt_state a;
     int list[$];
-    int wh;
-    int g;
-    bit flag_error;
     beat_t sb;
     beat_t fb;
-    work = alts;
-    while (work.size() > 0) begin
-      a = work.pop_front();
-      forever begin
-        if (a.dead)
-          break;
-        if (!a.in_frame) begin
-          while (src_ready_at(a.src_pos) && !src_hist[a.src_pos - src_base].tuser) begin
-            a.src_pos++;
-            a.add_error();
-          end
-          while (flt_ready_at(a.flt_pos) && !flt_hist[a.flt_pos - flt_base].tuser) begin
-            a.flt_pos++;
-            a.add_error();
-          end
-          if (!(src_ready_at(a.src_pos) && flt_ready_at(a.flt_pos)))
-            break;
-          candidates(a.floor_index, ev.time_ps, list);
-          if (list.size() == 0) begin
-            kill(a, $sformatf("cycle %0d: a frame started while the core held no register set", ev.cycle));
-            break;
-          end
-          if (list.size() > 1)
-            forks++;
-          for (int i = 1; i < list.size(); i++) begin
-            alt_state b = a.copy();
-            start_frame(b, list[i], ev.cycle);
-            work.push_back(b);
-          end
-          start_frame(a, list[0], ev.cycle);
-        end
-        wh = frame_w(a.regs) * frame_h(a.regs);
-        while (a.in_frame && src_ready_at(a.src_pos) && flt_ready_at(a.flt_pos)) begin
-          sb = src_hist[a.src_pos - src_base];
-          fb = flt_hist[a.flt_pos - flt_base];
-          g = a.group % frame_w(a.regs);
-          flag_error = (sb.tuser != (a.group == 0)) || (fb.tuser != (a.group == 0))
-                    || (sb.tlast != (g == frame_w(a.regs) - 1)) || (fb.tlast != (g == frame_w(a.regs) - 1));
-          if (flag_error)
-            a.add_error();
-          a.src_last = a.src_pos;
-          a.flt_last = a.flt_pos;
-
-          // A tuser beat on one port only is data but stays at the head of its port
-          if (sb.tuser && !fb.tuser) begin
-            a.src_holds.push_back(a.group);
-            a.flt_pos++;
-          end else if (fb.tuser && !sb.tuser) begin
-            a.flt_holds.push_back(a.group);
-            a.src_pos++;
-          end else begin
-            a.src_pos++;
-            a.flt_pos++;
-          end
-          a.group++;
-          if (a.group == wh) begin
-            frame_exp f = compute_frame(a, ev.cycle);
-            f.measurable = (a.readq.size() == 0);
-            a.readq.push_back(f);
-            a.in_frame = 1'b0;
-            a.last_join_cycle = ev.cycle;
-            a.frame_number = (a.frame_number + 1) % 2048;
-          end
-        end
-        if (a.in_frame)
-          break;
-        if (!(src_ready_at(a.src_pos) || flt_ready_at(a.flt_pos)))
-          break;
+    bit src_here;
+    bit flt_here;
+    bit src_drop;
+    bit flt_drop;
+    foreach (alts[n]) begin
+      a = alts[n];
+      src_here = src_ready_at(a.src_pos);
+      flt_here = flt_ready_at(a.flt_pos);
+      if (a.dead || !(src_here || flt_here)) begin
+        out.push_back(a);
+        continue;
+      end
+      if (a.in_frame) begin
+        if (src_here && flt_here && ev.cycle >= a.next_pair_cycle)
+          take_pair(a, ev);
+        out.push_back(a);
+        continue;
+      end
+      if (holdoff_forbids(a, ev.time_ps)) begin
+        out.push_back(a);
+        continue;
+      end
+
+      // Rule 1: drop a beat without tuser that has no tuser partner, carries
+      // tlast or belongs to a port that is behind
+      if (src_here)
+        sb = src_hist[a.src_pos - src_base];
+      if (flt_here)
+        fb = flt_hist[a.flt_pos - flt_base];
+      src_drop = src_here && !sb.tuser && (!flt_here || !fb.tuser || sb.tlast || a.src_behind);
+      flt_drop = flt_here && !fb.tuser && (!src_here || !sb.tuser || fb.tlast || a.flt_behind);
+      if (src_drop) begin
+        a.src_pos++;
+        a.add_error();
+      end
+      if (flt_drop) begin
+        a.flt_pos++;
+        a.add_error();
+      end
+      if (src_drop || flt_drop || !(src_here && flt_here) || ev.cycle < a.next_pair_cycle) begin
+        out.push_back(a);
+        continue;
+      end
+
+      // Group 0 of a new frame
+      candidates(a.floor_index, ev.time_ps, list);
+      if (list.size() == 0) begin
+        kill(a, $sformatf("cycle %0d: a frame started while the core held no register set", ev.cycle));
+        out.push_back(a);
+        continue;
       end
+      if (list.size() > 1)
+        forks++;
+      for (int i = 1; i < list.size(); i++) begin
+        alt_state b = a.copy();
+        start_frame(b, list[i], ev.cycle);
+        take_pair(b, ev);
+        out.push_back(b);
+      end
+      start_frame(a, list[0], ev.cycle);
+      take_pair(a, ev);
       out.push_back(a);
     end
   endfunction
@@ -674,6 +745,11 @@
     foreach (alts[i])
       restart_tallies(alts[i], ev.time_ps);
 
+    // Join the beats taken before this edge
+    started_before = (alts.size() > 0) ? alts[0].starts : 0;
+    join_beats(ev, next);
+    alts = next;
+
     // Hold-off while waiting for a frame start
     foreach (alts[i]) begin
       a = alts[i];
@@ -691,16 +767,11 @@
       a.older_blocks_read = a.blocks_read;
     end
 
-    // Join the pixel beats
+    // Beats taken at this edge, for the join from the next edge on
     if (ev.src_hs)
       src_hist.push_back(ev.src_beat);
     if (ev.flt_hs)
       flt_hist.push_back(ev.flt_beat);
-    started_before = (alts.size() > 0) ? alts[0].starts : 0;
-    if (ev.src_hs || ev.flt_hs) begin
-      join_beats(ev, next);
-      alts = next;
-    end
 
     // Turnaround of a frame's first block
     if (!ev.qp_ready)
@@ -713,6 +784,8 @@
           if (a.readq[0].measurable && last_qp_low_cycle < a.readq[0].last_cycle) begin
             int turnaround = ev.cycle - a.readq[0].last_cycle;
             a.measured++;
+            if (a.readq[0].errors == 0)
+              a.clean_turnarounds.push_back(turnaround);
             if (turnaround > a.worst_turnaround)
               a.worst_turnaround = turnaround;
             if (turnaround > TURNAROUND_LIMIT)
@@ -796,14 +869,19 @@
   bit    flt_on = 1'b0;
   int    src_bubble = 0;
   int    flt_bubble = 0;
+  int    src_pause = 0;
   bit    pixel_hold = 1'b0;
   int    qp_stall = 0;
   int    qp_mode = 0;
 
   always @(negedge clk) begin
-    if (!src_on && src_queue.size() > 0 && !pixel_hold && !chance(src_bubble)) begin
-      src_cur = src_queue.pop_front();
-      src_on = 1'b1;
+    if (!src_on && src_queue.size() > 0 && !pixel_hold) begin
+      if (src_pause > 0)
+        src_pause--;
+      else if (!chance(src_bubble)) begin
+        src_cur = src_queue.pop_front();
+        src_on = 1'b1;
+      end
     end
     pix_src_tvalid <= src_on;
     pix_src_tdata <= src_on ? beat_data(src_cur, 1'b0) : {5{random32()}};
@@ -932,17 +1010,25 @@
       ev.time_ps = now_ps();
       ev.src_hs = src_hs;
       ev.src_beat = src_cur;
+      ev.src_beat.cycle = cycle;
       ev.flt_hs = flt_hs;
       ev.flt_beat = flt_cur;
+      ev.flt_beat.cycle = cycle;
       ev.qp_valid = qp_tvalid;
       ev.qp_ready = qp_tready;
       ev.qp_data = qp_tdata;
       ev.qp_last = qp_tlast;
       events.push_back(ev);
 
-      // Throughput
+      // Throughput, and at most one transfer a port every 4/C cycles
       if (count_waits && pix_src_tvalid && pix_flt_tvalid && !(pix_src_tready && pix_flt_tready))
         wait_cycles++;
+      if (src_hs && src_hs_cycle >= 0 && cycle - src_hs_cycle < GROUP_CYCLES)
+        fail($sformatf("cycle %0d: pix_src took a beat %0d cycles after its last one, at C = %0d", cycle,
+                       cycle - src_hs_cycle, C));
+      if (flt_hs && flt_hs_cycle >= 0 && cycle - flt_hs_cycle < GROUP_CYCLES)
+        fail($sformatf("cycle %0d: pix_flt took a beat %0d cycles after its last one, at C = %0d", cycle,
+                       cycle - flt_hs_cycle, C));
       if (src_hs) begin
         src_on = 1'b0;
         src_accepted++;
@@ -2036,6 +2122,192 @@
              (alts[0].tallies[0].restart_to_ps - commit_ps) / clk_period_ps);
   endtask
 
+  // Error counts of one fault in a frame of w x h groups, by the frame rules.
+  // A beat lost in group k costs 2 a stripe from its stripe on, 1 less when
+  // k ends a stripe.
+  function automatic int lost_beat_errors(int w, int h, int k);
+    return 2 * (h - k / w) - ((k % w == w - 1) ? 1 : 0);
+  endfunction
+
+  // A stray tuser at group j from stripe 1 on costs the n - j pairs that
+  // hold its beat, then in the next frame every pair whose beat of that port
+  // sits j groups off and so disagrees on tlast, tlast on group 0 when the
+  // held beat ends a stripe, the group that takes the port's own first beat
+  // as stray, and the n - j beats of that port dropped before the next start
+  function automatic int late_tuser_errors(int w, int h, int j);
+    int n = w * h;
+    int count = 2 * (n - j) + 1;
+    if (j % w == w - 1)
+      count++;
+    for (int i = 1; i < n; i++) begin
+      if (i != n - j && (((i + j) % w == w - 1) != (i % w == w - 1)))
+        count++;
+    end
+    return count;
+  endfunction
+
+  task automatic queue_frames(regset_t r, int count);
+    int unused;
+    for (int k = 0; k < count; k++)
+      queue_frame(r, unused);
+  endtask
+
+  // Cases of one fault on one port, each in frames sent back to back
+  string frame_fault_names[$] = '{
+    "src_first_lost", "flt_first_lost", "src_first_without_tuser", "flt_first_without_tuser",
+    "src_tuser_289", "flt_tuser_300", "src_tuser_last", "flt_tuser_last", "src_tuser_first_stripe",
+    "flt_tuser_first_stripe", "src_tuser_twice", "flt_tuser_twice", "src_cut_after_stripe",
+    "flt_cut_after_stripe", "src_tuser_stripe_start"
+  };
+
+  // Send one case, then check the frames read out exact, the error count and
+  // that no beat is left waiting at either port
+  task automatic frame_fault(regset_t r, string name);
+    int w = frame_w(r);
+    int h = frame_h(r);
+    int n = w * h;
+    int exact = exact_frames();
+    int errors = error_count();
+    int exact_more;
+    int errors_more;
+    src_bubble = 0;
+    flt_bubble = 0;
+    case (name)
+      // Frame 0 without its first source beat
+      "src_first_lost": begin
+        queue_frames(r, 4);
+        src_queue.delete(0);
+        exact_more = 3;
+        errors_more = lost_beat_errors(w, h, 1) + 1;
+      end
+      "flt_first_lost": begin
+        queue_frames(r, 4);
+        flt_queue.delete(n);
+        exact_more = 3;
+        errors_more = lost_beat_errors(w, h, 1) + 1;
+      end
+      "src_first_without_tuser": begin
+        queue_frames(r, 3);
+        src_queue[n].tuser = 1'b0;
+        exact_more = 3;
+        errors_more = 1;
+      end
+      "flt_first_without_tuser": begin
+        queue_frames(r, 2);
+        flt_queue[0].tuser = 1'b0;
+        exact_more = 2;
+        errors_more = 1;
+      end
+
+      // Group 289 is stripe 9, column 1 of a 32-group frame
+      "src_tuser_289": begin
+        queue_frames(r, 5);
+        src_queue[289].tuser = 1'b1;
+        exact_more = 3;
+        errors_more = late_tuser_errors(w, h, 289);
+      end
+      "flt_tuser_300": begin
+        queue_frames(r, 5);
+        flt_queue[n + 300].tuser = 1'b1;
+        exact_more = 3;
+        errors_more = late_tuser_errors(w, h, 300);
+      end
+
+      // A held last beat keeps its own data, so its frame stays exact
+      "src_tuser_last": begin
+        queue_frames(r, 3);
+        src_queue[n - 1].tuser = 1'b1;
+        exact_more = 2;
+        errors_more = late_tuser_errors(w, h, n - 1);
+      end
+      "flt_tuser_last": begin
+        queue_frames(r, 4);
+        flt_queue[2 * n - 1].tuser = 1'b1;
+        exact_more = 3;
+        errors_more = late_tuser_errors(w, h, n - 1);
+      end
+      // Group 64 starts stripe 2, so the held beat leaves the source port a
+      // whole number of stripes behind, its tlast in step, and only the
+      // stray flag marks it behind for the next start
+      "src_tuser_stripe_start": begin
+        queue_frames(r, 5);
+        src_queue[2 * w].tuser = 1'b1;
+        exact_more = 3;
+        errors_more = late_tuser_errors(w, h, 2 * w);
+      end
+      "src_tuser_first_stripe": begin
+        queue_frames(r, 2);
+        src_queue[5].tuser = 1'b1;
+        exact_more = 2;
+        errors_more = 1;
+      end
+      "flt_tuser_first_stripe": begin
+        queue_frames(r, 3);
+        flt_queue[n + w - 1].tuser = 1'b1;
+        exact_more = 3;
+        errors_more = 1;
+      end
+      "src_tuser_twice": begin
+        queue_frames(r, 3);
+        src_queue.insert(0, src_queue[0]);
+        exact_more = 2;
+        errors_more = lost_beat_errors(w, h, 1) + 1;
+      end
+      "flt_tuser_twice": begin
+        queue_frames(r, 3);
+        flt_queue.insert(n, flt_queue[n]);
+        exact_more = 2;
+        errors_more = lost_beat_errors(w, h, 1) + 1;
+      end
+      "src_cut_after_stripe": begin
+        queue_frames(r, 3);
+        for (int k = w; k < n; k++)
+          src_queue.delete(w);
+        exact_more = 2;
+        errors_more = n - w;
+      end
+      "flt_cut_after_stripe": begin
+        queue_frames(r, 3);
+        for (int k = w + 5; k < n; k++)
+          flt_queue.delete(n + w + 5);
+        exact_more = 2;
+        errors_more = n - w - 5;
+      end
+      default:
+        fail({"unknown frame fault ", name});
+    endcase
+    $display("[%0.1f ns] %s: frame fault %s, %0d exact frames and %0d errors expected", $realtime, test_name,
+             name, exact_more, errors_more);
+    wait_idle(r, 20000);
+    check_exact(exact + exact_more, name);
+    check_errors(errors + errors_more, name);
+    foreach (alts[i]) begin
+      if (alts[i].src_pos != src_base + src_hist.size() || alts[i].flt_pos != flt_base + flt_hist.size())
+        fail($sformatf("%s: %0d pix_src and %0d pix_flt beats left waiting", name,
+                       src_base + src_hist.size() - alts[i].src_pos, flt_base + flt_hist.size() - alts[i].flt_pos));
+    end
+  endtask
+
+  // The fault cases at 32 by 16 groups, STRENGTH 4095 and RECIP 2^21, or only
+  // the one that +fault names
+  task automatic frame_faults(string only);
+    regset_t r = REGS_RESET;
+    int found = 0;
+    r.frame = {6'd0, 10'd16, 5'd0, 11'd32};
+    r.strength = 4095;
+    r.recip = 2097152;
+    set_regs(r);
+    check_errors(0, "after the commit of the fault cases' set");
+    foreach (frame_fault_names[i]) begin
+      if (only == "" || only == frame_fault_names[i]) begin
+        frame_fault(r, frame_fault_names[i]);
+        found++;
+      end
+    end
+    if (found == 0)
+      fail({"unknown frame fault ", only});
+  endtask
+
   // Run: pixel port errors
   task automatic run_errors();
     regset_t r = random_regs(24, 6);
@@ -2044,7 +2316,14 @@
     int wh;
     int exact;
     int count;
+    string only = "";
     qp_mode = 1;
+
+    // One frame fault alone
+    if ($value$plusargs("fault=%s", only)) begin
+      frame_faults(only);
+      return;
+    end
     set_regs(r);
     wh = frame_w(r) * frame_h(r);
 
@@ -2136,6 +2415,10 @@
     wait_idle(r, 20000);
     check_status("after a lost beat made up");
 
+    // One fault on one port in frames back to back, then the run's own set
+    frame_faults("");
+    set_regs(r);
+
     // Full scale from each kind of error, and held there
     fill_errors(r, 65532);
     error_step(r, STEP_FLAG, 65533);
@@ -3363,6 +3646,108 @@
     check_status("after the stalls");
   endtask
 
+  // Frames back to back after pix_src pauses for one group before group 1 of
+  // the first and loses that frame's last beat. Rule 3 holds the next
+  // frame's first source beat as the last group's data, so the first frame
+  // counts one error and each frame after it must be exact and keep the
+  // turnaround, which the scoreboard checks as each one is read out.
+  task automatic pace_lost_last_beat(regset_t r, int frames);
+    int w = frame_w(r);
+    int h = frame_h(r);
+    int exact = exact_frames();
+    int errors = error_count();
+    int src_start = src_accepted;
+    string seen = "";
+    src_bubble = 0;
+    flt_bubble = 0;
+    foreach (alts[i])
+      alts[i].clean_turnarounds.delete();
+    queue_frames(r, frames);
+    src_queue.delete(w * h - 1);
+    $display("[%0.1f ns] %s: %0d frames back to back, the first with a pause of %0d cycles and a lost last beat on pix_src",
+             $realtime, test_name, frames, GROUP_CYCLES);
+
+    // Hold pix_src's tvalid low for one group after group 0. The wait ends at
+    // the edge that took group 0, ahead of the driver's next falling edge.
+    wait (src_accepted == src_start + 1);
+    src_pause = GROUP_CYCLES;
+
+    // Check the frames, the error count and that no beat is left waiting
+    wait_idle(r, 20000);
+    check_exact(exact + frames - 1, "after a paused port lost a last beat");
+    check_errors(errors + lost_beat_errors(w, h, w * h - 1), "after a paused port lost a last beat");
+    foreach (alts[i]) begin
+      if (alts[i].src_pos != src_base + src_hist.size() || alts[i].flt_pos != flt_base + flt_hist.size())
+        fail($sformatf("after a lost last beat, %0d pix_src and %0d pix_flt beats left waiting",
+                       src_base + src_hist.size() - alts[i].src_pos, flt_base + flt_hist.size() - alts[i].flt_pos));
+      if (alts[i].clean_turnarounds.size() < frames - 1)
+        fail($sformatf("after a lost last beat, %0d turnarounds measured of %0d frames without errors",
+                       alts[i].clean_turnarounds.size(), frames - 1));
+    end
+    foreach (alts[0].clean_turnarounds[k])
+      seen = {seen, $sformatf(" %0d", alts[0].clean_turnarounds[k])};
+    $display("[%0.1f ns] %s: turnarounds of the frames without errors after the lost beat:%s cycles",
+             $realtime, test_name, seen);
+  endtask
+
+  // Run: pixel port pace below C = 4
+  task automatic run_pace();
+    regset_t r = REGS_RESET;
+    int frames = 8;
+    int wh;
+    int src_first;
+    int flt_first;
+    int span;
+    r.frame = {6'd0, 10'd2, 5'd0, 11'd16};
+    qp_mode = 1;
+    set_regs(r);
+    wh = frame_w(r) * frame_h(r);
+
+    // Frames back to back with tvalid held high take one group every 4/C cycles
+    for (int k = 0; k < frames; k++)
+      send_frame(r);
+    fork
+      begin
+        wait (src_accepted > 0);
+        src_first = src_hs_cycle;
+      end
+      begin
+        wait (flt_accepted > 0);
+        flt_first = flt_hs_cycle;
+      end
+    join
+    wait_ports_empty();
+    span = (frames * wh - 1) * GROUP_CYCLES;
+    if (src_hs_cycle - src_first != span || flt_hs_cycle - flt_first != span)
+      fail($sformatf("%0d groups took %0d cycles on pix_src and %0d on pix_flt, expected %0d at C = %0d",
+                     frames * wh, src_hs_cycle - src_first, flt_hs_cycle - flt_first, span, C));
+    $display("[%0.1f ns] %s: %0d groups on each port, one every %0d cycles", $realtime, test_name,
+             frames * wh, GROUP_CYCLES);
+    wait_idle(r, 20000);
+    check_exact(frames, "after frames back to back");
+    foreach (alts[i]) begin
+      if (alts[i].measured != frames)
+        fail($sformatf("%0d turnarounds measured of %0d frames", alts[i].measured, frames));
+    end
+
+    // A paused port that loses a last beat, then frames back to back
+    pace_lost_last_beat(r, 6);
+
+    // Bubbles on each port and a stalling offset port, with other sizes
+    src_bubble = 20;
+    flt_bubble = 20;
+    qp_mode = 2;
+    qp_stall = 30;
+    for (int k = 0; k < 3; k++) begin
+      r = random_regs(16 + 2 * k, 2 + k);
+      set_regs(r);
+      send_frame(r);
+      send_frame(r);
+      wait_idle(r, 20000);
+    end
+    check_status("after bubbles and stalls");
+  endtask
+
   // Watchdog
   longint watchdog_ns = 300_000;
 
@@ -3381,6 +3766,10 @@
   // Test sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
+`ifndef BENCH_PARAMETERS
+    if (C != 4)
+      fail($sformatf("C = %0d needs BENCH_PARAMETERS defined, or the DUT keeps C = 4", C));
+`endif
     void'($value$plusargs("period_ns=%f", clk_period));
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
@@ -3408,6 +3797,7 @@
       "ring_reset":  run_ring_reset();
       "both_resets": run_both_resets();
       "stall":       run_stall();
+      "pace":        run_pace();
       default:       fail({"unknown test ", test_name});
     endcase
     finish_run();
