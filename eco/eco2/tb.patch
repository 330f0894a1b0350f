--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,11 +5,13 @@
 only. It holds its own scoreboard, written from the specification and the
 interface page: the group sums, windows, SSIM terms, the Q6.8 logarithm with
 its table built in the bench, scores, block weights, the frame mean and every
-offset word. This is the bench of release 1.1, so the scoreboard rounds each
-block's offset half away from zero. Each word on ``qp_*`` is compared with
-the scoreboard in order, with its frame field and ``qp_tlast``. The register
-ring is driven with packets, and every byte that the node sends back is
-checked one cycle after it entered.
+offset word. This is the bench of release 2.1. The scoreboard rounds each
+block's offset half away from zero, as release 1.1 does, holds the pixel port
+error count at 65,535 and restarts it when the core takes a register set, and
+expects ``ID`` to read ``0x4151_4502``. Each word on ``qp_*`` is compared
+with the scoreboard in order, with its frame field and ``qp_tlast``. The
+register ring is driven with packets, and every byte that the node sends back
+is checked one cycle after it entered.
 
 The files are ``aqe_ref_pkg.sv`` (the reference arithmetic and the scoreboard
 types) and ``aqe_tb.sv`` (clocks, drivers, monitors, the ring model and the
@@ -60,12 +62,12 @@
                  once by 16x2, and 2,060 frames of 16x2 across the frame number's wrap.
 ``commits``      Back-to-back frames of different sizes and settings, with the commit timed
                  from 30 ns before to 30 ns after each frame start, and pairs of commits close
-                 together.
+                 together. Then the error count at full scale (see below).
 ``errors``       ``tuser`` and ``tlast`` errors, ``tuser`` on both ports inside a frame, stray
                  beats while waiting, ``tuser`` on one port only, a frame cut short on one port,
                  beats lost on either port with frames back to back, and a beat added on one
                  port. After each loss or addition the frames that follow must be exact.
-                 ``STATUS`` is read after each case.
+                 ``STATUS`` is read after each case. Then the error count at full scale.
 ``arith``        Probe frames that put blocks on offset ties, and the log2 table, the window
                  reciprocals, the rounding of P, every bit of ``SR`` and every mantissa bit of
                  small terms on rounding edges (see below).
@@ -73,13 +75,15 @@
                  minimum length, across each cycle of a register transfer, and at every
                  second cycle from a frame's last group to 30 cycles after it, with the offset
                  port running or stalled. After each of these resets two frames of another
-                 set follow at once, without bubbles, and every fourth set is 16x2.
+                 set follow at once, without bubbles, and every fourth set is 16x2. Then the
+                 error count at full scale.
 ``ring_reset``   ``ring_rst_n`` in traffic, cutting a packet, released in the middle of a
                  write packet whose remaining bytes must leave unchanged with the frame low, a
                  packet in the first cycle after the reset, packets for other nodes and
                  malformed packets, packets one idle cycle apart, a 21-byte run that holds
                  three packets of which only the first may act, a packet after 200 idle
                  cycles, and resets across each cycle of a register and a status transfer.
+                 Then the error count at full scale.
 ``both_resets``  Both resets together at the minimum length, ``rst_n`` released 100 ns before
                  ``ring_rst_n``, and a ring reset during the core's fetch.
 ``stall``        ``qp_tready`` low from a frame's first offset while two more frames are
@@ -93,6 +97,45 @@
 Every run that ends a frame with ``qp_tready`` high prints
 ``FIGURE turnaround_cycles N`` for its worst frame and fails above 25.
 
+``ID`` is read in ``core_reset``, ``ring_reset`` (also in the first cycle
+after a ring reset) and ``both_resets``.
+
+Error count at full scale
+-------------------------
+
+Four runs fill the error count with pairs of dropped beats, one beat on each
+port per cycle, about 32,700 cycles (23 us), and then take it to full scale
+with a chosen kind of error. A pair counts 2, a beat dropped on one port 1,
+and a frame with one wrong ``tlast`` on ``pix_src`` 1. ``STATUS`` is read
+after every step and must show exactly the count in the table.
+
+================  ==========================================  =============================================
+Run               Steps to full scale                         After it
+================  ==========================================  =============================================
+``errors``        65,532, a wrong ``tlast`` to 65,533, one    65,535 held under a pair, a single drop and a
+                  drop to 65,534, a wrong ``tlast`` to        wrong ``tlast``. Then a commit of the same set
+                  65,535                                      while pairs are dropped at every edge around
+                                                              its take-over, and one drop and one wrong
+                                                              ``tlast`` counted on from the restart.
+``commits``       65,533 by pairs, a pair to 65,535           A commit of the same set, with the ports
+                                                              idle, restarts the count at 0.
+``ring_reset``    65,532, one drop to 65,533, a wrong         A ring reset keeps 65,535.
+                  ``tlast`` to 65,534, a pair to 65,535
+``core_reset``    65,534 by pairs, one drop to 65,535         A core reset clears the count.
+================  ==========================================  =============================================
+
+The ``errors`` run makes the restart fall in a cycle with errors by dropping
+pairs from before the commit window to after it, and fails if any edge of
+the window took no pair. A restart that loses to the errors of its cycle
+leaves 65,535 behind and is seen. The ports show the take-over cycle only to
+within the window, though, so a restart that also counts the errors of its
+own cycle looks like a correct restart one cycle earlier, and the bench
+cannot tell the two apart.
+
+The frames-read-out count, ``STATUS[15:0]``, is compared modulo 2^16, but no
+run reads out 65,536 frames. At 32 groups each they would take 1.5 ms of
+simulated time.
+
 How the scoreboard decides
 --------------------------
 
@@ -101,8 +144,9 @@
 avoided. Inside a frame, a ``tuser`` beat on one port only is used as the
 pair's data and stays at the head of its port, while the other port's beat
 is consumed. Error counts and frames read out are compared with ``STATUS``.
-A frame counts as exact when both ports gave it the beats of one frame in
-order, and the ``errors`` run checks how many exact frames were read out.
+Every error adds one to the count up to 65,535, where it stays. A frame
+counts as exact when both ports gave it the beats of one frame in order, and
+the ``errors`` run checks how many exact frames were read out.
 
 Where the interface leaves the outcome free, the scoreboard keeps every
 reading that is allowed and drops a reading once a word contradicts it. A
@@ -112,6 +156,18 @@
 stays possible until a frame shows which set the core holds. The run fails
 when no reading is left.
 
+The error count restarts in the cycle in which the core takes a committed
+set, somewhere in that same window. A beat's error is counted one or two
+edges after the beat enters (the skid buffer and join, with one beat
+possibly ahead of it in the port), so the scoreboard opens the window two
+``clk`` cycles before the commit's byte 6. For every edge inside it that
+brings errors, each reading keeps one count with the restart placed before
+those errors and one with it still to come. ``STATUS`` must match one of
+the counts, and the others are dropped. Past the window the restart is
+certain, unless a reset may have cut the commit, and then both counts stay
+open. A core reset clears the count, and its own fetch needs no restart,
+since the ports take nothing before the set arrives.
+
 The bench also checks these rules at the ports:
 
 * no pixel beat and no offset word transfers from the third ``clk`` edge
--- a/tb/aqe_ref_pkg.sv
+++ b/tb/aqe_ref_pkg.sv
@@ -11,7 +11,10 @@
     logic [31:0] recip;
   } regset_t;
 
