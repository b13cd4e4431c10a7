--- a/design.json
+++ b/design.json
@@ -9,6 +9,7 @@
     "rtl/acq_mbist.sv",
     "rtl/acq_mbist_port.sv",
     "rtl/acq_metric.sv",
+    "rtl/acq_metric_memory.sv",
     "rtl/acq_reset_sync.sv",
     "rtl/acq_ring.sv",
     "rtl/acq_ring_core.sv",
@@ -17,8 +18,8 @@
     "rtl/acq_sched.sv",
     "rtl/acq_sched_best.sv",
     "rtl/acq_sched_join.sv",
-    "rtl/acq_sram_256x32.sv",
-    "rtl/acq_sram_256x48.sv",
+    "rtl/acq_sram_1024x32.sv",
+    "rtl/acq_sram_1024x64.sv",
     "rtl/acq_sum.sv",
     "rtl/acq_sync.sv",
     "rtl/razorbill_acq.sv"
@@ -81,14 +82,14 @@
   "spec": "doc/spec.rst",
   "model": "model/acq_model.py",
   "macros": [
-    "RM_IHPSG13_1P_256x48_c2_bm_bist",
-    "RM_IHPSG13_1P_256x32_c2_bm_bist"
+    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
+    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
-    "config": "flow/config_v5.mk",
+    "config": "flow/config_v6.mk",
     "sdc": [
-      "constraints/func_v5.sdc"
+      "constraints/func_v6.sdc"
     ]
   },
   "goal": {
