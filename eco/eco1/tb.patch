--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,10 +5,11 @@
 only. It holds its own scoreboard, written from the specification and the
 interface page: the group sums, windows, SSIM terms, the Q6.8 logarithm with
 its table built in the bench, scores, block weights, the frame mean and every
-offset word. Each word on ``qp_*`` is compared with the scoreboard in order,
-with its frame field and ``qp_tlast``. The register ring is driven with
-packets, and every byte that the node sends back is checked one cycle after
-it entered.
+offset word. This is the bench of release 1.1, so the scoreboard rounds each
+block's offset half away from zero. Each word on ``qp_*`` is compared with
+the scoreboard in order, with its frame field and ``qp_tlast``. The register
+ring is driven with packets, and every byte that the node sends back is
+checked one cycle after it entered.
 
 The files are ``aqe_ref_pkg.sv`` (the reference arithmetic and the scoreboard
 types) and ``aqe_tb.sv`` (clocks, drivers, monitors, the ring model and the
@@ -48,9 +49,9 @@
 ===============  ==============================================================================
 ``workload``     Four 960x540-pixel frames back to back with ``qp_tready`` high. Prints
                  ``FIGURE pixels_per_cycle``, and fails if the pixel ports ever wait.
-``vectors``      The eight cases in ``tests/cases``. The scoreboard is checked against
-                 ``expect.hex`` and the DUT against both. The last case is played again with
-                 bubbles and stalls.
+``vectors``      The nine release 1.1 cases in ``tests/cases/release-1.1``. The scoreboard is
+                 checked against ``expect.hex`` and the DUT against both. The last case, whose
+                 blocks sit on offset ties, is played again with bubbles and stalls.
 ``random``       Random legal and clamped sizes and registers, bubbles on each pixel port
                  independently, and random ``qp_tready``.
 ``linebuf``      Widths of 16, 18, 960 and 1024 groups with bubbles, two frames each.
@@ -65,9 +66,9 @@
                  beats lost on either port with frames back to back, and a beat added on one
                  port. After each loss or addition the frames that follow must be exact.
                  ``STATUS`` is read after each case.
-``arith``        Probe frames that put the log2 table, the window reciprocals, the rounding
-                 of P, every bit of ``SR`` and every mantissa bit of small terms on rounding
-                 edges (see below).
+``arith``        Probe frames that put blocks on offset ties, and the log2 table, the window
+                 reciprocals, the rounding of P, every bit of ``SR`` and every mantissa bit of
+                 small terms on rounding edges (see below).
 ``core_reset``   ``rst_n`` at a random phase in traffic with ring reads during it, at the
                  minimum length, across each cycle of a register transfer, and at every
                  second cycle from a frame's last group to 30 cycles after it, with the offset
@@ -143,6 +144,17 @@
 =====================  ===================================================================
 Probe                  How the block is placed
 =====================  ===================================================================
+Offset ties            ``COEF`` holds ``kA`` and ``kB`` alone and the prefiltered pixels
+                       are 1, so a window's score depends only on the sum of its two
+                       source columns. ``RECIP`` is 0, so ``Dv = STRENGTH * weight``.
+                       Each block's columns are chosen from a table of scores until
+                       its weight is exactly the target. With ``STRENGTH`` 1.0, three
+                       frames place ties at -0.5, +0.5, -11.5, +11.5, -12.5 and +12.5
+                       steps, blocks at zero and blocks one weight from a tie. With
+                       ``STRENGTH`` 8.0 one frame places a tie at every half step
+                       from -12.5 to +12.5. Two more frames take an odd ``STRENGTH``
+                       and solve ``RECIP`` so that ``P`` puts one block at -0.5 or
+                       -11.5 steps.
 log2 table ``T[m]``    ``COEF`` is ``kA = +1``, ``kB = -1``. The prefiltered pixels are
                        flat, so ``B = C2`` and the score is ``(LA - L(C2) + 8) / 16``.
                        ``RECIP`` is 0, so ``P = 0``, and ``STRENGTH`` is 4095, so the
@@ -158,9 +170,9 @@
                        then solved so that ``P`` puts that block exactly on an offset
                        edge. ``STRENGTH`` is cut so that every ``P`` is reachable.
 Rounding of ``P``      Eight frames, with ``wsum`` positive and negative. ``RECIP`` puts
-                       one block on an offset edge and leaves ``wsum * SR`` just below a
-                       multiple of ``2^24`` (where ``P + 1`` shows) or just above one
-                       (where ``P - 1`` shows).
+                       one block on an offset edge at +0.5 steps or above and leaves
+                       ``wsum * SR`` just below a multiple of ``2^24`` (where ``P + 1``
+                       shows) or just above one (where ``P - 1`` shows).
 ``SR`` bit ``j``       One frame for each of the 36 bits of ``SR`` at 0 and at 1. ``STRENGTH``
                        and ``RECIP`` are searched, first at random and then around the value
                        that puts ``P`` next to a multiple of ``2^24`` at an offset edge of
@@ -175,6 +187,22 @@
                        frames.
 =====================  ===================================================================
 
+The reciprocal and ``P`` probes put their block on the edge at +0.5 steps
+(``Dv`` of 4096 for a move down, 4095 for a move up) or one a whole number of
+steps above it. Below zero a tie rounds down, so ``Dv`` of -4096 and -4097
+give the same offset and a move down from -4096 would not show.
+
+The ``arith`` run counts the blocks that it sees on the offset port at each
+kind of tie, by sign: at 0.5, 1.5 to 10.5, 11.5, and 12.5 or more steps,
+and at ``Dv = 0``. It prints the counts at the end, against those that the
+tie frames planned, and fails when a kind shows fewer than planned. The
+``vectors`` run prints its counts too. A word that differs from the
+scoreboard's names ``Dv`` and any tie in the ``BENCH FAIL`` line. On the
+release 1.0 RTL, which rounds that tie up, the run stops at its first
+block::
+
+    BENCH FAIL arith: cycle 650: frame 0 (80x2) block 0: expected 001f0a14 tlast 0, seen 00000800 tlast 0 (Dv -4096, a tie at -0.5 steps) (time 465.814 ns)
+
 The reachable window counts are the products of 1 to 8 stripes and 2, 4, 6,
 7 or 8 columns. ``R[2]`` is ``2^16``, so ``sum * R[2] + 2^15`` always sits
 ``2^15`` from an edge and a change of one in ``R[2]`` can never show. For
--- a/tb/aqe_ref_pkg.sv
+++ b/tb/aqe_ref_pkg.sv
@@ -188,18 +188,56 @@
     return weight_with(sum, window_recip(windows));
   endfunction
 
-  // Offset word of one block
+  // Difference Dv of one block from the frame term
+  function automatic longint block_dv(int weight, longint p_value, regset_t r);
+    return longint'(r.strength[11:0]) * weight - p_value;
+  endfunction
+
+  // Offset word of one block. Release 1.1 rounds a tie half away from zero,
+  // so a negative Dv takes one less before the floor.
   function automatic logic [31:0] offset_word(int weight, longint p_value, regset_t r,
                                               int number);
-    longint strength = longint'(r.strength[11:0]);
-    longint dv = strength * weight - p_value;
-    int offset = int'(clamp((dv + 4096) >>> 13, -12, 12));
+    longint dv = block_dv(weight, p_value, r);
+    int offset = int'(clamp((dv + 4096 - ((dv < 0) ? 1 : 0)) >>> 13, -12, 12));
     logic [4:0] offset_bits = offset[4:0];
     logic [15:0] scale_bits = scale_table[offset + 12][15:0];
     logic [10:0] number_bits = number[10:0];
     return {number_bits, offset_bits, scale_bits};
   endfunction
 
+  // Kinds of block that the offset ties are counted by: Dv at 0, and Dv half
+  // a step from an offset at 0.5, 1.5 to 10.5, 11.5 and 12.5 or more steps,
+  // first below zero and then above
+  localparam int TIE_KINDS = 9;
+  localparam int TIE_NONE = -1;
+
+  function automatic int tie_kind(longint dv);
+    longint magnitude = (dv < 0) ? -dv : dv;
+    longint below;
+    int kind;
+    if (dv == 0)
+      return 0;
+    if (magnitude % 8192 != 4096)
+      return TIE_NONE;
+    below = magnitude / 8192;
+    kind = (below == 0) ? 1 : (below < 11) ? 2 : (below == 11) ? 3 : 4;
+    return (dv < 0) ? kind : kind + 4;
+  endfunction
+
+  function automatic string tie_name(int kind);
+    case (kind)
+      0:       return "0";
+      1:       return "-0.5";
+      2:       return "-1.5..-10.5";
+      3:       return "-11.5";
+      4:       return "-12.5 or below";
+      5:       return "+0.5";
+      6:       return "+1.5..+10.5";
+      7:       return "+11.5";
+      default: return "+12.5 or above";
+    endcase
+  endfunction
+
   // Frame term P from the weight sum
   function automatic longint frame_p(longint wsum, regset_t r);
     longint sr = longint'(r.strength[11:0]) * longint'(r.recip[23:0]);
@@ -268,6 +306,8 @@
     bit          exact;
     logic [31:0] words[$];
     logic [31:0] vector_words[$];
+    longint      dvs[$];
+    int          ties[$];
   endclass
 
   // One reading of the core's state that the ports so far allow
@@ -300,6 +340,7 @@
     int       starts;
     bit       dead;
     string    reason;
+    int       ties_seen[TIE_KINDS];
 
     function new();
       src_pos = 0;
@@ -327,6 +368,8 @@
       starts = 0;
       dead = 0;
       reason = "";
+      foreach (ties_seen[k])
+        ties_seen[k] = 0;
     endfunction
 
     function alt_state copy();
@@ -359,6 +402,7 @@
       other.starts = starts;
       other.dead = dead;
       other.reason = reason;
+      other.ties_seen = ties_seen;
       return other;
     endfunction
   endclass
--- a/tb/aqe_tb.sv
+++ b/tb/aqe_tb.sv
@@ -12,6 +12,8 @@
   localparam int LAG = 8;
   localparam int TURNAROUND_LIMIT = 25;
   localparam int VECTOR_BEATS = 8192;
+  localparam int VECTOR_CASES = 9;
+  localparam string VECTOR_DIR = "tests/cases/release-1.1";
   localparam real RING_PERIOD = 4.0;
   localparam longint FOREVER_PS = 64'h3FFF_FFFF_FFFF_FFFF;
 
@@ -348,8 +350,11 @@
 
     // Offset words
     p_value = frame_p(wsum, a.regs);
-    foreach (weights[b])
+    foreach (weights[b]) begin
       f.words.push_back(offset_word(weights[b], p_value, a.regs, a.frame_number));
+      f.dvs.push_back(block_dv(weights[b], p_value, a.regs));
+      f.ties.push_back(tie_kind(f.dvs[b]));
+    end
 
     // Cross-check against the committed vector
     f.vector = vector_frame && a.regs == regset_t'({vector_config[0], vector_config[1], vector_config[2],
@@ -502,6 +507,13 @@
     end
   endfunction
 
+  // Dv of a block, and its steps when it is a tie
+  function automatic string tie_text(longint dv);
+    if (tie_kind(dv) == TIE_NONE || dv == 0)
+      return $sformatf(" (Dv %0d)", dv);
+    return $sformatf(" (Dv %0d, a tie at %0.1f steps)", dv, dv / 8192.0);
+  endfunction
+
   // Check one offset word against every alternative
   function automatic void check_word(event_t ev, alt_state a);
     frame_exp f;
@@ -515,15 +527,17 @@
     expected = f.words[a.read_index];
     expected_last = (a.read_index == f.nb - 1);
     if (ev.qp_data !== expected || ev.qp_last !== expected_last) begin
-      kill(a, $sformatf("cycle %0d: frame %0d (%0dx%0d) block %0d: expected %08h tlast %0d, seen %08h tlast %0d",
+      kill(a, $sformatf("cycle %0d: frame %0d (%0dx%0d) block %0d: expected %08h tlast %0d, seen %08h tlast %0d%s",
                         ev.cycle, f.number, f.width, f.height, a.read_index, expected, expected_last,
-                        ev.qp_data, ev.qp_last));
+                        ev.qp_data, ev.qp_last, tie_text(f.dvs[a.read_index])));
       return;
     end
     if (f.vector && (ev.qp_data & 32'h001F_FFFF) !== f.vector_words[a.read_index]) begin
       kill(a, $sformatf("cycle %0d: block %0d differs from expect.hex", ev.cycle, a.read_index));
       return;
     end
+    if (f.ties[a.read_index] != TIE_NONE)
+      a.ties_seen[f.ties[a.read_index]]++;
     a.read_index++;
     a.blocks_read++;
     if (a.read_index == f.nb) begin
@@ -1491,6 +1505,26 @@
     $finish;
   endtask
 
+  // Print the ties that every reading saw on the offset port, and fail
+  // when a kind shows fewer than planned
+  task automatic report_ties(int planned[TIE_KINDS]);
+    int seen[TIE_KINDS];
+    foreach (seen[k]) begin
+      seen[k] = alts[0].ties_seen[k];
+      foreach (alts[i]) begin
+        if (alts[i].ties_seen[k] < seen[k])
+          seen[k] = alts[i].ties_seen[k];
+      end
+      $display("[%0.1f ns] %s: blocks with Dv at %s steps: %0d seen on the offset port, %0d planned", $realtime,
+               test_name, tie_name(k), seen[k], planned[k]);
+    end
+    foreach (seen[k]) begin
+      if (seen[k] < planned[k])
+        fail($sformatf("%0d blocks with Dv at %s steps seen on the offset port, %0d planned", seen[k],
+                       tie_name(k), planned[k]));
+    end
+  endtask
+
   // Run: workload
   task automatic run_workload();
     regset_t r = make_regs(240, 135, 512);
@@ -1516,7 +1550,7 @@
 
   // Run: committed vectors
   task automatic load_vector(int index);
-    string dir = $sformatf("tests/cases/v%02d", index);
+    string dir = $sformatf("%s/v%02d", VECTOR_DIR, index);
     int fd;
     desc_t d;
     beat_t b;
@@ -1566,8 +1600,9 @@
   endtask
 
   task automatic run_vectors();
+    int planned[TIE_KINDS];
     qp_mode = 1;
-    for (int i = 0; i < 8; i++)
+    for (int i = 0; i < VECTOR_CASES; i++)
       load_vector(i);
 
     // The last case again, with bubbles and stalls
@@ -1575,8 +1610,11 @@
     flt_bubble = 20;
     qp_mode = 2;
     qp_stall = 40;
-    load_vector(7);
+    load_vector(VECTOR_CASES - 1);
     check_status("after the vectors");
+    foreach (planned[k])
+      planned[k] = 0;
+    report_ties(planned);
   endtask
 
   // Run: random frames and stalls
@@ -2039,9 +2077,11 @@
   endfunction
 
   // P that puts a block's offset exactly on an edge, so that its weight
-  // moving down (or up) by one changes the offset
+  // moving down (or up) by one changes the offset. Both moves use the edge
+  // at +0.5 steps (Dv of 4096 down, 4095 up), because at -0.5 steps ties
+  // round down and a downward move would not show.
   function automatic longint edge_p(int weight, regset_t r, bit moves_up);
-    return longint'(r.strength[11:0]) * weight + 4096 - (moves_up ? 8191 : 0);
+    return longint'(r.strength[11:0]) * weight - 4096 + (moves_up ? 1 : 0);
   endfunction
 
   // One frame for one reciprocal move. A single log term with kA at +127 or
@@ -2153,18 +2193,25 @@
       if (sign * wsum < 8)
         continue;
 
-      // The block nearest a zero weight stays clear of the clamp
-      probe_block = 0;
+      // Take the block whose edge lies lowest at or above +0.5 steps, where
+      // both roundings show a move of P, and clear of the clamp
+      product = wsum * longint'(r.strength);
+      probe_block = -1;
       foreach (weights[b]) begin
-        if ((weights[b] < 0 ? -weights[b] : weights[b]) < (weights[probe_block] < 0 ? -weights[probe_block] : weights[probe_block]))
+        longint candidate = edge_p(weights[b], r, !high) % 8192;
+        longint dv;
+        if (candidate < 0)
+          candidate += 8192;
+        if (product < 0 && candidate != 0)
+          candidate -= 8192;
+        dv = block_dv(weights[b], candidate, r);
+        if (dv > 0 && dv <= 94208 && (probe_block < 0 || dv < block_dv(weights[probe_block], target, r))) begin
           probe_block = b;
+          target = candidate;
+        end
       end
-      product = wsum * longint'(r.strength);
-      target = edge_p(weights[probe_block], r, !high) % 8192;
-      if (target < 0)
-        target += 8192;
-      if (product < 0 && target != 0)
-        target -= 8192;
+      if (probe_block < 0)
+        continue;
       recip = solve_recip(wsum, r, target, high, fraction);
       if (recip < 0)
         continue;
@@ -2375,6 +2422,159 @@
     send_probe(r, cols);
   endtask
 
+  // Offset tie probes
+  //
+  // With the prefiltered pixels at 1 and COEF holding kA and kB alone, B is
+  // C2 and a window's score depends only on the sum X of its two source
+  // columns. With RECIP at 0, Dv is STRENGTH * weight. Each block takes
+  // columns that alternate around X/2, with the X of its windows chosen from
+  // a table of scores, until its weight is exactly the target.
+
+  int tie_planned[TIE_KINDS];
+
+  function automatic longint floor_div(longint value, longint divisor);
+    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
+  endfunction
+
+  // Middle X of those that give a window this score, or -1
+  function automatic int tie_window_x(int score_by_x[2047], int score);
+    int first = -1;
+    int last = -1;
+    foreach (score_by_x[x]) begin
+      if (score_by_x[x] == score) begin
+        if (first < 0)
+          first = x;
+        last = x;
+      end
+    end
+    return (first < 0) ? -1 : (first + last) / 2;
+  endfunction
+
+  task automatic probe_tie_frame(string title, int strength, int c2, logic [31:0] coef, int targets[$]);
+    regset_t r = REGS_RESET;
+    int score_by_x[2047];
+    int cols[$];
+    int weights[$];
+    longint wsum;
+    int previous = 0;
+    int ties = 0;
+    r.frame = {6'd0, 10'd2, 5'd0, 11'(8 * targets.size())};
+    r.c1 = 1 << 18;
+    r.c2 = c2;
+    r.coef = coef;
+    r.strength = strength;
+    r.recip = 0;
+    foreach (score_by_x[x])
+      score_by_x[x] = probe_score(probe_cell(x - x / 2, 1), probe_cell(x / 2, 1), r);
+
+    foreach (targets[b]) begin
+      int n = block_columns(frame_w(r), b);
+      longint center = longint'(targets[b]) * n / 2;
+      longint wanted = 0;
+      bit have = 1'b0;
+      longint rest;
+      int level;
+      int first;
+      int column;
+      int x_low;
+      int x_high;
+      int extra;
+
+      // Score sum of the block's windows that gives the target weight
+      for (longint sum = center - 16; sum <= center + 16; sum++) begin
+        if (block_weight(sum, n) == targets[b] && (!have || (sum - center) ** 2 < (wanted - center) ** 2)) begin
+          wanted = sum;
+          have = 1'b1;
+        end
+      end
+      level = int'(floor_div(wanted, n));
+      first = tie_window_x(score_by_x, level);
+      if (!have || first < 0)
+        fail($sformatf("tie probe %s: no window score gives weight %0d", title, targets[b]));
+
+      // The window across the block's left edge takes what the columns give
+      rest = wanted;
+      if (b == 0) begin
+        first = first / 2;
+      end else begin
+        first = int'(clamp(first - previous, 0, 1023));
+        rest -= score_by_x[previous + first];
+      end
+
+      // The other seven windows share the rest, one score apart
+      level = int'(floor_div(rest, 7));
+      extra = int'(rest - 7 * level);
+      x_low = tie_window_x(score_by_x, level);
+      x_high = tie_window_x(score_by_x, level + 1);
+      if (x_low < 0 || x_high < 0)
+        fail($sformatf("tie probe %s: no window gives score %0d or %0d", title, level, level + 1));
+      column = first;
+      cols.push_back(probe_cell(column, 1));
+      for (int i = 1; i < 8; i++) begin
+        column = ((i <= extra) ? x_high : x_low) - column;
+        if (column < 0 || column > 1023)
+          fail($sformatf("tie probe %s: block %0d needs a column value of %0d", title, b, column));
+        cols.push_back(probe_cell(column, 1));
+      end
+      previous = column;
+    end
+
+    // Every block must sit exactly on its target
+    probe_weights(cols, r, weights, wsum);
+    foreach (targets[b]) begin
+      int kind = tie_kind(block_dv(targets[b], 0, r));
+      if (weights[b] != targets[b])
+        fail($sformatf("tie probe %s: block %0d has weight %0d, not %0d", title, b, weights[b], targets[b]));
+      if (kind != TIE_NONE) begin
+        tie_planned[kind]++;
+        ties += (kind != 0);
+      end
+    end
+    $display("[%0.1f ns] %s: tie probe %s, STRENGTH %0d, %0d blocks, %0d of them ties", $realtime, test_name, title,
+             strength, targets.size(), ties);
+    send_probe(r, cols);
+  endtask
+
+  // One frame in which P puts a block with an odd STRENGTH on a negative
+  // tie, so that the low bits of both terms of Dv are in play
+  task automatic probe_tie_mean_frame(int below);
+    regset_t r = REGS_RESET;
+    int cols[$];
+    int weights[$];
+    longint wsum;
+    longint fraction;
+    longint recip = -1;
+    longint dv = -4096 - 8192 * below;
+    int probe_block = 0;
+    for (int attempt = 0; attempt < 50 && recip < 0; attempt++) begin
+      r.frame = {6'd0, 10'd2, 5'd0, 11'd64};
+      r.c1 = 1 << 22;
+      r.c2 = (256 + 60) << 12;
+      r.coef = 32'h0000_C040;
+      r.strength = random_range(1000, 4095) | 1;
+      cols.delete();
+      for (int g = 0; g < 64; g++)
+        cols.push_back((g % 2 == 1) ? probe_cell(0, 1) : probe_cell(random_range(0, 1023), 1));
+      for (int g = 0; g < 64; g += 2)
+        cols[g] = cols[g & ~7];
+      probe_weights(cols, r, weights, wsum);
+      for (probe_block = 0; probe_block < weights.size() && recip < 0; probe_block++) begin
+        recip = solve_recip(wsum, r, block_dv(weights[probe_block], 0, r) - dv, 1'b1, fraction);
+        if (recip >= 0)
+          break;
+      end
+    end
+    if (recip < 0)
+      fail($sformatf("no RECIP found that puts a block at Dv %0d", dv));
+    r.recip = recip;
+    if (block_dv(weights[probe_block], frame_p(wsum, r), r) != dv)
+      fail($sformatf("tie probe at Dv %0d: RECIP %0d misses it", dv, recip));
+    tie_planned[tie_kind(dv)]++;
+    $display("[%0.1f ns] %s: tie probe at Dv %0d, block %0d, weight %0d, STRENGTH %0d, RECIP %0d, P %0d", $realtime,
+             test_name, dv, probe_block, weights[probe_block], r.strength, r.recip, frame_p(wsum, r));
+    send_probe(r, cols);
+  endtask
+
   // Run: arithmetic probes
   task automatic run_arith();
     bit table_covered[512];
@@ -2385,6 +2585,24 @@
     regset_t r;
     qp_mode = 1;
 
+    // Ties of both signs at 0.5, 11.5 and 12.5 steps, and blocks at zero,
+    // with STRENGTH 1.0, then every half step at STRENGTH 8.0, then negative
+    // ties through P at an odd STRENGTH
+    foreach (tie_planned[k])
+      tie_planned[k] = 0;
+    probe_tie_frame("near zero", 256, 4030464, 32'h0000_C040, '{-16, 16, 0, -15, -17, 15, 17, -16, 16, 0});
+    probe_tie_frame("at the lower clamp", 256, 73728, 32'h0000_7F80, '{-368, -400, -367, -369, -399, -401, -368, -400});
+    probe_tie_frame("at the upper clamp", 256, 59904, 32'h0000_807F, '{368, 400, 367, 369, 399, 401, 368, 400});
+    begin
+      int targets[$];
+      for (int k = -13; k <= 12; k++)
+        targets.push_back(4 * k + 2);
+      targets.push_back(0);
+      probe_tie_frame("at every half step", 2048, 2457600, 32'h0000_C040, targets);
+    end
+    probe_tie_mean_frame(0);
+    probe_tie_mean_frame(11);
+
     // Every log2 table entry in both directions
     for (int t = 0; t < 512; t++)
       table_covered[t] = 1'b0;
@@ -2470,6 +2688,7 @@
     r.frame = {6'd0, 10'd2, 5'd0, 11'd64};
     wait_idle(r, 20000);
     check_status("after the arithmetic probes");
+    report_ties(tie_planned);
   endtask
 
   // Run: core reset alone
