{
  "top": "mrg_engine",
  "files": [
    "rtl/mrg_pkg.sv",
    "rtl/mrg_reset_sync.sv",
    "rtl/mrg_sram_64x256.sv",
    "rtl/mrg_run_buffers.sv",
    "rtl/mrg_leaf.sv",
    "rtl/mrg_merge_node.sv",
    "rtl/mrg_merge_tree.sv",
    "rtl/mrg_lane_output.sv",
    "rtl/mrg_lane_descriptor.sv",
    "rtl/mrg_lane.sv",
    "rtl/mrg_sram_256x128.sv",
    "rtl/mrg_split_fence_store.sv",
    "rtl/mrg_split_fence_search.sv",
    "rtl/mrg_split_bracket_store.sv",
    "rtl/mrg_split_record_search.sv",
    "rtl/mrg_split_bounds.sv",
    "rtl/mrg_split_output.sv",
    "rtl/mrg_split.sv",
    "rtl/mrg_sync.sv",
    "rtl/mrg_register_port.sv",
    "rtl/mrg_job_control.sv",
    "rtl/mrg_fetch_scheduler.sv",
    "rtl/mrg_read_steering.sv",
    "rtl/mrg_descriptor_stage.sv",
    "rtl/mrg_band_stage.sv",
    "rtl/mrg_output_stage.sv",
    "rtl/mrg_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrg_engine_tb",
    "files": [
      "tb/mrg_engine_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=reorder",
      "+test=errors",
      "+test=disjoint",
      "+test=limits",
      "+test=ranges",
      "+test=resets",
      "+test=registers",
      "+test=reset_sequence"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mrg_model.py",
  "macros": [
    "mrg_lane",
    "mrg_split",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mrg_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
