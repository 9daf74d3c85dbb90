diff --git a/tb/aic_top_tb.sv b/tb/aic_top_tb.sv
--- a/tb/aic_top_tb.sv
+++ b/tb/aic_top_tb.sv
@@ -34,6 +34,9 @@ module aic_top_tb;
   localparam int SP_ROOM_RESET = 10;
   localparam int SP_ROOM_START = 11;
   localparam int SP_LAST_SLOT = 12;
+  localparam int SP_SATURATED_POLL = 13;
+  localparam int SP_WAIT_VALUES = 14;
+  localparam int SP_PORT_RESET = 15;
 
   // Flow modes
   localparam int IMG_HIGH = 0;
@@ -49,7 +52,9 @@ module aic_top_tb;
 
   // Registers
   localparam logic [11:0] CONTROL = 12'h000;
+  localparam logic [11:0] STATUS = 12'h001;
   localparam logic [11:0] WIDTH = 12'h004;
+  localparam logic [11:0] SATURATED = 12'h008;
 
   // Minimum reset lengths
   localparam longint CORE_RESET_CLK = 32;
@@ -139,7 +144,8 @@ module aic_top_tb;
   logic [111:0] script_mem [SCRIPT_DEPTH];
   logic [31:0] swath_mem [SWATH_DEPTH];
   logic [31:0] beat_mem [BEAT_DEPTH];
-  logic [15:0] expect_mem [EXPECT_DEPTH];
+  // Bit 16 of an expected value marks one that the output stage saturates
+  logic [16:0] expect_mem [EXPECT_DEPTH];
   int start_swath [SCRIPT_DEPTH];
   int swath_count;
 
@@ -227,6 +233,14 @@ module aic_top_tb;
   longint start_ack_cycle = 0;
   bit img_held = 1'b0;
 
+  // Saturated values of the swath taken so far, and when the last request was made
+  int saturated_taken = 0;
+  int saturated_at_request = 0;
+  bit saturated_cleared = 1'b1;
+  logic [31:0] saturated_last = '0;
+  int saturated_reads = 0;
+  int case_saturated = 0;
+
   bit core_margin = 1'b0;
   bit core_quiet = 1'b0;
   bit port_margin = 1'b0;
@@ -299,7 +313,7 @@ module aic_top_tb;
   // Intensity stream sink and checks
   always @(posedge clk) begin
     longint gap;
-    logic [15:0] expected;
+    logic [16:0] expected;
     if (checks_on && !core_margin) begin
       if (img_valid && core_quiet) begin
         fail("img_valid high after a core reset and before a START");
@@ -314,10 +328,11 @@ module aic_top_tb;
         end else begin
           if (img_held) check_latency();
           expected = expect_mem[out_base + out_index];
-          if (img_data !== expected) begin
+          if (img_data !== expected[15:0]) begin
             fail($sformatf("swath %0d value %0d (x %0d, y %0d): got %04h, expected %04h", out_swath, out_index,
-                           out_index % (out_width - 7), out_index / (out_width - 7), img_data, expected));
+                           out_index % (out_width - 7), out_index / (out_width - 7), img_data, expected[15:0]));
           end
+          if (expected[16]) saturated_taken++;
           if (out_index == 0) begin
             first_cycle = clk_cycle;
             take_gap = 0;
@@ -411,6 +426,7 @@ module aic_top_tb;
     port_quiet = 1'b0;
     request_clk = clk_cycle;
     request_reg = reg_cycle;
+    saturated_at_request = saturated_taken;
     limit = reg_cycle + REG_TIMEOUT;
     forever begin
       @(reg_edge);
@@ -447,6 +463,9 @@ module aic_top_tb;
     pix_closed = 1'b0;
     out_armed = 1'b0;
     hold_pending = 1'b0;
+    saturated_taken = 0;
+    saturated_cleared = 1'b1;
+    saturated_last = '0;
   endtask
 
   task automatic quiet_after(input bit core);
@@ -542,6 +561,9 @@ module aic_top_tb;
     out_base = swath_expect_base[index];
     out_count = (swath_width[index] - 7) * (swath_height[index] - 7);
     out_index = 0;
+    saturated_taken = 0;
+    saturated_cleared = 1'b0;
+    saturated_last = '0;
     full_flow = img_mode == IMG_HIGH && pix_mode == PIX_HIGH;
     img_held = img_mode == IMG_HIGH;
     start_ack_cycle = clk_cycle;
@@ -603,6 +625,36 @@ module aic_top_tb;
     end
   endtask
 
