-I rtl/include
models/fakeram7_256x32.v
models/fakeram_256x128.v
models/fakeregfile_128x64.v
rtl/common/rou_clock_gate.v
rtl/common/rou_clock_mux.v
rtl/common/rou_regfile_128x64.v
rtl/common/rou_reset_sync.v
rtl/common/rou_rr_arbiter.v
rtl/common/rou_sram_256x128.v
rtl/common/rou_sram_256x32.v
rtl/common/rou_sync.v
rtl/slice/rou_slice.v
rtl/slice/rou_slice_create_queue.v
rtl/slice/rou_slice_error_output.v
rtl/slice/rou_slice_flow_pick.v
rtl/slice/rou_slice_head_timeout.v
rtl/slice/rou_slice_intake.v
rtl/slice/rou_slice_merge.v
rtl/slice/rou_slice_merge_words.v
rtl/slice/rou_slice_order_lists.v
rtl/slice/rou_slice_parent_state.v
rtl/slice/rou_slice_release.v
rtl/slice/rou_slice_unit_results.v
rtl/top/rou_cfg_port.v
rtl/top/rou_cfg_target.v
rtl/top/rou_cmp_port.v
rtl/top/rou_control.v
rtl/top/rou_crossbar.v
rtl/top/rou_desc_banks.v
rtl/top/rou_dispatch.v
rtl/top/rou_regs.v
rtl/top/rou_release_merge.v
rtl/top/rou_release_queue.v
rtl/top/rou_reset_ctrl.v
rtl/top/rou_slice_feed.v
rtl/top/rou_tag_alloc.v
rtl/top/rou_timeout_tick.v
rtl/top/rou_top.v
rtl/top/rou_voq.v
tb/cells/AO22x2_ASAP7_75t_R.v
tb/cells/DFFASRHQNx1_ASAP7_75t_R.v
tb/cells/ICGx1_ASAP7_75t_R.v
tb/cells/INVx1_ASAP7_75t_R.v
tb/rou_branch_gate_checks.sv
tests/branch_gates/rou_branch_gate_tb.sv
