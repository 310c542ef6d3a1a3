# Ganderet-ROU

Ganderet-ROU is the per-flow packet reorder unit of a router NPU. The dispatcher hands it a parent packet
(flow, unit count, 128-bit descriptor) and gets a 10-bit tag back; the threads return one completion per work
unit on eight completion ports, in any order; the block releases each parent, with its descriptor and unit
results, to the queue manager in flow order. It is built in ASAP7 at 900 MHz as four copies of one hardened
slice (`rou_slice`) around a top level (`rou_top`) that holds the completion crossbar, tag allocation, the
descriptor SRAMs and the release merge: 32 SRAMs in all, clocked through an H-tree from the middle of the
south edge.

![Routed top level: four mirrored slices around the cross-shaped spine](runs/rou_top_routed.png)

**Status: not signed off.** Both levels are routed to GDS. The slice's whole sign-off run gives SIGNOFF PASS.
The top's whole sign-off run gives SIGNOFF OPEN: every check passes, and the one open item is a goal. The block misses the completion-throughput goal under
saturating uniform traffic (846 against 900 Mcompletions/s), which the specification explains. All figures
below come from the layout built at commit `dd16be6` (RTL of commit `dfc110a`, unchanged since); the commits
after it change only the drop analysis's feed points, the records and the documents. `make signoff` on a clean
clone of commit `8aa0af5` rebuilt both levels, ran both sign-off runs and every own check with its bad cases in
39 minutes, and reproduced `runs/signoff.csv` exactly.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels (extracted, SS, func) | >= 0 ps | +24.0 ps | `make flat-timing` |
| hold, flat across both levels (extracted, FF, func / shift) | >= 0 ps | +10.0 / +10.0 ps | `make flat-timing` |
| setup and hold, top sign-off (slice by its views, SS, TT, FF, both modes) | >= 0 ps | +42.9 ps (SS), +13.6 ps (FF) | top sign-off (runs/top_signoff.rst) |
| setup and hold, slice sign-off | >= 0 ps | +42.3 ps (SS), +6.1 ps (FF) | slice sign-off |
| insertion delay, `core_clk` port to any flop or SRAM clock pin (SS, late) | 595 ps | 572.1 ps | `make flat-timing` |
| skew across both levels (SS / FF) | 100 ps | 47.3 / 33.4 ps | `make flat-timing` |
| H-tree tap arrivals (SS / FF) | within 20 ps | 1.5 / 1.3 ps | `make flat-timing` |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass at both levels | sign-off of each level |
| static IR drop, top (bump array as sources) | 2% | 1.955% (13.7 mV) | top sign-off |
| static IR drop, slice | 1% | 0.15% | slice sign-off |
| static IR drop, both levels together | 3% | 2.10% | `make final-figures` |
| hold buffers, top / whole block | < 10% of cell area | 4.6% / 3.2% | `make final-figures` |
| SLVT share, top / whole block | <= 28% of cells | 3.1% / 2.3% | `make final-figures` |
| standard-cell idle power | <= 15% of full load | 14.3% (8.89 against 62.39 mW) | `make idle-power` |
| release throughput (`workload`) | 900 Mpkt/s | 900 | bench |
| completion throughput, least slice (`workload`) | 900 M/s | **846 (miss)** | bench; specification, Throughput |
| release latency (`latency`) | <= 16 cycles | 14 | bench |
| one slice alone (`one_slice`) | 450 Mpkt/s stated | 458 | bench |
| utilization, slice / top over the cross (placed) | 54% / 52% | 55.0% / 51.0% | `make check-plan` |
| scan chains, 36 within 10% of their mean | 10% | 0.7% (961 to 969 flops), shifted in the routed netlists | `make check-plan`, `make scan-shift SCAN_NETLISTS=final` |
| no control output unknown after reset | none | none in 569 cycles | `make reset-x` |
| coverage of the RTL, all runs | 90% lines and branches | 99.6% lines, 99.3% branches | top sign-off |
| mutants (sign-off) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | top sign-off |

