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
@@ -66,7 +67,7 @@
     "plusargs": [
       "+test=workload",
       "+test=mbist_scan,dwell_limits",
-      "+test=mbist_ring_start,full_scale",
+      "+test=mbist_ring_start,mbist_map,full_scale",
       "+test=lane_jitter",
       "+test=mbist_meet,ready_low",
       "+test=control",
@@ -74,21 +75,21 @@
       "+test=mbist_core_reset,core_reset",
       "+test=mbist_ring_reset,ring_reset",
       "+test=mask_single,mask_pair,lock_sweep",
-      "+test=mask_zero,mask_during_sweep,lock_registers",
-      "+test=mbist_report,mask_ring_reset,lock_resets +sram_fault=u_metric1.u_sram,u_metric3.u_sram:69:2:1"
+      "+test=mask_zero,mask_during_sweep,burst_read,write_resets,replay_abort,lock_registers",
+      "+test=mbist_report,mask_ring_reset,lock_resets +sram_fault=u_metric_memory.u_sram:169:2:1:1@u_metric_memory.u_sram:369:2:1:1@u_capture.u_sram:2A5:50:1:2@u_metric_memory.u_sram:2A5:2:1:2@u_metric_memory.u_sram:3C3:31:0:3@u_capture.u_sram:3C4:0:1:3"
     ]
   },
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
