--- a/rtl/aqe.sv
+++ b/rtl/aqe.sv
@@ -114,6 +114,7 @@
   logic        cfg_valid;
   logic [15:0] frame_count;
   logic [15:0] err_count;
+  logic        cfg_fetch;
 
   cfg_sync u_cfg_sync (
     .clk             (clk),
@@ -129,6 +130,7 @@
     .status_word     (status_word),
     .cfg_shadow      (cfg_shadow),
     .cfg_valid       (cfg_valid),
+    .cfg_fetch       (cfg_fetch),
     .frame_count     (frame_count),
     .err_count       (err_count)
   );
@@ -162,6 +164,7 @@
     .cfg_valid      (cfg_valid),
     .qp_block_done  (qp_block_done),
     .qp_frame_done  (qp_frame_done),
+    .err_restart    (cfg_fetch),
     .grp_valid      (grp_valid),
     .grp_src        (grp_src),
     .grp_flt        (grp_flt),
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -15,6 +15,7 @@
   output logic [31:0] status_word,
   output cfg_t        cfg_shadow,
   output logic        cfg_valid,
+  output logic        cfg_fetch,
   input  logic [15:0] frame_count,
   input  logic [15:0] err_count
 );
@@ -76,6 +77,7 @@
   );
 
   assign fetch = ~core_clear & (request_core ^ request_last);
+  assign cfg_fetch = fetch;
 
   always_ff @(posedge clk) begin
     if (core_clear) begin
--- a/rtl/pixel_in.sv
+++ b/rtl/pixel_in.sv
@@ -24,6 +24,7 @@
   input  logic         cfg_valid,
   input  logic         qp_block_done,
   input  logic         qp_frame_done,
+  input  logic         err_restart,
 
   output logic         grp_valid,
   output logic [159:0] grp_src,
@@ -292,12 +293,20 @@
     end
   end
 
-  // Error count
+  // Error count, held at full scale
+  logic [16:0] err_sum;
+
+  assign err_sum = {1'b0, err_count} + {16'd0, drop[0]} + {16'd0, drop[1]} + {16'd0, flag_error};
+
+  // A register set taken by the core restarts the count, and wins over
+  // errors in the same cycle, because writes to STATUS do nothing.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset | err_restart) begin
       err_count <= '0;
+    end else if (err_sum[16]) begin
+      err_count <= '1;
     end else begin
-      err_count <= err_count + {15'd0, drop[0]} + {15'd0, drop[1]} + {15'd0, flag_error};
+      err_count <= err_sum[15:0];
     end
   end
 
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -24,7 +24,7 @@
   localparam logic [7:0]  ADDR_STRENGTH = 8'h05;
   localparam logic [7:0]  ADDR_RECIP    = 8'h06;
   localparam logic [7:0]  ADDR_STATUS   = 8'h08;
-  localparam logic [31:0] ID_VALUE      = 32'h4151_4501;
+  localparam logic [31:0] ID_VALUE      = 32'h4151_4502;
 
   cfg_t staging;
   logic staging_clk;
