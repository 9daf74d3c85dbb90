diff --git a/rtl/aic_output_stage.sv b/rtl/aic_output_stage.sv
--- a/rtl/aic_output_stage.sv
+++ b/rtl/aic_output_stage.sv
@@ -15,6 +15,7 @@ module aic_output_stage (
   input  logic        last_issued,
   output logic        room,
   output logic        swath_end,
+  output logic        saturated,
 
   // Intensity stream
   output logic        img_valid,
@@ -104,6 +105,15 @@ module aic_output_stage (
   assign saturate = upper_2 || (round_up && &kept_2);
   assign rounded = saturate ? 16'hFFFF : kept_2 + 16'(round_up);
 
+  // Strobe each clamped value in the cycle after its FIFO write
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= valid_2 && saturate;
+    end
+  end
+
   // FIFO
   for (genvar e = 0; e < DEPTH; e++) begin : g_entry
     aic_clock_gate u_gate (
diff --git a/rtl/aic_reg_core.sv b/rtl/aic_reg_core.sv
--- a/rtl/aic_reg_core.sv
+++ b/rtl/aic_reg_core.sv
@@ -19,6 +19,7 @@ module aic_reg_core (
   output logic               running,
   input  logic               loading,
   input  logic               swath_end,
+  input  logic               saturated,
   output logic [10:0]        width,
   output logic [15:0]        height,
   output logic [5:0]         shift,
@@ -50,6 +51,7 @@ module aic_reg_core (
   localparam logic [11:0] HEIGHT = 12'h005;
   localparam logic [11:0] SHIFT = 12'h006;
   localparam logic [11:0] KERNEL_SET = 12'h007;
+  localparam logic [11:0] SATURATED = 12'h008;
 
   state_t       state;
   logic         request_sync;
@@ -89,6 +91,9 @@ module aic_reg_core (
   logic         read_load;
   logic         read_clk;
   logic [2:0]   staging_clk;
+  logic         saturated_clk;
+  logic [25:0]  saturated_count;
+  logic [31:0]  saturated_value;
   logic [95:0]  staging;
 
   // Synchronize the request level
@@ -123,7 +128,7 @@ module aic_reg_core (
   assign register_access = state == ACCESS && !is_bank;
   assign register_write = register_access && request_write;
   assign register_read = register_access && !request_write;
-  assign mapped = is_bank || (request_addr <= KERNEL_SET && request_addr != 12'h003);
+  assign mapped = is_bank || (request_addr <= SATURATED && request_addr != 12'h003);
 
   // Check written values on all 32 bits
   assign width_legal = request_wdata[31:11] == '0 && !request_wdata[0] && request_wdata[10:0] >= 11'd16 && request_wdata[10:0] <= 11'd1024;
@@ -240,6 +245,26 @@ module aic_reg_core (
     end
   end
 
+  // Count clamped values
+  // The count clears on the registered start strobe, a cycle after the START
+  // is accepted, since start_accept arrives too late for the gate's enable.
+  // No value is written and no read completes in that cycle. A swath holds
+  // fewer than 2^26 values, so the count never wraps.
+  aic_clock_gate u_saturated_gate (
+    .clk(clk),
+    .enable(saturated || start || !rst_n),
+    .scan_en(scan_en),
+    .gated_clk(saturated_clk)
+  );
+
+  always_ff @(posedge saturated_clk) begin
+    if (!rst_n || start) begin
+      saturated_count <= '0;
+    end else begin
+      saturated_count <= saturated_count + 26'd1;
+    end
+  end
+
   // Request sequence
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -334,8 +359,12 @@ module aic_reg_core (
     .gated_clk(read_clk)
   );
 
+  // Add the count after the bank select, where the layout's change adds it
+  // A bank access never has the address 0x008, so the count is 0 there.
+  assign saturated_value = request_addr == SATURATED ? {6'd0, saturated_count} : '0;
+
   always_ff @(posedge read_clk) begin
-    read_hold <= state == BANK_WAIT ? bank_value[32*part +: 32] : register_value;
+    read_hold <= (state == BANK_WAIT ? bank_value[32*part +: 32] : register_value) | saturated_value;
   end
 
 endmodule
diff --git a/rtl/aic_top.sv b/rtl/aic_top.sv
--- a/rtl/aic_top.sv
+++ b/rtl/aic_top.sv
@@ -45,6 +45,7 @@ module aic_top (
   logic        running;
   logic        loading;
   logic        swath_end;
+  logic        saturated;
   logic [10:0] width;
   logic [15:0] height;
   logic [5:0]  shift;
@@ -174,6 +175,7 @@ module aic_top (
     .running(running),
     .loading(loading),
     .swath_end(swath_end),
+    .saturated(saturated),
     .width(width),
     .height(height),
     .shift(shift),
@@ -386,6 +388,7 @@ module aic_top (
     .last_issued(last_issued),
     .room(room),
     .swath_end(swath_end),
+    .saturated(saturated),
     .img_valid(img_valid),
     .img_ready(img_ready),
     .img_data(img_data)
