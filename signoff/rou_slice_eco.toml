# Sign-off configuration of the slice partition (rou_slice) after the metal-only ECO of release 1.5
include = "signoff/rou_slice.limits.toml"
design = "designs/rou_slice_eco.json"

[files]
synth = "build/eco/rou_slice/synth/rou_slice.v"
def = "build/eco/rou_slice/final/rou_slice.def"
gds = "build/eco/rou_slice/final/rou_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rou_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rou_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/models/fakeram7_256x32.v"]

# Slice port budgets, one set for all four orientations
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The same directed cases through the top, with the top's RTL as bench files as the slice's own bench has it
[[extra_bench]]
top = "rou_extra_tb"
files = [
    "build/eco/src/rtl/common/rou_clock_mux.v",
    "build/eco/src/rtl/common/rou_reset_sync.v",
    "build/eco/src/rtl/common/rou_rr_arbiter.v",
    "build/eco/src/rtl/common/rou_sram_256x128.v",
    "build/eco/src/rtl/common/rou_sync.v",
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
    "build/eco/src/rtl/top/rou_voq.v",
    "build/eco/src/tb/rou_ref_model.sv",
    "build/eco/src/tb/rou_port_assertions.sv",
    "build/eco/src/tests/extra_bench/rou_extra_tb.sv",
]
inc = ["build/eco/src/rtl/include"]
plusargs = ["+test=merge_drain", "+test=repeat_behind", "+test=timeout_errors", "+test=malformed", "+test=error_hold"]
# Sign-off's mutant runs flatten the design, so here the bench sees only its ports, and a same-cycle trial of the
# error_hold run accepts the outcome of either order; make eco-bench-extra runs it with the order probed
defines = ["ROU_EXTRA_PORTS_ONLY"]
timescale = "1ns/1ps"

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/models/fakeram_256x128.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the ungated to the gated slice clock"

# SRAM power for the drop analysis, from the specification's estimates
[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeram7_256x32 = 1.5 }

# Release 1.5 is a metal-only change of the release 1.4 layout
[frozen]
start = "build/rou_slice/final/rou_slice.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "V4"]
reason = "The slice's change is made on metal and vias up to M4, so M5 and the vias up to it stay as release 1.4 has them, with every cell, the fill, the clock tree and the pins. The slice's change uses spare gates alone and no spare flop, so the clock tree's sinks are those of 1.4."

[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
