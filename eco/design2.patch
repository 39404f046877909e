diff --git a/design.json b/design.json
index 6797c18..03880f9 100644
--- a/design.json
+++ b/design.json
@@ -7,7 +7,7 @@
     "rtl/scd_sram_sp64x64.sv",
     "rtl/scd_sram_tp512x32.sv",
     "rtl/scd_compound_add.sv",
-    "build/eco1/src/rtl/scd_ingest.sv",
+    "build/eco2/src/rtl/scd_ingest.sv",
     "rtl/scd_block_buffer.sv",
     "rtl/scd_pair_sequencer.sv",
     "rtl/scd_operand_steer.sv",
@@ -23,7 +23,7 @@
     "rtl/scd_profile_order.sv",
     "rtl/scd_profile_add.sv",
     "rtl/scd_profile.sv",
-    "rtl/scd_ahb_slave.sv",
+    "build/eco2/src/rtl/scd_ahb_slave.sv",
     "rtl/zabrze_scd.sv"
   ],
   "inc": [],
@@ -54,8 +54,8 @@
   "bench": {
     "top": "zabrze_scd_tb",
     "files": [
-      "build/eco1/src/model/scd_model_pkg.sv",
-      "build/eco1/src/tb/zabrze_scd_tb.sv"
+      "build/eco2/src/model/scd_model_pkg.sv",
+      "build/eco2/src/tb/zabrze_scd_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -71,12 +71,13 @@
       "+test=both_resets",
       "+test=ahb",
       "+test=pending_start",
-      "+test=dropped_saturation"
+      "+test=dropped_saturation",
+      "+test=reset_handshake"
     ]
   },
   "spec": "doc/specification.rst",
   "model": [
-    "build/eco1/src/model/scd_model_pkg.sv"
+    "build/eco2/src/model/scd_model_pkg.sv"
   ],
   "macros": [
     "RM_IHPSG13_1P_64x64_c2_bm_bist",
