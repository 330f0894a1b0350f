// Bauru-AQE top-level testbench
module aqe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import aqe_ref_pkg::*;

  localparam int KIND_GEN = 0;
  localparam int KIND_VECTOR = 1;
  localparam int KIND_PROBE = 2;
  localparam int PROBE_BLOCKS = 48;
  localparam int LAG = 8;
  localparam int TURNAROUND_LIMIT = 25;
  localparam int VECTOR_BEATS = 8192;
  localparam real RING_PERIOD = 4.0;
  localparam longint FOREVER_PS = 64'h3FFF_FFFF_FFFF_FFFF;

  // DUT ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [159:0] pix_src_tdata = '0;
  logic         pix_src_tvalid = 1'b0;
  logic         pix_src_tready;
  logic         pix_src_tlast = 1'b0;
  logic         pix_src_tuser = 1'b0;
  logic [159:0] pix_flt_tdata = '0;
  logic         pix_flt_tvalid = 1'b0;
  logic         pix_flt_tready;
  logic         pix_flt_tlast = 1'b0;
  logic         pix_flt_tuser = 1'b0;
  logic [31:0]  qp_tdata;
  logic         qp_tvalid;
  logic         qp_tready = 1'b0;
  logic         qp_tlast;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0000;
  logic [15:0]  scan_out;

  aqe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_src_tdata  (pix_src_tdata),
    .pix_src_tvalid (pix_src_tvalid),
    .pix_src_tready (pix_src_tready),
    .pix_src_tlast  (pix_src_tlast),
    .pix_src_tuser  (pix_src_tuser),
    .pix_flt_tdata  (pix_flt_tdata),
    .pix_flt_tvalid (pix_flt_tvalid),
    .pix_flt_tready (pix_flt_tready),
    .pix_flt_tlast  (pix_flt_tlast),
    .pix_flt_tuser  (pix_flt_tuser),
    .qp_tdata       (qp_tdata),
    .qp_tvalid      (qp_tvalid),
    .qp_tready      (qp_tready),
    .qp_tlast       (qp_tlast),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  real    clk_period = 0.709;
  longint clk_period_ps = 709;
  longint window_ps = 21672;
  int     failures = 0;
  bit     finished = 1'b0;

  // Random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Report a failure and stop the run
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (time %0.3f ns)", test_name, message, $realtime);
    $error("BENCH FAIL %s", message);
    $finish;
  endfunction

  // Frame descriptions and vectors
  typedef struct packed {
    int kind;
    int seed;
    int style;
    int width;
    int height;
  } desc_t;

  desc_t       descs[$];
  logic [159:0] vector_src [VECTOR_BEATS];
  logic [159:0] vector_flt [VECTOR_BEATS];
  logic [31:0]  vector_expect [9216];
  logic [31:0]  vector_config [6];
  int           vector_desc = -1;
  int           vector_blocks = 0;

  // Columns of the arithmetic probes, source in bits 9:0 and prefiltered in 19:10
  int           probe_cols[$];

  // Generated pixel of one frame description
  function automatic logic [9:0] gen_pixel(int frame_seed, int frame_style, int row, int col, bit filtered);
    int unsigned region;
    int unsigned noise;
    int unsigned noise2;
    int style;
    int level;
    int x;
    int y;
    region = mix32(frame_seed * 32'h9E37_79B9 + (row >> 4) * 32'h85EB_CA6B + (col >> 4) * 32'hC2B2_AE35);
    noise = mix32(region ^ (row * 32'h27D4_EB2F) ^ (col * 32'h1656_67B1));
    noise2 = mix32(noise + 32'h5BD1_E995);
    style = (frame_style >= 0) ? frame_style : int'(region % 8);
    level = int'((region >> 8) & 1023);
    if (((region >> 20) & 3) == 0)
      level = 0;
    case (style)
      0: begin
        x = int'(noise & 1023);
        y = x + int'(noise2 % 41) - 20;
      end
      1: begin
        x = level + ((row * 7 + col * 3) & 127) - 64;
        y = x + int'(noise2 % 5) - 2;
      end
      2: begin
        x = level;
        y = level;
      end
      3: begin
        x = level;
        y = level + 37;
      end
      4: begin
        x = int'(noise & 1023);
        y = 1023 - x;
      end
      5: begin
        x = noise[0] ? 1023 : 0;
        y = ((noise2 & 7) == 0) ? 1023 - x : x;
      end
      6: begin
        x = int'(noise & 1023);
        y = int'(noise2 & 1023);
      end
      default: begin
        x = level + int'(noise & 63) - 32;
        y = x + int'(noise2 % 201) - 100;
      end
    endcase
    x = int'(clamp(x, 0, 1023));
    y = int'(clamp(y, 0, 1023));
    return filtered ? y[9:0] : x[9:0];
  endfunction

  function automatic logic [159:0] beat_data(beat_t beat, bit filtered);
    desc_t d = descs[beat.desc];
    logic [159:0] data;
    int s;
    int g;
    if (d.kind == KIND_VECTOR)
      return filtered ? vector_flt[beat.index] : vector_src[beat.index];
    s = beat.index / d.width;
    g = beat.index % d.width;

    // Probe groups are flat, and every stripe of a probe frame is alike
    if (d.kind == KIND_PROBE) begin
      int column = probe_cols[d.seed + g];
      logic [9:0] value = filtered ? column[19:10] : column[9:0];
      return {16{value}};
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        data[40 * c + 10 * r +: 10] = gen_pixel(d.seed, d.style, 4 * s + r, 4 * g + c, filtered);
      end
    end
    return data;
  endfunction

  // Beats accepted on each port, in order
  beat_t src_hist[$];
  beat_t flt_hist[$];
  int    src_base = 0;
  int    flt_base = 0;

  // Register sets that the core may hold
  entry_t timeline[$];

  // Scoreboard state
  alt_state alts[$];
  event_t   events[$];
  int       last_qp_low_cycle = 0;
  string    last_death = "";
  int       frames_checked = 0;
  int       frames_started = 0;
  bit       quiet = 1'b0;
  int       forks = 0;

  // Candidate register sets for a frame start at a time
  function automatic void candidates(int floor_index, longint at_ps, ref int list[$]);
    bit excluded;
    list.delete();
    for (int i = floor_index; i < timeline.size(); i++) begin
      if (timeline[i].early_ps > at_ps + 2 * clk_period_ps)
        continue;
      excluded = 1'b0;
      for (int j = i + 1; j < timeline.size(); j++) begin
        if (timeline[j].late_ps <= at_ps)
          excluded = 1'b1;
      end
      if (excluded)
        continue;
      begin
        bit same = 1'b0;
        foreach (list[k]) begin
          if (timeline[list[k]].regs == timeline[i].regs)
            same = 1'b1;
        end
        if (!same)
          list.push_back(i);
      end
    end
  endfunction

  // Working arrays of the frame computation
  longint prev_sums [1024][5];
  longint cur_sums [1024][5];
  longint block_sums [9216];

  function automatic void group_sums(logic [159:0] src, logic [159:0] flt, ref longint sums[5]);
    longint x;
    longint y;
    for (int k = 0; k < 5; k++)
      sums[k] = 0;
    for (int p = 0; p < 16; p++) begin
      x = longint'(src[10 * p +: 10]);
      y = longint'(flt[10 * p +: 10]);
      sums[0] += x;
      sums[1] += y;
      sums[2] += x * x;
      sums[3] += y * y;
      sums[4] += x * y;
    end
  endfunction

  // Expected words of a frame as an alternative framed it
  function automatic frame_exp compute_frame(alt_state a, int cycle);
    frame_exp f = new();
    int w = frame_w(a.regs);
    int h = frame_h(a.regs);
    int bw = (w + 7) / 8;
    int bh = (h + 7) / 8;
    longint sums[5];
    longint win[5];
    longint wsum = 0;
    longint p_value;
    int weights[$];
    beat_t sb;
    beat_t fb;
    bit vector_frame = 1'b1;
    int src_at = a.src_start;
    int flt_at = a.flt_start;
    int src_hold_index = 0;
    int flt_hold_index = 0;
    int group;
    f.exact = 1'b1;
    f.number = a.frame_number;
    f.nb = bw * bh;
    f.width = w;
    f.height = h;
    f.last_cycle = cycle;
    for (int b = 0; b < bw * bh; b++)
      block_sums[b] = 0;
    for (int s = 0; s < h; s++) begin
      for (int g = 0; g < w; g++) begin
        group = s * w + g;
        sb = src_hist[src_at - src_base];
        fb = flt_hist[flt_at - flt_base];

        // Step each port past its beat unless rule 3 held it
        if (src_hold_index < a.src_holds.size() && a.src_holds[src_hold_index] == group)
          src_hold_index++;
        else
          src_at++;
        if (flt_hold_index < a.flt_holds.size() && a.flt_holds[flt_hold_index] == group)
          flt_hold_index++;
        else
          flt_at++;
        if (sb.desc != vector_desc || fb.desc != vector_desc || sb.index != group || fb.index != group)
          vector_frame = 1'b0;
        if (sb.desc != fb.desc || sb.index != group || fb.index != group)
          f.exact = 1'b0;
        group_sums(beat_data(sb, 1'b0), beat_data(fb, 1'b1), sums);
        for (int k = 0; k < 5; k++)
          cur_sums[g][k] = sums[k];
        if (s >= 1 && g >= 1) begin
          for (int k = 0; k < 5; k++)
            win[k] = cur_sums[g - 1][k] + cur_sums[g][k] + prev_sums[g - 1][k] + prev_sums[g][k];
          block_sums[(s / 8) * bw + g / 8] += window_score(win[0], win[1], win[2], win[3], win[4], a.regs);
        end
      end
      for (int g = 0; g < w; g++) begin
        for (int k = 0; k < 5; k++)
          prev_sums[g][k] = cur_sums[g][k];
      end
    end

    // Weights and the frame's weight sum
    for (int br = 0; br < bh; br++) begin
      for (int bc = 0; bc < bw; bc++) begin
        int weight;
        weight = block_weight(block_sums[br * bw + bc], block_stripes(h, br) * block_columns(w, bc));
        weights.push_back(weight);
        wsum += weight;
      end
    end

    // Offset words
    p_value = frame_p(wsum, a.regs);
    foreach (weights[b])
      f.words.push_back(offset_word(weights[b], p_value, a.regs, a.frame_number));

    // Cross-check against the committed vector
    f.vector = vector_frame && a.regs == regset_t'({vector_config[0], vector_config[1], vector_config[2],
                                                    vector_config[3], vector_config[4], vector_config[5]});
    if (f.vector) begin
      if (vector_blocks != f.nb)
        fail($sformatf("expect.hex holds %0d words, the frame has %0d blocks", vector_blocks, f.nb));
      for (int b = 0; b < f.nb; b++) begin
        f.vector_words.push_back(vector_expect[b]);
        if ((f.words[b] & 32'h001F_FFFF) != vector_expect[b])
          fail($sformatf("scoreboard disagrees with expect.hex at block %0d: bench %08h, file %08h",
                         b, f.words[b] & 32'h001F_FFFF, vector_expect[b]));
      end
      if (!quiet)
        $display("[%0.1f ns] %s: scoreboard matches expect.hex, %0d words", $realtime, test_name, f.nb);
    end
    return f;
  endfunction

  function automatic bit src_ready_at(int pos);
    return pos < src_base + src_hist.size();
  endfunction

  function automatic bit flt_ready_at(int pos);
    return pos < flt_base + flt_hist.size();
  endfunction

  function automatic void kill(alt_state a, string why);
    if (!a.dead) begin
      a.dead = 1'b1;
      a.reason = why;
    end
  endfunction

  function automatic void start_frame(alt_state a, int index, int cycle);
    a.in_frame = 1'b1;
    a.group = 0;
    a.regs = timeline[index].regs;
    a.floor_index = index;
    a.src_start = a.src_pos;
    a.flt_start = a.flt_pos;
    a.src_holds.delete();
    a.flt_holds.delete();
    a.starts++;
  endfunction

  // Hold-off rules, with the readout as it stood one cycle earlier
  function automatic bit holdoff_forbids(alt_state a, longint at_ps);
    int unread = 0;
    int list[$];
    bit any_allowed = 1'b0;
    if (a.readq.size() + a.frames_read - a.older_frames_read >= 2)
      return 1'b1;
    foreach (a.readq[i])
      unread += a.readq[i].nb;
    unread += a.blocks_read - a.older_blocks_read - a.read_index;
    candidates(a.floor_index, at_ps, list);
    foreach (list[i]) begin
      if (frame_w(timeline[list[i]].regs) * frame_h(timeline[list[i]].regs) >= unread)
        any_allowed = 1'b1;
    end
    return !any_allowed;
  endfunction

  // The one beat that may follow a frame's last group on the next edge
  function automatic bit beat_may_enter(alt_state a, int at_cycle, int position, int last_position);
    return at_cycle <= a.last_join_cycle + 1 && position == last_position + 1;
  endfunction

  // Join the beats of one alternative, forking at each frame start
  function automatic void join_beats(event_t ev, ref alt_state out[$]);
    alt_state work[$];
    alt_state a;
    int list[$];
    int wh;
    int g;
    bit flag_error;
    beat_t sb;
    beat_t fb;
    work = alts;
    while (work.size() > 0) begin
      a = work.pop_front();
      forever begin
        if (a.dead)
          break;
        if (!a.in_frame) begin
          while (src_ready_at(a.src_pos) && !src_hist[a.src_pos - src_base].tuser) begin
            a.src_pos++;
            a.errors++;
          end
          while (flt_ready_at(a.flt_pos) && !flt_hist[a.flt_pos - flt_base].tuser) begin
            a.flt_pos++;
            a.errors++;
          end
          if (!(src_ready_at(a.src_pos) && flt_ready_at(a.flt_pos)))
            break;
          candidates(a.floor_index, ev.time_ps, list);
          if (list.size() == 0) begin
            kill(a, $sformatf("cycle %0d: a frame started while the core held no register set", ev.cycle));
            break;
          end
          if (list.size() > 1)
            forks++;
          for (int i = 1; i < list.size(); i++) begin
            alt_state b = a.copy();
            start_frame(b, list[i], ev.cycle);
            work.push_back(b);
          end
          start_frame(a, list[0], ev.cycle);
        end
        wh = frame_w(a.regs) * frame_h(a.regs);
        while (a.in_frame && src_ready_at(a.src_pos) && flt_ready_at(a.flt_pos)) begin
          sb = src_hist[a.src_pos - src_base];
          fb = flt_hist[a.flt_pos - flt_base];
          g = a.group % frame_w(a.regs);
          flag_error = (sb.tuser != (a.group == 0)) || (fb.tuser != (a.group == 0))
                    || (sb.tlast != (g == frame_w(a.regs) - 1)) || (fb.tlast != (g == frame_w(a.regs) - 1));
          if (flag_error)
            a.errors++;
          a.src_last = a.src_pos;
          a.flt_last = a.flt_pos;

          // A tuser beat on one port only is data but stays at the head of its port
          if (sb.tuser && !fb.tuser) begin
            a.src_holds.push_back(a.group);
            a.flt_pos++;
          end else if (fb.tuser && !sb.tuser) begin
            a.flt_holds.push_back(a.group);
            a.src_pos++;
          end else begin
            a.src_pos++;
            a.flt_pos++;
          end
          a.group++;
          if (a.group == wh) begin
            frame_exp f = compute_frame(a, ev.cycle);
            f.measurable = (a.readq.size() == 0);
            a.readq.push_back(f);
            a.in_frame = 1'b0;
            a.last_join_cycle = ev.cycle;
            a.frame_number = (a.frame_number + 1) % 2048;
          end
        end
        if (a.in_frame)
          break;
        if (!(src_ready_at(a.src_pos) || flt_ready_at(a.flt_pos)))
          break;
      end
      out.push_back(a);
    end
  endfunction

  // Check one offset word against every alternative
  function automatic void check_word(event_t ev, alt_state a);
    frame_exp f;
    logic [31:0] expected;
    bit expected_last;
    if (a.readq.size() == 0) begin
      kill(a, $sformatf("cycle %0d: offset word %08h with no frame pending", ev.cycle, ev.qp_data));
      return;
    end
    f = a.readq[0];
    expected = f.words[a.read_index];
    expected_last = (a.read_index == f.nb - 1);
    if (ev.qp_data !== expected || ev.qp_last !== expected_last) begin
      kill(a, $sformatf("cycle %0d: frame %0d (%0dx%0d) block %0d: expected %08h tlast %0d, seen %08h tlast %0d",
                        ev.cycle, f.number, f.width, f.height, a.read_index, expected, expected_last,
                        ev.qp_data, ev.qp_last));
      return;
    end
    if (f.vector && (ev.qp_data & 32'h001F_FFFF) !== f.vector_words[a.read_index]) begin
      kill(a, $sformatf("cycle %0d: block %0d differs from expect.hex", ev.cycle, a.read_index));
      return;
    end
    a.read_index++;
    a.blocks_read++;
    if (a.read_index == f.nb) begin
      void'(a.readq.pop_front());
      a.read_index = 0;
      a.head_seen = 1'b0;
      a.frames_read++;
      if (f.exact)
        a.exact_read++;
    end
  endfunction

  // Drop beats that no alternative needs any longer
  function automatic void trim_history();
    int keep_src = src_base + src_hist.size();
    int keep_flt = flt_base + flt_hist.size();
    foreach (alts[i]) begin
      int s = alts[i].in_frame ? alts[i].src_start : alts[i].src_pos;
      int f = alts[i].in_frame ? alts[i].flt_start : alts[i].flt_pos;
      if (s < keep_src)
        keep_src = s;
      if (f < keep_flt)
        keep_flt = f;
    end
    while (src_base < keep_src && src_hist.size() > 0) begin
      void'(src_hist.pop_front());
      src_base++;
    end
    while (flt_base < keep_flt && flt_hist.size() > 0) begin
      void'(flt_hist.pop_front());
      flt_base++;
    end
  endfunction

  // Advance the scoreboard by one monitored edge
  task automatic model_step(event_t ev);
    alt_state next[$];
    alt_state a;
    int started_before;
    int checked_before;

    // Apply a core reset
    if (ev.reset_mark) begin
      a = new();
      src_base += src_hist.size();
      flt_base += flt_hist.size();
      src_hist.delete();
      flt_hist.delete();
      a.src_pos = src_base;
      a.flt_pos = flt_base;
      a.floor_index = ev.fetch_floor;

      // Keep the run's turnaround record across the reset
      foreach (alts[i]) begin
        if (alts[i].worst_turnaround > a.worst_turnaround)
          a.worst_turnaround = alts[i].worst_turnaround;
        if (alts[i].measured > a.measured)
          a.measured = alts[i].measured;
      end
      alts.delete();
      alts.push_back(a);
      if (!quiet)
        $display("[%0.1f ns] %s: core reset seen at cycle %0d, scoreboard cleared", $realtime, test_name, ev.cycle);
    end

    // Hold-off while waiting for a frame start
    foreach (alts[i]) begin
      a = alts[i];
      if (!a.in_frame && (ev.src_hs || ev.flt_hs)) begin
        if (ev.src_hs && !beat_may_enter(a, ev.cycle, src_base + src_hist.size(), a.src_last)
            && holdoff_forbids(a, ev.time_ps))
          kill(a, $sformatf("cycle %0d: pix_src took a beat during the hold-off (last group at cycle %0d)",
                            ev.cycle, a.last_join_cycle));
        if (ev.flt_hs && !beat_may_enter(a, ev.cycle, flt_base + flt_hist.size(), a.flt_last)
            && holdoff_forbids(a, ev.time_ps))
          kill(a, $sformatf("cycle %0d: pix_flt took a beat during the hold-off (last group at cycle %0d)",
                            ev.cycle, a.last_join_cycle));
      end
      a.older_frames_read = a.frames_read;
      a.older_blocks_read = a.blocks_read;
    end

    // Join the pixel beats
    if (ev.src_hs)
      src_hist.push_back(ev.src_beat);
    if (ev.flt_hs)
      flt_hist.push_back(ev.flt_beat);
    started_before = (alts.size() > 0) ? alts[0].starts : 0;
    if (ev.src_hs || ev.flt_hs) begin
      join_beats(ev, next);
      alts = next;
    end

    // Turnaround of a frame's first block
    if (!ev.qp_ready)
      last_qp_low_cycle = ev.cycle;
    if (ev.qp_valid) begin
      foreach (alts[i]) begin
        a = alts[i];
        if (a.readq.size() > 0 && a.read_index == 0 && !a.head_seen) begin
          a.head_seen = 1'b1;
          if (a.readq[0].measurable && last_qp_low_cycle < a.readq[0].last_cycle) begin
            int turnaround = ev.cycle - a.readq[0].last_cycle;
            a.measured++;
            if (turnaround > a.worst_turnaround)
              a.worst_turnaround = turnaround;
            if (turnaround > TURNAROUND_LIMIT)
              kill(a, $sformatf("frame %0d turnaround %0d cycles, over %0d", a.readq[0].number,
                                turnaround, TURNAROUND_LIMIT));
          end
        end
      end
    end

    // Offset words
    checked_before = (alts.size() > 0) ? alts[0].frames_read : 0;
    if (ev.qp_valid && ev.qp_ready) begin
      foreach (alts[i])
        check_word(ev, alts[i]);
    end

    // Keep the alternatives that still agree with the ports
    next.delete();
    foreach (alts[i]) begin
      if (alts[i].dead)
        last_death = alts[i].reason;
      else
        next.push_back(alts[i]);
    end
    alts = next;
    if (alts.size() == 0)
      fail(last_death);
    if (alts.size() > 64)
      fail("more than 64 readings of the register timeline are open");
    trim_history();

    // Progress
    if (alts[0].starts != started_before) begin
      frames_started++;
      if (!quiet || frames_started % 256 == 0)
        $display("[%0.1f ns] %s: frame %0d started (%0dx%0d groups)", $realtime, test_name,
                 alts[0].frame_number, frame_w(alts[0].regs), frame_h(alts[0].regs));
    end
    if (alts[0].frames_read != checked_before) begin
      frames_checked++;
      if (!quiet || frames_checked % 256 == 0)
        $display("[%0.1f ns] %s: frame checked, %0d frames read out so far", $realtime, test_name, frames_checked);
    end
  endtask

  // Clocks
  real ring_phase = 0.0;
  longint last_clk_edge_ps = 0;
  longint last_ring_edge_ps = 0;

  initial begin
    real high;
    #0.001;
    high = $floor(clk_period * 1000.0 / 2.0) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  end

  initial begin
    #0.001;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Pixel drivers
  beat_t src_queue[$];
  beat_t flt_queue[$];
  beat_t src_cur = '0;
  beat_t flt_cur = '0;
  bit    src_on = 1'b0;
  bit    flt_on = 1'b0;
  int    src_bubble = 0;
  int    flt_bubble = 0;
  bit    pixel_hold = 1'b0;
  int    qp_stall = 0;
  int    qp_mode = 0;

  always @(negedge clk) begin
    if (!src_on && src_queue.size() > 0 && !pixel_hold && !chance(src_bubble)) begin
      src_cur = src_queue.pop_front();
      src_on = 1'b1;
    end
    pix_src_tvalid <= src_on;
    pix_src_tdata <= src_on ? beat_data(src_cur, 1'b0) : {5{random32()}};
    pix_src_tuser <= src_on ? src_cur.tuser : random32() & 1;
    pix_src_tlast <= src_on ? src_cur.tlast : random32() & 1;
    if (!flt_on && flt_queue.size() > 0 && !pixel_hold && !chance(flt_bubble)) begin
      flt_cur = flt_queue.pop_front();
      flt_on = 1'b1;
    end
    pix_flt_tvalid <= flt_on;
    pix_flt_tdata <= flt_on ? beat_data(flt_cur, 1'b1) : {5{random32()}};
    pix_flt_tuser <= flt_on ? flt_cur.tuser : random32() & 1;
    pix_flt_tlast <= flt_on ? flt_cur.tlast : random32() & 1;

    // Offset port ready: 0 low, 1 high, 2 random
    case (qp_mode)
      0:       qp_tready <= 1'b0;
      1:       qp_tready <= 1'b1;
      default: qp_tready <= !chance(qp_stall);
    endcase
  end

  // Core reset tracking
  int     cycle = 0;
  int     core_fall_edges = -1;
  int     core_rise_edges = -1;
  bit     core_window = 1'b0;
  bit     reset_mark_next = 1'b0;
  int     fetch_floor_next = 0;
  longint core_rise_ps = 0;
  bit     core_waiting_set = 1'b0;
  int     ring_edges_since_core_rise = 0;
  longint fetch_pending_until_ps = 0;
  longint first_hs_after_rise_ps = -1;

  // Throughput tracking
  int  first_group_cycle = -1;
  int  last_group_cycle = -1;
  longint groups_accepted = 0;
  bit  count_waits = 1'b0;
  int  wait_cycles = 0;
  int  src_accepted = 0;
  int  flt_accepted = 0;
  int  qp_last_count = 0;
  longint qp_last_ps = 0;

  // Offset port stability
  bit          qp_pending = 1'b0;
  logic [31:0] qp_pending_data = '0;
  logic        qp_pending_last = 1'b0;

  // Monitor at each clk edge, from the end of the first reset on
  bit monitor_on = 1'b0;

  always @(posedge clk) begin
    event_t ev;
    bit src_hs;
    bit flt_hs;
    bit qp_hs;
    cycle++;
    last_clk_edge_ps = now_ps();
    if (monitor_on) begin
      src_hs = pix_src_tvalid && pix_src_tready;
      flt_hs = pix_flt_tvalid && pix_flt_tready;
      qp_hs = qp_tvalid && qp_tready;

      // Edges after a core reset falls or rises
      ev = '0;
      if (core_fall_edges >= 0) begin
        core_fall_edges++;
        if (core_fall_edges == 3) begin
          core_window = 1'b1;
          ev.reset_mark = 1'b1;
          ev.fetch_floor = fetch_floor_next;
          core_fall_edges = -1;
        end
      end
      if (core_rise_edges >= 0) begin
        core_rise_edges++;
        if (core_rise_edges == 3) begin
          core_window = 1'b0;
          core_rise_edges = -1;
          qp_pending = 1'b0;
        end
      end

      // Ports in reset
      if (core_window) begin
        if (pix_src_tready !== 1'b0 || pix_flt_tready !== 1'b0)
          fail($sformatf("cycle %0d: pixel tready high while the core is in reset", cycle));
        if (qp_tvalid !== 1'b0)
          fail($sformatf("cycle %0d: qp_tvalid high while the core is in reset", cycle));
      end else if (rst_n && cycle > 8) begin
        if ($isunknown(pix_src_tready) || $isunknown(pix_flt_tready) || $isunknown(qp_tvalid))
          fail($sformatf("cycle %0d: a control output is unknown", cycle));
        if (qp_tvalid && ($isunknown(qp_tdata) || $isunknown(qp_tlast)))
          fail($sformatf("cycle %0d: qp_tdata is unknown while qp_tvalid is high", cycle));
      end

      // Ports stay off until the register set can have arrived
      if ((src_hs || flt_hs) && core_waiting_set) begin
        if (ring_edges_since_core_rise < 2)
          fail($sformatf("cycle %0d: pixel beat accepted before the core could hold a register set", cycle));
        core_waiting_set = 1'b0;
        first_hs_after_rise_ps = now_ps();
      end

      // Offset data holds until the transfer
      if (qp_pending && !core_window) begin
        if (qp_tvalid !== 1'b1 || qp_tdata !== qp_pending_data || qp_tlast !== qp_pending_last)
          fail($sformatf("cycle %0d: offset word changed before its transfer", cycle));
      end
      qp_pending = qp_tvalid && !qp_tready && !core_window;
      qp_pending_data = qp_tdata;
      qp_pending_last = qp_tlast;

      // Record the edge
      ev.cycle = cycle;
      ev.time_ps = now_ps();
      ev.src_hs = src_hs;
      ev.src_beat = src_cur;
      ev.flt_hs = flt_hs;
      ev.flt_beat = flt_cur;
      ev.qp_valid = qp_tvalid;
      ev.qp_ready = qp_tready;
      ev.qp_data = qp_tdata;
      ev.qp_last = qp_tlast;
      events.push_back(ev);

      // Throughput
      if (count_waits && pix_src_tvalid && pix_flt_tvalid && !(pix_src_tready && pix_flt_tready))
        wait_cycles++;
      if (src_hs) begin
        src_on = 1'b0;
        src_accepted++;
      end
      if (flt_hs) begin
        flt_on = 1'b0;
        flt_accepted++;
      end
      if (qp_hs && qp_tlast) begin
        qp_last_count++;
        qp_last_ps = now_ps();
      end

      // Scoreboard, a few cycles behind the ports
      while (events.size() > 0 && events[0].cycle <= cycle - LAG)
        model_step(events.pop_front());
    end
  end

  // Register ring model
  regset_t staging = REGS_RESET;
  regset_t published = REGS_RESET;
  logic [7:0] ring_tx_data[$];
  logic       ring_tx_frame[$];
  bit         ring_busy = 1'b0;
  int         ring_cycle = 0;
  int         ring_fall_edges = -1;
  int         ring_rise_edges = -1;
  bit         node_reset = 1'b1;
  bit         ring_rise_seen = 1'b0;
  bit         prev_frame = 1'b1;
  bit         packet_active = 1'b0;
  int         byte_index = 0;
  bit         target = 1'b0;
  logic [7:0] packet_cmd = 8'h00;
  logic [7:0] packet_addr = 8'h00;
  logic [31:0] packet_data = '0;
  longint     xfer_busy_until_ps = 0;
  longint     write_block_until_ps = 0;
  logic [31:0] read_capture = '0;
  int         captured_bytes = 0;

  // Expected output of the next edge
  bit         expect_check = 1'b0;
  bit         expect_low = 1'b1;
  logic [7:0] expect_data = 8'h00;
  bit         expect_frame = 1'b0;
  bit         expect_care = 1'b1;
  int         expect_read_byte = -1;
  int         skipped_bytes = 0;

  function automatic void commit_set();
    longint t = now_ps();
    bit held = t < xfer_busy_until_ps;
    entry_t e;
    published = staging;
    e.regs = staging;
    e.early_ps = t;
    e.late_ps = t + (held ? 2 * window_ps : window_ps);
    timeline.push_back(e);
    xfer_busy_until_ps = e.late_ps + window_ps;
    if (held)
      write_block_until_ps = e.late_ps;
    if (!quiet)
      $display("[%0.1f ns] %s: commit taken, frame register %08h, strength %0d", $realtime, test_name,
               staging.frame, staging.strength);
  endfunction

  // Next output for one input byte
  function automatic void ring_byte(logic [7:0] d, logic f);
    expect_low = 1'b0;
    expect_care = 1'b1;
    expect_read_byte = -1;
    expect_frame = f;
    expect_data = d;
    if (!f) begin
      packet_active = 1'b0;
    end else if (!prev_frame) begin
      packet_active = 1'b1;
      byte_index = 0;
    end else if (packet_active) begin
      byte_index++;
    end else begin
      // Pass on the rest of a run cut by a ring reset with the frame low,
      // so that the next node cannot take a payload byte for a hop byte.
      expect_frame = 1'b0;
      skipped_bytes++;
    end
    if (f && packet_active) begin
      if (byte_index == 0) begin
        target = 1'b0;
        if (d[7])
          expect_data = d;
        else if (d[6:0] != 0)
          expect_data = d - 8'd1;
        else begin
          expect_data = 8'h80;
          target = 1'b1;
        end
      end else if (byte_index == 1) begin
        packet_cmd = d;
      end else if (byte_index == 2) begin
        packet_addr = d;
      end else if (byte_index <= 6) begin
        packet_data[8 * (byte_index - 3) +: 8] = d;
        if (target && packet_cmd == CMD_READ) begin
          expect_read_byte = byte_index - 3;
          if (packet_addr == ADDR_STATUS)
            expect_care = 1'b0;
          else begin
            logic [31:0] word = reg_get(staging, packet_addr);
            expect_data = word[8 * (byte_index - 3) +: 8];
          end
        end
        if (byte_index == 6 && target) begin
          if (packet_cmd == CMD_WRITE)
            staging = reg_put(staging, packet_addr, packet_data);
          else if (packet_cmd == CMD_COMMIT)
            commit_set();
        end
      end
    end
    prev_frame = f;
  endfunction

  always @(posedge ring_clk) begin
    logic [7:0] in_data;
    logic in_frame;
    ring_cycle++;
    last_ring_edge_ps = now_ps();
    ring_edges_since_core_rise++;
    in_data = ring_in_data;
    in_frame = ring_in_frame;

    // Check what the node sent
    if (expect_check) begin
      if (expect_low) begin
        if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)
          fail($sformatf("ring cycle %0d: ring output %0d/%02h, expected low in reset", ring_cycle,
                         ring_out_frame, ring_out_data));
      end else begin
        if (ring_out_frame !== expect_frame || (expect_care && ring_out_data !== expect_data))
          fail($sformatf("ring cycle %0d: ring output %0d/%02h, expected %0d/%02h", ring_cycle,
                         ring_out_frame, ring_out_data, expect_frame, expect_data));
        if (expect_read_byte >= 0) begin
          read_capture[8 * expect_read_byte +: 8] = ring_out_data;
          captured_bytes++;
        end
      end
    end

    // Reset edges
    if (ring_fall_edges >= 0) begin
      ring_fall_edges++;
      if (ring_fall_edges == 3) begin
        node_reset = 1'b1;
        ring_fall_edges = -1;
      end
    end
    if (ring_rise_edges >= 0) begin
      ring_rise_edges++;
      if (ring_rise_edges == 3) begin
        node_reset = 1'b0;
        ring_rise_edges = -1;
        expect_check = 1'b1;
      end
    end

    // Next expected output
    if (node_reset) begin
      staging = REGS_RESET;
      published = REGS_RESET;
      packet_active = 1'b0;
      xfer_busy_until_ps = 0;
      write_block_until_ps = 0;
      expect_low = 1'b1;
      prev_frame = in_frame;
    end else begin
      ring_byte(in_data, in_frame);
      if (ring_fall_edges == 2)
        expect_low = 1'b1;
    end
  end

  // Ring driver
  always @(negedge ring_clk) begin
    if (ring_tx_data.size() > 0) begin
      ring_in_data <= ring_tx_data.pop_front();
      ring_in_frame <= ring_tx_frame.pop_front();
    end else begin
      ring_in_data <= random32() & 8'hFF;
      ring_in_frame <= 1'b0;
    end
  end

  // Send one packet and return the data bytes that came back
  task automatic ring_packet(input logic [7:0] hop, input logic [7:0] cmd, input logic [7:0] addr,
                             input logic [31:0] data, input int length, output logic [31:0] result);
    logic [7:0] bytes[$];
    wait (!ring_busy);
    ring_busy = 1'b1;
    captured_bytes = 0;
    bytes = {hop, cmd, addr, data[7:0], data[15:8], data[23:16], data[31:24]};
    while (bytes.size() < length)
      bytes.push_back(random32() & 8'hFF);
    ring_tx_data.push_back(random32() & 8'hFF);
    ring_tx_frame.push_back(1'b0);
    for (int i = 0; i < length; i++) begin
      ring_tx_data.push_back(bytes[i]);
      ring_tx_frame.push_back(1'b1);
    end
    ring_tx_data.push_back(random32() & 8'hFF);
    ring_tx_frame.push_back(1'b0);
    wait (ring_tx_data.size() == 0);
    repeat (3)
      @(posedge ring_clk);
    result = read_capture;
    ring_busy = 1'b0;
  endtask

  task automatic reg_write(int addr, logic [31:0] value);
    logic [31:0] unused;
    while (now_ps() < write_block_until_ps)
      @(posedge ring_clk);
    ring_packet(8'h00, CMD_WRITE, addr[7:0], value, 7, unused);
  endtask

  task automatic reg_read(int addr, output logic [31:0] value);
    ring_packet(8'h00, CMD_READ, addr[7:0], random32(), 7, value);
    if (captured_bytes != 4)
      fail($sformatf("read of register %0d was not answered", addr));
  endtask

  // Wait until the ring node is out of reset
  task automatic wait_ring_ready();
    while (node_reset)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic reg_commit();
    logic [31:0] unused;
    ring_packet(8'h00, CMD_COMMIT, 8'h00, random32(), 7, unused);
  endtask

  // Raw ring bytes, sent exactly as listed
  function automatic void raw_idle(int count, ref logic [7:0] data[$], ref bit frame[$]);
    for (int i = 0; i < count; i++) begin
      data.push_back(random32() & 8'hFF);
      frame.push_back(1'b0);
    end
  endfunction

  function automatic void raw_packet(logic [7:0] hop, logic [7:0] cmd, int addr, logic [31:0] value,
                                     ref logic [7:0] data[$], ref bit frame[$]);
    logic [7:0] bytes[7] = '{hop, cmd, addr[7:0], value[7:0], value[15:8], value[23:16], value[31:24]};
    foreach (bytes[i]) begin
      data.push_back(bytes[i]);
      frame.push_back(1'b1);
    end
  endfunction

  task automatic ring_send_raw(logic [7:0] data[$], bit frame[$]);
    wait (!ring_busy);
    ring_busy = 1'b1;
    foreach (data[i]) begin
      ring_tx_data.push_back(data[i]);
      ring_tx_frame.push_back(frame[i]);
    end
    wait (ring_tx_data.size() == 0);
    repeat (3)
      @(posedge ring_clk);
    ring_busy = 1'b0;
  endtask

  // Read a register and compare it with the staging model
  task automatic check_read(int addr);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== reg_get(staging, addr))
      fail($sformatf("register %0d read %08h, expected %08h", addr, value, reg_get(staging, addr)));
  endtask

  // Write the registers that differ and commit them
  task automatic apply_regs(regset_t r);
    if (r.frame != staging.frame)
      reg_write(ADDR_FRAME, r.frame);
    if (r.c1 != staging.c1)
      reg_write(ADDR_C1, r.c1);
    if (r.c2 != staging.c2)
      reg_write(ADDR_C2, r.c2);
    if (r.coef != staging.coef)
      reg_write(ADDR_COEF, r.coef);
    if (r.strength != staging.strength)
      reg_write(ADDR_STRENGTH, r.strength);
    if (r.recip != staging.recip)
      reg_write(ADDR_RECIP, r.recip);
    reg_commit();
  endtask

  // Wait until the last commit has surely reached the core
  task automatic settle();
    longint deadline = 0;
    foreach (timeline[i]) begin
      if (timeline[i].late_ps != FOREVER_PS && timeline[i].late_ps > deadline)
        deadline = timeline[i].late_ps;
    end
    while (now_ps() < deadline + 2000)
      @(posedge clk);
  endtask

  task automatic set_regs(regset_t r);
    apply_regs(r);
    settle();
  endtask

  // Register values
  function automatic regset_t make_regs(int width, int height, int strength);
    regset_t r = REGS_RESET;
    int nb;
    r.frame = {6'd0, height[9:0], 5'd0, width[10:0]};
    r.strength = strength;
    nb = block_count(r);
    r.recip = ((1 << 25) / nb + 1) / 2;
    return r;
  endfunction

  function automatic regset_t random_regs(int width, int height);
    regset_t r = make_regs(width, height, random_range(64, 1024));
    case (random_range(0, 5))
      0: r.c1 = 0;
      1: r.c1 = random32() & 32'h03FF_FFFF;
      2: r.c1 = random_range(0, 100000);
      default: r.c1 = 428658;
    endcase
    case (random_range(0, 5))
      0: r.c2 = 0;
      1: r.c2 = random32() & 32'h03FF_FFFF;
      2: r.c2 = random_range(0, 1000000);
      default: r.c2 = 3857925;
    endcase
    if (chance(40))
      r.coef = random32();
    if (chance(30))
      r.strength = random_range(2048, 4095);
    if (chance(10))
      r.strength = random32() & 32'hFFF;
    if (chance(20))
      r.recip = random32() & 32'h00FF_FFFF;
    return r;
  endfunction

  // Queue one frame of generated pixels on both ports
  task automatic queue_frame(regset_t r, output int desc_index, input bit to_src = 1'b1,
                             input bit to_flt = 1'b1);
    desc_t d;
    beat_t b;
    d.kind = KIND_GEN;
    d.seed = int'(random32());

    // One texture over the whole frame keeps block weights near the mean
    d.style = chance(30) ? random_range(0, 7) : -1;
    d.width = frame_w(r);
    d.height = frame_h(r);
    descs.push_back(d);
    desc_index = descs.size() - 1;
    for (int j = 0; j < d.width * d.height; j++) begin
      b.desc = desc_index;
      b.index = j;
      b.tuser = (j == 0);
      b.tlast = (j % d.width == d.width - 1);
      if (to_src)
        src_queue.push_back(b);
      if (to_flt)
        flt_queue.push_back(b);
    end
  endtask

  // Beats without tuser, which the core drops while it waits for a frame
  task automatic send_strays(int count);
    beat_t b;
    b.desc = 0;
    b.tuser = 1'b0;
    b.tlast = 1'b0;
    for (int j = 0; j < count; j++) begin
      b.index = j;
      src_queue.push_back(b);
      flt_queue.push_back(b);
    end
  endtask

  task automatic send_frame(regset_t r);
    int unused;
    queue_frame(r, unused);
  endtask

  task automatic wait_ports_empty();
    wait (src_queue.size() == 0 && flt_queue.size() == 0 && !src_on && !flt_on);
    @(posedge clk);
  endtask

  function automatic bit model_idle();
    foreach (alts[i]) begin
      if (alts[i].in_frame || alts[i].readq.size() > 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit model_starved();
    foreach (alts[i]) begin
      if (alts[i].in_frame)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Wait until every frame is read out, feeding a frame left short by a reading
  task automatic wait_idle(regset_t r, int limit_cycles);
    int start;
    int fed = 0;
    wait_ports_empty();
    start = cycle;
    repeat (LAG + 2)
      @(posedge clk);
    while (!model_idle()) begin
      @(posedge clk);
      if (model_starved() && src_queue.size() == 0 && flt_queue.size() == 0 && !src_on && !flt_on
          && fed < 4 && cycle - start > 200) begin
        send_frame(r);
        fed++;
        start = cycle;
        if (!quiet)
          $display("[%0.1f ns] %s: feeding a frame to close a partly taken one", $realtime, test_name);
      end
      if (cycle - start > limit_cycles)
        fail($sformatf("offset words missing: %0d frames still pending after %0d cycles",
                       alts[0].readq.size() + alts[0].in_frame, limit_cycles));
    end
  endtask

  // Read STATUS once the counts have settled and compare it
  task automatic check_status(string when);
    logic [31:0] value;
    alt_state next[$];
    repeat (LAG + 4)
      @(posedge clk);
    repeat (12)
      @(posedge ring_clk);
    reg_read(ADDR_STATUS, value);
    foreach (alts[i]) begin
      if (value[15:0] == alts[i].frames_read[15:0] && value[31:16] == alts[i].errors[15:0])
        next.push_back(alts[i]);
      else
        last_death = $sformatf("%s: STATUS %08h, expected %0d errors and %0d frames", when, value,
                               alts[i].errors & 16'hFFFF, alts[i].frames_read & 16'hFFFF);
    end
    if (next.size() == 0)
      fail(last_death);
    alts = next;
    $display("[%0.1f ns] %s: STATUS %0d frames, %0d errors (%s)", $realtime, test_name, value[15:0], value[31:16], when);
  endtask

  // Moments clear of both clocks' edges
  task automatic safe_point();
    longint t;
    longint to_clk;
    longint to_ring;
    forever begin
      t = now_ps();
      to_clk = (t - last_clk_edge_ps) % clk_period_ps;
      to_ring = (t - last_ring_edge_ps) % 4000;
      if (to_clk > 60 && to_clk < clk_period_ps - 60 && to_ring > 60 && to_ring < 3940)
        break;
      #0.037;
    end
  endtask

  task automatic core_reset_fall();
    safe_point();
    rst_n = 1'b0;
    fetch_floor_next = timeline.size();
    core_fall_edges = 0;
    core_waiting_set = 1'b0;
    if (!quiet)
      $display("[%0.1f ns] %s: rst_n asserted", $realtime, test_name);
  endtask

  task automatic core_reset_rise();
    entry_t e;
    safe_point();
    rst_n = 1'b1;
    core_rise_edges = 0;
    core_rise_ps = now_ps();
    core_waiting_set = 1'b1;
    ring_edges_since_core_rise = 0;
    e.regs = published;
    e.early_ps = now_ps();
    e.late_ps = now_ps() + 3 * 4000 + 4 * 4000 + 11 * clk_period_ps;
    timeline.push_back(e);
    fetch_pending_until_ps = e.late_ps;
    xfer_busy_until_ps = e.late_ps + window_ps;
    if (!quiet)
      $display("[%0.1f ns] %s: rst_n released", $realtime, test_name);
  endtask

  task automatic ring_reset_fall();
    entry_t e;
    safe_point();
    ring_rst_n = 1'b0;
    ring_fall_edges = 0;

    // A commit still in flight may or may not reach the core
    foreach (timeline[i]) begin
      if (timeline[i].late_ps > now_ps())
        timeline[i].late_ps = FOREVER_PS;
    end
    if (now_ps() < fetch_pending_until_ps) begin
      e.regs = REGS_RESET;
      e.early_ps = now_ps();
      e.late_ps = FOREVER_PS;
      timeline.push_back(e);
    end
    if (!quiet)
      $display("[%0.1f ns] %s: ring_rst_n asserted", $realtime, test_name);
  endtask

  task automatic ring_reset_rise();
    safe_point();
    ring_rst_n = 1'b1;
    ring_rise_edges = 0;
    if (!quiet)
      $display("[%0.1f ns] %s: ring_rst_n released", $realtime, test_name);
  endtask

  // Hold a reset for exactly the minimum of six edges of each clock
  task automatic wait_min_length();
    fork
      begin
        repeat (6)
          @(posedge clk);
      end
      begin
        repeat (6)
          @(posedge ring_clk);
      end
    join
    #0.1;
  endtask

  task automatic core_reset_pulse();
    core_reset_fall();
    wait_min_length();
    core_reset_rise();
  endtask

  task automatic ring_reset_pulse();
    ring_reset_fall();
    wait_min_length();
    ring_reset_rise();
    wait_ring_ready();
  endtask

  // Drop the driven beats while the core is in reset
  task automatic flush_pixels();
    src_queue.delete();
    flt_queue.delete();
    @(negedge clk);
    src_on = 1'b0;
    flt_on = 1'b0;
  endtask

  // First pixel beat after a core reset, within the set's arrival bound
  task automatic check_fetch_time(longint seen_both_ps);
    longint bound = seen_both_ps + 3 * 4000 + 4 * 4000 + 14 * clk_period_ps;
    while (core_waiting_set && now_ps() < bound)
      @(posedge clk);
    if (core_waiting_set)
      fail("pixel ports still off after the register set should have arrived");
    $display("[%0.1f ns] %s: pixel ports took a beat %0.1f ns after the release", $realtime, test_name,
             (first_hs_after_rise_ps - seen_both_ps) / 1000.0);
  endtask

  // Start-up
  task automatic start_up();
    entry_t e;
    e.regs = REGS_RESET;
    e.early_ps = 0;
    e.late_ps = FOREVER_PS;
    timeline.push_back(e);
    a_init();
    repeat (8)
      @(posedge ring_clk);
    safe_point();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_rise_edges = 0;
    core_rise_ps = now_ps();
    core_waiting_set = 1'b1;
    ring_edges_since_core_rise = 0;
    repeat (3)
      @(posedge clk);
    monitor_on = 1'b1;
    repeat (4)
      @(posedge ring_clk);
  endtask

  function automatic void a_init();
    alt_state a = new();
    alts.push_back(a);
  endfunction

  // Figures at the end of a run
  task automatic finish_run();
    int worst = -1;
    int measured = 0;

    // Drain the scoreboard so that a late or extra word is still seen
    repeat (100)
      @(posedge clk);
    while (events.size() > 0)
      model_step(events.pop_front());
    if (!model_idle())
      fail("frames were still pending at the end of the run");
    foreach (alts[i]) begin
      if (alts[i].worst_turnaround > worst)
        worst = alts[i].worst_turnaround;
      measured += alts[i].measured;
    end
    if (worst >= 0)
      $display("FIGURE turnaround_cycles %0d", worst);
    if (failures == 0) begin
      finished = 1'b1;
      $display("[%0.1f ns] %s: %0d frames checked, %0d turnarounds measured, %0d frame starts open to two sets",
               $realtime, test_name, frames_checked, measured, forks);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Run: workload
  task automatic run_workload();
    regset_t r = make_regs(240, 135, 512);
    int frames = 4;
    real ratio;
    set_regs(r);
    qp_mode = 1;
    for (int k = 0; k < frames; k++)
      send_frame(r);
    wait (src_accepted > 0 && flt_accepted > 0);
    count_waits = 1'b1;
    first_group_cycle = cycle;
    wait_ports_empty();
    count_waits = 1'b0;
    last_group_cycle = cycle - 1;
    wait_idle(r, 4000);
    ratio = 16.0 * frames * frame_w(r) * frame_h(r) / (last_group_cycle - first_group_cycle + 1);
    $display("FIGURE pixels_per_cycle %0.2f", ratio);
    if (wait_cycles != 0)
      fail($sformatf("back-to-back frames of one size waited %0d cycles", wait_cycles));
    check_status("after the workload");
  endtask

  // Run: committed vectors
  task automatic load_vector(int index);
    string dir = $sformatf("tests/cases/v%02d", index);
    int fd;
    desc_t d;
    beat_t b;
    regset_t r;
    logic [31:0] word;
    fd = $fopen({dir, "/config.hex"}, "r");
    if (fd == 0)
      fail({"cannot open ", dir, "/config.hex"});
    $fclose(fd);
    $readmemh({dir, "/config.hex"}, vector_config);
    $readmemh({dir, "/src.hex"}, vector_src);
    $readmemh({dir, "/flt.hex"}, vector_flt);
    r = {vector_config[0], vector_config[1], vector_config[2], vector_config[3], vector_config[4],
         vector_config[5]};

    // Count the expected words while reading them
    fd = $fopen({dir, "/expect.hex"}, "r");
    if (fd == 0)
      fail({"cannot open ", dir, "/expect.hex"});
    vector_blocks = 0;
    while (vector_blocks < 9216 && $fscanf(fd, "%h", word) == 1) begin
      vector_expect[vector_blocks] = word;
      vector_blocks++;
    end
    $fclose(fd);
    if (frame_w(r) * frame_h(r) > VECTOR_BEATS)
      fail($sformatf("case v%02d is larger than the bench's vector store", index));
    d.kind = KIND_VECTOR;
    d.seed = index;
    d.style = -1;
    d.width = frame_w(r);
    d.height = frame_h(r);
    descs.push_back(d);
    vector_desc = descs.size() - 1;
    $display("[%0.1f ns] %s: case v%02d, %0dx%0d groups, %0d blocks", $realtime, test_name, index, d.width,
             d.height, vector_blocks);
    set_regs(r);
    for (int j = 0; j < d.width * d.height; j++) begin
      b.desc = vector_desc;
      b.index = j;
      b.tuser = (j == 0);
      b.tlast = (j % d.width == d.width - 1);
      src_queue.push_back(b);
      flt_queue.push_back(b);
    end
    wait_idle(r, 4000);
  endtask

  task automatic run_vectors();
    qp_mode = 1;
    for (int i = 0; i < 8; i++)
      load_vector(i);

    // The last case again, with bubbles and stalls
    src_bubble = 30;
    flt_bubble = 20;
    qp_mode = 2;
    qp_stall = 40;
    load_vector(7);
    check_status("after the vectors");
  endtask

  // Run: random frames and stalls
  task automatic run_random();
    regset_t r;
    for (int k = 0; k < 30; k++) begin
      if (k == 0 || chance(60)) begin
        int w = random_range(8, 48) * 2;
        int h = random_range(2, 20);
        if (chance(40)) begin
          w = random_range(2, 10) * 8 + 2;
          h = random_range(1, 3) * 8 + 1;
        end
        if (chance(15))
          w = w + 1;
        r = random_regs(w, h);
        wait_idle(r, 20000);
        set_regs(r);
      end
      src_bubble = random_range(0, 60);
      flt_bubble = random_range(0, 60);
      qp_mode = chance(30) ? 1 : 2;
      qp_stall = random_range(0, 70);
      send_frame(r);
      if (chance(50))
        send_frame(r);
    end
    wait_idle(r, 40000);
    check_status("after the random frames");
  endtask

  // Run: line buffer widths with bubbles
  task automatic run_linebuf();
    int widths[4] = '{16, 18, 960, 1024};
    regset_t r;
    foreach (widths[i]) begin
      r = random_regs(widths[i], (widths[i] > 100) ? 4 : 17);
      wait_idle(r, 20000);
      set_regs(r);
      src_bubble = random_range(10, 40);
      flt_bubble = random_range(10, 40);
      qp_mode = (i % 2 == 0) ? 1 : 2;
      qp_stall = 20;
      send_frame(r);
      send_frame(r);
    end
    wait_idle(r, 20000);
  endtask

  // Run: frame sizes, clamps and a large frame followed by the smallest
  task automatic run_sizes();
    regset_t r;
    regset_t smallest;
    int frame_regs[$] = '{
      {6'd0, 10'd2, 5'd0, 11'd16},
      {6'd0, 10'd9, 5'd0, 11'd16},
      {6'd0, 10'd17, 5'd0, 11'd26},
      {6'd0, 10'd25, 5'd0, 11'd25},
      {6'd0, 10'd1, 5'd0, 11'd3},
      {6'd0, 10'd0, 5'd0, 11'd2047},
      {6'd0, 10'd1023, 5'd0, 11'd17}
    };
    qp_mode = 1;
    foreach (frame_regs[i]) begin
      r = random_regs(16, 2);
      r.frame = frame_regs[i];
      r.recip = ((1 << 25) / block_count(r) + 1) / 2;
      $display("[%0.1f ns] %s: FRAME %08h gives %0dx%0d groups", $realtime, test_name, r.frame, frame_w(r), frame_h(r));
      set_regs(r);
      send_frame(r);
      send_frame(r);
      wait_idle(r, 20000);
    end

    // A frame of more than 8,192 blocks
    r = random_regs(1024, 520);
    set_regs(r);
    $display("[%0.1f ns] %s: %0dx%0d groups, %0d blocks", $realtime, test_name, frame_w(r), frame_h(r),
             block_count(r));
    send_frame(r);
    wait_idle(r, 20000);

    // Large frame, then the smallest at once
    r = random_regs(1024, 16);
    set_regs(r);
    smallest = random_regs(16, 2);
    send_frame(r);
    wait (src_accepted > 0);
    repeat (200)
      @(posedge clk);
    apply_regs(smallest);
    send_frame(smallest);
    wait_idle(smallest, 20000);

    // Smallest frames back to back, past the frame number's wrap
    quiet = 1'b1;
    for (int k = 0; k < 2060; k++)
      send_frame(smallest);
    wait_idle(smallest, 20000);
    quiet = 1'b0;
    check_status("after the frame number wrap");
  endtask

  // Run: commits around frame starts
  task automatic run_commits();
    regset_t r;
    regset_t next;
    int remaining;
    longint start_ps;
    longint target_ps;
    int offsets_ns[$] = '{-30, -12, -6, -3, -1, 0, 1, 2, 4, 8, 12, 20, 30, -20, 3, 6};
    qp_mode = 1;
    r = random_regs(random_range(8, 20) * 2, random_range(16, 24));
    set_regs(r);
    send_frame(r);
    foreach (offsets_ns[k]) begin
      next = random_regs(random_range(8, 20) * 2, random_range(16, 24));
      wait (src_accepted > 0);

      // Queue the next frame behind the current one and predict its start
      remaining = src_queue.size();
      send_frame(next);
      start_ps = now_ps() + longint'(remaining) * clk_period_ps;
      if (next.frame != staging.frame)
        reg_write(ADDR_FRAME, next.frame);
      if (next.strength != staging.strength)
        reg_write(ADDR_STRENGTH, next.strength);
      if (next.coef != staging.coef)
        reg_write(ADDR_COEF, next.coef);
      if (next.recip != staging.recip)
        reg_write(ADDR_RECIP, next.recip);
      next = staging;

      // Time the commit's last byte against the predicted frame start
      target_ps = start_ps + longint'(offsets_ns[k]) * 1000 - 8 * 4000;
      while (now_ps() < target_ps)
        @(posedge clk);
      $display("[%0.1f ns] %s: commit aimed %0d ns from the next frame start", $realtime, test_name, offsets_ns[k]);
      reg_commit();

      // Two commits close together
      if (k % 5 == 4) begin
        next.strength = random_range(64, 2048);
        reg_write(ADDR_STRENGTH, next.strength);
        reg_commit();
        next = staging;
      end
      r = next;
    end
    wait_idle(r, 20000);
    set_regs(r);
    send_frame(r);
    send_frame(r);
    wait_idle(r, 20000);
    check_status("after the commits");
  endtask

  // Frames read out so far that joined the matching beats of one frame
  function automatic int exact_frames();
    return (alts.size() > 0) ? alts[0].exact_read : 0;
  endfunction

  task automatic check_exact(int expected, string when);
    foreach (alts[i]) begin
      if (alts[i].exact_read != expected)
        fail($sformatf("%s: %0d frames were read out exact, expected %0d", when, alts[i].exact_read, expected));
    end
    $display("[%0.1f ns] %s: %0d exact frames read out (%s)", $realtime, test_name, expected, when);
  endtask

  // Run: pixel port errors
  task automatic run_errors();
    regset_t r = random_regs(24, 6);
    int index;
    beat_t b;
    int wh;
    int exact;
    qp_mode = 1;
    set_regs(r);
    wh = frame_w(r) * frame_h(r);

    // tlast missing, extra or on one port only, and tuser on both ports inside a frame
    queue_frame(r, index);
    flt_queue[flt_queue.size() - wh + 23].tlast = 1'b0;
    src_queue[src_queue.size() - wh + 30].tlast = 1'b1;
    flt_queue[flt_queue.size() - wh + 31].tlast = 1'b1;
    src_queue[src_queue.size() - wh + 37].tuser = 1'b1;
    flt_queue[flt_queue.size() - wh + 37].tuser = 1'b1;
    flt_queue[flt_queue.size() - wh + 37].tlast = 1'b1;
    wait_idle(r, 20000);
    check_status("after flag errors");

    // Stray beats on one port before a frame start
    b.desc = 0;
    b.index = 0;
    b.tuser = 1'b0;
    b.tlast = 1'b0;
    src_queue.push_back(b);
    src_queue.push_back(b);
    send_frame(r);
    flt_queue.push_front(b);
    wait_idle(r, 20000);
    check_status("after stray beats");

    // tuser on one port only while waiting, then the other port's partner
    queue_frame(r, index);
    b = src_queue[src_queue.size() - wh];
    b.tuser = 1'b0;
    src_queue[src_queue.size() - wh] = b;
    queue_frame(r, index, 1'b1, 1'b0);
    send_frame(r);
    wait_idle(r, 20000);
    check_status("after tuser on one port");

    // A frame cut short on pix_src, so the next tuser beat runs ahead inside the frame
    exact = exact_frames();
    queue_frame(r, index);
    repeat (wh - 50)
      void'(src_queue.pop_back());
    send_frame(r);
    wait_idle(r, 20000);
    check_exact(exact + 1, "after a frame cut short on pix_src");
    check_status("after a frame cut short on pix_src");

    // A beat lost on one port with frames back to back, then exact frames
    exact = exact_frames();
    queue_frame(r, index);
    src_queue.delete(src_queue.size() - wh + 40);
    send_frame(r);
    send_frame(r);
    wait_idle(r, 20000);
    check_exact(exact + 2, "after a beat lost on pix_src");
    check_status("after a beat lost on pix_src");

    // The last beat lost on pix_flt, two beats lost on pix_src, back to back
    exact = exact_frames();
    queue_frame(r, index);
    flt_queue.delete(flt_queue.size() - 1);
    send_frame(r);
    queue_frame(r, index);
    src_queue.delete(src_queue.size() - wh + 10);
    src_queue.delete(src_queue.size() - wh + 11);
    send_frame(r);
    wait_idle(r, 20000);
    check_exact(exact + 2, "after beats lost on both ports");
    check_status("after beats lost on both ports");

    // A beat added on pix_flt, dropped at the next frame start
    exact = exact_frames();
    queue_frame(r, index);
    b = flt_queue[flt_queue.size() - wh + 60];
    flt_queue.insert(flt_queue.size() - wh + 60, b);
    send_frame(r);
    wait_idle(r, 20000);
    check_exact(exact + 1, "after a beat added on pix_flt");
    check_status("after a beat added on pix_flt");

    // The same loss with the port's count made up before the next frame
    queue_frame(r, index);
    flt_queue.delete(flt_queue.size() - wh + 70);
    b.desc = index;
    b.index = 0;
    b.tuser = 1'b0;
    b.tlast = 1'b0;
    flt_queue.push_back(b);
    send_frame(r);
    wait_idle(r, 20000);
    check_status("after a lost beat made up");
  endtask

  // Arithmetic probes
  //
  // A probe frame has flat groups and alike stripes, so the window closed at
  // column g depends only on columns g-1 and g. With RECIP at 0, P is 0 and
  // each block's offset depends on its own weight alone, which lets a block
  // be chosen by its own arithmetic.

  function automatic int probe_cell(int source, int filtered);
    return (filtered << 10) | source;
  endfunction

  function automatic int probe_score(int left, int right, regset_t r);
    longint x1 = left & 1023;
    longint y1 = (left >> 10) & 1023;
    longint x2 = right & 1023;
    longint y2 = (right >> 10) & 1023;
    return window_score(32 * (x1 + x2), 32 * (y1 + y2), 32 * (x1 * x1 + x2 * x2), 32 * (y1 * y1 + y2 * y2),
                        32 * (x1 * y1 + x2 * y2), r);
  endfunction

  // Score sum of one stripe of windows in a block column
  function automatic longint probe_column_sum(int cols[$], int block_col, regset_t r);
    longint sum = 0;
    for (int g = 8 * block_col; g < 8 * block_col + 8 && g < frame_w(r); g++) begin
      if (g >= 1)
        sum += probe_score(cols[g - 1], cols[g], r);
    end
    return sum;
  endfunction

  // Offset fields of the blocks of one block column, with P at 0 and R[n] moved by delta
  function automatic void probe_offsets(int cols[$], int block_col, regset_t r, int moved_n, int delta,
                                        ref logic [4:0] offsets[$]);
    longint column_sum = probe_column_sum(cols, block_col, r);
    int h = frame_h(r);
    offsets.delete();
    for (int br = 0; br < (h + 7) / 8; br++) begin
      int rows = block_stripes(h, br);
      int n = rows * block_columns(frame_w(r), block_col);
      longint recip_n = window_recip(n) + ((n == moved_n) ? delta : 0);
      logic [31:0] word = offset_word(weight_with(rows * column_sum, recip_n), 0, r, 0);
      offsets.push_back(word[20:16]);
    end
  endfunction

  // Weights of a whole probe frame
  function automatic void probe_weights(int cols[$], regset_t r, ref int weights[$], ref longint wsum);
    int w = frame_w(r);
    int h = frame_h(r);
    weights.delete();
    wsum = 0;
    for (int br = 0; br < (h + 7) / 8; br++) begin
      for (int bc = 0; bc < (w + 7) / 8; bc++) begin
        int rows = block_stripes(h, br);
        int weight = block_weight(rows * probe_column_sum(cols, bc, r), rows * block_columns(w, bc));
        weights.push_back(weight);
        wsum += weight;
      end
    end
  endfunction

  // Does moving T[m] by delta change an offset of this block column?
  function automatic bit table_visible(int cols[$], int block_col, regset_t r, int m, int delta);
    logic [4:0] plain[$];
    logic [4:0] moved[$];
    probe_offsets(cols, block_col, r, 0, 0, plain);
    log_table[m] += delta;
    probe_offsets(cols, block_col, r, 0, 0, moved);
    log_table[m] -= delta;
    return plain != moved;
  endfunction

  function automatic bit recip_visible(int cols[$], int block_col, regset_t r, int n, int delta);
    logic [4:0] plain[$];
    logic [4:0] moved[$];
    probe_offsets(cols, block_col, r, 0, 0, plain);
    probe_offsets(cols, block_col, r, n, delta, moved);
    return plain != moved;
  endfunction

  // Play one probe frame on both ports once the core is idle
  task automatic send_probe(regset_t r, int cols[$]);
    desc_t d;
    beat_t b;
    wait_idle(r, 20000);
    set_regs(r);
    d.kind = KIND_PROBE;
    d.seed = probe_cols.size();
    d.style = -1;
    d.width = frame_w(r);
    d.height = frame_h(r);
    foreach (cols[g])
      probe_cols.push_back(cols[g]);
    descs.push_back(d);
    for (int j = 0; j < d.width * d.height; j++) begin
      b.desc = descs.size() - 1;
      b.index = j;
      b.tuser = (j == 0);
      b.tlast = (j % d.width == d.width - 1);
      src_queue.push_back(b);
      flt_queue.push_back(b);
    end
  endtask

  // One frame of log2 probes. Only kA and kB are set and the prefiltered
  // pixels are flat, so B is C2 and the score is (LA - L(C2) + 8) / 16. With
  // T[m2] of C2 at a chosen residue mod 16, a block whose A has mantissa m
  // sits on a score edge exactly when T[m] has the matching residue.
  task automatic probe_table_frame(int round, ref bit covered[512]);
    regset_t r = REGS_RESET;
    int exponent = 20 + round % 3;
    int m2 = -1;
    int cols[$];
    int blocks = 0;
    int value;
    int count = 0;

    // Pick the C2 mantissa by the residue of its table entry
    for (int m = 100; m < 170 && m2 < 0; m++) begin
      if (round < 16 && log_table[m] % 16 == round)
        m2 = m;
    end
    if (m2 < 0)
      m2 = random_range(100, 160);
    r.frame = {6'd0, 10'd2, 5'd0, 11'(8 * PROBE_BLOCKS)};
    r.c1 = 1 << exponent;
    r.c2 = ((256 + m2) << (exponent - 8)) | (random32() & ((1 << (exponent - 8)) - 1));
    r.coef = 32'h0000_C040;
    r.strength = 4095;
    r.recip = 0;
    for (int g = 0; g < 8 * PROBE_BLOCKS; g++)
      cols.push_back(probe_cell(0, 1));

    // Give each block the A mantissa of one entry not yet probed
    for (int t = 0; t < 512 && blocks < PROBE_BLOCKS; t++) begin
      int m = t / 2;
      if (covered[t])
        continue;
      value = (m << (exponent - 20)) + random_range(0, (1 << (exponent - 20)) - 1);
      for (int g = 8 * blocks; g < 8 * blocks + 8; g += 2)
        cols[g] = probe_cell(value, 1);
      if (table_visible(cols, blocks, r, m, (t % 2 == 1) ? 1 : -1)) begin
        covered[t] = 1'b1;
        if (table_visible(cols, blocks, r, m, (t % 2 == 1) ? -1 : 1))
          covered[t ^ 1] = 1'b1;
        blocks++;
        count++;
      end
    end

    // Keep a whole number of blocks, at least two
    if (blocks < 2)
      blocks = 2;
    while (cols.size() > 8 * blocks)
      void'(cols.pop_back());
    r.frame = {6'd0, 10'd2, 5'd0, 11'(8 * blocks)};
    $display("[%0.1f ns] %s: log2 probe frame %0d, C1 2^%0d, C2 mantissa %0d (T %0d), %0d entries placed on a score edge",
             $realtime, test_name, round, exponent, m2, log_table[m2], count);
    send_probe(r, cols);
  endtask

  // RECIP that gives exactly the wanted P, with the product's fraction
  // below 2^24 as high (or as low) as that P allows
  function automatic longint solve_recip(longint wsum, regset_t r, longint target, bit high,
                                         output longint fraction);
    longint product = wsum * longint'(r.strength[11:0]);
    longint estimate;
    longint spread;
    longint best = -1;
    longint part;
    regset_t trial = r;
    fraction = 0;
    if (product == 0)
      return -1;
    estimate = (target << 24) / product;
    spread = (longint'(1) << 24) / (product < 0 ? -product : product) + 4;
    for (longint recip = estimate - spread; recip <= estimate + spread; recip++) begin
      if (recip < 1 || recip >= (longint'(1) << 24))
        continue;
      trial.recip = recip;
      if (frame_p(wsum, trial) != target)
        continue;
      part = (product * recip) & ((longint'(1) << 24) - 1);
      if (best < 0 || (high ? part > fraction : part < fraction)) begin
        best = recip;
        fraction = part;
      end
    end
    return best;
  endfunction

  // P that puts a block's offset exactly on an edge, so that its weight
  // moving down (or up) by one changes the offset
  function automatic longint edge_p(int weight, regset_t r, bit moves_up);
    return longint'(r.strength[11:0]) * weight + 4096 - (moves_up ? 8191 : 0);
  endfunction

  // One frame for one reciprocal move. A single log term with kA at +127 or
  // -128 gives window scores near +/-700, large enough for R[n] + delta to
  // move a weight. The target block's columns are searched for such a sum,
  // and RECIP then puts that block exactly on an offset edge.
  task automatic probe_recip_frame(int n, int delta, ref bit placed);
    regset_t r = REGS_RESET;
    int rows = 0;
    int columns = 0;
    int height;
    int width;
    int block_row;
    int block_col;
    int col_counts[5] = '{2, 4, 6, 7, 8};
    int cols[$];
    int weights[$];
    longint wsum;
    longint sum;
    longint fraction;
    longint recip;
    int plain;
    int moved;
    bit found = 1'b0;

    // Try each shape that holds a block of n windows
    for (int k = 1; k <= 8 && !found; k++) begin
      foreach (col_counts[c]) begin
        if (found || k * col_counts[c] != n)
          continue;
        rows = k;
        columns = col_counts[c];
        height = (rows == 8) ? 16 : rows + 1;
        block_row = (height - 1) / 8;
        width = (columns <= 6) ? 24 + columns : 32;
        block_col = (columns == 7) ? 0 : (columns == 8) ? 1 : 3;
        r.frame = {6'd0, 10'(height), 5'd0, 11'(width)};
        r.c1 = 1 << 22;
        r.c2 = 3857925;
        cols.delete();
        for (int g = 0; g < width; g++)
          cols.push_back(probe_cell(random_range(0, 511), 1));
        for (int attempt = 0; attempt < 1500 && !found; attempt++) begin
          r.coef = (attempt % 2 == 0) ? 32'h0000_007F : 32'h0000_0080;
          for (int g = 8 * block_col; g < 8 * block_col + 8 && g < width; g++)
            cols[g] = probe_cell(random_range(0, 511), 1);
          sum = rows * probe_column_sum(cols, block_col, r);
          plain = weight_with(sum, window_recip(n));
          moved = weight_with(sum, window_recip(n) + delta);
          found = (plain != moved);
        end
      end
    end
    if (!found)
      return;

    // Strength low enough that RECIP reaches every P, then P on the edge
    probe_weights(cols, r, weights, wsum);
    r.strength = ((longint'(1) << 24) / (wsum < 0 ? -wsum : wsum)) - 1;
    if (r.strength > 4095)
      r.strength = 4095;
    recip = solve_recip(wsum, r, edge_p(plain, r, moved > plain), 1'b1, fraction);
    if (recip < 0)
      return;
    r.recip = recip;
    begin
      logic [31:0] word = offset_word(plain, frame_p(wsum, r), r, 0);
      logic [31:0] other = offset_word(moved, frame_p(wsum, r), r, 0);
      if (word[20:16] == other[20:16])
        return;
    end
    placed = 1'b1;
    $display("[%0.1f ns] %s: R[%0d] %s probe, block (%0d, %0d) of %0dx%0d, sum %0d, weight %0d or %0d, STRENGTH %0d, RECIP %0d",
             $realtime, test_name, n, (delta > 0) ? "+1" : "-1", block_row, block_col, width, height, sum, plain, moved,
             r.strength, r.recip);
    send_probe(r, cols);
  endtask

  // One frame with P on a rounding edge. RECIP is chosen so that the
  // product wsum * SR sits just below (high) or just above (low) a multiple
  // of 2^24, and so that P puts one block exactly on an offset edge, where
  // P + 1 (high) or P - 1 (low) would change its offset.
  task automatic probe_mean_frame(int sign, bit high);
    regset_t r = REGS_RESET;
    int cols[$];
    int weights[$];
    longint wsum;
    longint product;
    longint target;
    longint fraction;
    longint recip;
    longint p_value;
    int probe_block;
    logic [31:0] word;
    logic [31:0] moved;
    bit found = 1'b0;
    for (int attempt = 0; attempt < 50 && !found; attempt++) begin
      r.frame = {6'd0, 10'd2, 5'd0, 11'd64};
      r.c1 = 1 << 22;
      r.c2 = (256 + ((sign > 0) ? 60 : 200)) << 14;
      r.coef = 32'h0000_C040;
      r.strength = random_range(2000, 4095);
      cols.delete();
      for (int g = 0; g < 64; g++)
        cols.push_back((g % 2 == 1) ? probe_cell(0, 1) : probe_cell(random_range(0, 1023), 1));
      for (int g = 0; g < 64; g += 2)
        cols[g] = cols[g & ~7];
      probe_weights(cols, r, weights, wsum);
      if (sign * wsum < 8)
        continue;

      // The block nearest a zero weight stays clear of the clamp
      probe_block = 0;
      foreach (weights[b]) begin
        if ((weights[b] < 0 ? -weights[b] : weights[b]) < (weights[probe_block] < 0 ? -weights[probe_block] : weights[probe_block]))
          probe_block = b;
      end
      product = wsum * longint'(r.strength);
      target = edge_p(weights[probe_block], r, !high) % 8192;
      if (target < 0)
        target += 8192;
      if (product < 0 && target != 0)
        target -= 8192;
      recip = solve_recip(wsum, r, target, high, fraction);
      if (recip < 0)
        continue;
      r.recip = recip;
      p_value = frame_p(wsum, r);
      word = offset_word(weights[probe_block], p_value, r, 0);
      moved = offset_word(weights[probe_block], p_value + (high ? 1 : -1), r, 0);
      found = (word[20:16] != moved[20:16]);
    end
    if (!found)
      fail($sformatf("no RECIP found that puts P on a rounding edge (sign %0d)", sign));
    $display("[%0.1f ns] %s: P probe, wsum %0d, STRENGTH %0d, RECIP %0d, P %0d, fraction %0d/2^24, block %0d on an edge",
             $realtime, test_name, wsum, r.strength, r.recip, p_value, fraction, probe_block);
    send_probe(r, cols);
  endtask

  // Small-term probes
  //
  // In an all-black frame every window has A = Cd = C1 and B = D = C2, so the
  // two constants set the logarithm inputs directly. COEF gives the probed
  // term +1 and a term of the other constant -1, and the other constant then
  // puts the score on an edge.

  localparam int SMALL_EXPONENT_MAX = 21;

  function automatic int leading_one(longint value);
    int position = -1;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (value[bit_index])
        position = bit_index;
    end
    return position;
  endfunction

  function automatic int term_bit_key(int term, int exponent, int bit_index);
    return (term * 32 + exponent) * 32 + bit_index;
  endfunction

  // Offset fields of an all-black 16x2 frame with the given terms
  function automatic void flat_offsets(longint terms[4], regset_t r, ref logic [4:0] offsets[$]);
    int score = terms_score(terms[0], terms[1], terms[2], terms[3], r);
    offsets.delete();
    for (int bc = 0; bc < 2; bc++) begin
      int n = block_columns(16, bc);
      logic [31:0] word = offset_word(block_weight(n * score, n), 0, r, 0);
      offsets.push_back(word[20:16]);
    end
  endfunction

  // Does inverting one bit of one term change an offset of the frame?
  function automatic bit term_bit_visible(regset_t r, int term, int bit_index);
    longint terms[4];
    logic [4:0] plain[$];
    logic [4:0] moved[$];
    terms[0] = longint'(r.c1[25:0]);
    terms[1] = longint'(r.c2[25:0]);
    terms[2] = terms[0];
    terms[3] = terms[1];
    flat_offsets(terms, r, plain);
    terms[term] = terms[term] ^ (longint'(1) << bit_index);
    flat_offsets(terms, r, moved);
    return plain != moved;
  endfunction

  // Mark every mantissa bit of every term that this frame shows
  function automatic int mark_term_bits(regset_t r, ref bit covered[4096]);
    longint values[4];
    int count = 0;
    int exponent;
    values[0] = longint'(r.c1[25:0]);
    values[1] = longint'(r.c2[25:0]);
    values[2] = values[0];
    values[3] = values[1];
    for (int term = 0; term < 4; term++) begin
      exponent = leading_one(values[term]);
      if (exponent < 1 || exponent > SMALL_EXPONENT_MAX)
        continue;
      for (int bit_index = (exponent > 8) ? exponent - 8 : 0; bit_index < exponent; bit_index++) begin
        if (!covered[term_bit_key(term, exponent, bit_index)] && term_bit_visible(r, term, bit_index)) begin
          covered[term_bit_key(term, exponent, bit_index)] = 1'b1;
          count++;
        end
      end
    end
    return count;
  endfunction

  // One all-black frame in which inverting bit bit_index of a term whose
  // leading one is at exponent would change an offset
  task automatic probe_small_frame(int term, int exponent, int bit_index, ref bit covered[4096]);
    regset_t r = REGS_RESET;
    int reference = term ^ 1;
    int cols[$];
    longint probed;
    longint other;
    int other_exponent;
    bit found = 1'b0;
    r.frame = {6'd0, 10'd2, 5'd0, 11'd16};
    r.strength = 4095;
    r.recip = 0;
    r.coef = 32'h0;
    r.coef[8 * term +: 8] = 8'h40;
    r.coef[8 * reference +: 8] = 8'hC0;
    for (int attempt = 0; attempt < 4000 && !found; attempt++) begin
      probed = (longint'(1) << exponent) | (longint'(random32()) & ((longint'(1) << exponent) - 1));
      other_exponent = int'(clamp(exponent + random_range(-1, 1), 0, 25));
      other = (longint'(1) << other_exponent) | (longint'(random32()) & ((longint'(1) << other_exponent) - 1));
      r.c1 = (term % 2 == 0) ? probed : other;
      r.c2 = (term % 2 == 0) ? other : probed;
      found = term_bit_visible(r, term, bit_index);
    end
    if (!found)
      fail($sformatf("no constants found that show bit %0d of term %0d at exponent %0d", bit_index, term,
                     exponent));
    for (int g = 0; g < 16; g++)
      cols.push_back(probe_cell(0, 0));
    void'(mark_term_bits(r, covered));
    if (!quiet)
      $display("[%0.1f ns] %s: small-term probe, term %0d, exponent %0d, bit %0d, C1 %0d, C2 %0d", $realtime,
               test_name, term, exponent, bit_index, r.c1, r.c2);
    send_probe(r, cols);
  endtask

  // Frame-term probes
  //
  // P depends on every bit of SR. For each bit of SR and each of its values,
  // STRENGTH and RECIP are searched so that SR with that bit inverted would
  // move P across the offset edge of one block.

  function automatic bit sr_bit_visible(int weights[$], longint wsum, regset_t r, int bit_index);
    longint sr = longint'(r.strength[11:0]) * longint'(r.recip[23:0]);
    longint p_value = (wsum * sr) >>> 24;
    longint p_moved = (wsum * (sr ^ (longint'(1) << bit_index))) >>> 24;
    logic [31:0] word;
    logic [31:0] moved;
    foreach (weights[b]) begin
      word = offset_word(weights[b], p_value, r, 0);
      moved = offset_word(weights[b], p_moved, r, 0);
      if (word[20:16] != moved[20:16])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit sr_bit_fits(int weights[$], longint wsum, regset_t r, int bit_index, bit value);
    longint sr = longint'(r.strength[11:0]) * longint'(r.recip[23:0]);
    return sr[bit_index] == value && sr_bit_visible(weights, wsum, r, bit_index);
  endfunction

  task automatic probe_sr_frame(int bit_index, bit value);
    regset_t r = REGS_RESET;
    int cols[$];
    int weights[$];
    longint wsum;
    longint strength;
    longint p_value;
    longint boundary;
    longint center;
    longint span;
    bit found = 1'b0;
    for (int attempt = 0; attempt < 20 && !found; attempt++) begin
      r.frame = {6'd0, 10'd2, 5'd0, 11'd64};
      r.c1 = 1 << 22;
      r.c2 = (256 + ((attempt % 2 == 0) ? 60 : 200)) << 14;
      r.coef = 32'h0000_C040;
      cols.delete();
      for (int g = 0; g < 64; g++)
        cols.push_back((g % 2 == 1) ? probe_cell(0, 1) : probe_cell(random_range(0, 1023), 1));
      for (int g = 0; g < 64; g += 2)
        cols[g] = cols[g & ~7];
      probe_weights(cols, r, weights, wsum);
      if (wsum == 0)
        continue;
      for (int tries = 0; tries < 300 && !found; tries++) begin
        strength = (tries % 2 == 0) ? random_range(1, 4095) : random_range(1, 300);
        r.strength = strength;

        // A random RECIP serves the high bits
        r.recip = random32() & 32'h00FF_FFFF;
        found = sr_bit_fits(weights, wsum, r, bit_index, value);

        // Otherwise aim P at an edge of one block, from below and from above
        span = 3 + (((longint'(1) << bit_index) / strength > 8) ? 8 : (longint'(1) << bit_index) / strength);
        foreach (weights[b]) begin
          for (int k = -11; k <= 11 && !found; k++) begin
            for (int side = 0; side < 2 && !found; side++) begin
              p_value = strength * weights[b] + 4096 - 8192 * k - ((side == 0) ? 0 : 8191);
              boundary = (side == 0) ? (p_value + 1) << 24 : p_value << 24;
              center = boundary / wsum / strength;
              for (longint recip = center - span; recip <= center + span && !found; recip++) begin
                if (recip < 0 || recip >= (longint'(1) << 24))
                  continue;
                r.recip = recip;
                found = sr_bit_fits(weights, wsum, r, bit_index, value);
              end
            end
          end
          if (found)
            break;
        end
      end
    end
    if (!found)
      fail($sformatf("no STRENGTH and RECIP found that show bit %0d of SR at %0d", bit_index, value));
    if (!quiet)
      $display("[%0.1f ns] %s: SR probe, bit %0d at %0d, wsum %0d, STRENGTH %0d, RECIP %0d", $realtime, test_name,
               bit_index, value, wsum, r.strength, r.recip);
    send_probe(r, cols);
  endtask

  // Run: arithmetic probes
  task automatic run_arith();
    bit table_covered[512];
    bit term_covered[4096];
    int col_counts[5] = '{2, 4, 6, 7, 8};
    int count;
    int total = 0;
    regset_t r;
    qp_mode = 1;

    // Every log2 table entry in both directions
    for (int t = 0; t < 512; t++)
      table_covered[t] = 1'b0;
    for (int round = 0; round < 32; round++) begin
      count = 0;
      foreach (table_covered[t])
        count += table_covered[t];
      if (count == 512)
        break;
      probe_table_frame(round, table_covered);
    end
    count = 0;
    foreach (table_covered[t])
      count += table_covered[t];
    $display("[%0.1f ns] %s: %0d of 512 log2 table moves (each entry +1 and -1) placed on a score edge",
             $realtime, test_name, count);
    if (count != 512)
      fail("the log2 probes left table entries unplaced");
    count = 0;

    // Every reachable window count in both directions
    for (int n = 3; n <= 64; n++) begin
      bit reachable = 1'b0;
      for (int rows = 1; rows <= 8; rows++) begin
        foreach (col_counts[k]) begin
          if (rows * col_counts[k] == n)
            reachable = 1'b1;
        end
      end
      if (!reachable)
        continue;
      for (int delta = -1; delta <= 1; delta += 2) begin
        bit placed = 1'b0;
        bit expected = 1'b1;

        // These moves need a mean score beyond what one log term gives
        if (n == 6 || n == 10 || (n == 7 && delta < 0) || (n == 18 && delta < 0) || (n == 20 && delta > 0))
          expected = 1'b0;
        probe_recip_frame(n, delta, placed);
        count += placed;
        total++;
        if (!placed)
          $display("[%0.1f ns] %s: no probe found for R[%0d] %s%s", $realtime, test_name, n, (delta > 0) ? "+1" : "-1",
                   expected ? "" : " (not expected)");
        if (expected && !placed)
          fail($sformatf("no reciprocal probe found for R[%0d] %0d", n, delta));
      end
    end
    $display("[%0.1f ns] %s: %0d of %0d reciprocal moves (R[n] +1 and -1, n reachable, n > 2) placed on an offset edge",
             $realtime, test_name, count, total);

    // P on both sides of a rounding edge, for either sign of wsum
    for (int k = 0; k < 8; k++)
      probe_mean_frame((k % 4 < 2) ? 1 : -1, k % 2 == 0);

    // Every bit of SR at both values
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      probe_sr_frame(bit_index, 1'b0);
      probe_sr_frame(bit_index, 1'b1);
    end
    $display("[%0.1f ns] %s: 72 SR bit probes (36 bits at 0 and at 1) placed on an offset edge", $realtime,
             test_name);

    // Every mantissa bit of each term below 2^22
    foreach (term_covered[k])
      term_covered[k] = 1'b0;
    count = 0;
    total = 0;
    for (int term = 0; term < 4; term++) begin
      for (int exponent = 1; exponent <= SMALL_EXPONENT_MAX; exponent++) begin
        for (int bit_index = (exponent > 8) ? exponent - 8 : 0; bit_index < exponent; bit_index++) begin
          total++;
          if (!term_covered[term_bit_key(term, exponent, bit_index)]) begin
            probe_small_frame(term, exponent, bit_index, term_covered);
            count++;
          end
        end
      end
    end
    $display("[%0.1f ns] %s: %0d small-term bit inversions (4 terms, exponents 1 to %0d) shown by %0d frames",
             $realtime, test_name, total, SMALL_EXPONENT_MAX, count);
    r = REGS_RESET;
    r.frame = {6'd0, 10'd2, 5'd0, 11'd64};
    wait_idle(r, 20000);
    check_status("after the arithmetic probes");
  endtask

  // Run: core reset alone
  task automatic run_core_reset();
    regset_t r = random_regs(40, 12);
    regset_t next;
    logic [31:0] value;
    qp_mode = 2;
    qp_stall = 10;
    src_bubble = 5;
    flt_bubble = 5;
    set_regs(r);

    // Mid-traffic at a random phase, with ring traffic during the reset
    for (int k = 0; k < 3; k++) begin
      send_frame(r);
      send_frame(r);
      send_frame(r);
      repeat (random_range(400, 1500))
        @(posedge clk);
      #(random_range(1, 700) / 1000.0);
      fork
        core_reset_pulse();
        begin
          check_read(ADDR_ID);
          check_read(ADDR_FRAME);
        end
      join
      flush_pixels();
      send_frame(r);
      check_fetch_time(core_rise_ps + 3 * 4000);
      wait_idle(r, 20000);
      check_status("after a core reset");
    end

    // Across each cycle of a register transfer
    qp_mode = 1;
    for (int k = 0; k < 16; k++) begin
      next = random_regs(random_range(8, 24) * 2, random_range(2, 10));
      apply_regs(next);
      #(k * 1.7);
      core_reset_pulse();
      flush_pixels();
      settle();
      send_frame(next);
      send_frame(next);
      wait_idle(next, 20000);
      r = next;
    end
    check_status("after the transfer sweep");

    // At each cycle from a frame's last group to past its first offset,
    // with the offset port running or stalled, then frames at once after the
    // reset with another set, a tiny one every fourth time
    src_bubble = 0;
    flt_bubble = 0;
    for (int k = 0; k < 32; k++) begin
      regset_t earlier = random_regs(random_range(20, 24) * 2, random_range(16, 24));
      regset_t later = (k % 4 == 0) ? random_regs(16, 2)
                                     : random_regs(random_range(8, 24) * 2, random_range(2, 12));
      int wh = frame_w(earlier) * frame_h(earlier);
      int src_base;
      int flt_base;
      qp_mode = 1;
      set_regs(earlier);
      src_base = src_accepted;
      flt_base = flt_accepted;
      send_frame(earlier);
      if (k % 2 == 1)
        send_frame(earlier);
      wait (src_accepted > src_base);
      apply_regs(later);
      wait (src_accepted >= src_base + wh && flt_accepted >= flt_base + wh);
      @(negedge clk);
      if (k >= 16)
        qp_mode = 0;
      repeat (k % 16 * 2)
        @(posedge clk);
      core_reset_pulse();
      flush_pixels();
      qp_mode = 1;
      send_frame(later);
      send_frame(later);
      wait_idle(later, 20000);
    end
    check_status("after the resets at a frame's end");
  endtask

  // Run: ring reset alone
  task automatic run_ring_reset();
    regset_t r = random_regs(32, 10);
    logic [7:0] raw_data[$];
    bit raw_frame[$];
    regset_t next;
    logic [31:0] value;
    logic [31:0] unused;
    qp_mode = 2;
    qp_stall = 10;
    set_regs(r);

    // Mid-traffic, cutting a packet, released in mid-packet
    send_frame(r);
    send_frame(r);
    send_frame(r);
    fork
      begin
        reg_write(ADDR_STRENGTH, 32'h0000_0FFF);
      end
      begin
        repeat (4)
          @(posedge ring_clk);
        ring_reset_fall();
        repeat (6)
          @(posedge ring_clk);
        ring_tx_data.delete();
        ring_tx_frame.delete();
        raw_data.delete();
        raw_frame.delete();
        raw_packet(8'h00, CMD_WRITE, ADDR_STRENGTH, random32(), raw_data, raw_frame);
        foreach (raw_data[i]) begin
          ring_tx_data.push_back(raw_data[i]);
          ring_tx_frame.push_back(raw_frame[i]);
        end
        @(posedge ring_clk);
        ring_reset_rise();
      end
    join
    wait_ring_ready();
    check_read(ADDR_STRENGTH);
    if (skipped_bytes == 0)
      fail("no byte of the cut packet followed the ring reset's release");
    $display("[%0.1f ns] %s: %0d bytes of a cut packet passed on after the release", $realtime, test_name,
             skipped_bytes);

    // A packet in the first cycle after the reset ends
    ring_reset_fall();
    wait_min_length();
    ring_reset_rise();
    @(posedge ring_clk);
    ring_packet(8'h00, CMD_READ, ADDR_ID, 32'h0, 7, value);
    if (captured_bytes != 4 || value !== ID_VALUE)
      fail($sformatf("ID read %08h in the first cycle after a ring reset", value));
    wait_idle(r, 20000);
    check_status("after ring resets in traffic");

    // Packets for other nodes and malformed packets
    ring_packet(8'h03, CMD_WRITE, ADDR_STRENGTH, 32'h123, 7, unused);
    ring_packet(8'h80, CMD_WRITE, ADDR_STRENGTH, 32'h124, 7, unused);
    ring_packet(8'h00, 8'h07, ADDR_STRENGTH, 32'h125, 7, unused);
    ring_packet(8'h00, CMD_WRITE, ADDR_STRENGTH, 32'h126, 5, unused);
    ring_packet(8'h00, CMD_WRITE, ADDR_ID, 32'h127, 7, unused);
    ring_packet(8'h00, CMD_WRITE, ADDR_STATUS, 32'h128, 7, unused);
    ring_packet(8'h00, CMD_WRITE, 8'h07, 32'h129, 7, unused);
    ring_packet(8'h00, CMD_WRITE, ADDR_C1, 32'hFFFF_FFFF, 10, unused);
    for (int a = 0; a < 10; a++) begin
      if (a != ADDR_STATUS)
        check_read(a);
    end

    // Packets one idle cycle apart
    raw_data.delete();
    raw_frame.delete();
    raw_idle(1, raw_data, raw_frame);
    raw_packet(8'h00, CMD_WRITE, ADDR_STRENGTH, random32(), raw_data, raw_frame);
    raw_idle(1, raw_data, raw_frame);
    raw_packet(8'h00, CMD_WRITE, ADDR_RECIP, random32(), raw_data, raw_frame);
    raw_idle(1, raw_data, raw_frame);
    raw_packet(8'h02, CMD_WRITE, ADDR_C1, random32(), raw_data, raw_frame);
    raw_idle(1, raw_data, raw_frame);
    raw_packet(8'h00, CMD_WRITE, ADDR_C1, random32(), raw_data, raw_frame);
    raw_idle(1, raw_data, raw_frame);
    ring_send_raw(raw_data, raw_frame);

    // A run of 21 bytes holds one packet, and the rest must be passed on
    raw_data.delete();
    raw_frame.delete();
    raw_idle(1, raw_data, raw_frame);
    raw_packet(8'h00, CMD_WRITE, ADDR_C2, random32(), raw_data, raw_frame);
    raw_packet(8'h00, CMD_WRITE, ADDR_STRENGTH, random32(), raw_data, raw_frame);
    raw_packet(8'h00, CMD_COMMIT, ADDR_RECIP, random32(), raw_data, raw_frame);
    raw_idle(1, raw_data, raw_frame);
    raw_packet(8'h00, CMD_WRITE, ADDR_COEF, random32(), raw_data, raw_frame);
    raw_idle(1, raw_data, raw_frame);
    raw_packet(8'h01, CMD_WRITE, ADDR_RECIP, random32(), raw_data, raw_frame);
    raw_packet(8'h00, CMD_WRITE, ADDR_RECIP, random32(), raw_data, raw_frame);
    raw_idle(1, raw_data, raw_frame);
    ring_send_raw(raw_data, raw_frame);

    // A packet after a long idle
    raw_data.delete();
    raw_frame.delete();
    raw_idle(200, raw_data, raw_frame);
    raw_packet(8'h00, CMD_WRITE, ADDR_FRAME, random32(), raw_data, raw_frame);
    raw_idle(1, raw_data, raw_frame);
    ring_send_raw(raw_data, raw_frame);
    for (int a = 0; a < 10; a++) begin
      if (a != ADDR_STATUS)
        check_read(a);
    end
    $display("[%0.1f ns] %s: packets one idle cycle apart, in a long run and after a long idle", $realtime,
             test_name);

    // Across each cycle of a register transfer
    for (int k = 0; k < 12; k++) begin
      next = random_regs(r.frame[10:0], r.frame[25:16]);
      apply_regs(next);
      #(k * 3.1);
      ring_reset_pulse();
      send_frame(r);
      wait_idle(r, 20000);
      apply_regs(next);
      settle();
      send_frame(next);
      wait_idle(next, 20000);
      r = next;
    end

    // Across each cycle of a status transfer
    for (int k = 0; k < 8; k++) begin
      int seen = qp_last_count;
      send_frame(r);
      wait (qp_last_count != seen);
      #(k * 3.7);
      ring_reset_pulse();
      wait_idle(r, 20000);
      check_status("after a ring reset in a status transfer");
    end
  endtask

  // Run: both resets
  task automatic run_both_resets();
    regset_t r = random_regs(32, 8);
    logic [31:0] value;
    qp_mode = 2;
    qp_stall = 10;
    set_regs(r);

    // Together at the minimum length, in traffic
    send_frame(r);
    send_frame(r);
    repeat (random_range(300, 900))
      @(posedge clk);
    safe_point();
    fork
      core_reset_fall();
      ring_reset_fall();
    join
    wait_min_length();
    fork
      core_reset_rise();
      ring_reset_rise();
    join
    flush_pixels();
    wait_ring_ready();
    for (int a = 0; a < 8; a++)
      check_read(a);
    set_regs(r);
    send_frame(r);
    wait_idle(r, 20000);
    check_status("after both resets");

    // rst_n released 100 ns before ring_rst_n
    qp_mode = 1;
    send_frame(r);
    repeat (200)
      @(posedge clk);
    fork
      core_reset_fall();
      ring_reset_fall();
    join
    wait_min_length();
    core_reset_rise();
    flush_pixels();
    send_strays(64);
    #100;
    ring_reset_rise();
    check_fetch_time(now_ps() + 3 * 4000);
    flush_pixels();
    wait_ring_ready();
    set_regs(r);
    send_frame(r);
    wait_idle(r, 20000);
    check_status("after the staggered release");

    // Ring reset during the core's fetch
    for (int k = 0; k < 6; k++) begin
      core_reset_pulse();
      flush_pixels();
      #(k * 5.3);
      ring_reset_pulse();
      set_regs(r);
      send_frame(r);
      wait_idle(r, 20000);
      check_status("after a ring reset in the fetch");
    end
  endtask

  // Run: stalled offset port
  task automatic run_stall();
    regset_t r = random_regs(48, 16);
    regset_t other = random_regs(32, 24);
    int seen;
    int base;
    int wh;
    qp_mode = 1;
    set_regs(r);
    for (int k = 0; k < 3; k++) begin
      wh = frame_w(r) * frame_h(r);

      // Frame A, with the offset port stalled before its first word
      base = src_accepted;
      send_frame(r);
      wait (src_accepted == base + wh && flt_accepted >= base + wh - 2);
      @(negedge clk);
      qp_mode = 0;
      seen = qp_last_count;

      // Frames B and C: B streams in, C must wait
      send_frame(r);
      send_frame(r);
      while (src_accepted < base + 2 * wh || flt_accepted < base + 2 * wh)
        @(posedge clk);
      repeat (2000)
        @(posedge clk);
      // Each port may take only the beat after the second frame's last group
      if (src_accepted > base + 2 * wh + 1 || flt_accepted > base + 2 * wh + 1)
        fail($sformatf("pixel ports took %0d/%0d beats of the third frame while the first was unread",
                       src_accepted - base - 2 * wh, flt_accepted - base - 2 * wh));
      if (qp_last_count != seen)
        fail("a frame finished its readout while qp_tready was low");
      $display("[%0.1f ns] %s: pixel ports hold off the third frame with %0d/%0d beats buffered", $realtime,
               test_name, src_accepted - base - 2 * wh, flt_accepted - base - 2 * wh);
      qp_mode = 1;
      wait_idle(r, 20000);
      if (k == 1) begin
        set_regs(other);
        r = other;
      end
    end

    // Hold-off rule 2 at its edge. The offset port stalls before the first
    // frame's first word, so its unread blocks stay fixed while the second
    // frame, a few groups above or below that count, is offered.
    for (int k = 0; k < 6; k++) begin
      int shapes[6][4] = '{'{136, 16, 16, 2}, '{128, 16, 16, 2}, '{152, 16, 18, 2}, '{144, 16, 18, 2},
                           '{88, 24, 16, 2}, '{136, 16, 18, 2}};
      regset_t first = random_regs(shapes[k][0], shapes[k][1]);
      regset_t second = random_regs(shapes[k][2], shapes[k][3]);
      int unread = block_count(first);
      int groups = frame_w(second) * frame_h(second);
      int src_base;
      int flt_base;
      qp_mode = 1;
      wait_idle(r, 20000);
      set_regs(first);
      wh = frame_w(first) * frame_h(first);
      src_base = src_accepted;
      flt_base = flt_accepted;
      send_frame(first);
      wait (src_accepted > src_base);
      apply_regs(second);
      wait (src_accepted == src_base + wh && flt_accepted == flt_base + wh);
      @(negedge clk);
      qp_mode = 0;
      send_frame(second);
      repeat (2000)
        @(posedge clk);
      if (groups >= unread) begin
        if (src_accepted != src_base + wh + groups || flt_accepted != flt_base + wh + groups)
          fail($sformatf("a %0d-group frame was held off behind %0d unread blocks (%0d/%0d beats taken)", groups,
                         unread, src_accepted - src_base - wh, flt_accepted - flt_base - wh));
      end else begin
        if (src_accepted > src_base + wh + 1 || flt_accepted > flt_base + wh + 1)
          fail($sformatf("a %0d-group frame started behind %0d unread blocks", groups, unread));
      end
      $display("[%0.1f ns] %s: %0d-group frame behind %0d unread blocks %s", $realtime, test_name, groups, unread,
               (groups >= unread) ? "streamed in" : "was held off");
      qp_mode = 1;
      wait_idle(second, 20000);
      r = second;
    end

    // Random stalls on the offset port with frames queued
    qp_mode = 2;
    qp_stall = 80;
    for (int k = 0; k < 4; k++)
      send_frame(r);
    wait_idle(r, 60000);
    check_status("after the stalls");
  endtask

  // Watchdog
  longint watchdog_ns = 300_000;

  initial begin
    #1;

    // The largest frame alone takes about 420 us
    if (test_name == "sizes")
      watchdog_ns = 1_000_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns);
    if (!finished)
      fail("watchdog expired");
  end

  // Test sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i])
        seed = seed * 31 + test_name[i];
    end
    random_state = mix32(seed) | 1;
    clk_period_ps = longint'(clk_period * 1000.0 + 0.5);
    window_ps = 4 * 4000 + 8 * clk_period_ps;
    ring_phase = random_range(0, 3999) / 1000.0;
    init_tables();
    $display("[%0.1f ns] %s: seed %0d, clk period %0.3f ns, ring phase %0.3f ns", $realtime, test_name, seed,
             clk_period, ring_phase);
    start_up();
    case (test_name)
      "workload":    run_workload();
      "vectors":     run_vectors();
      "random":      run_random();
      "linebuf":     run_linebuf();
      "sizes":       run_sizes();
      "commits":     run_commits();
      "errors":      run_errors();
      "arith":       run_arith();
      "core_reset":  run_core_reset();
      "ring_reset":  run_ring_reset();
      "both_resets": run_both_resets();
      "stall":       run_stall();
      default:       fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
