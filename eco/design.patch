--- a/design.json
+++ b/design.json
@@ -7,7 +7,7 @@
     "rtl/scd_sram_sp64x64.sv",
     "rtl/scd_sram_tp512x32.sv",
     "rtl/scd_compound_add.sv",
-    "rtl/scd_ingest.sv",
+    "build/eco1/src/rtl/scd_ingest.sv",
     "rtl/scd_block_buffer.sv",
     "rtl/scd_pair_sequencer.sv",
     "rtl/scd_operand_steer.sv",
@@ -54,8 +54,8 @@
   "bench": {
     "top": "zabrze_scd_tb",
     "files": [
-      "model/scd_model_pkg.sv",
-      "tb/zabrze_scd_tb.sv"
+      "build/eco1/src/model/scd_model_pkg.sv",
+      "build/eco1/src/tb/zabrze_scd_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -70,12 +70,13 @@
       "+test=fabric_reset",
       "+test=both_resets",
       "+test=ahb",
-      "+test=pending_start"
+      "+test=pending_start",
+      "+test=dropped_saturation"
     ]
   },
   "spec": "doc/specification.rst",
   "model": [
-    "model/scd_model_pkg.sv"
+    "build/eco1/src/model/scd_model_pkg.sv"
   ],
   "macros": [
     "RM_IHPSG13_1P_64x64_c2_bm_bist",
