{
  "top": "elbaite_dvm",
  "files": [
    "build/eco/src/rtl/dvm_pkg.sv",
    "build/eco/src/rtl/dvm_ahb.sv",
    "build/eco/src/rtl/dvm_bist.sv",
    "build/eco/src/rtl/dvm_bist_collar.sv",
    "build/eco/src/rtl/dvm_clock_gate.sv",
    "build/eco/src/rtl/dvm_core_control.sv",
    "build/eco/src/rtl/dvm_correlator.sv",
    "build/eco/src/rtl/dvm_correlator_lane.sv",
    "build/eco/src/rtl/dvm_front_table.sv",
    "build/eco/src/rtl/dvm_fusion.sv",
    "build/eco/src/rtl/dvm_labeler.sv",
    "build/eco/src/rtl/dvm_labeler_labels.sv",
    "build/eco/src/rtl/dvm_labeler_pipeline.sv",
    "build/eco/src/rtl/dvm_labeler_prefetch.sv",
    "build/eco/src/rtl/dvm_labeler_run_fifo.sv",
    "build/eco/src/rtl/dvm_labeler_runs.sv",
    "build/eco/src/rtl/dvm_labeler_sequencer.sv",
    "build/eco/src/rtl/dvm_labeler_settings.sv",
    "build/eco/src/rtl/dvm_line_ring.sv",
    "build/eco/src/rtl/dvm_object_fifo.sv",
    "build/eco/src/rtl/dvm_rear_queue.sv",
    "build/eco/src/rtl/dvm_reset_sync.sv",
    "build/eco/src/rtl/dvm_sram_256x32.sv",
    "build/eco/src/rtl/dvm_sram_256x64.sv",
    "build/eco/src/rtl/dvm_sync.sv",
    "build/eco/src/rtl/dvm_test_clock_mux.sv",
    "build/eco/src/rtl/dvm_valve.sv",
    "build/eco/src/rtl/elbaite_dvm.sv"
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
      "build/eco/src/tb/elbaite_dvm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +case_root=build/eco/src/tests/cases",
      "+test=throughput +case_root=build/eco/src/tests/cases",
      "+test=match +case_root=build/eco/src/tests/cases",
      "+test=overflow +case_root=build/eco/src/tests/cases",
      "+test=delay +case_root=build/eco/src/tests/cases",
      "+test=sparse +case_root=build/eco/src/tests/cases",
      "+test=ahb +case_root=build/eco/src/tests/cases",
      "+test=bist +case_root=build/eco/src/tests/cases",
      "+test=core_reset +case_root=build/eco/src/tests/cases",
      "+test=host_reset +case_root=build/eco/src/tests/cases",
      "+test=both_resets +case_root=build/eco/src/tests/cases",
      "+test=merge +case_root=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dvm.py",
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
