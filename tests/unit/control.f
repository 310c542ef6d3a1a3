-Irtl/include
-Irtl/common
-Irtl/top
tests/unit/control_tb.sv
rtl/top/rou_control.v
rtl/top/rou_reset_ctrl.v
rtl/top/rou_cfg_port.v
rtl/top/rou_cfg_target.v
rtl/top/rou_regs.v
rtl/top/rou_timeout_tick.v
rtl/common/rou_reset_sync.v
rtl/common/rou_clock_mux.v
rtl/common/rou_sync.v
rtl/common/rou_clock_gate.v
tb/cells/DFFASRHQNx1_ASAP7_75t_R.v
tb/cells/ICGx1_ASAP7_75t_R.v
tb/cells/INVx1_ASAP7_75t_R.v
tb/cells/AO22x2_ASAP7_75t_R.v
