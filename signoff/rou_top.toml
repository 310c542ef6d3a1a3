# Sign-off configuration of the top level (rou_top)
include = "signoff/rou_top.limits.toml"
design = "design.json"

[files]
synth = "build/rou_top/synth/rou_top.v"
def = "build/rou_top/final/rou_top.def"
gds = "build/rou_top/final/rou_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rou_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rou_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "rou_slice"
lef = "build/rou_slice/abstract/rou_slice.lef"
gds = "build/rou_slice/final/rou_slice.gds"
lib = { slow = "build/rou_slice/abstract/rou_slice_SS.lib", fast = "build/rou_slice/abstract/rou_slice_FF.lib", typical = "build/rou_slice/abstract/rou_slice_TT.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[mutants.keep]]
module = "rou_clock_gate"
reason = "a mutant on the gate's clock input puts logic into the clock path, which a zero-delay simulation turns into a race between the gated and the ungated registers"

[[mutants.keep]]
module = "rou_clock_mux"
reason = "the test clock mux is in the cfg clock path, where a mutant races the same way"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches, and at the start of each top segment"

# SRAM power for the drop analysis, from the specification's estimates
[power]
macro_mw = { fakeram_256x128 = 3.0 }
