// Register and status crossing
module cfg_sync
  import aqe_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_reset_core,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_ring,
  input  logic        scan_en,
  input  cfg_t        pub_cfg,
  input  logic        pub_new,
  output logic        xfer_busy,
  output logic [31:0] status_word,
  output cfg_t        cfg_shadow,
  output logic        cfg_valid,
  input  logic [15:0] frame_count,
  input  logic [15:0] err_count
);

  logic core_clear;
  logic ring_clear;

  assign core_clear = core_reset | ring_reset_core;
  assign ring_clear = ring_reset | core_reset_ring;

  // Start register transfers on the ring side
  logic request;
  logic acknowledge;
  logic acknowledge_ring;
  logic need_set;
  logic need_set_ring;
  logic transfer_running;
  logic transfer_start;

  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .clear (ring_clear),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  sync_2ff u_need_set_sync (
    .clk   (ring_clk),
    .clear (ring_clear),
    .d     (need_set),
    .q     (need_set_ring)
  );

  assign transfer_running = request ^ acknowledge_ring;
  assign transfer_start   = ~ring_clear & ~transfer_running & (pub_new | need_set_ring);

  // Report the start cycle as busy too, so that a commit in that cycle is
  // held and the published set is a cycle old when the request toggles.
  assign xfer_busy = transfer_running | transfer_start;

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      request <= 1'b0;
    end else if (transfer_start) begin
      request <= ~request;
    end
  end

  // Detect a request on the core side
  logic request_core;
  logic request_last;
  logic fetch;

  sync_2ff u_request_sync (
    .clk   (clk),
    .clear (core_clear),
    .d     (request),
    .q     (request_core)
  );

  assign fetch = ~core_clear & (request_core ^ request_last);

  always_ff @(posedge clk) begin
    if (core_clear) begin
      request_last <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_last <= request_core;
      acknowledge  <= request_last;
    end
  end

  // Load the shadow set
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (fetch | core_reset),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  // need_set falls with the capture and the acknowledge toggles a cycle
  // later, so the ring side never sees the acknowledge while the old
  // request level still stands, and no second transfer follows.
  always_ff @(posedge shadow_clk) begin
    if (core_reset) begin
      cfg_shadow <= CFG_RESET;
      cfg_valid  <= 1'b0;
      need_set   <= 1'b1;
    end else begin
      cfg_shadow <= pub_cfg;
      cfg_valid  <= 1'b1;
      need_set   <= 1'b0;
    end
  end

  // Send the counts from the core side
  logic [31:0] counts;
  logic [31:0] status_hold;
  logic        status_request;
  logic        status_acknowledge;
  logic        status_acknowledge_core;
  logic        status_resend;
  logic        status_running;
  logic        status_send;

  assign counts = {err_count, frame_count};

  sync_2ff u_status_acknowledge_sync (
    .clk   (clk),
    .clear (core_clear),
    .d     (status_acknowledge),
    .q     (status_acknowledge_core)
  );

  assign status_running = status_request ^ status_acknowledge_core;
  assign status_send    = ~core_clear & ~status_running & (status_resend | (counts != status_hold));

  always_ff @(posedge clk) begin
    if (core_clear) begin
      status_request <= 1'b0;
      status_resend  <= 1'b1;
    end else if (status_send) begin
      status_request <= ~status_request;
      status_resend  <= 1'b0;
    end
  end

  // Hold the copy without a reset, so that a reset on this side alone
  // cannot change it under a capture that the ring side has begun.
  always_ff @(posedge clk) begin
    if (status_send) begin
      status_hold <= counts;
    end
  end

  // Take the counts on the ring side
  logic status_request_ring;
  logic status_arrive;

  sync_2ff u_status_request_sync (
    .clk   (ring_clk),
    .clear (ring_clear),
    .d     (status_request),
    .q     (status_request_ring)
  );

  assign status_arrive = ~ring_clear & (status_request_ring ^ status_acknowledge);

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      status_acknowledge <= 1'b0;
    end else if (status_arrive) begin
      status_acknowledge <= ~status_acknowledge;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_word <= 32'd0;
    end else if (status_arrive) begin
      status_word <= status_hold;
    end
  end

endmodule
