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
@@ -63,17 +65,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=dwell_limits",
-      "+test=full_scale",
+      "+test=mbist_scan,dwell_limits",
+      "+test=mbist_ring_start,full_scale",
       "+test=lane_jitter",
-      "+test=ready_low",
+      "+test=mbist_meet,ready_low",
       "+test=control",
-      "+test=bank_collide",
-      "+test=core_reset",
-      "+test=ring_reset",
+      "+test=mbist_pass,bank_collide",
+      "+test=mbist_core_reset,core_reset",
+      "+test=mbist_ring_reset,ring_reset",
       "+test=mask_single,mask_pair,lock_sweep",
       "+test=mask_zero,mask_during_sweep,lock_registers",
-      "+test=mask_ring_reset,lock_resets"
+      "+test=mbist_report,mask_ring_reset,lock_resets +sram_fault=u_metric1.u_sram,u_metric3.u_sram:69:2:1"
     ]
   },
   "spec": "doc/spec.rst",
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
