// Block averages and weight packing
module block_stage
  import aqe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        sc_valid,
  input  logic        sc_window,
  input  logic [11:0] sc_score,
  input  grp_tag_t    sc_tag,
  input  frame_cfg_t  frame_cfg,

  output logic        frm_start,
  output frame_cfg_t  frm_cfg,
  output logic        wm_wr_valid,
  output logic        wm_wr_buf,
  output logic [11:0] wm_wr_addr,
  output logic [38:0] wm_wr_data,
  output logic [38:0] pack_data,
  output logic        frm_done,
  output logic [26:0] frm_wsum
);

  // Frame start
  logic frame_buf;

  assign frm_start = sc_valid & sc_tag.frame_start;
  assign frm_cfg   = frame_cfg;

  always_ff @(posedge clk) begin
    if (frm_start)
      frame_buf <= frame_cfg.number[0];
  end

  // Position of the slot in its block
  logic [6:0] block_col;
  logic [6:0] next_col;
  logic       col_first;
  logic       row_first;
  logic       row_last;
  logic       column_end;

  assign block_col  = sc_tag.g[9:3];
  assign next_col   = sc_tag.last_col ? 7'd0 : block_col + 7'd1;
  assign col_first  = (sc_tag.g[2:0] == 3'd0);
  assign row_first  = (sc_tag.s[2:0] == 3'd0);
  assign row_last   = (sc_tag.s[2:0] == 3'd7) | sc_tag.last_stripe;
  assign column_end = sc_valid & ((sc_tag.g[2:0] == 3'd7) | sc_tag.last_col);

  // Row sum of the block column
  logic               row_clk;
  logic signed [14:0] score_term;
  logic signed [14:0] row_sum;
  logic signed [14:0] row_next;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (sc_valid | reset),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  assign score_term = sc_window ? 15'(signed'(sc_score)) : 15'sd0;
  assign row_next   = (col_first ? 15'sd0 : row_sum) + score_term;

  always_ff @(posedge row_clk) begin
    row_sum <= row_next;
  end

  // Column accumulators, read one block column ahead
  logic               ca_read;
  logic               ca_write;
  logic        [1:0]  ca_ce;
  logic        [1:0]  ca_we;
  logic        [5:0]  ca_addr [2];
  logic        [27:0] ca_rdata [2];
  logic        [1:0]  ca_read_hit;
  logic        [1:0]  ca_write_hit;
  logic        [1:0]  ca_loaded;
  logic               ca_clk;
  logic signed [17:0] ca_data [2];
  logic signed [17:0] col_base;
  logic signed [17:0] col_next;

  // Skip the read when the target stripe opens a block row, which writes
  // its row sum instead of adding it.
  assign ca_read = column_end & (sc_tag.last_col ? ~row_last : ~row_first);

  assign col_base = row_first ? 18'sd0 : ca_data[block_col[0]];
  assign col_next = col_base + 18'(row_next);

  // Column stage
  logic               col_valid;
  logic               col_clk;
  logic signed [17:0] col_sum;
  logic        [5:0]  col_addr;
  logic               col_parity;
  logic               col_keep;
  logic               col_block;
  logic               col_last;
  logic               col_buf;
  logic        [17:0] col_recip;
  logic        [3:0]  window_rows;
  logic        [3:0]  window_cols;
  logic        [6:0]  window_count;
  logic        [5:0]  count_index;
  logic        [17:0] recip;

  clock_gate u_col_gate (
    .clk         (clk),
    .enable      (column_end | reset),
    .test_enable (scan_en),
    .gclk        (col_clk)
  );

  // Count the windows of the block, leaving out stripe 0 and column 0
  assign window_rows  = {1'b0, sc_tag.s[2:0]} + {3'd0, sc_tag.s[9:3] != 7'd0};
  assign window_cols  = {1'b0, sc_tag.g[2:0]} + {3'd0, sc_tag.g[9:3] != 7'd0};
  assign window_count = 7'(window_rows * window_cols);
  assign count_index  = 6'(window_count - 7'd1);

  // Reciprocal of the window count. The case lines are printed by
  // scripts/gen_block_tables.py.
  always_comb begin
    case (count_index)
      6'd0: recip = 18'd131072;
      6'd1: recip = 18'd65536;
      6'd2: recip = 18'd43691;
      6'd3: recip = 18'd32768;
      6'd4: recip = 18'd26214;
      6'd5: recip = 18'd21845;
      6'd6: recip = 18'd18725;
      6'd7: recip = 18'd16384;
      6'd8: recip = 18'd14564;
      6'd9: recip = 18'd13107;
      6'd10: recip = 18'd11916;
      6'd11: recip = 18'd10923;
      6'd12: recip = 18'd10082;
      6'd13: recip = 18'd9362;
      6'd14: recip = 18'd8738;
      6'd15: recip = 18'd8192;
      6'd16: recip = 18'd7710;
      6'd17: recip = 18'd7282;
      6'd18: recip = 18'd6899;
      6'd19: recip = 18'd6554;
      6'd20: recip = 18'd6242;
      6'd21: recip = 18'd5958;
      6'd22: recip = 18'd5699;
      6'd23: recip = 18'd5461;
      6'd24: recip = 18'd5243;
      6'd25: recip = 18'd5041;
      6'd26: recip = 18'd4855;
      6'd27: recip = 18'd4681;
      6'd28: recip = 18'd4520;
      6'd29: recip = 18'd4369;
      6'd30: recip = 18'd4228;
      6'd31: recip = 18'd4096;
      6'd32: recip = 18'd3972;
      6'd33: recip = 18'd3855;
      6'd34: recip = 18'd3745;
      6'd35: recip = 18'd3641;
      6'd36: recip = 18'd3542;
      6'd37: recip = 18'd3449;
      6'd38: recip = 18'd3361;
      6'd39: recip = 18'd3277;
      6'd40: recip = 18'd3197;
      6'd41: recip = 18'd3121;
      6'd42: recip = 18'd3048;
      6'd43: recip = 18'd2979;
      6'd44: recip = 18'd2913;
      6'd45: recip = 18'd2849;
      6'd46: recip = 18'd2789;
      6'd47: recip = 18'd2731;
      6'd48: recip = 18'd2675;
      6'd49: recip = 18'd2621;
      6'd50: recip = 18'd2570;
      6'd51: recip = 18'd2521;
      6'd52: recip = 18'd2473;
      6'd53: recip = 18'd2427;
      6'd54: recip = 18'd2383;
      6'd55: recip = 18'd2341;
      6'd56: recip = 18'd2300;
      6'd57: recip = 18'd2260;
      6'd58: recip = 18'd2222;
      6'd59: recip = 18'd2185;
      6'd60: recip = 18'd2149;
      6'd61: recip = 18'd2114;
      6'd62: recip = 18'd2081;
      6'd63: recip = 18'd2048;
      default: recip = 18'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      col_valid <= 1'b0;
    else
      col_valid <= column_end;
  end

  always_ff @(posedge col_clk) begin
    col_sum    <= col_next;
    col_addr   <= block_col[6:1];
    col_parity <= block_col[0];
    col_keep   <= ~row_last;
    col_block  <= row_last;
    col_last   <= sc_tag.last_col & sc_tag.last_stripe;
    col_buf    <= frame_buf;
    col_recip  <= recip;
  end

  // Write back the column sum a cycle after its slot
  assign ca_write = col_valid & col_keep;

  for (genvar i = 0; i < 2; i++) begin : g_ca
    assign ca_read_hit[i]  = ca_read & (next_col[0] == 1'(i));
    assign ca_write_hit[i] = ca_write & (col_parity == 1'(i));
    assign ca_ce[i]        = ca_read_hit[i] | ca_write_hit[i];
    assign ca_we[i]        = ca_write_hit[i];
    assign ca_addr[i]      = ca_write_hit[i] ? col_addr : next_col[6:1];

    sram_64x28 u_ca (
      .clk   (clk),
      .ce    (ca_ce[i]),
      .we    (ca_we[i]),
      .addr  (ca_addr[i]),
      .wdata ({10'd0, col_sum}),
      .rdata (ca_rdata[i])
    );
  end

  // Read data register beside the macros
  always_ff @(posedge clk) begin
    if (reset)
      ca_loaded <= 2'b00;
    else
      ca_loaded <= ca_read_hit;
  end

  clock_gate u_ca_gate (
    .clk         (clk),
    .enable      ((|ca_loaded) | reset),
    .test_enable (scan_en),
    .gclk        (ca_clk)
  );

  always_ff @(posedge ca_clk) begin
    if (ca_loaded[0])
      ca_data[0] <= signed'(ca_rdata[0][17:0]);
    if (ca_loaded[1])
      ca_data[1] <= signed'(ca_rdata[1][17:0]);
  end

  // Block sum times the reciprocal, as two partial products
  logic               mul_valid;
  logic               mul_clk;
  logic signed [26:0] prod_low;
  logic signed [26:0] prod_high;
  logic               mul_last;
  logic               mul_buf;

  clock_gate u_mul_gate (
    .clk         (clk),
    .enable      ((col_valid & col_block) | reset),
    .test_enable (scan_en),
    .gclk        (mul_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      mul_valid <= 1'b0;
    else
      mul_valid <= col_valid & col_block;
  end

  always_ff @(posedge mul_clk) begin
    prod_low  <= col_sum * signed'({1'b0, col_recip[8:0]});
    prod_high <= col_sum * signed'({1'b0, col_recip[17:9]});
    mul_last  <= col_last;
    mul_buf   <= col_buf;
  end

  // Round and clamp the weight
  logic signed [35:0] high_term;
  logic signed [19:0] quotient;
  logic signed [12:0] weight;

  assign high_term = 36'(prod_high) <<< 9;
  assign quotient  = 20'((high_term + 36'(prod_low) + 36'sd32768) >>> 16);

  always_comb begin
    if (quotient > 20'sd4095)
      weight = 13'sd4095;
    else if (quotient < -20'sd4096)
      weight = -13'sd4096;
    else
      weight = quotient[12:0];
  end

  // Weight sum and packing, three weights a word
  logic               weight_clk;
  logic               first_block;
  logic        [1:0]  lane;
  logic        [11:0] word_addr;
  logic        [38:0] pack;
  logic signed [26:0] wsum;
  logic               write_valid;
  logic               write_buf;
  logic               done;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (mul_valid | reset),
    .test_enable (scan_en),
    .gclk        (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (reset) begin
      first_block <= 1'b1;
      lane        <= 2'd0;
    end else begin
      first_block <= mul_last;
      lane        <= (mul_last | (lane == 2'd2)) ? 2'd0 : lane + 2'd1;
    end
  end

  always_ff @(posedge weight_clk) begin
    wsum      <= (first_block ? 27'sd0 : wsum) + 27'(weight);
    write_buf <= mul_buf;

    case (lane)
      2'd0:    pack <= {26'd0, weight};
      2'd1:    pack[25:13] <= weight;
      default: pack[38:26] <= weight;
    endcase

    if (lane == 2'd0)
      word_addr <= first_block ? 12'd0 : word_addr + 12'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      done        <= 1'b0;
    end else begin
      write_valid <= mul_valid & (mul_last | (lane == 2'd2));
      done        <= mul_valid & mul_last;
    end
  end

  assign wm_wr_valid = write_valid;
  assign wm_wr_buf   = write_buf;
  assign wm_wr_addr  = word_addr;
  assign wm_wr_data  = pack;
  assign pack_data   = pack;
  assign frm_done    = done;
  assign frm_wsum    = wsum;

  // Accumulator access rules
  a_ca_port : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (ca_read_hit & ca_write_hit) == 2'b00);

  a_window_count : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (column_end & row_last) |-> (window_count != 7'd0) && (window_count <= 7'd64));

endmodule
