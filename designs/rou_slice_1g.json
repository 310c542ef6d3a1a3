{
  "top": "rou_slice",
  "files": [
    "rtl/common/rou_clock_gate.v",
    "rtl/common/rou_regfile_128x64.v",
    "rtl/common/rou_sram_256x32.v",
    "rtl/slice/rou_slice.v",
    "rtl/slice/rou_slice_create_queue.v",
    "rtl/slice/rou_slice_error_output.v",
    "rtl/slice/rou_slice_flow_pick.v",
    "rtl/slice/rou_slice_head_timeout.v",
    "rtl/slice/rou_slice_intake.v",
    "rtl/slice/rou_slice_merge.v",
    "rtl/slice/rou_slice_merge_words.v",
    "rtl/slice/rou_slice_order_lists.v",
    "rtl/slice/rou_slice_parent_state.v",
    "rtl/slice/rou_slice_release.v",
    "rtl/slice/rou_slice_unit_results.v"
  ],
  "inc": [
    "rtl/include"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rou_tb",
    "files": [
      "rtl/common/rou_clock_mux.v",
      "rtl/common/rou_reset_sync.v",
      "rtl/common/rou_rr_arbiter.v",
      "rtl/common/rou_sram_256x128.v",
      "rtl/common/rou_sync.v",
      "rtl/top/rou_cfg_port.v",
      "rtl/top/rou_cfg_target.v",
      "rtl/top/rou_cmp_port.v",
      "rtl/top/rou_control.v",
      "rtl/top/rou_crossbar.v",
      "rtl/top/rou_desc_banks.v",
      "rtl/top/rou_dispatch.v",
      "rtl/top/rou_regs.v",
      "rtl/top/rou_release_merge.v",
      "rtl/top/rou_release_queue.v",
      "rtl/top/rou_reset_ctrl.v",
      "rtl/top/rou_slice_feed.v",
      "rtl/top/rou_tag_alloc.v",
      "rtl/top/rou_timeout_tick.v",
      "rtl/top/rou_top.v",
      "rtl/top/rou_voq.v",
      "tb/rou_ref_model.sv",
      "tb/rou_port_assertions.sv",
      "tb/rou_tb.sv"
    ],
    "inc": [
      "rtl/include"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=one_slice",
      "+test=resets",
      "+test=errors",
      "+test=stalls",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=status"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rou_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rou_slice/config.mk",
    "sdc": [
      "constraints/grade_1g.sdc",
      "constraints/rou_slice_func.sdc"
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
