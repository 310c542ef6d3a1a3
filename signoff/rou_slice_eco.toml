# Sign-off configuration of the slice partition of release 1.3 (rou_slice after the status ECO)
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

# The ECO's start: the routed slice of release 1.2
[frozen]
start = "build/rou_slice/final/rou_slice.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["_29811_", "_29812_", "_29813_", "_37226_", "_40293_"]
reason = "The status ECO changes the merge checks and the release status, so netlist and logic change, and new cells stand on sites that were fill, so the base layers change too; the slice needs no new flop. The five cells under except are the gates whose function the patch replaces: the netlist update removed them (the release status of bits 16 to 19, the error valid and the merge write enables)."

# The ECO's own estimate, from the patch (see the run record of release 1.3)
[[goal]]
figure = "cells_added"
max = 30
[[goal]]
figure = "cells_removed"
max = 10
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 80
