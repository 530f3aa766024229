{
  "top": "tmu_slice",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/mem/tmu_bank_ram.sv",
    "rtl/mem/tmu_clock_gate.sv",
    "rtl/mem/tmu_tag_ram.sv",
    "rtl/slice/tmu_slice_pkg.sv",
    "rtl/slice/tmu_address.sv",
    "rtl/slice/tmu_back.sv",
    "rtl/slice/tmu_csa_level.sv",
    "rtl/slice/tmu_footprint_axis.sv",
    "rtl/slice/tmu_fp32_add.sv",
    "rtl/slice/tmu_fp32_compare.sv",
    "rtl/slice/tmu_issue.sv",
    "rtl/slice/tmu_lane.sv",
    "rtl/slice/tmu_miss_queue.sv",
    "rtl/slice/tmu_pending_queue.sv",
    "rtl/slice/tmu_prefix_add.sv",
    "rtl/slice/tmu_row_offset.sv",
    "rtl/slice/tmu_slice.sv",
    "rtl/slice/tmu_slice_input.sv",
    "rtl/slice/tmu_staging.sv",
    "rtl/slice/tmu_tag.sv",
    "rtl/slice/tmu_unorm_to_fp32.sv",
    "rtl/slice/tmu_weight.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tmu_tb",
    "files": [
      "rtl/mem/tmu_reset_sync.sv",
      "rtl/mem/tmu_rob_ram.sv",
      "rtl/mem/tmu_sync.sv",
      "rtl/mem/tmu_wide_ram.sv",
      "rtl/top/tmu_collector.sv",
      "rtl/top/tmu_descriptor_cache.sv",
      "rtl/top/tmu_dispatch.sv",
      "rtl/top/tmu_fill_relay.sv",
      "rtl/top/tmu_fill_staging.sv",
      "rtl/top/tmu_front.sv",
      "rtl/top/tmu_l2_side.sv",
      "rtl/top/tmu_miss_arbiter.sv",
      "rtl/top/tmu_request_read.sv",
      "rtl/top/tmu_request_write.sv",
      "rtl/top/tmu_reset_sequence.sv",
      "rtl/top/tmu_response_read.sv",
      "rtl/top/tmu_shader_side.sv",
      "rtl/tmu_top.sv",
      "tb/tmu_tb_pkg.sv",
      "tb/tmu_shader_agent.sv",
      "tb/tmu_l2_model.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=misses",
      "+test=formats +then=clamp",
      "+test=footprints",
      "+test=descriptors",
      "+test=backpressure",
      "+test=reset_smp",
      "+test=reset_shd",
      "+test=same_set",
      "+test=mixed",
      "+test=scan_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmu_slice/config.tcl",
    "sdc": [
      "constraints/tmu_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