+  // Count the saturated values among the first values of the swath
+  function automatic int saturated_flags(input int values);
+    int count;
+    count = 0;
+    for (int i = 0; i < values && i < out_count; i++) count += int'(expect_mem[out_base + i][16]);
+    return count;
+  endfunction
+
+  // Check a read of SATURATED against the values taken
+  // The count changes in the cycle after a value enters the output FIFO,
+  // before the value can be taken, and the FIFO and output register hold at
+  // most CAPACITY values. A read therefore lies between the saturated values
+  // taken before its request and those among the values taken at its
+  // acknowledge and the CAPACITY after them.
+  function automatic void check_saturated(input logic [31:0] value);
+    int low;
+    int high;
+    low = saturated_cleared ? 0 : saturated_at_request;
+    high = saturated_cleared ? 0 : saturated_flags(out_index + CAPACITY);
+    saturated_reads++;
+    if (value < 32'(low) || value > 32'(high)) begin
+      fail($sformatf("%s: SATURATED read %0d with %0d of %0d values taken, expected %0d to %0d",
+                     saturated_cleared ? "after a core reset" : $sformatf("swath %0d", out_swath), value,
+                     out_index, out_count, low, high));
+    end else if (value < saturated_last) begin
+      fail($sformatf("swath %0d: SATURATED fell from %0d to %0d", out_swath, saturated_last, value));
+    end
+    saturated_last = value;
+  endfunction
+
   // Internal probes
   // Compile them only with AIC_PROBES, for runs on the RTL. The sign-off bench
   // must stay at the ports, and a netlist has none of these names.
@@ -1010,6 +1062,33 @@ module aic_top_tb;
     end
   end
 
+  // Watch SATURATED while RUNNING is low
+  // Sample both at the falling edge of clk, where they are settled. A START
+  // clears the count in the cycle that RUNNING rises, and a core reset clears
+  // it with the reset asserted, so neither is seen as a change here.
+  logic [25:0] saturated_held = '0;
+  logic running_held = 1'b1;
+  logic core_released = 1'b0;
+  longint saturated_idle_cycles = 0;
+
+  always @(negedge clk) begin
+    logic running;
+    logic released;
+    running = dut.u_reg_core.running;
+    released = dut.u_reg_core.rst_n === 1'b1;
+    if (checks_on && released && core_released && running === 1'b0 && running_held === 1'b0) begin
+      if (dut.u_reg_core.saturated_count !== saturated_held) begin
+        fail($sformatf("SATURATED count changed from %0d to %0d while RUNNING was low, in cycle %0d", saturated_held,
+                       dut.u_reg_core.saturated_count, clk_cycle));
+      end else if (saturated_held != '0) begin
+        saturated_idle_cycles++;
+      end
+    end
+    saturated_held = dut.u_reg_core.saturated_count;
+    running_held = running;
+    core_released = released;
+  end
+
   // Require each event in the cycle after its change of room
   function automatic void probe_summary();
     string names [3] = '{"core reset after room rose", "core reset after room fell", "START after room rose"};
@@ -1053,6 +1132,14 @@ module aic_top_tb;
                          late_stop_hits, late_copy_resets, LATE_STOP_ENTRY, LATE_STOP_TILE));
     end
 
+    // Require the count watched while idle, where the run saturates values
+    if (case_saturated > 0 && saturated_idle_cycles == 0) begin
+      fail("SATURATED: no cycle with RUNNING low and a count above 0");
+    end else begin
+      progress($sformatf("SATURATED: held over %0d cycles with RUNNING low and a count above 0",
+                         saturated_idle_cycles));
+    end
+
     // Require the tiles seen in reset
     if (tile_reset_cycles == 0) begin
       fail("tile reset: no cycle with every tile in reset");
@@ -1453,6 +1540,89 @@ module aic_top_tb;
                        offset, burst, probe_last_slot(drop_cycle, release_cycle)));
   endtask
 
