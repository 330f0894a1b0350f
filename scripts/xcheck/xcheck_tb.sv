// Unknown-state check of the outputs
module xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 355;
  localparam int RING_HALF = 2000;
  localparam int RESET_EDGES = 6;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [159:0] pix_src_tdata;
  logic         pix_src_tvalid = 1'b0;
  logic         pix_src_tready;
  logic         pix_src_tlast;
  logic         pix_src_tuser;
  logic [159:0] pix_flt_tdata;
  logic         pix_flt_tvalid = 1'b0;
  logic         pix_flt_tready;
  logic         pix_flt_tlast;
  logic         pix_flt_tuser;
  logic [31:0]  qp_tdata;
  logic         qp_tvalid;
  logic         qp_tready = 1'b1;
  logic         qp_tlast;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0000;
  logic [15:0]  scan_out;

  aqe dut (.*);

  // Clocks with a seeded phase between them
  int unsigned seed;
  int          ring_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ring_phase = 1 + ($urandom(seed) % (2 * RING_HALF - 1));
    $display("xcheck: seed %0d, ring clock phase %0d ps", seed, ring_phase);
  end

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #(ring_phase);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Count rising edges since each reset input fell
  int core_edges_core = 0;
  int core_edges_ring = 0;
  int ring_edges_core = 0;
  int ring_edges_ring = 0;

  always @(posedge clk) begin
    core_edges_core <= rst_n ? 0 : core_edges_core + 1;
    ring_edges_core <= ring_rst_n ? 0 : ring_edges_core + 1;
  end

  always @(posedge ring_clk) begin
    core_edges_ring <= rst_n ? 0 : core_edges_ring + 1;
    ring_edges_ring <= ring_rst_n ? 0 : ring_edges_ring + 1;
  end

  // Arm each domain's check at its third edge after a reset falls
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n && core_edges_core >= 2)
      core_armed <= 1'b1;

  always @(posedge ring_clk)
    if (!ring_rst_n && ring_edges_ring >= 2)
      ring_armed <= 1'b1;

  // Sample the outputs between edges
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_count = 0;

  task automatic report_unknown(string name, string value, string domain);
    unknown_count++;
    if (unknown_count <= 20)
      $error("xcheck: %s is %s at %0t ps (%s domain)", name, value, $time, domain);
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(pix_src_tready))
        report_unknown("pix_src_tready", $sformatf("%b", pix_src_tready), "core");
      if ($isunknown(pix_flt_tready))
        report_unknown("pix_flt_tready", $sformatf("%b", pix_flt_tready), "core");
      if ($isunknown(qp_tvalid))
        report_unknown("qp_tvalid", $sformatf("%b", qp_tvalid), "core");
      if ($isunknown(qp_tlast))
        report_unknown("qp_tlast", $sformatf("%b", qp_tlast), "core");
      if (qp_tvalid === 1'b1 && $isunknown(qp_tdata))
        report_unknown("qp_tdata", $sformatf("%b", qp_tdata), "core");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_samples++;
      if ($isunknown(ring_out_frame))
        report_unknown("ring_out_frame", $sformatf("%b", ring_out_frame), "ring");
      if (ring_out_frame === 1'b1 && $isunknown(ring_out_data))
        report_unknown("ring_out_data", $sformatf("%b", ring_out_data), "ring");
    end
  end

  // Count handshakes that must not happen after a core reset
  int offset_words = 0;
  int beats_taken = 0;

  always @(posedge clk) begin
    if (qp_tvalid === 1'b1 && qp_tready)
      offset_words++;
    if (pix_src_tvalid && pix_src_tready === 1'b1 && pix_flt_tvalid && pix_flt_tready === 1'b1)
      beats_taken++;
  end

  // Drive payloads unknown while a port is idle
  task automatic idle_pixels();
    pix_src_tvalid = 1'b0;
    pix_flt_tvalid = 1'b0;
    pix_src_tdata = 'x;
    pix_flt_tdata = 'x;
    pix_src_tuser = 1'bx;
    pix_flt_tuser = 1'bx;
    pix_src_tlast = 1'bx;
    pix_flt_tlast = 1'bx;
  endtask

  function automatic logic [159:0] random_beat();
    logic [159:0] beat;
    for (int word = 0; word < 5; word++)
      beat[32*word +: 32] = $urandom();
    return beat;
  endfunction

  // Hold one or both resets for the minimum, six edges of each clock
  task automatic pulse_reset(bit core, bit ring);
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #1;
    while ((core && (core_edges_core < RESET_EDGES || core_edges_ring < RESET_EDGES)) ||
           (ring && (ring_edges_core < RESET_EDGES || ring_edges_ring < RESET_EDGES))) begin
      @(posedge clk or posedge ring_clk);
      #1;
    end
    #(37);
    if (core)
      rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
    $display("xcheck: %s released at %0t ps", core && ring ? "both resets" : core ? "core reset" : "ring reset", $time);
  endtask

  // Send one packet on the ring, a byte per ring cycle
  task automatic send_packet(byte unsigned command, byte unsigned address, logic [31:0] data);
    byte unsigned bytes [7];
    bytes = '{8'h00, command, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    foreach (bytes[index]) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[index];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Offer a beat pair every cycle while streaming is set
  localparam int WIDTH = 16;
  localparam int HEIGHT = 2;

  logic streaming = 1'b0;
  int   group = 0;

  always @(negedge clk) begin
    if (streaming) begin
      pix_src_tvalid = 1'b1;
      pix_flt_tvalid = 1'b1;
      pix_src_tdata = random_beat();
      pix_flt_tdata = random_beat();
      pix_src_tuser = group % (WIDTH * HEIGHT) == 0;
      pix_flt_tuser = group % (WIDTH * HEIGHT) == 0;
      pix_src_tlast = group % WIDTH == WIDTH - 1;
      pix_flt_tlast = group % WIDTH == WIDTH - 1;
    end else begin
      idle_pixels();
    end
  end

  always @(posedge clk)
    if (streaming && pix_src_tready === 1'b1 && pix_flt_tready === 1'b1)
      group <= group + 1;

  // Stall the offset port at random while streaming
  always @(negedge clk)
    qp_tready = streaming ? $urandom_range(0, 3) != 0 : 1'b1;

  // Start a new frame count, then run traffic and assert a reset inside it
  task automatic reset_in_traffic(bit core, bit ring);
    int words_before;
    int beats_before;

    group = 0;
    streaming = 1'b1;
    core_cycles($urandom_range(150, 250));
    #($urandom_range(1, 2 * CORE_HALF - 1));
    $display("xcheck: reset asserted in traffic after %0d beats and %0d offset words", beats_taken, offset_words);
    pulse_reset(core, ring);
    @(negedge clk);
    streaming = 1'b0;

    // No offset word may follow the reset while no frame is sent
    words_before = offset_words;
    beats_before = beats_taken;
    core_cycles(300);
    if (core && offset_words != words_before)
      $error("xcheck: %0d offset words left the core after its reset with no frame sent", offset_words - words_before);
    if (beats_taken != beats_before)
      $error("xcheck: %0d beats were taken while the pixel ports were idle", beats_taken - beats_before);
  endtask

  initial begin
    idle_pixels();
    @(posedge clk);

    $display("xcheck: both resets from an unknown state");
    pulse_reset(1'b1, 1'b1);

    $display("xcheck: idle cycles and a register read on the ring");
    core_cycles(100);
    send_packet(8'd2, 8'h00, 32'h0000_0000);
    core_cycles(40);

    $display("xcheck: smallest frame size set and committed");
    send_packet(8'd1, 8'h01, {16'(HEIGHT), 16'(WIDTH)});
    send_packet(8'd1, 8'h06, 32'h0080_0000);
    send_packet(8'd3, 8'h00, 32'h0000_0000);
    core_cycles(200);

    $display("xcheck: core reset in mid-traffic");
    reset_in_traffic(1'b1, 1'b0);

    $display("xcheck: ring reset in mid-packet");
    fork
      send_packet(8'd1, 8'h05, 32'h0000_0180);
      begin
        repeat (3)
          @(negedge ring_clk);
        pulse_reset(1'b0, 1'b1);
      end
    join
    core_cycles(200);
    send_packet(8'd2, 8'h00, 32'h0000_0000);
    core_cycles(100);

    $display("xcheck: both resets in mid-traffic");
    send_packet(8'd1, 8'h01, {16'(HEIGHT), 16'(WIDTH)});
    send_packet(8'd1, 8'h06, 32'h0080_0000);
    send_packet(8'd3, 8'h00, 32'h0000_0000);
    core_cycles(200);
    reset_in_traffic(1'b1, 1'b1);

    $display("xcheck: %0d core and %0d ring samples, %0d unknown, %0d beats and %0d offset words in all",
             core_samples, ring_samples, unknown_count, beats_taken, offset_words);
    if (core_samples < 1000 || ring_samples < 100)
      $error("xcheck: too few samples were checked");
    if (beats_taken == 0 || offset_words == 0)
      $error("xcheck: no traffic passed, so the reset was not taken in traffic");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20_000_000);
    $error("xcheck: time limit reached");
    $finish;
  end

endmodule
