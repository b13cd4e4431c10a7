--- a/design.json
+++ b/design.json
@@ -69,13 +69,13 @@
       "+test=mbist_ring_start,full_scale",
       "+test=lane_jitter",
       "+test=mbist_meet,ready_low",
-      "+test=control",
+      "+test=control,core_reset_cut",
       "+test=mbist_pass,bank_collide",
       "+test=mbist_core_reset,core_reset",
       "+test=mbist_ring_reset,ring_reset",
       "+test=mask_single,mask_pair,lock_sweep",
       "+test=mask_zero,mask_during_sweep,lock_registers",
-      "+test=mbist_report,mask_ring_reset,lock_resets +sram_fault=u_metric1.u_sram,u_metric3.u_sram:69:2:1"
+      "+test=mbist_report,mask_ring_reset,lock_resets,ring_reset_edge +sram_fault=u_metric1.u_sram,u_metric3.u_sram:69:2:1"
     ]
   },
   "spec": "doc/spec.rst",