+  // Wait until the swath has given this many values
+  task automatic wait_values(input int count);
+    longint limit;
+    limit = clk_cycle + 4 * STALL_LIMIT;
+    while (out_armed && out_index < count && clk_cycle < limit) @(posedge clk);
+    if (!out_armed || out_index < count) begin
+      fail($sformatf("swath %0d: %0d of %0d values taken while waiting for %0d", out_swath, out_index, out_count,
+                     count));
+      finish_bench();
+    end
+    progress($sformatf("swath %0d: %0d values taken", out_swath, out_index));
+  endtask
+
+  // Pulse reg_rst_n alone between two requests
+  task automatic port_reset_alone();
+    @(reg_edge);
+    #(0.1 + ($urandom % 3800) / 1000.0);
+    progress("register-port reset alone");
+    reset_pulse(1'b0, 1'b1);
+    raise_mode = RAISE_NOW;
+  endtask
+
+  // Read SATURATED between STATUS reads until RUNNING falls, then once more
+  // The read in the request right after the first STATUS with RUNNING low must
+  // give the swath's final count, and so must every later read while RUNNING
+  // stays low.
+  task automatic saturated_poll(input int repeats, input int model_count, input bit middle_needed);
+    logic [31:0] status;
+    logic [31:0] value;
+    int final_count;
+    int reads;
+    int middle;
+    longint limit;
+    final_count = saturated_flags(out_count);
+    if (final_count != model_count) begin
+      fail($sformatf("swath %0d: %0d values marked as saturated, but the script counts %0d", out_swath, final_count,
+                     model_count));
+    end
+    reads = 0;
+    middle = 0;
+    limit = clk_cycle + STALL_LIMIT + longint'(out_count) * 8 * SLOT;
+    forever begin
+      reg_read(STATUS, status);
+      if (!status[0]) break;
+      reg_read(SATURATED, value);
+      check_saturated(value);
+      reads++;
+      if (value > 0 && value < 32'(final_count)) middle++;
+      if (clk_cycle > limit) begin
+        fail($sformatf("swath %0d: RUNNING still high after %0d reads of SATURATED", out_swath, reads));
+        finish_bench();
+      end
+    end
+
+    // Read right after the STATUS that shows RUNNING low
+    reg_read(SATURATED, value);
+    if (!out_armed || out_index != out_count) begin
+      fail($sformatf("swath %0d: RUNNING read low with %0d of %0d values taken", out_swath, out_index, out_count));
+    end
+    if (value != 32'(final_count)) begin
+      fail($sformatf("swath %0d: SATURATED read %0d right after RUNNING fell, expected the final count %0d", out_swath,
+                     value, final_count));
+    end
+    check_saturated(value);
+
+    // Read again while RUNNING stays low
+    for (int i = 0; i < repeats; i++) begin
+      repeat ($urandom_range(400, 16)) @(posedge clk);
+      reg_read(SATURATED, value);
+      if (value != 32'(final_count)) begin
+        fail($sformatf("swath %0d: SATURATED changed from %0d to %0d while RUNNING was low", out_swath, final_count,
+                       value));
+      end
+      check_saturated(value);
+    end
+    if (middle_needed && middle == 0) begin
+      fail($sformatf("swath %0d: no read of SATURATED during the swath fell between 0 and %0d", out_swath,
+                     final_count));
+    end
+    progress($sformatf("swath %0d: SATURATED %0d right after RUNNING fell, %0d reads during the swath (%0d between 0 and the final count), %0d later reads unchanged",
+                       out_swath, value, reads, middle, repeats));
+  endtask
+
   // Script interpreter
   task automatic run_script();
     logic [111:0] entry;
@@ -1478,6 +1648,7 @@ module aic_top_tb;
           if ((value & mask) != expected) begin
             fail($sformatf("read of %03h returned %08h, expected %08h under mask %08h", address, value, expected, mask));
           end
+          if (address == SATURATED) check_saturated(value);
         end
         OP_START: begin
           if (mask[0]) begin
@@ -1517,6 +1688,9 @@ module aic_top_tb;
             SP_ROOM_RESET: room_reset(int'(data), int'(expected), mask[0]);
             SP_ROOM_START: room_start(int'(data), int'(expected), int'(mask), pc);
             SP_LAST_SLOT: last_slot(int'(data), expected[0]);
+            SP_SATURATED_POLL: saturated_poll(int'(data), int'(expected), mask[0]);
+            SP_WAIT_VALUES: wait_values(int'(data));
+            SP_PORT_RESET: port_reset_alone();
             default: fail($sformatf("unknown special sequence %0d", address));
           endcase
         end
@@ -1556,6 +1730,9 @@ module aic_top_tb;
         fail($sformatf("swath %0d of case %s exceeds the vector memories", i, case_name));
         finish_bench();
       end
+      for (int v = 0; v < (swath_width[i] - 7) * (swath_height[i] - 7); v++) begin
+        case_saturated += int'(expect_mem[swath_expect_base[i] + v][16]);
+      end
     end
     for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
       start_swath[pc] = -1;
@@ -1591,7 +1768,7 @@ module aic_top_tb;
                        period_ns, reg_period_ns, phase_ps));
     load_vectors();
 `ifdef AIC_PROBES
-    progress("internal probes on: FIFO fill, slot spacing, room and clock-gate enables");
+    progress("internal probes on: FIFO fill, slot spacing, room, clock-gate enables and SATURATED");
 `else
     progress("internal probes off: ports only");
 `endif
@@ -1617,6 +1794,7 @@ module aic_top_tb;
     if (out_armed || pix_armed) begin
       fail($sformatf("swath %0d still running at the end of the script", out_swath));
     end
+    if (saturated_reads > 0) progress($sformatf("SATURATED: %0d reads checked", saturated_reads));
     probe_summary();
     if (test_name == "workload") begin
       $display("FIGURE cycles_per_pixel %0.3f", last_cycles_per_pixel);