Every open item is listed in `signoff/pending` with its figure. The sign-off figures of both levels are in
`runs/signoff.csv`; the run records in `runs/` give the cause and fix of each step.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the port and register interface (`doc/interface.rst`), the
review table (`doc/design_review.rst`), two protocol models (`make model`), the reference model and the
self-checking testbench (eleven runs, passing in Verilator and in the four-state simulator), the whole RTL at
full size with all 32 SRAMs, constraints by mode, synthesis, scan (36 chains), floorplans, power grids, placement,
clock trees (the slice's own tree, the top's H-tree script `flow/rou_top/htree.tcl` with its tap report, and the
spine's tree balanced to the slices' latency), routing, a scripted hold and slew ECO on the routed top, and GDS
of both levels; the slice's whole sign-off run; flat timing of both levels with the clock targets, the
final-layout figures and idle power, each as a check of the project's own with bad cases that must fail; the
scan shift through every chain of the routed netlists; RTL freeze.

Open: the completion throughput under saturating uniform traffic (846 against 900; the specification explains why
no bounded crossbar store reaches 900 there). It is the only row of `signoff/pending`, and the top cannot reach
SIGNOFF PASS until the goal is met.

Noted weaknesses: the top's own logic is 38,559 cells against the plan's 16,000, so the block holds about 186,000
standard cells against the plan's 120,000; the router's repair adds about 11,000 buffers on nets into and over the
slices that no limit asks for; the insertion delay keeps 23 ps and idle power 0.7 points of margin.

## RTL freeze

RTL freeze is declared on the RTL of commit `dfc110a`, which every figure above was built from. The freeze fixes
the outline and pin plan of the specification (Floorplan): a die of 283.424 x 284.040 um, the 103.68 x 120.96 um
slice block at its four positions and orientations, the vertical arm from x = 107.664 to 175.752 um and the
horizontal arm from y = 124.944 to 159.096 um, `core_clk` on M7 at the middle of the south edge, and the ports by
edge as `flow/rou_top/pins.tcl` places them. From here on an RTL change needs a reason from a report, a review or
a failing test, named in its commit message, and coverage runs in CI.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks; the slice flow through placement with its layout checks; the slice's equivalence proof; the top flow through placement; the floorplan and scan check with its bad cases; early sign-off of both levels; the reset and scan shift checks with their bad cases; the bad cases of the final-layout figures (about 18 minutes) |
| `make bench`, `make bench-four-state` | testbench runs in Verilator and in the four-state simulator |
| `make model` | protocol models (not in CI; installs the Debian package rumur if missing) |
| `make slice`, `make top` | one level from RTL through placement, views and picture |
| `make slice-route`, `make top-layout` | the slice to GDS with its routed views; the top's clock tree with the H-tree, routing, ECO and GDS |
| `make flat-timing`, `make final-figures`, `make idle-power` | the project's own checks of the routed levels (`flat-timing-bad`, `idle-power-bad`: their bad cases) |
| `make signoff` | both levels from a clean build to GDS, the sign-off command on each, and the own checks (39 minutes here) |

The project needs the machine's `signoff` command, which is the project's sign-off; only SIGNOFF PASS is signed
off. Synthesis, the router, the simulator and the equivalence checker are named, with their versions and the step
each runs, in [tools/README.rst](tools/README.rst). Build results go to `build/`, which is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers (SRAMs, clock gate, synchronizers, clock mux), `slice/`, `top/`, and the build configuration |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | reference model and testbench; `tb/cells/` simulation models of the kit cells that the RTL instantiates |
| `model/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hook scripts by level, with the top's H-tree, spine balance and ECO |
| `scripts/`, `tests/` | the project's own checks (floorplan and scan, flat timing, final-layout figures, idle power, reset and scan shift) with their bad inputs, and the bump plan |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
