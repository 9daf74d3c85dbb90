diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "aic_top",
   "files": [
-    "rtl/aic_pkg.sv",
-    "rtl/aic_clock_gate.sv",
-    "rtl/aic_sync.sv",
-    "rtl/aic_reset_sync.sv",
-    "rtl/aic_sram_256x64.sv",
-    "rtl/aic_sram_256x128.sv",
-    "rtl/aic_tile_coef_rf.sv",
-    "rtl/aic_tile_lane.sv",
-    "rtl/aic_tile_field.sv",
-    "rtl/aic_tile_power.sv",
-    "rtl/aic_tile_chain.sv",
-    "rtl/aic_tile.sv",
-    "rtl/aic_input_stage.sv",
-    "rtl/aic_line_buffers.sv",
-    "rtl/aic_window.sv",
-    "rtl/aic_sequencer.sv",
-    "rtl/aic_set_loader.sv",
-    "rtl/aic_output_stage.sv",
-    "rtl/aic_reg_port.sv",
-    "rtl/aic_reg_core.sv",
-    "rtl/aic_top.sv"
+    "build/aic_top_eco1/src/rtl/aic_pkg.sv",
+    "build/aic_top_eco1/src/rtl/aic_clock_gate.sv",
+    "build/aic_top_eco1/src/rtl/aic_sync.sv",
+    "build/aic_top_eco1/src/rtl/aic_reset_sync.sv",
+    "build/aic_top_eco1/src/rtl/aic_sram_256x64.sv",
+    "build/aic_top_eco1/src/rtl/aic_sram_256x128.sv",
+    "build/aic_top_eco1/src/rtl/aic_tile_coef_rf.sv",
+    "build/aic_top_eco1/src/rtl/aic_tile_lane.sv",
+    "build/aic_top_eco1/src/rtl/aic_tile_field.sv",
+    "build/aic_top_eco1/src/rtl/aic_tile_power.sv",
+    "build/aic_top_eco1/src/rtl/aic_tile_chain.sv",
+    "build/aic_top_eco1/src/rtl/aic_tile.sv",
+    "build/aic_top_eco1/src/rtl/aic_input_stage.sv",
+    "build/aic_top_eco1/src/rtl/aic_line_buffers.sv",
+    "build/aic_top_eco1/src/rtl/aic_window.sv",
+    "build/aic_top_eco1/src/rtl/aic_sequencer.sv",
+    "build/aic_top_eco1/src/rtl/aic_set_loader.sv",
+    "build/aic_top_eco1/src/rtl/aic_output_stage.sv",
+    "build/aic_top_eco1/src/rtl/aic_reg_port.sv",
+    "build/aic_top_eco1/src/rtl/aic_reg_core.sv",
+    "build/aic_top_eco1/src/rtl/aic_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -51,13 +51,13 @@
   "bench": {
     "top": "aic_top_tb",
     "files": [
-      "tb/aic_top_tb.sv"
+      "build/aic_top_eco1/src/tb/aic_top_tb.sv"
     ],
     "inc": [],
     "data": [
       "tests/cases"
     ],
-    "seconds": 33,
+    "seconds": 36,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload +seed=1 +phase_ps=0",
@@ -65,16 +65,17 @@
       "+test=arith +seed=3 +phase_ps=3500",
       "+test=sets +seed=4 +phase_ps=2100",
       "+test=flow +seed=5 +phase_ps=300",
-      "+test=registers +seed=6 +phase_ps=1700",
+      "+test=registers +case=registers_eco1 +seed=6 +phase_ps=1700",
       "+test=core_reset +seed=7 +phase_ps=2500",
       "+test=port_reset +seed=8 +phase_ps=900",
       "+test=both_resets +seed=9 +phase_ps=3100",
       "+test=credit +seed=10 +phase_ps=1300",
-      "+test=last_slot +seed=11 +phase_ps=2300"
+      "+test=last_slot +seed=11 +phase_ps=2300",
+      "+test=saturated +seed=12 +phase_ps=1900"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/aic_model.py",
+  "model": "build/aic_top_eco1/src/model/aic_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeram_256x128",
@@ -82,7 +83,7 @@
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/aic_top.cfg.tcl",
+    "config": "flow/aic_top_eco1.cfg.tcl",
     "sdc": [
       "constraints/aic_top.func.sdc"
     ]
