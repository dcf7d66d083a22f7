{
  "top": "dfu_lane",
  "files": [
    "build/eco/rtl/dfu_pkg.sv",
    "build/eco/rtl/dfu_back_input.sv",
    "build/eco/rtl/dfu_bank_address.sv",
    "build/eco/rtl/dfu_clock_gate.sv",
    "build/eco/rtl/dfu_delay.sv",
    "build/eco/rtl/dfu_divider.sv",
    "build/eco/rtl/dfu_edge_guard.sv",
    "build/eco/rtl/dfu_fill_writer.sv",
    "build/eco/rtl/dfu_lane.sv",
    "build/eco/rtl/dfu_lane_config.sv",
    "build/eco/rtl/dfu_lane_gather.sv",
    "build/eco/rtl/dfu_multiply.sv",
    "build/eco/rtl/dfu_sram_256x34.sv",
    "build/eco/rtl/dfu_transform_engine.sv",
    "build/eco/rtl/dfu_vote.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dfu_tb",
    "files": [
      "build/eco/rtl/dfu_apb_slave.sv",
      "build/eco/rtl/dfu_config_link.sv",
      "build/eco/rtl/dfu_fill_distribution.sv",
      "build/eco/rtl/dfu_fusion.sv",
      "build/eco/rtl/dfu_fusion_average.sv",
      "build/eco/rtl/dfu_fusion_config.sv",
      "build/eco/rtl/dfu_fusion_port.sv",
      "build/eco/rtl/dfu_fusion_queue.sv",
      "build/eco/rtl/dfu_lane_port.sv",
      "build/eco/rtl/dfu_noc_link.sv",
      "build/eco/rtl/dfu_point_config.sv",
      "build/eco/rtl/dfu_point_unit.sv",
      "build/eco/rtl/dfu_reference_input.sv",
      "build/eco/rtl/dfu_regfile_64x64.sv",
      "build/eco/rtl/dfu_reset_sync.sv",
      "build/eco/rtl/dfu_result_routing.sv",
      "build/eco/rtl/dfu_stream_slice.sv",
      "build/eco/rtl/dfu_sync_2ff.sv",
      "build/eco/rtl/dfu_top.sv",
      "build/eco/rtl/dfu_visibility_drain.sv",
      "build/eco/rtl/dfu_visibility_update.sv",
      "build/eco/rtl/dfu_world_point.sv",
      "tb/dfu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +case=scene_eco",
      "+test=gaps +seed=1 +case=scene_eco",
      "+test=backpressure +seed=2 +case=scene_eco",
      "+test=fill_timing +seed=3 +case=scene_eco",
      "+test=apb +seed=4 +case=scene_eco",
      "+test=reset_core +seed=5 +case=scene_eco",
      "+test=reset_apb +seed=6 +case=scene_eco",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +case=scene_eco",
      "+test=reset_crossing +seed=8 +case=scene_eco",
      "+test=fill_order +seed=9 +case=scene_eco",
      "+test=noc +seed=10",
      "+test=corner +case=corner_eco +seed=11"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dfu_model.py",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane.mk",
    "sdc": [
      "constraints/lane_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
