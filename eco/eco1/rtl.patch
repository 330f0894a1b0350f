--- a/rtl/readout.sv
+++ b/rtl/readout.sv
@@ -483,12 +483,25 @@
   // Offset steps, before the clamp
   logic               off_valid;
   logic               off_clk;
+  logic signed [27:0] difference;
+  logic signed [14:0] floor_steps;
+  logic               low_equal;
+  logic               negative_tie;
   logic signed [14:0] steps;
   logic signed [14:0] off_steps;
   logic        [10:0] off_number;
   logic               off_last;
 
-  assign steps = 15'((28'(sw_product) - 28'(mean_term[sw_buf])) >>> 13);
+  assign difference  = 28'(sw_product) - 28'(mean_term[sw_buf]);
+  assign floor_steps = difference[27:13];
+
+  // Take a negative tie one step further down, so that ties round away
+  // from zero. The low bits of the difference are clear exactly when the
+  // operands' low bits are equal, which is known ahead of the sum, and a
+  // tie is negative unless the steps above it are positive.
+  assign low_equal    = sw_product[12:0] == mean_term[sw_buf][12:0];
+  assign negative_tie = low_equal & (floor_steps[14] | (floor_steps == 15'sd0));
+  assign steps        = floor_steps - 15'(negative_tie);
 
   clock_gate u_off_gate (
     .clk         (clk),
