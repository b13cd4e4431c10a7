--- a/design.json
+++ b/design.json
@@ -70,13 +70,13 @@
       "+test=mbist_ring_start,mbist_map,full_scale",
       "+test=lane_jitter",
       "+test=mbist_meet,ready_low",
-      "+test=control",
+      "+test=control,core_reset_cut",
       "+test=mbist_pass,bank_collide",
       "+test=mbist_core_reset,core_reset",
       "+test=mbist_ring_reset,ring_reset",
       "+test=mask_single,mask_pair,lock_sweep",
       "+test=mask_zero,mask_during_sweep,burst_read,write_resets,replay_abort,lock_registers",
-      "+test=mbist_report,mask_ring_reset,lock_resets +sram_fault=u_metric_memory.u_sram:169:2:1:1@u_metric_memory.u_sram:369:2:1:1@u_capture.u_sram:2A5:50:1:2@u_metric_memory.u_sram:2A5:2:1:2@u_metric_memory.u_sram:3C3:31:0:3@u_capture.u_sram:3C4:0:1:3"
+      "+test=mbist_report,mask_ring_reset,lock_resets,ring_reset_edge +sram_fault=u_metric_memory.u_sram:169:2:1:1@u_metric_memory.u_sram:369:2:1:1@u_capture.u_sram:2A5:50:1:2@u_metric_memory.u_sram:2A5:2:1:2@u_metric_memory.u_sram:3C3:31:0:3@u_capture.u_sram:3C4:0:1:3"
     ]
   },
   "spec": "doc/spec.rst",
