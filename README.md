# Ganderet-ROU

Ganderet-ROU is the per-flow packet reorder unit of a router NPU. The dispatcher hands it a parent packet
(flow, unit count, 128-bit descriptor) and gets a 10-bit tag back; the threads return one completion per work
unit on eight completion ports, in any order; the block releases each parent, with its descriptor and unit
results, to the queue manager in flow order. It is built in ASAP7 at 900 MHz as four copies of one hardened
slice (`rou_slice`) around a top level (`rou_top`) that holds the completion crossbar, tag allocation, the
descriptor SRAMs and the release merge: 32 SRAMs in all.

![Placed top level: four mirrored slices around the cross-shaped spine](runs/rou_top_placed.png)

**Status: not signed off.** The slice partition passes its whole sign-off run (SIGNOFF PASS, figures recorded in
`runs/signoff.csv`). The top is synthesized at full size and placed on the designed floorplan at 1.111 ns; its
H-tree, routing, GDS and sign-off are the next stage, so the block as a whole is not signed off. The RTL and the slice and top flows of these figures are those of commit `7ddaadf`; later commits
change only the testbench, configuration and documents.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| setup, slice (routed, extracted, SS, sign-off) | >= 0 ps | +42.3 ps | runs/slice_route.rst |
| hold, slice (routed, extracted, FF / TT / SS, sign-off) | >= 0 ps | +6.1 / +16.0 / +21.0 ps | runs/slice_route.rst |
| slice clock: latency, skew, worst slew at TT | 595 ps, 100 ps, 60 ps | 308 ps, 34.2 ps, 26.5 ps (slice alone) | runs/slice_route.rst |
| slice routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | runs/slice_route.rst |
| hold buffers, slice | < 10% of cell area | 2.4% | runs/slice_route.rst |
| setup, top (placed, SS, ideal clocks) | >= 0 ps | +52.5 ps, TNS 0 | runs/top_placement.rst |
| setup and hold, flat, extracted | >= 0 ps | not measured (no routing yet) | |
| release throughput (`workload`) | 900 Mpkt/s | 900 | bench, Verilator |
| completion throughput, least slice (`workload`) | 900 M/s | **846 (miss)** | bench, Verilator; doc/specification.rst, Throughput |
| release latency (`latency`) | <= 16 cycles | 14 | bench |
| one slice alone (`one_slice`) | 450 Mpkt/s stated | 458 | bench |
| slice utilization at placement | 54% | 55.0% | `make check-plan` |
| top utilization over the cross | 52% | 51.0% | `make check-plan` |
| scan chains, 36 within 10% of mean | 10% | 0.7% (961 to 969 flops) | `make check-plan`, `make scan-shift` |
| no control output unknown after reset | none | none in 569 cycles | `make reset-x` |
| SLVT share | <= 28% | 6.5% slice, 1.6% top (placed) | placed DEFs |
| insertion delay, skew, tap arrivals across both levels | 595 ps, 100 ps, 20 ps | not measured (no H-tree yet) | |
| static IR drop, slice | 1% | 0.15% (1.05 mV) | slice sign-off, SRAMs at the specification's figures added to their views |
| coverage, slice RTL (all runs) | 90% lines and branches | 99.0% lines, 98.0% branches | slice sign-off |
| idle power, static IR drop at the top | 15%, 2% | not measured | |
| mutants (sign-off) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | runs/mutants.rst |

Every open item is listed in `signoff/pending` with its figure.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the port and register interface (`doc/interface.rst`), the
review table (`doc/design_review.rst`), two protocol models (`make model`), the reference model and the
self-checking testbench (eleven runs, passing in Verilator and in the four-state simulator), the whole RTL at
full size with all 32 SRAMs (FLOWS_PER_SLICE = 128, set by the first synthesis, see `runs/sizing.rst`),
constraints by mode, synthesis, scan, floorplan, power grid and placement of both levels, the placed slice proved
equal to its RTL, early sign-off of both levels, the four-state reset check and the scan shift simulation through
all 36 chains, and the slice's clock tree, routing and GDS (`make -f tools/flow_route.mk`; see runs/slice_route.rst).

Open: the completion throughput under saturating uniform traffic (846 against 900; the specification explains why
no bounded crossbar store reaches 900 there), coverage (held from RTL freeze on), the top's H-tree, routing and
GDS, a whole sign-off run of the top and the project's own target scripts (insertion
delay, skew, tap arrivals, hold-buffer area, idle power, flat timing), and RTL freeze.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks; the slice flow through placement with its layout checks; the slice's equivalence proof; the top flow through placement; the floorplan and scan check with its bad cases; early sign-off of both levels; the reset and scan shift checks with their bad cases |
| `make bench`, `make bench-poppy` | testbench runs in Verilator and in the four-state simulator |
| `make model` | protocol models (not in CI; installs the Debian package rumur if missing) |
| `make slice`, `make top` | one level from RTL through placement, views and picture |
| `make signoff` | both levels and the sign-off command on each (fails until routing exists) |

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
| `flow/` | flow settings and hook scripts by level |
| `scripts/`, `tests/cases/` | the floorplan and scan check and its bad inputs |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | run table, run records and layout pictures |
