diff --git a/rtl/fwc_axil_regs.sv b/rtl/fwc_axil_regs.sv
index 00f1f64..7f73ef4 100644
--- a/rtl/fwc_axil_regs.sv
+++ b/rtl/fwc_axil_regs.sv
@@ -34,7 +34,7 @@ module fwc_axil_regs (
   output logic        clear_level,        // high for one cfg_clk cycle per COMMAND.CLEAR
 
   // STATUS AND COUNTERS
-  input  logic [4:0]  status,
+  input  logic [5:0]  status,
   input  logic [31:0] shot_starts,
   input  logic [31:0] shots_dropped,
   input  logic [31:0] windows_fitted,
@@ -64,7 +64,7 @@ module fwc_axil_regs (
   localparam logic [9:0] ADDR_MAX_FIT_CYCLES   = 10'h013;
   localparam logic [9:0] ADDR_MAX_SHOT_CYCLES  = 10'h014;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4657_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h4657_4302;
   localparam logic [1:0]  OKAY     = 2'd0;
   localparam logic [1:0]  SLVERR   = 2'd2;
 
@@ -274,7 +274,7 @@ module fwc_axil_regs (
       ADDR_SIGMA_MAX:        read_value = {16'd0, cfg_sigma_max};
       ADDR_DAMPING:          read_value = {28'd0, cfg_damping};
       ADDR_COMMAND:          read_value = 32'd0;
-      ADDR_STATUS:           read_value = {27'd0, status};
+      ADDR_STATUS:           read_value = {26'd0, status};
       ADDR_SHOT_STARTS:      read_value = shot_starts;
       ADDR_SHOTS_DROPPED:    read_value = shots_dropped;
       ADDR_WINDOWS_FITTED:   read_value = windows_fitted;
diff --git a/rtl/fwc_packer.sv b/rtl/fwc_packer.sv
index 40a7665..a76ed4e 100644
--- a/rtl/fwc_packer.sv
+++ b/rtl/fwc_packer.sv
@@ -67,6 +67,7 @@ module fwc_packer #(
 
   // STATUS AND COUNTERS
   output logic                       lanes_busy,
+  output logic                       saturation_seen,
   output logic [31:0]                windows_fitted,
   output logic [15:0]                last_shot_cycles,
   output logic [15:0]                last_fit_cycles,
@@ -419,10 +420,15 @@ module fwc_packer #(
   // Result words 10, 11 and 0 go out in that order.
   logic [8:0]  next_address;
   logic [63:0] next_data;
+  logic        window_saturated;   // peak at full scale
+  logic        next_saturated;     // word 10 with SATURATED set
+
+  assign window_saturated = (win_peak == 12'hFFF);
 
   always_comb begin
-    next_address = 9'd0;
-    next_data    = 64'd0;
+    next_address   = 9'd0;
+    next_data      = 64'd0;
+    next_saturated = 1'b0;
     for (int lane = 0; lane < FIT_LANES; lane++) begin
       if (grant_raw[lane]) begin
         next_address = {job_base[lane], 1'b1} + {5'd0, raw_word_index[lane]};
@@ -434,7 +440,8 @@ module fwc_packer #(
         2'd3: begin
           next_address = {result_base[result_lane], 1'b0} + 9'd10;
           next_data    = {result_amplitude[result_lane], result_position[result_lane],
-                          result_width[result_lane], win_peak_pos, 10'd0};
+                          result_width[result_lane], win_peak_pos, window_saturated, 9'd0};
+          next_saturated = window_saturated;
         end
         2'd2: begin
           next_address = {result_base[result_lane], 1'b1} + 9'd10;
@@ -448,6 +455,7 @@ module fwc_packer #(
       endcase
     end
     if (grant_header) begin
+      next_saturated = 1'b0;
       next_address = {header_base, header_second};
       if (header_second) begin
         next_data = {shot_mean, shot_mad, shot_threshold, last_shot_cycles};
@@ -485,6 +493,29 @@ module fwc_packer #(
     end
   end
 
+  // SATURATION SEEN
+  // The flag follows the write register, so it is set at the edge at which the FIFO takes
+  // word 10. Both registers run on the free clock with a hold mux, as spare flops do.
+  logic saturated_write;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_write <= 1'b0;
+    end else begin
+      saturated_write <= next_saturated;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturation_seen <= 1'b0;
+    end else if (clear_counters) begin
+      saturation_seen <= 1'b0;
+    end else if (saturated_write) begin
+      saturation_seen <= 1'b1;
+    end
+  end
+
   // FIT TIMING
   logic [15:0] fit_clock;
   logic [15:0] shot_fit_cycles;
diff --git a/rtl/kampala_fwc.sv b/rtl/kampala_fwc.sv
index 474d629..8672f26 100644
--- a/rtl/kampala_fwc.sv
+++ b/rtl/kampala_fwc.sv
@@ -85,7 +85,7 @@ module kampala_fwc #(
   logic [3:0]  cfg_damping;
   logic        clear_level;
   logic        clear_counters;
-  logic [4:0]  status;
+  logic [5:0]  status;
   logic [31:0] count_shot_starts;
   logic [31:0] count_shots_dropped;
   logic [31:0] windows_fitted;
@@ -97,9 +97,10 @@ module kampala_fwc #(
   logic [1:0]  bank_busy;
   logic        capture_busy;
   logic        lanes_busy;
+  logic        saturation_seen;
   logic        fifo_holds_data;
 
-  assign status = {fifo_holds_data, lanes_busy, capture_busy, bank_busy};
+  assign status = {saturation_seen, fifo_holds_data, lanes_busy, capture_busy, bank_busy};
 
   fwc_axil_regs u_axil_regs (
     .cfg_clk          (cfg_clk),
@@ -356,6 +357,7 @@ module kampala_fwc #(
     .commit_valid     (commit_valid),
     .commit_words     (commit_words),
     .lanes_busy       (lanes_busy),
+    .saturation_seen  (saturation_seen),
     .windows_fitted   (windows_fitted),
     .last_shot_cycles (last_shot_cycles),
     .last_fit_cycles  (last_fit_cycles),
