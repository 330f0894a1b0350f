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

  // Form the frame's products over three cycles, since the readout needs
  // them only after the frame has streamed in
  logic        field_start;
  logic        pair_start;
  logic        sum_start;
  logic        product_clk;
  logic [17:0] recip_part [4];
  logic [11:0] blocks_part [2];
  logic [23:0] recip_pair [2];
  logic [13:0] field_last_block;
  logic [35:0] field_strength_recip;

  always_ff @(posedge clk) begin
    if (reset) begin
      field_start <= 1'b0;
      pair_start  <= 1'b0;
      sum_start   <= 1'b0;
      field_valid <= 1'b0;
    end else begin
      field_start <= frm_start;
      pair_start  <= field_start;
      sum_start   <= pair_start;
      field_valid <= sum_start;
    end
  end

  // The three stages share one gate. A stage that clocks before its input
  // is ready loads a value that the next cycle replaces.
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (field_start | pair_start | sum_start | reset),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int i = 0; i < 4; i++)
      recip_part[i] <= field_strength * field_recip[6*i +: 6];
    blocks_part[0] <= field_columns * field_rows[3:0];
    blocks_part[1] <= field_columns * field_rows[6:4];
  end

  always_ff @(posedge product_clk) begin
    recip_pair[0]    <= {6'd0, recip_part[0]} + {recip_part[1], 6'd0};
    recip_pair[1]    <= {6'd0, recip_part[2]} + {recip_part[3], 6'd0};
    field_last_block <= 14'({3'd0, blocks_part[0]} + {blocks_part[1], 4'd0} - 15'd1);
  end

  always_ff @(posedge product_clk) begin
    field_strength_recip <= {recip_pair[1], 12'd0} + 36'(recip_pair[0]);
  end

  // Weight sum times the strength-reciprocal, less 4096 at the scale of P.
  // Radix-4 Booth digits of the weight sum select each row, and carry-save
  // adders reduce the fifteen rows to four in this stage and to two in the
  // next.
  logic        mean_valid;
  logic        mean_clk;
  logic        mean_buf;
  logic [35:0] strength_recip [2];
  logic [35:0] mean_factor;
  logic [27:0] wsum_bits;
  logic [63:0] rows [15];
  logic [63:0] tree1 [10];
  logic [63:0] tree2 [7];
  logic [63:0] tree3 [5];
  logic [63:0] product_rows [4];

  function automatic logic [63:0] csa_sum(logic [63:0] a, logic [63:0] b, logic [63:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [63:0] csa_carry(logic [63:0] a, logic [63:0] b, logic [63:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  assign mean_factor = strength_recip[wm_wr_buf];
  assign wsum_bits   = {frm_wsum[26], frm_wsum};

  always_comb begin
    logic [63:0] fix;

    fix = 64'hFFFF_FFF0_0000_0000;
    for (int i = 0; i < 14; i++) begin
      logic        low;
      logic        one;
      logic        two;
      logic        negative;
      logic [63:0] magnitude;

      low       = (i == 0) ? 1'b0 : wsum_bits[2*i-1];
      negative  = wsum_bits[2*i+1];
      one       = wsum_bits[2*i] ^ low;
      two       = (negative & ~wsum_bits[2*i] & ~low) | (~negative & wsum_bits[2*i] & low);
      magnitude = one ? 64'(mean_factor) : (two ? 64'({mean_factor, 1'b0}) : 64'd0);
      rows[i]   = (negative ? ~magnitude : magnitude) << (2 * i);
      fix[2*i]  = negative;
    end
    rows[14] = fix;
  end

  // Reduce the rows to four
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      tree1[2*i]   = csa_sum(rows[3*i], rows[3*i+1], rows[3*i+2]);
      tree1[2*i+1] = csa_carry(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    for (int i = 0; i < 3; i++) begin
      tree2[2*i]   = csa_sum(tree1[3*i], tree1[3*i+1], tree1[3*i+2]);
      tree2[2*i+1] = csa_carry(tree1[3*i], tree1[3*i+1], tree1[3*i+2]);
    end
    tree2[6] = tree1[9];
    for (int i = 0; i < 2; i++) begin
      tree3[2*i]   = csa_sum(tree2[3*i], tree2[3*i+1], tree2[3*i+2]);
      tree3[2*i+1] = csa_carry(tree2[3*i], tree2[3*i+1], tree2[3*i+2]);
    end
    tree3[4] = tree2[6];
  end

  clock_gate u_mean_gate (
    .clk         (clk),
    .enable      (frm_done | reset),
    .test_enable (scan_en),
    .gclk        (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    mean_buf        <= wm_wr_buf;
    product_rows[0] <= csa_sum(tree3[0], tree3[1], tree3[2]);
    product_rows[1] <= csa_carry(tree3[0], tree3[1], tree3[2]);
    product_rows[2] <= tree3[3];
    product_rows[3] <= tree3[4];
  end

  // Reduce to two, then add the lower 36 bits, keeping those at the scale
  // of P and the carry
  logic        upper_valid;
  logic        upper_clk;
  logic        upper_buf;
  logic [63:0] tree4 [3];
  logic [63:0] product_sum;
  logic [63:0] product_carry;
  logic [12:0] lower;
  logic [11:0] lower_bits;
  logic        lower_carry;
  logic [27:0] upper_sum;
  logic [27:0] upper_carry;

  assign tree4[0]      = csa_sum(product_rows[0], product_rows[1], product_rows[2]);
  assign tree4[1]      = csa_carry(product_rows[0], product_rows[1], product_rows[2]);
  assign tree4[2]      = product_rows[3];
  assign product_sum   = csa_sum(tree4[0], tree4[1], tree4[2]);
  assign product_carry = csa_carry(tree4[0], tree4[1], tree4[2]);
  assign lower         = 13'(({1'b0, product_sum[35:0]} + {1'b0, product_carry[35:0]}) >> 24);

  always_ff @(posedge clk) begin
    if (reset) begin
      mean_valid  <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      mean_valid  <= frm_done;
      upper_valid <= mean_valid;
    end
  end

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (mean_valid | reset),
    .test_enable (scan_en),
    .gclk        (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_buf   <= mean_buf;
    lower_bits  <= lower[11:0];
    lower_carry <= lower[12];
    upper_sum   <= product_sum[63:36];
    upper_carry <= product_carry[63:36];
  end

  // Add the upper bits and saturate to 27 bits. Beyond that range every
  // block of the frame clamps to the same offset, so the saturated value
  // gives the same words.
  logic        [27:0] upper;
  logic signed [26:0] mean_next;

  assign upper = upper_sum + upper_carry + 28'(lower_carry);

  always_comb begin
    if (upper[27:14] == {14{upper[14]}})
      mean_next = signed'({upper[14:0], lower_bits});
    else if (upper[27])
      mean_next = -27'sd67108864;
    else
      mean_next = 27'sd67108863;
  end

  // Frame banks, one per weight-map buffer
  logic        [11:0] strength [2];
  logic        [13:0] last_block [2];
  logic        [10:0] number [2];
  logic signed [26:0] mean_term [2];

  for (genvar i = 0; i < 2; i++) begin : g_bank
    logic               bank_clk;
    logic               field_hit;
    logic               mean_hit;
    logic        [11:0] bank_strength;
    logic        [35:0] bank_strength_recip;
    logic        [13:0] bank_last_block;
    logic        [10:0] bank_number;
    logic signed [26:0] bank_mean_term;

    assign field_hit = field_valid & (field_buf == 1'(i));
    assign mean_hit  = upper_valid & (upper_buf == 1'(i));

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (field_hit | mean_hit | reset),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (field_hit) begin
        bank_strength       <= field_strength;
        bank_strength_recip <= field_strength_recip;
        bank_last_block     <= field_last_block;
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

  // Strength times weight, as two partial products
  logic               part_valid;
  logic               part_clk;
  logic        [18:0] part_low;
  logic signed [17:0] part_high;
  logic               part_buf;
  logic               part_last;

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (emit | reset),
    .test_enable (scan_en),
    .gclk        (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_low  <= strength[sel_buf] * weight[6:0];
    part_high <= signed'({1'b0, strength[sel_buf]}) * signed'(weight[12:7]);
    part_buf  <= sel_buf;
    part_last <= sel_last;
  end

  logic               sw_valid;
  logic               sw_clk;
  logic signed [24:0] sw_product;
  logic               sw_buf;
  logic               sw_last;

  clock_gate u_sw_gate (
    .clk         (clk),
    .enable      ((advance & part_valid) | reset),
    .test_enable (scan_en),
    .gclk        (sw_clk)
  );

  always_ff @(posedge sw_clk) begin
    sw_product <= (25'(part_high) <<< 7) + 25'(part_low);
    sw_buf     <= part_buf;
    sw_last    <= part_last;
  end

  // Offset steps, before the clamp
  logic               off_valid;
  logic               off_clk;
  logic signed [14:0] steps;
  logic signed [14:0] off_steps;
  logic        [10:0] off_number;
  logic               off_last;

  assign steps = 15'((28'(sw_product) - 28'(mean_term[sw_buf])) >>> 13);

  clock_gate u_off_gate (
    .clk         (clk),
    .enable      ((advance & sw_valid) | reset),
    .test_enable (scan_en),
    .gclk        (off_clk)
  );

  always_ff @(posedge off_clk) begin
    off_steps  <= steps;
    off_number <= number[sw_buf];
    off_last   <= sw_last;
  end

  // Clamp, and the scale table, 2^(-offset/3) in U5.11
  logic              scale_valid;
  logic              scale_clk;
  logic signed [4:0] offset;
  logic       [15:0] scale;
  logic       [31:0] scale_data;
  logic              scale_last;

  always_comb begin
    if (off_steps > 15'sd12)
      offset = 5'sd12;
    else if (off_steps < -15'sd12)
      offset = -5'sd12;
    else
      offset = off_steps[4:0];
  end

  always_comb begin
    case (5'(offset + 5'sd12))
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
    scale_data <= {off_number, offset, scale};
    scale_last <= off_last;
  end

  // Stage valids, held while the output buffer is full
  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid  <= 1'b0;
      sw_valid    <= 1'b0;
      off_valid   <= 1'b0;
      scale_valid <= 1'b0;
    end else if (advance) begin
      part_valid  <= sel_active;
      sw_valid    <= part_valid;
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
