--- a/rtl/aqe.sv
+++ b/rtl/aqe.sv
@@ -165,6 +165,7 @@
     .qp_block_done  (qp_block_done),
     .qp_frame_done  (qp_frame_done),
     .err_restart    (cfg_fetch),
+    .shadow_load    (cfg_fetch),
     .grp_valid      (grp_valid),
     .grp_src        (grp_src),
     .grp_flt        (grp_flt),
@@ -215,6 +216,8 @@
   logic        sc_window;
   logic [11:0] sc_score;
   grp_tag_t    sc_tag;
+  logic        sc_next_valid;
+  grp_tag_t    sc_next_tag;
 
   window_unit u_window_unit (
     .clk       (clk),
@@ -227,8 +230,10 @@
     .frame_cfg (frame_cfg),
     .sc_valid  (sc_valid),
     .sc_window (sc_window),
-    .sc_score  (sc_score),
-    .sc_tag    (sc_tag)
+    .sc_score      (sc_score),
+    .sc_tag        (sc_tag),
+    .sc_next_valid (sc_next_valid),
+    .sc_next_tag   (sc_next_tag)
   );
 
   // Block weights and the weight map's writes
@@ -238,6 +243,9 @@
   logic        wm_wr_buf;
   logic [11:0] wm_wr_addr;
   logic [38:0] wm_wr_data;
+  logic        wm_next_valid;
+  logic        wm_next_buf;
+  logic        wm_next_half;
   logic [38:0] pack_data;
   logic        frm_done;
   logic [26:0] frm_wsum;
@@ -249,7 +257,9 @@
     .sc_valid    (sc_valid),
     .sc_window   (sc_window),
     .sc_score    (sc_score),
-    .sc_tag      (sc_tag),
+    .sc_tag        (sc_tag),
+    .sc_next_valid (sc_next_valid),
+    .sc_next_tag   (sc_next_tag),
     .frame_cfg   (frame_cfg),
     .frm_start   (frm_start),
     .frm_cfg     (frm_cfg),
@@ -257,6 +267,9 @@
     .wm_wr_buf   (wm_wr_buf),
     .wm_wr_addr  (wm_wr_addr),
     .wm_wr_data  (wm_wr_data),
+    .wm_next_valid (wm_next_valid),
+    .wm_next_buf   (wm_next_buf),
+    .wm_next_half  (wm_next_half),
     .pack_data   (pack_data),
     .frm_done    (frm_done),
     .frm_wsum    (frm_wsum)
@@ -273,6 +286,9 @@
     .wm_wr_buf     (wm_wr_buf),
     .wm_wr_addr    (wm_wr_addr),
     .wm_wr_data    (wm_wr_data),
+    .wm_next_valid (wm_next_valid),
+    .wm_next_buf   (wm_next_buf),
+    .wm_next_half  (wm_next_half),
     .pack_data     (pack_data),
     .frm_done      (frm_done),
     .frm_wsum      (frm_wsum),
--- a/rtl/block_stage.sv
+++ b/rtl/block_stage.sv
@@ -10,6 +10,8 @@
   input  logic        sc_window,
   input  logic [11:0] sc_score,
   input  grp_tag_t    sc_tag,
+  input  logic        sc_next_valid,
+  input  grp_tag_t    sc_next_tag,
   input  frame_cfg_t  frame_cfg,
 
   output logic        frm_start,
@@ -18,6 +20,9 @@
   output logic        wm_wr_buf,
   output logic [11:0] wm_wr_addr,
   output logic [38:0] wm_wr_data,
+  output logic        wm_next_valid,
+  output logic        wm_next_buf,
+  output logic        wm_next_half,
   output logic [38:0] pack_data,
   output logic        frm_done,
   output logic [26:0] frm_wsum
@@ -86,6 +91,18 @@
 
   // Skip the read when the target stripe opens a block row, which writes
   // its row sum instead of adding it.
