{
  "top": "dfu_top",
  "files": [
    "rtl/dfu_pkg.sv",
    "rtl/dfu_apb_slave.sv",
    "rtl/dfu_back_input.sv",
    "rtl/dfu_bank_address.sv",
    "rtl/dfu_clock_gate.sv",
    "rtl/dfu_config_link.sv",
    "rtl/dfu_delay.sv",
    "rtl/dfu_divider.sv",
    "rtl/dfu_edge_guard.sv",
    "rtl/dfu_fill_distribution.sv",
    "rtl/dfu_fill_writer.sv",
    "rtl/dfu_fusion.sv",
    "rtl/dfu_fusion_average.sv",
    "rtl/dfu_fusion_config.sv",
    "rtl/dfu_fusion_port.sv",
    "rtl/dfu_fusion_queue.sv",
    "rtl/dfu_gated_slice.sv",
    "rtl/dfu_lane.sv",
    "rtl/dfu_lane_config.sv",
    "rtl/dfu_lane_gather.sv",
    "rtl/dfu_lane_port.sv",
    "rtl/dfu_multiply.sv",
    "rtl/dfu_noc_link.sv",
    "rtl/dfu_point_config.sv",
    "rtl/dfu_point_unit.sv",
    "rtl/dfu_reference_input.sv",
    "rtl/dfu_regfile_64x64.sv",
    "rtl/dfu_reset_sync.sv",
    "rtl/dfu_result_routing.sv",
    "rtl/dfu_sram_256x34.sv",
    "rtl/dfu_stream_slice.sv",
    "rtl/dfu_sync_2ff.sv",
    "rtl/dfu_top.sv",
    "rtl/dfu_transform_engine.sv",
    "rtl/dfu_visibility_drain.sv",
    "rtl/dfu_visibility_update.sv",
    "rtl/dfu_vote.sv",
    "rtl/dfu_world_point.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_noc",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfu_tb",
    "files": [
      "tb/dfu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=backpressure +seed=2",
      "+test=fill_timing +seed=3",
      "+test=apb +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=6",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_crossing +seed=8",
      "+test=fill_order +seed=9",
      "+test=noc +seed=10",
      "+test=corner +case=corner +seed=11"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dfu_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "dfu_lane",
    "dfu_fusion"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfu.mk",
    "sdc": [
      "constraints/dfu_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
