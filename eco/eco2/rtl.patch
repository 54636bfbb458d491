diff --git a/rtl/fwc_axil_regs.sv b/rtl/fwc_axil_regs.sv
index 7f73ef4..d99265a 100644
--- a/rtl/fwc_axil_regs.sv
+++ b/rtl/fwc_axil_regs.sv
@@ -64,7 +64,7 @@ module fwc_axil_regs (
   localparam logic [9:0] ADDR_MAX_FIT_CYCLES   = 10'h013;
   localparam logic [9:0] ADDR_MAX_SHOT_CYCLES  = 10'h014;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4657_4302;
+  localparam logic [31:0] BLOCK_ID = 32'h4657_4303;
   localparam logic [1:0]  OKAY     = 2'd0;
   localparam logic [1:0]  SLVERR   = 2'd2;
 
diff --git a/rtl/fwc_noise.sv b/rtl/fwc_noise.sv
index 32acce9..8f5dbeb 100644
--- a/rtl/fwc_noise.sv
+++ b/rtl/fwc_noise.sv
@@ -234,7 +234,7 @@ module fwc_noise (
   end
 
   // MAD, PRODUCT AND THRESHOLD
-  // MAD = D / 128 and the threshold = mean + K * MAD / 16, both rounded half to even.
+  // MAD = D / 128 and the threshold = mean + K * max(MAD, 0x0010) / 16, both rounded half to even.
   logic        mad_round;
   logic        mad_clk;
   logic        product_clk;
@@ -243,6 +243,7 @@ module fwc_noise (
   logic [16:0] partial;
   logic        threshold_round;
   logic [20:0] threshold_sum;
+  logic [15:0] mad_floored;
 
   assign mad_round = deviation_sum[6] & ((|deviation_sum[5:0]) | deviation_sum[7]);
 
@@ -261,8 +262,12 @@ module fwc_noise (
     end
   end
 
+  // The floor acts on the multiplier's operand only, because the header carries the
+  // measured MAD.
+  assign mad_floored = (noise_mad[15:4] == 12'd0) ? 16'h0010 : noise_mad;
+
   // Shift-and-add, least significant bit of K first
-  assign partial = {1'b0, product[23:8]} + (multiplier[0] ? {1'b0, noise_mad} : 17'd0);
+  assign partial = {1'b0, product[23:8]} + (multiplier[0] ? {1'b0, mad_floored} : 17'd0);
 
   fwc_clock_gate u_product_gate (
     .clk       (clk),