+  function automatic logic [1:0] ca_reads(input logic valid, input grp_tag_t tag);
+    logic end_of_column;
+    logic first;
+    logic last;
+    logic read;
+    end_of_column = valid & ((tag.g[2:0] == 3'd7) | tag.last_col);
+    first         = (tag.s[2:0] == 3'd0);
+    last          = (tag.s[2:0] == 3'd7) | tag.last_stripe;
+    read          = end_of_column & (tag.last_col ? ~last : ~first);
+    ca_reads      = read ? (tag.last_col ? 2'b01 : (tag.g[3] ? 2'b01 : 2'b10)) : 2'b00;
+  endfunction
+
   assign ca_read = column_end & (sc_tag.last_col ? ~row_last : ~row_first);
 
   assign col_base = row_first ? 18'sd0 : ca_data[block_col[0]];
@@ -214,6 +231,14 @@
   // Write back the column sum a cycle after its slot
   assign ca_write = col_valid & col_keep;
 
+  // Selects of the next cycle, for the macros' clock gates. The reads
+  // follow the window unit's last stage, the writes this cycle's column end.
+  logic [1:0] ca_ce_next;
+
+  assign ca_ce_next = ca_reads(sc_next_valid, sc_next_tag)
+                    | ({2{column_end & ~row_last}} & (block_col[0] ? 2'b10 : 2'b01))
+                    | {2{reset}};
+
   for (genvar i = 0; i < 2; i++) begin : g_ca
     assign ca_read_hit[i]  = ca_read & (next_col[0] == 1'(i));
     assign ca_write_hit[i] = ca_write & (col_parity == 1'(i));
@@ -222,8 +247,10 @@
     assign ca_addr[i]      = ca_write_hit[i] ? col_addr : next_col[6:1];
 
     sram_64x28 u_ca (
-      .clk   (clk),
-      .ce    (ca_ce[i]),
+      .clk     (clk),
+      .scan_en (scan_en),
+      .ce_next (ca_ce_next[i]),
+      .ce      (ca_ce[i]),
       .we    (ca_we[i]),
       .addr  (ca_addr[i]),
       .wdata ({10'd0, col_sum}),
@@ -351,6 +378,13 @@
     end
   end
 
+  // Weight-map write of the next cycle, for its clock gates
+  assign wm_next_valid = mul_valid & (mul_last | (lane == 2'd2)) & ~reset;
+  assign wm_next_buf   = mul_valid ? mul_buf : write_buf;
+  assign wm_next_half  = (mul_valid & (lane == 2'd0))
+                       ? ~first_block & (word_addr[11] ^ (&word_addr[10:0]))
+                       : word_addr[11];
+
   assign wm_wr_valid = write_valid;
   assign wm_wr_buf   = write_buf;
   assign wm_wr_addr  = word_addr;
--- a/rtl/line_buffer.sv
+++ b/rtl/line_buffer.sv
@@ -105,6 +105,45 @@
     end
   end
 
+  // Macro selects of the next cycle, for the macros' clock gates, from
+  // the request pipe, queue counts and queue heads as the edge will leave them
+  logic       next_read_valid;
+  logic [9:0] next_read_column;
+  logic [1:0] next_count [2];
+  logic       next_head_half [2];
+  logic [3:0] macro_ce_next;
+
+  if (PASSES == 1) begin : g_next_request
+    assign next_read_valid  = rd_valid & (rd_tag.s != 10'd0) & ~reset;
+    assign next_read_column = rd_tag.g;
+  end else begin : g_next_request
+    assign next_read_valid  = request_valid[PASSES - 2] & ~reset;
+    assign next_read_column = request_column[PASSES - 2];
+  end
+
+  for (genvar bank = 0; bank < 2; bank++) begin : g_next_queue
+    logic next_read_slot;
+
+    assign next_count[bank]     = reset ? 2'd0
+                                : queue_count[bank] + {1'b0, queue_push[bank]} - {1'b0, queue_pop[bank]};
+    assign next_read_slot       = queue_read_slot[bank] ^ queue_pop[bank];
+    assign next_head_half[bank] = (queue_push[bank] & (queue_write_slot[bank] == next_read_slot))
+                                ? incoming.half : queue_entry[bank][next_read_slot].half;
+  end
+
+  always_comb begin
+    for (int m = 0; m < 4; m++) begin
+      if (next_read_valid && {next_read_column[0], next_read_column[9]} == 2'(m)) begin
+        macro_ce_next[m] = 1'b1;
+      end else begin
+        macro_ce_next[m] = (next_count[m / 2] != 2'd0)
+                         & ~(next_read_valid & (next_read_column[0] == 1'(m / 2)))
+                         & (next_head_half[m / 2] == 1'(m % 2));
+      end
+      macro_ce_next[m] = macro_ce_next[m] | reset;
+    end
+  end
+
   // Macro controls, reads first
   logic         macro_ce [4];
   logic         macro_we [4];
@@ -128,8 +167,10 @@
   end
 
   sram_256x128 lb0 (
-    .clk   (clk),
-    .ce    (macro_ce[0]),
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce_next (macro_ce_next[0]),
+    .ce      (macro_ce[0]),
     .we    (macro_we[0]),
     .addr  (macro_address[0]),
     .wdata (macro_wdata[0]),
@@ -137,8 +178,10 @@
   );
 
   sram_256x128 lb1 (
-    .clk   (clk),
-    .ce    (macro_ce[1]),
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce_next (macro_ce_next[1]),
+    .ce      (macro_ce[1]),
     .we    (macro_we[1]),
     .addr  (macro_address[1]),
     .wdata (macro_wdata[1]),
@@ -146,8 +189,10 @@
   );
 
   sram_256x128 lb2 (
-    .clk   (clk),
-    .ce    (macro_ce[2]),
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce_next (macro_ce_next[2]),
+    .ce      (macro_ce[2]),
     .we    (macro_we[2]),
     .addr  (macro_address[2]),
     .wdata (macro_wdata[2]),
@@ -155,8 +200,10 @@
   );
 
   sram_256x128 lb3 (
-    .clk   (clk),
-    .ce    (macro_ce[3]),
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce_next (macro_ce_next[3]),
+    .ce      (macro_ce[3]),
     .we    (macro_we[3]),
     .addr  (macro_address[3]),
     .wdata (macro_wdata[3]),
--- a/rtl/pixel_in.sv
+++ b/rtl/pixel_in.sv
@@ -25,6 +25,7 @@
   input  logic         qp_block_done,
   input  logic         qp_frame_done,
   input  logic         err_restart,
+  input  logic         shadow_load,
 
   output logic         grp_valid,
   output logic [159:0] grp_src,
@@ -98,16 +99,53 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       prepared_valid <= 1'b0;
-      prepared_groups <= '0;
-      prepared_blocks <= '0;
-      prepared_cfg <= '0;
       size_changed_late <= 1'b1;
     end else begin
       prepared_valid <= cfg_valid;
+      size_changed_late <= size_changed;
+    end
+  end
+
+  // The shadow set changes only at a fetch or a reset, so the prepared set
+  // is clocked only in the cycle after one and the counts a cycle later
+  logic prepare_open;
+  logic count_open;
+  logic prepared_clk;
+  logic count_clk;
+
+  always_ff @(posedge clk) begin
+    prepare_open <= shadow_load | reset;
+    count_open   <= prepare_open | reset;
+  end
+
+  clock_gate u_prepared_gate (
+    .clk         (clk),
+    .enable      (prepare_open | reset),
+    .test_enable (scan_en),
+    .gclk        (prepared_clk)
+  );
+
+  clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (count_open | reset),
+    .test_enable (scan_en),
+    .gclk        (count_clk)
+  );
+
+  always_ff @(posedge prepared_clk) begin
+    if (reset)
+      prepared_cfg <= '0;
+    else
       prepared_cfg <= clamped_cfg;
+  end
+
+  always_ff @(posedge count_clk) begin
+    if (reset) begin
+      prepared_groups <= '0;
+      prepared_blocks <= '0;
+    end else begin
       prepared_groups <= prepared_cfg.width * prepared_cfg.height;
       prepared_blocks <= 8'((prepared_cfg.width + 11'd7) >> 3) * 7'((prepared_cfg.height + 10'd7) >> 3);
-      size_changed_late <= size_changed;
     end
   end
 
--- a/rtl/readout.sv
+++ b/rtl/readout.sv
@@ -12,6 +12,9 @@
   input  logic        wm_wr_buf,
   input  logic [11:0] wm_wr_addr,
   input  logic [38:0] wm_wr_data,
+  input  logic        wm_next_valid,
+  input  logic        wm_next_buf,
+  input  logic        wm_next_half,
   input  logic [38:0] pack_data,
   input  logic        frm_done,
   input  logic [26:0] frm_wsum,
@@ -339,6 +342,11 @@
   assign next_word = emit & (sel_lane == 2'd2) & ~sel_last;
   assign weight    = signed'(word[13*sel_lane +: 13]);
 
+  logic fetch_next;
+
+  assign fetch_next = (start & (last_block[start_buf] > 14'd2))
+                    | (next_word & (last_block[sel_buf] - sel_block > 14'd3));
+
   clock_gate u_sel_gate (
     .clk         (clk),
     .enable      (start | emit | reset),
@@ -365,8 +373,7 @@
         sel_active <= 1'b1;
       else if (emit && sel_last)
         sel_active <= 1'b0;
-      fetch <= (start & (last_block[start_buf] > 14'd2))
-             | (next_word & (last_block[sel_buf] - sel_block > 14'd3));
+      fetch <= fetch_next;
     end
   end
 
@@ -397,18 +404,34 @@
   logic [1:0]  read_macro;
   logic        read_clk;
 
+  // Selects of the next cycle, for the macros' clock gates
+  logic       next_sel_buf;
+  logic       next_fetch_half;
+  logic [3:0] wm_ce_next;
+
+  assign next_sel_buf    = start ? start_buf : sel_buf;
+  assign next_fetch_half = start ? 1'b0
+                         : (emit & (sel_lane == 2'd2)) ? fetch_addr[11] ^ (&fetch_addr[10:0])
+                         : fetch_addr[11];
+
   for (genvar i = 0; i < 4; i++) begin : g_wm
     logic        wm_ce;
     logic [10:0] wm_addr;
 
+    assign wm_ce_next[i] = (wm_next_valid & ({wm_next_buf, wm_next_half} == 2'(i)))
+                         | (fetch_next & ({next_sel_buf, next_fetch_half} == 2'(i)))
+                         | reset;
+
     assign wm_write_hit[i] = wm_wr_valid & ({wm_wr_buf, wm_wr_addr[11]} == 2'(i));
     assign wm_read_hit[i]  = fetch & ({sel_buf, fetch_addr[11]} == 2'(i));
     assign wm_ce           = wm_write_hit[i] | wm_read_hit[i];
     assign wm_addr         = wm_write_hit[i] ? wm_wr_addr[10:0] : fetch_addr[10:0];
 
     sram_2048x39 u_wm (
-      .clk   (clk),
-      .ce    (wm_ce),
+      .clk     (clk),
+      .scan_en (scan_en),
+      .ce_next (wm_ce_next[i]),
+      .ce      (wm_ce),
       .we    (wm_write_hit[i]),
       .addr  (wm_addr),
       .wdata (wm_wr_data),
--- a/rtl/sram_2048x39.sv
+++ b/rtl/sram_2048x39.sv
@@ -1,6 +1,8 @@
-// 39-bit single-port SRAM, 2048x39
+// 39-bit single-port SRAM, 2048x39, clock gated while not selected
 module sram_2048x39 (
   input  logic         clk,
+  input  logic         scan_en,
+  input  logic         ce_next,
   input  logic         ce,
   input  logic         we,
   input  logic [10:0]  addr,
@@ -8,8 +10,23 @@
   output logic [38:0] rdata
 );
 
+  // Gate enable, loaded a cycle ahead of the chip enable that it covers
+  logic gate_open;
+  logic macro_clk;
+
+  always_ff @(posedge clk) begin
+    gate_open <= ce_next;
+  end
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_open),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
+
   fakeram7_2048x39 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,4 +34,9 @@
     .rd_out  (rdata)
   );
 
+  // A closed gate would drop the access, and hold old read data where a
+  // clocked macro gives unknown data
+  a_gate_open : assert property (@(posedge clk) (ce === 1'b1) |-> (gate_open === 1'b1 || scan_en === 1'b1))
+    else $error("%m: chip enable high at a clock edge with the clock gate closed");
+
 endmodule
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -1,6 +1,8 @@
-// 128-bit single-port SRAM, 256x128
+// 128-bit single-port SRAM, 256x128, clock gated while not selected
 module sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
+  input  logic         ce_next,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]  addr,
@@ -8,8 +10,23 @@
   output logic [127:0] rdata
 );
 
+  // Gate enable, loaded a cycle ahead of the chip enable that it covers
+  logic gate_open;
+  logic macro_clk;
+
+  always_ff @(posedge clk) begin
+    gate_open <= ce_next;
+  end
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_open),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,4 +34,9 @@
     .rd_out  (rdata)
   );
 
+  // A closed gate would drop the access, and hold old read data where a
+  // clocked macro gives unknown data
+  a_gate_open : assert property (@(posedge clk) (ce === 1'b1) |-> (gate_open === 1'b1 || scan_en === 1'b1))
+    else $error("%m: chip enable high at a clock edge with the clock gate closed");
+
 endmodule
--- a/rtl/sram_64x28.sv
+++ b/rtl/sram_64x28.sv
@@ -1,6 +1,8 @@
-// 28-bit single-port SRAM, 64x28
+// 28-bit single-port SRAM, 64x28, clock gated while not selected
 module sram_64x28 (
   input  logic         clk,
+  input  logic         scan_en,
+  input  logic         ce_next,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]  addr,
@@ -8,8 +10,23 @@
   output logic [27:0] rdata
 );
 
+  // Gate enable, loaded a cycle ahead of the chip enable that it covers
+  logic gate_open;
+  logic macro_clk;
+
+  always_ff @(posedge clk) begin
+    gate_open <= ce_next;
+  end
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_open),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
+
   fakeram7_64x28 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,4 +34,9 @@
     .rd_out  (rdata)
   );
 
+  // A closed gate would drop the access, and hold old read data where a
+  // clocked macro gives unknown data
+  a_gate_open : assert property (@(posedge clk) (ce === 1'b1) |-> (gate_open === 1'b1 || scan_en === 1'b1))
+    else $error("%m: chip enable high at a clock edge with the clock gate closed");
+
 endmodule
--- a/rtl/window_unit.sv
+++ b/rtl/window_unit.sv
@@ -13,7 +13,9 @@
   output logic        sc_valid,
   output logic        sc_window,
   output logic [11:0] sc_score,
-  output grp_tag_t    sc_tag
+  output grp_tag_t    sc_tag,
+  output logic        sc_next_valid,
+  output grp_tag_t    sc_next_tag
 );
 
   // Mantissa table, T[m] = floor(256 * log2(1 + m / 256)).
@@ -633,6 +635,9 @@
   // Output register toward the block stage
   logic output_clk;
 
+  assign sc_next_valid = stage8_valid & ~reset;
+  assign sc_next_tag   = stage8_tag;
+
   clock_gate u_output_gate (
     .clk         (clk),
     .enable      (stage8_valid | reset),
