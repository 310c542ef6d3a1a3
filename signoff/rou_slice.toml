# Sign-off configuration of the slice partition (rou_slice)
include = "signoff/rou_slice.limits.toml"
design = "designs/rou_slice.json"

[files]
synth = "build/rou_slice/synth/rou_slice.v"
def = "build/rou_slice/final/rou_slice.def"
gds = "build/rou_slice/final/rou_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rou_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rou_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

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
    "tests/extra_bench/rou_extra_tb.sv",
]
inc = ["rtl/include"]
plusargs = ["+test=merge_drain", "+test=repeat_behind", "+test=timeout_errors", "+test=timeout_reuse", "+test=malformed", "+test=error_hold"]
# Mutant runs flatten the design, so here the bench sees only its ports, and a same-cycle trial of the
# error_hold run accepts the outcome of either order; make bench-extra runs it with the order probed
defines = ["ROU_EXTRA_PORTS_ONLY"]
timescale = "1ns/1ps"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the ungated to the gated slice clock"

# SRAM power for the drop analysis, from the specification's estimates
[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeram7_256x32 = 1.5 }
