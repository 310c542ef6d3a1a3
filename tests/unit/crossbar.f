-Irtl/include
-Irtl/common
-Irtl/top
tests/unit/crossbar_tb.sv
rtl/top/rou_crossbar.v
rtl/top/rou_cmp_port.v
rtl/top/rou_voq.v
rtl/top/rou_slice_feed.v
rtl/common/rou_rr_arbiter.v
rtl/common/rou_clock_gate.v
tb/cells/ICGx1_ASAP7_75t_R.v
