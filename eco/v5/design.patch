--- a/design.json
+++ b/design.json
@@ -6,6 +6,8 @@
     "rtl/acq_corr.sv",
     "rtl/acq_corr_combiner.sv",
     "rtl/acq_corr_partial.sv",
+    "rtl/acq_mbist.sv",
+    "rtl/acq_mbist_port.sv",
     "rtl/acq_metric.sv",
     "rtl/acq_reset_sync.sv",
     "rtl/acq_ring.sv",
@@ -84,9 +86,9 @@
   ],
   "platform": "ihp-sg13g2",
   "flow": {
-    "config": "flow/config_v3.mk",
+    "config": "flow/config_v5.mk",
     "sdc": [
-      "constraints/func_v3.sdc"
+      "constraints/func_v5.sdc"
     ]
   },
   "goal": {
