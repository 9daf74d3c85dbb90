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
@@ -51,7 +51,7 @@
   "bench": {
     "top": "aic_top_tb",
     "files": [
-      "tb/aic_top_tb.sv"
+      "build/aic_top_eco1/src/tb/aic_top_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -74,7 +74,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/aic_model.py",
+  "model": "build/aic_top_eco1/src/model/aic_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeram_256x128",
@@ -82,7 +82,7 @@
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/aic_top.cfg.tcl",
+    "config": "flow/aic_top_eco1.cfg.tcl",
     "sdc": [
       "constraints/aic_top.func.sdc"
     ]
