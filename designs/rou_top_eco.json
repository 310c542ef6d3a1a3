{
  "top": "rou_top",
  "files": [
    "build/eco/src/rtl/common/rou_clock_gate.v",
    "build/eco/src/rtl/common/rou_clock_mux.v",
    "build/eco/src/rtl/common/rou_regfile_128x64.v",
    "build/eco/src/rtl/common/rou_reset_sync.v",
    "build/eco/src/rtl/common/rou_rr_arbiter.v",
    "build/eco/src/rtl/common/rou_sram_256x128.v",
    "build/eco/src/rtl/common/rou_sram_256x32.v",
    "build/eco/src/rtl/common/rou_sync.v",
    "build/eco/src/rtl/slice/rou_slice.v",
    "build/eco/src/rtl/slice/rou_slice_create_queue.v",
    "build/eco/src/rtl/slice/rou_slice_error_output.v",
    "build/eco/src/rtl/slice/rou_slice_flow_pick.v",
    "build/eco/src/rtl/slice/rou_slice_head_timeout.v",
    "build/eco/src/rtl/slice/rou_slice_intake.v",
    "build/eco/src/rtl/slice/rou_slice_merge.v",
    "build/eco/src/rtl/slice/rou_slice_merge_words.v",
    "build/eco/src/rtl/slice/rou_slice_order_lists.v",
    "build/eco/src/rtl/slice/rou_slice_parent_state.v",
    "build/eco/src/rtl/slice/rou_slice_release.v",
    "build/eco/src/rtl/slice/rou_slice_unit_results.v",
    "build/eco/src/rtl/top/rou_cfg_port.v",
    "build/eco/src/rtl/top/rou_cfg_target.v",
    "build/eco/src/rtl/top/rou_cmp_port.v",
    "build/eco/src/rtl/top/rou_control.v",
    "build/eco/src/rtl/top/rou_crossbar.v",
    "build/eco/src/rtl/top/rou_desc_banks.v",
    "build/eco/src/rtl/top/rou_dispatch.v",
    "build/eco/src/rtl/top/rou_regs.v",
    "build/eco/src/rtl/top/rou_release_merge.v",
    "build/eco/src/rtl/top/rou_release_queue.v",
    "build/eco/src/rtl/top/rou_reset_ctrl.v",
    "build/eco/src/rtl/top/rou_slice_feed.v",
    "build/eco/src/rtl/top/rou_tag_alloc.v",
    "build/eco/src/rtl/top/rou_timeout_tick.v",
    "build/eco/src/rtl/top/rou_top.v",
    "build/eco/src/rtl/top/rou_voq.v"
  ],
  "inc": [
    "build/eco/src/rtl/include"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rou_tb",
    "files": [
      "build/eco/src/tb/rou_ref_model.sv",
      "build/eco/src/tb/rou_port_assertions.sv",
      "build/eco/src/tb/rou_tb.sv"
    ],
    "inc": [
      "build/eco/src/rtl/include"
    ],
    "data": [],
    "seconds": 40,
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
  "model": "build/eco/src/tb/rou_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "rou_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rou_top/config.mk",
    "sdc": [
      "constraints/rou_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