-  localparam logic [31:0] ID_VALUE = 32'h4151_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4151_4502;
+
+  // Pixel port error count at full scale
+  localparam int ERRORS_FULL = 65535;
 
   localparam regset_t REGS_RESET = '{
     frame:    32'h021C_03C0,
@@ -278,6 +281,23 @@
     longint  late_ps;
   } entry_t;
 
+  // Window in which the core takes a committed set, and whether it must
+  typedef struct packed {
+    longint early_ps;
+    longint late_ps;
+    logic   certain;
+  } takeover_t;
+
+  // Error count for one placing of the restarts among the errors: the next
+  // take-over window still to come, the count, and the edges before whose
+  // errors the last restart may have fallen
+  typedef struct packed {
+    int     next_takeover;
+    int     count;
+    longint restart_from_ps;
+    longint restart_to_ps;
+  } tally_t;
+
   // One clk edge as the monitor saw it
   typedef struct packed {
     int          cycle;
@@ -325,7 +345,7 @@
     int       src_last;
     int       flt_last;
     int       frame_number;
-    int       errors;
+    tally_t   tallies[$];
     int       frames_read;
     int       blocks_read;
     int       older_frames_read;
@@ -354,7 +374,7 @@
       src_last = -1;
       flt_last = -1;
       frame_number = 0;
-      errors = 0;
+      tallies.push_back('{next_takeover: 0, count: 0, restart_from_ps: -1, restart_to_ps: -1});
       frames_read = 0;
       blocks_read = 0;
       older_frames_read = 0;
@@ -387,7 +407,7 @@
       other.src_last = src_last;
       other.flt_last = flt_last;
       other.frame_number = frame_number;
-      other.errors = errors;
+      other.tallies = tallies;
       other.frames_read = frames_read;
       other.blocks_read = blocks_read;
       other.older_frames_read = older_frames_read;
@@ -405,6 +425,22 @@
       other.ties_seen = ties_seen;
       return other;
     endfunction
+
+    // One error, with the count held at full scale
+    function void add_error();
+      foreach (tallies[k]) begin
+        if (tallies[k].count < ERRORS_FULL)
+          tallies[k].count++;
+      end
+    endfunction
+
+    function bit errors_allowed(int count);
+      foreach (tallies[k]) begin
+        if (tallies[k].count == count)
+          return 1'b1;
+      end
+      return 1'b0;
+    endfunction
   endclass
 
   // Integer mix for the pixel generator
--- a/tb/aqe_tb.sv
+++ b/tb/aqe_tb.sv
@@ -17,6 +17,11 @@
   localparam real RING_PERIOD = 4.0;
   localparam longint FOREVER_PS = 64'h3FFF_FFFF_FFFF_FFFF;
 
+  // Kinds of error step
+  localparam int STEP_DOUBLE = 0;
+  localparam int STEP_SINGLE = 1;
+  localparam int STEP_FLAG = 2;
+
   // DUT ports
   logic         clk = 1'b0;
   logic         rst_n = 1'b0;
@@ -99,8 +104,11 @@
     return int'(random32() % 100) < percent;
   endfunction
 
+  // Take the time through a real variable, because Verilator truncates
+  // $realtime to whole ns inside the cast
   function automatic longint now_ps();
-    return longint'($realtime * 1000.0);
+    real now = $realtime;
+    return longint'(now * 1000.0);
   endfunction
 
   // Report a failure and stop the run
@@ -219,6 +227,9 @@
   // Register sets that the core may hold
   entry_t timeline[$];
 
+  // Windows of the core's take-over of committed sets
+  takeover_t takeovers[$];
+
   // Scoreboard state
   alt_state alts[$];
   event_t   events[$];
@@ -443,11 +454,11 @@
         if (!a.in_frame) begin
           while (src_ready_at(a.src_pos) && !src_hist[a.src_pos - src_base].tuser) begin
             a.src_pos++;
-            a.errors++;
+            a.add_error();
           end
           while (flt_ready_at(a.flt_pos) && !flt_hist[a.flt_pos - flt_base].tuser) begin
             a.flt_pos++;
-            a.errors++;
+            a.add_error();
           end
           if (!(src_ready_at(a.src_pos) && flt_ready_at(a.flt_pos)))
             break;
@@ -473,7 +484,7 @@
           flag_error = (sb.tuser != (a.group == 0)) || (fb.tuser != (a.group == 0))
                     || (sb.tlast != (g == frame_w(a.regs) - 1)) || (fb.tlast != (g == frame_w(a.regs) - 1));
           if (flag_error)
-            a.errors++;
+            a.add_error();
           a.src_last = a.src_pos;
           a.flt_last = a.flt_pos;
 
@@ -572,6 +583,57 @@
     end
   endfunction
 
+  // Restart the error count where a committed set is taken. The take-over
+  // cycle is known only to within its window, and a beat's error is counted
+  // one or two edges after it enters, so each count that still waits for the
+  // restart adds one that restarts before this edge's errors.
+  function automatic void restart_tallies(alt_state a, longint at_ps);
+    tally_t work[$] = a.tallies;
+    tally_t tally;
+    tally_t restarted;
+    takeover_t t;
+    a.tallies.delete();
+    while (work.size() > 0) begin
+      tally = work.pop_front();
+      while (tally.next_takeover < takeovers.size()) begin
+        t = takeovers[tally.next_takeover];
+        if (at_ps <= t.early_ps - 2 * clk_period_ps)
+          break;
+        restarted = '{next_takeover: tally.next_takeover + 1, count: 0, restart_from_ps: at_ps,
+                      restart_to_ps: at_ps};
+        if (at_ps <= t.late_ps) begin
+          work.push_back(restarted);
+          break;
+        end
+
+        // Past the window a commit must have been taken, unless a reset may have cut it
+        if (t.certain) begin
+          tally = restarted;
+        end else begin
+          work.push_back(restarted);
+          tally.next_takeover++;
+        end
+      end
+
+      // Merge equal counts
+      begin
+        bit merged = 1'b0;
+        foreach (a.tallies[k]) begin
+          tally_t same = a.tallies[k];
+          if (!merged && same.next_takeover == tally.next_takeover && same.count == tally.count) begin
+            if (tally.restart_from_ps >= 0 && (same.restart_from_ps < 0 || tally.restart_from_ps < same.restart_from_ps))
+              a.tallies[k].restart_from_ps = tally.restart_from_ps;
+            if (tally.restart_to_ps > same.restart_to_ps)
+              a.tallies[k].restart_to_ps = tally.restart_to_ps;
+            merged = 1'b1;
+          end
+        end
+        if (!merged)
+          a.tallies.push_back(tally);
+      end
+    end
+  endfunction
+
   // Advance the scoreboard by one monitored edge
   task automatic model_step(event_t ev);
     alt_state next[$];
@@ -590,6 +652,11 @@
       a.flt_pos = flt_base;
       a.floor_index = ev.fetch_floor;
 
+      // The reset clears the count, so commits taken before it no longer matter
+      a.tallies[0].next_takeover = takeovers.size();
+      while (a.tallies[0].next_takeover > 0 && takeovers[a.tallies[0].next_takeover - 1].early_ps > ev.time_ps)
+        a.tallies[0].next_takeover--;
+
       // Keep the run's turnaround record across the reset
       foreach (alts[i]) begin
         if (alts[i].worst_turnaround > a.worst_turnaround)
@@ -603,6 +670,10 @@
         $display("[%0.1f ns] %s: core reset seen at cycle %0d, scoreboard cleared", $realtime, test_name, ev.cycle);
     end
 
+    // Error count restarts
+    foreach (alts[i])
+      restart_tallies(alts[i], ev.time_ps);
+
     // Hold-off while waiting for a frame start
     foreach (alts[i]) begin
       a = alts[i];
@@ -779,6 +850,13 @@
   int  qp_last_count = 0;
   longint qp_last_ps = 0;
 
+  // Edges at which both pixel ports took a beat, while watched
+  bit     pair_watch = 1'b0;
+  longint pair_times[$];
+  int     pair_cycles[$];
+  int     src_hs_cycle = -1;
+  int     flt_hs_cycle = -1;
+
   // Offset port stability
   bit          qp_pending = 1'b0;
   logic [31:0] qp_pending_data = '0;
@@ -868,10 +946,16 @@
       if (src_hs) begin
         src_on = 1'b0;
         src_accepted++;
+        src_hs_cycle = cycle;
       end
       if (flt_hs) begin
         flt_on = 1'b0;
         flt_accepted++;
+        flt_hs_cycle = cycle;
+      end
+      if (pair_watch && src_hs && flt_hs) begin
+        pair_times.push_back(now_ps());
+        pair_cycles.push_back(cycle);
       end
       if (qp_hs && qp_tlast) begin
         qp_last_count++;
@@ -920,11 +1004,18 @@
     longint t = now_ps();
     bit held = t < xfer_busy_until_ps;
     entry_t e;
+    takeover_t take;
     published = staging;
     e.regs = staging;
     e.early_ps = t;
     e.late_ps = t + (held ? 2 * window_ps : window_ps);
     timeline.push_back(e);
+
+    // A commit that meets a core reset or its fetch may be taken by the fetch alone
+    take.early_ps = e.early_ps;
+    take.late_ps = e.late_ps;
+    take.certain = rst_n && t >= fetch_pending_until_ps;
+    takeovers.push_back(take);
     xfer_busy_until_ps = e.late_ps + window_ps;
     if (held)
       write_block_until_ps = e.late_ps;
@@ -1306,6 +1397,16 @@
     end
   endtask
 
+  // Error counts that a reading allows
+  function automatic string tally_text(alt_state a);
+    string text = $sformatf("%0d", a.tallies[0].count);
+    if (a.tallies.size() > 4)
+      return $sformatf("%s or %0d other", text, a.tallies.size() - 1);
+    for (int k = 1; k < a.tallies.size(); k++)
+      text = {text, $sformatf(" or %0d", a.tallies[k].count)};
+    return text;
+  endfunction
+
   // Read STATUS once the counts have settled and compare it
   task automatic check_status(string when);
     logic [31:0] value;
@@ -1316,11 +1417,18 @@
       @(posedge ring_clk);
     reg_read(ADDR_STATUS, value);
     foreach (alts[i]) begin
-      if (value[15:0] == alts[i].frames_read[15:0] && value[31:16] == alts[i].errors[15:0])
+      if (value[15:0] == alts[i].frames_read[15:0] && alts[i].errors_allowed(value[31:16])) begin
+        tally_t kept[$];
+        foreach (alts[i].tallies[k]) begin
+          if (alts[i].tallies[k].count == value[31:16])
+            kept.push_back(alts[i].tallies[k]);
+        end
+        alts[i].tallies = kept;
         next.push_back(alts[i]);
-      else
-        last_death = $sformatf("%s: STATUS %08h, expected %0d errors and %0d frames", when, value,
-                               alts[i].errors & 16'hFFFF, alts[i].frames_read & 16'hFFFF);
+      end else begin
+        last_death = $sformatf("%s: STATUS %08h, expected %0d frames and %s errors", when, value,
+                               alts[i].frames_read & 16'hFFFF, tally_text(alts[i]));
+      end
     end
     if (next.size() == 0)
       fail(last_death);
@@ -1346,6 +1454,10 @@
   task automatic core_reset_fall();
     safe_point();
     rst_n = 1'b0;
+    foreach (takeovers[i]) begin
+      if (takeovers[i].late_ps > now_ps())
+        takeovers[i].certain = 1'b0;
+    end
     fetch_floor_next = timeline.size();
     core_fall_edges = 0;
     core_waiting_set = 1'b0;
@@ -1382,6 +1494,10 @@
       if (timeline[i].late_ps > now_ps())
         timeline[i].late_ps = FOREVER_PS;
     end
+    foreach (takeovers[i]) begin
+      if (takeovers[i].late_ps > now_ps())
+        takeovers[i].certain = 1'b0;
+    end
     if (now_ps() < fetch_pending_until_ps) begin
       e.regs = REGS_RESET;
       e.early_ps = now_ps();
@@ -1770,6 +1886,13 @@
     send_frame(r);
     wait_idle(r, 20000);
     check_status("after the commits");
+
+    // Full scale from 65,533 by a pair of drops, then a commit of the same set restarts the count
+    fill_errors(r, 65533);
+    error_step(r, STEP_DOUBLE, 65535);
+    reg_commit();
+    settle();
+    check_errors(0, "after a commit at full scale");
   endtask
 
   // Frames read out so far that joined the matching beats of one frame
@@ -1785,6 +1908,134 @@
     $display("[%0.1f ns] %s: %0d exact frames read out (%s)", $realtime, test_name, expected, when);
   endtask
 
+  // Error count at full scale
+  function automatic int error_count();
+    foreach (alts[i]) begin
+      foreach (alts[i].tallies[k]) begin
+        if (alts[i].tallies[k].count != alts[0].tallies[0].count)
+          fail($sformatf("the scoreboard allows %0d and %0d errors", alts[0].tallies[0].count,
+                         alts[i].tallies[k].count));
+      end
+    end
+    return alts[0].tallies[0].count;
+  endfunction
+
+  // Read STATUS and make sure that the case reached its count
+  task automatic check_errors(int expected, string when);
+    check_status(when);
+    if (error_count() != expected)
+      fail($sformatf("%s: the scoreboard holds %0d errors, the case needs %0d", when, error_count(), expected));
+  endtask
+
+  // Beats without tuser on one port only
+  task automatic send_single_strays(int count, bit to_src);
+    beat_t b;
+    b.desc = 0;
+    b.tuser = 1'b0;
+    b.tlast = 1'b0;
+    for (int j = 0; j < count; j++) begin
+      b.index = j;
+      if (to_src)
+        src_queue.push_back(b);
+      else
+        flt_queue.push_back(b);
+    end
+  endtask
+
+  // Drop pairs of beats until the count reaches the target
+  task automatic fill_errors(regset_t r, int target);
+    int count;
+    src_bubble = 0;
+    flt_bubble = 0;
+    wait_idle(r, 20000);
+    count = error_count();
+    if (target < count + 2)
+      fail($sformatf("cannot fill the error count from %0d to %0d", count, target));
+    if ((target - count) % 2 == 1) begin
+      send_single_strays(1, 1'b1);
+      wait_ports_empty();
+    end
+    $display("[%0.1f ns] %s: dropping %0d pairs of beats, from %0d errors to %0d", $realtime, test_name,
+             (target - count) / 2, count, target);
+    send_strays((target - count) / 2);
+    wait_ports_empty();
+    check_errors(target, $sformatf("%0d errors after pairs of dropped beats", target));
+  endtask
+
+  // One step of errors of a kind, then STATUS
+  task automatic error_step(regset_t r, int step, int expected);
+    int index;
+    int wh = frame_w(r) * frame_h(r);
+    string name;
+    src_bubble = 0;
+    flt_bubble = 0;
+    case (step)
+      STEP_DOUBLE: begin
+        send_strays(1);
+        wait_ports_empty();
+        if (src_hs_cycle != flt_hs_cycle)
+          fail("the pair of dropped beats entered at different edges");
+        name = "a beat dropped on each port";
+      end
+      STEP_SINGLE: begin
+        send_single_strays(1, expected % 2 == 0);
+        wait_ports_empty();
+        name = (expected % 2 == 0) ? "a beat dropped on pix_src" : "a beat dropped on pix_flt";
+      end
+      default: begin
+        queue_frame(r, index);
+        src_queue[src_queue.size() - wh + 1].tlast = 1'b1;
+        wait_idle(r, 20000);
+        name = "a frame with one wrong tlast";
+      end
+    endcase
+    check_errors(expected, $sformatf("%0d errors after %s", expected, name));
+  endtask
+
+  // Commit the same set while both ports drop a beat at every edge from
+  // before the take-over window to after it, so that the take-over cycle has
+  // errors too. STATUS must then hold the drops after that cycle only.
+  task automatic restart_in_drops(regset_t r);
+    int index;
+    longint commit_ps;
+    longint from_ps;
+    longint to_ps;
+    src_bubble = 0;
+    flt_bubble = 0;
+    wait_idle(r, 20000);
+    index = takeovers.size();
+    pair_times.delete();
+    pair_cycles.delete();
+    pair_watch = 1'b1;
+    send_strays(160);
+    repeat (16)
+      @(posedge clk);
+    reg_commit();
+    wait_ports_empty();
+    pair_watch = 1'b0;
+    if (takeovers.size() != index + 1 || !takeovers[index].certain
+        || takeovers[index].late_ps - takeovers[index].early_ps != window_ps)
+      fail("the commit did not open one take-over window of its own");
+
+    // Every edge of the window must have taken a pair
+    commit_ps = takeovers[index].early_ps;
+    from_ps = commit_ps - 2 * clk_period_ps;
+    to_ps = takeovers[index].late_ps;
+    if (pair_times.size() == 0 || pair_times[0] > from_ps || pair_times[pair_times.size() - 1] <= to_ps)
+      fail("the dropped pairs do not cover the take-over window");
+    for (int i = 1; i < pair_times.size(); i++) begin
+      if (pair_times[i] > from_ps && pair_times[i - 1] <= to_ps && pair_cycles[i] != pair_cycles[i - 1] + 1)
+        fail($sformatf("no pair dropped at the edge after %0.3f ns, inside the take-over window",
+                       pair_times[i - 1] / 1000.0));
+    end
+    $display("[%0.1f ns] %s: commit at %0.3f ns, pairs dropped at every edge from %0.3f to %0.3f ns", $realtime,
+             test_name, commit_ps / 1000.0, pair_times[0] / 1000.0, pair_times[pair_times.size() - 1] / 1000.0);
+    check_status("after a commit at full scale with pairs dropped around its take-over");
+    $display("[%0.1f ns] %s: restart placed before the pairs taken %0d to %0d cycles after the commit", $realtime,
+             test_name, (alts[0].tallies[0].restart_from_ps - commit_ps) / clk_period_ps,
+             (alts[0].tallies[0].restart_to_ps - commit_ps) / clk_period_ps);
+  endtask
+
   // Run: pixel port errors
   task automatic run_errors();
     regset_t r = random_regs(24, 6);
@@ -1792,6 +2043,7 @@
     beat_t b;
     int wh;
     int exact;
+    int count;
     qp_mode = 1;
     set_regs(r);
     wh = frame_w(r) * frame_h(r);
@@ -1883,6 +2135,21 @@
     send_frame(r);
     wait_idle(r, 20000);
     check_status("after a lost beat made up");
+
+    // Full scale from each kind of error, and held there
+    fill_errors(r, 65532);
+    error_step(r, STEP_FLAG, 65533);
+    error_step(r, STEP_SINGLE, 65534);
+    error_step(r, STEP_FLAG, 65535);
+    error_step(r, STEP_DOUBLE, 65535);
+    error_step(r, STEP_SINGLE, 65535);
+    error_step(r, STEP_FLAG, 65535);
+
+    // Restart at full scale with errors in the take-over cycle, then count on
+    restart_in_drops(r);
+    count = error_count();
+    error_step(r, STEP_SINGLE, count + 1);
+    error_step(r, STEP_FLAG, count + 2);
   endtask
 
   // Arithmetic probes
@@ -2773,8 +3040,16 @@
       send_frame(later);
       send_frame(later);
       wait_idle(later, 20000);
+      r = later;
     end
     check_status("after the resets at a frame's end");
+
+    // Full scale from 65,534 by a beat dropped on one port, then cleared by a core reset
+    fill_errors(r, 65534);
+    error_step(r, STEP_SINGLE, 65535);
+    core_reset_pulse();
+    settle();
+    check_errors(0, "after a core reset at full scale");
   endtask
 
   // Run: ring reset alone
@@ -2916,6 +3191,14 @@
       wait_idle(r, 20000);
       check_status("after a ring reset in a status transfer");
     end
+
+    // Full scale from 65,534 by a pair of drops, kept through a ring reset
+    fill_errors(r, 65532);
+    error_step(r, STEP_SINGLE, 65533);
+    error_step(r, STEP_FLAG, 65534);
+    error_step(r, STEP_DOUBLE, 65535);
+    ring_reset_pulse();
+    check_errors(65535, "after a ring reset at full scale");
   endtask
 
   // Run: both resets
