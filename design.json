{
  "top": "razorbill_acq",
  "files": [
    "rtl/acq_capture.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_corr.sv",
    "rtl/acq_corr_combiner.sv",
    "rtl/acq_corr_partial.sv",
    "rtl/acq_metric.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_ring.sv",
    "rtl/acq_ring_core.sv",
    "rtl/acq_ring_node.sv",
    "rtl/acq_scan_out.sv",
    "rtl/acq_sched.sv",
    "rtl/acq_sched_best.sv",
    "rtl/acq_sched_join.sv",
    "rtl/acq_sram_256x32.sv",
    "rtl/acq_sram_256x48.sv",
    "rtl/acq_sum.sv",
    "rtl/acq_sync.sv",
    "rtl/razorbill_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "razorbill_acq_tb",
    "files": [
      "tb/acq_tb_pkg.sv",
      "tb/acq_tb_beam.sv",
      "tb/acq_tb_lanes.sv",
      "tb/acq_tb_ports.sv",
      "tb/acq_tb_ring.sv",
      "tb/razorbill_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dwell_limits",
      "+test=full_scale",
      "+test=lane_jitter",
      "+test=ready_low",
      "+test=control",
      "+test=bank_collide",
      "+test=core_reset",
      "+test=ring_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
