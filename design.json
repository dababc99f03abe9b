{
  "top": "elbaite_dvm",
  "files": [
    "rtl/dvm_pkg.sv",
    "rtl/dvm_ahb.sv",
    "rtl/dvm_bist.sv",
    "rtl/dvm_bist_collar.sv",
    "rtl/dvm_clock_gate.sv",
    "rtl/dvm_core_control.sv",
    "rtl/dvm_correlator.sv",
    "rtl/dvm_correlator_lane.sv",
    "rtl/dvm_front_table.sv",
    "rtl/dvm_fusion.sv",
    "rtl/dvm_labeler.sv",
    "rtl/dvm_labeler_labels.sv",
    "rtl/dvm_labeler_pipeline.sv",
    "rtl/dvm_labeler_prefetch.sv",
    "rtl/dvm_labeler_run_fifo.sv",
    "rtl/dvm_labeler_runs.sv",
    "rtl/dvm_labeler_sequencer.sv",
    "rtl/dvm_labeler_settings.sv",
    "rtl/dvm_line_ring.sv",
    "rtl/dvm_object_fifo.sv",
    "rtl/dvm_rear_queue.sv",
    "rtl/dvm_reset_sync.sv",
    "rtl/dvm_sram_256x32.sv",
    "rtl/dvm_sram_256x64.sv",
    "rtl/dvm_sync.sv",
    "rtl/dvm_test_clock_mux.sv",
    "rtl/dvm_valve.sv",
    "rtl/elbaite_dvm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elbaite_dvm_tb",
    "files": [
      "tb/elbaite_dvm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=match",
      "+test=overflow",
      "+test=delay",
      "+test=sparse",
      "+test=ahb",
      "+test=bist",
      "+test=core_reset",
      "+test=host_reset",
      "+test=both_resets",
      "+test=merge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dvm.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/elbaite_dvm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_objects_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
