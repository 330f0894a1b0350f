// Weight map and offset stream
module readout
  import aqe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        frm_start,
  input  frame_cfg_t  frm_cfg,
  input  logic        wm_wr_valid,
  input  logic        wm_wr_buf,
  input  logic [11:0] wm_wr_addr,
  input  logic [38:0] wm_wr_data,
  input  logic [38:0] pack_data,
  input  logic        frm_done,
  input  logic [26:0] frm_wsum,

  output logic [31:0] qp_tdata,
  output logic        qp_tvalid,
  input  logic        qp_tready,
  output logic        qp_tlast,
  output logic        qp_block_done,
  output logic        qp_frame_done,
  output logic [15:0] frame_count
);

  // Frame fields, staged at frame start
  logic        field_clk;
  logic        field_valid;
  logic        field_buf;
  logic [11:0] field_strength;
  logic [23:0] field_recip;
  logic [7:0]  field_columns;
  logic [6:0]  field_rows;
  logic [10:0] field_number;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (frm_start | reset),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_buf      <= frm_cfg.number[0];
    field_strength <= frm_cfg.regs.strength;
    field_recip    <= frm_cfg.regs.recip;
    field_columns  <= 8'((frm_cfg.regs.width + 11'd7) >> 3);
    field_rows     <= 7'((frm_cfg.regs.height + 10'd7) >> 3);
    field_number   <= frm_cfg.number;
  end

  // Form the frame's products over two cycles, since the readout needs them
  // only after the frame has streamed in
  logic        field_start;
  logic        product_clk;
  logic [23:0] recip_part [2];
  logic [14:0] field_blocks;

  always_ff @(posedge clk) begin
    if (reset) begin
      field_start <= 1'b0;
      field_valid <= 1'b0;
    end else begin
      field_start <= frm_start;
      field_valid <= field_start;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (field_start | reset),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    recip_part[0] <= field_strength * field_recip[11:0];
    recip_part[1] <= field_strength * field_recip[23:12];
    field_blocks  <= field_columns * field_rows;
  end

  // Mean term, first half: three partial products of the weight sum
  logic               mean_valid;
  logic               mean_clk;
  logic               mean_buf;
  logic signed [38:0] mean_part [3];
  logic        [35:0] strength_recip [2];

  clock_gate u_mean_gate (
    .clk         (clk),
    .enable      (frm_done | reset),
    .test_enable (scan_en),
    .gclk        (mean_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      mean_valid <= 1'b0;
    else
      mean_valid <= frm_done;
  end

  always_ff @(posedge mean_clk) begin
    mean_buf <= wm_wr_buf;
    for (int i = 0; i < 3; i++)
      mean_part[i] <= signed'(frm_wsum) * signed'({1'b0, strength_recip[wm_wr_buf][12*i +: 12]});
  end

  // Mean term, second half
  logic signed [38:0] mean_next;

  assign mean_next = 39'(((64'(mean_part[2]) <<< 24) + (64'(mean_part[1]) <<< 12) + 64'(mean_part[0])) >>> 24);

  // Frame banks, one per weight-map buffer
  logic        [11:0] strength [2];
  logic        [13:0] last_block [2];
  logic        [10:0] number [2];
  logic signed [38:0] mean_term [2];

  for (genvar i = 0; i < 2; i++) begin : g_bank
    logic               bank_clk;
    logic               field_hit;
    logic               mean_hit;
    logic        [11:0] bank_strength;
    logic        [35:0] bank_strength_recip;
    logic        [13:0] bank_last_block;
    logic        [10:0] bank_number;
    logic signed [38:0] bank_mean_term;

    assign field_hit = field_valid & (field_buf == 1'(i));
    assign mean_hit  = mean_valid & (mean_buf == 1'(i));

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (field_hit | mean_hit | reset),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (field_hit) begin
        bank_strength       <= field_strength;
        bank_strength_recip <= ({recip_part[1], 12'd0}) + 36'(recip_part[0]);
        bank_last_block     <= 14'(field_blocks - 15'd1);
        bank_number         <= field_number;
      end
      if (mean_hit)
        bank_mean_term <= mean_next;
    end

    assign strength[i]       = bank_strength;
    assign strength_recip[i] = bank_strength_recip;
    assign last_block[i]     = bank_last_block;
    assign number[i]         = bank_number;
    assign mean_term[i]      = bank_mean_term;
  end

  // Frames waiting for the stream, in buffer order
  logic       start_buf;
  logic [1:0] waiting;
  logic       frame_ready;
  logic       open_word;

  assign frame_ready = waiting[start_buf] | (frm_done & (wm_wr_buf == start_buf));
  assign open_word   = wm_wr_valid & (wm_wr_addr == 12'd0) & (wm_wr_buf == start_buf);

  // First word of the frame being written
  logic        first_clk;
  logic [38:0] first_word;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((wm_wr_valid & (wm_wr_addr == 12'd0)) | reset),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= wm_wr_data;
  end

  // Block selection
  logic               advance;
  logic               sel_clk;
  logic               sel_active;
  logic               sel_buf;
  logic        [13:0] sel_block;
  logic        [1:0]  sel_lane;
  logic        [38:0] word;
  logic        [11:0] fetch_addr;
  logic               fetch;
  logic               sel_last;
  logic               emit;
  logic               start;
  logic               next_word;
  logic signed [12:0] weight;
  logic        [38:0] prefetch;

  assign sel_last  = (sel_block == last_block[sel_buf]);
  assign emit      = sel_active & advance;
  assign start     = frame_ready & (~sel_active | (emit & sel_last));
  assign next_word = emit & (sel_lane == 2'd2) & ~sel_last;
  assign weight    = signed'(word[13*sel_lane +: 13]);

  clock_gate u_sel_gate (
    .clk         (clk),
    .enable      (start | emit | reset),
    .test_enable (scan_en),
    .gclk        (sel_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      start_buf  <= 1'b0;
      waiting    <= 2'b00;
      sel_active <= 1'b0;
      fetch      <= 1'b0;
    end else begin
      if (start)
        start_buf <= ~start_buf;
      for (int i = 0; i < 2; i++) begin
        if (start && start_buf == 1'(i))
          waiting[i] <= 1'b0;
        else if (frm_done && wm_wr_buf == 1'(i))
          waiting[i] <= 1'b1;
      end
      if (start)
        sel_active <= 1'b1;
      else if (emit && sel_last)
        sel_active <= 1'b0;
      fetch <= (start & (last_block[start_buf] > 14'd2))
             | (next_word & (last_block[sel_buf] - sel_block > 14'd3));
    end
  end

  always_ff @(posedge sel_clk) begin
    if (start) begin
      sel_buf    <= start_buf;
      sel_block  <= 14'd0;
      sel_lane   <= 2'd0;
      word       <= open_word ? pack_data : first_word;
      fetch_addr <= 12'd1;
    end else begin
      sel_block <= sel_block + 14'd1;
      if (sel_lane == 2'd2) begin
        sel_lane   <= 2'd0;
        word       <= prefetch;
        fetch_addr <= fetch_addr + 12'd1;
      end else begin
        sel_lane <= sel_lane + 2'd1;
      end
    end
  end

  // Weight map, four macros, two per buffer
  logic [3:0]  wm_read_hit;
  logic [3:0]  wm_write_hit;
  logic [38:0] wm_rdata [4];
  logic        read_pending;
  logic [1:0]  read_macro;
  logic        read_clk;

  for (genvar i = 0; i < 4; i++) begin : g_wm
    logic        wm_ce;
    logic [10:0] wm_addr;

    assign wm_write_hit[i] = wm_wr_valid & ({wm_wr_buf, wm_wr_addr[11]} == 2'(i));
    assign wm_read_hit[i]  = fetch & ({sel_buf, fetch_addr[11]} == 2'(i));
    assign wm_ce           = wm_write_hit[i] | wm_read_hit[i];
    assign wm_addr         = wm_write_hit[i] ? wm_wr_addr[10:0] : fetch_addr[10:0];

    sram_2048x39 u_wm (
      .clk   (clk),
      .ce    (wm_ce),
      .we    (wm_write_hit[i]),
      .addr  (wm_addr),
      .wdata (wm_wr_data),
      .rdata (wm_rdata[i])
    );
  end

  // Read data register beside the macros
  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= fetch;
  end

  always_ff @(posedge clk) begin
    read_macro <= {sel_buf, fetch_addr[11]};
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | reset),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    prefetch <= wm_rdata[read_macro];
  end

  // Strength times weight
  logic               sw_valid;
  logic               sw_clk;
  logic signed [24:0] sw_product;
  logic               sw_buf;
  logic               sw_last;

  clock_gate u_sw_gate (
    .clk         (clk),
    .enable      (emit | reset),
    .test_enable (scan_en),
    .gclk        (sw_clk)
  );

  always_ff @(posedge sw_clk) begin
    sw_product <= signed'({1'b0, strength[sel_buf]}) * weight;
    sw_buf     <= sel_buf;
    sw_last    <= sel_last;
  end

  // Offset, rounded and clamped
  logic               off_valid;
  logic               off_clk;
  logic signed [39:0] deviation;
  logic signed [26:0] steps;
  logic signed [4:0]  offset;
  logic signed [4:0]  off_offset;
  logic        [10:0] off_number;
  logic               off_last;

  assign deviation = 40'(sw_product) - 40'(mean_term[sw_buf]) + 40'sd4096;
  assign steps     = 27'(deviation >>> 13);

  always_comb begin
    if (steps > 27'sd12)
      offset = 5'sd12;
    else if (steps < -27'sd12)
      offset = -5'sd12;
    else
      offset = steps[4:0];
  end

  clock_gate u_off_gate (
    .clk         (clk),
    .enable      ((advance & sw_valid) | reset),
    .test_enable (scan_en),
    .gclk        (off_clk)
  );

  always_ff @(posedge off_clk) begin
    off_offset <= offset;
    off_number <= number[sw_buf];
    off_last   <= sw_last;
  end

  // Scale table, 2^(-offset/3) in U5.11
  logic        scale_valid;
  logic        scale_clk;
  logic [15:0] scale;
  logic [31:0] scale_data;
  logic        scale_last;

  always_comb begin
    case (5'(off_offset + 5'sd12))
      5'd0:    scale = 16'd32768;
      5'd1:    scale = 16'd26008;
      5'd2:    scale = 16'd20643;
      5'd3:    scale = 16'd16384;
      5'd4:    scale = 16'd13004;
      5'd5:    scale = 16'd10321;
      5'd6:    scale = 16'd8192;
      5'd7:    scale = 16'd6502;
      5'd8:    scale = 16'd5161;
      5'd9:    scale = 16'd4096;
      5'd10:   scale = 16'd3251;
      5'd11:   scale = 16'd2580;
      5'd12:   scale = 16'd2048;
      5'd13:   scale = 16'd1625;
      5'd14:   scale = 16'd1290;
      5'd15:   scale = 16'd1024;
      5'd16:   scale = 16'd813;
      5'd17:   scale = 16'd645;
      5'd18:   scale = 16'd512;
      5'd19:   scale = 16'd406;
      5'd20:   scale = 16'd323;
      5'd21:   scale = 16'd256;
      5'd22:   scale = 16'd203;
      5'd23:   scale = 16'd161;
      5'd24:   scale = 16'd128;
      default: scale = 16'd0;
    endcase
  end

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      ((advance & off_valid) | reset),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_data <= {off_number, off_offset, scale};
    scale_last <= off_last;
  end

  // Stage valids, held while the output buffer is full
  always_ff @(posedge clk) begin
    if (reset) begin
      sw_valid    <= 1'b0;
      off_valid   <= 1'b0;
      scale_valid <= 1'b0;
    end else if (advance) begin
      sw_valid    <= sel_active;
      off_valid   <= sw_valid;
      scale_valid <= off_valid;
    end
  end

  // Output skid buffer, two entries
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        spare_last;
  logic        take;
  logic        handshake;
  logic        out_free;

  assign advance   = ~spare_valid;
  assign take      = advance & scale_valid;
  assign handshake = qp_tvalid & qp_tready;
  assign out_free  = ~out_valid | handshake;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free)
        out_valid <= spare_valid | take;
      if (spare_valid)
        spare_valid <= ~out_free;
      else
        spare_valid <= take & ~out_free;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else if (take) begin
        out_data <= scale_data;
      end
    end
    // Capture every word taken, so that qp_tready reaches only the output
    // register; the spare is read only when its valid is set
    if (take) begin
      spare_data <= scale_data;
    end
  end

  // Reset the last flags, since qp_tlast is a control output
  always_ff @(posedge clk) begin
    if (reset) begin
      out_last   <= 1'b0;
      spare_last <= 1'b0;
    end else begin
      if (out_free) begin
        if (spare_valid) begin
          out_last <= spare_last;
        end else if (take) begin
          out_last <= scale_last;
        end
      end
      if (take) begin
        spare_last <= scale_last;
      end
    end
  end

  // Drop the valid as soon as the reset is asserted, so that no handshake
  // completes on the edge that starts the synchronous clear.
  assign qp_tvalid = out_valid & ~reset;
  assign qp_tdata  = out_data;
  assign qp_tlast  = out_last;

  // Handshake reports and frame count
  logic        block_done;
  logic        frame_done;
  logic [15:0] frames;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_done <= 1'b0;
      frame_done <= 1'b0;
      frames     <= 16'd0;
    end else begin
      block_done <= handshake;
      frame_done <= handshake & qp_tlast;
      if (handshake && qp_tlast)
        frames <= frames + 16'd1;
    end
  end

  assign qp_block_done = block_done;
  assign qp_frame_done = frame_done;
  assign frame_count   = frames;

  // Weight map access rules
  a_wm_port : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (wm_read_hit & wm_write_hit) == 4'b0000);

  a_first_word : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (wm_wr_valid && wm_wr_addr == 12'd0) |-> (waiting == 2'b00));

  a_frame_order : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    frm_done |-> !waiting[wm_wr_buf]);

endmodule
