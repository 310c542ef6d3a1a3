# Ganderet-ROU

Ganderet-ROU is the per-flow packet reorder unit of a router NPU. The dispatcher hands it a parent packet
(flow, unit count, 128-bit descriptor) and gets a 10-bit tag back; the threads return one completion per work
unit on eight completion ports, in any order; the block releases each parent, with its descriptor and unit
results, to the queue manager in flow order. It is built in ASAP7 at 900 MHz as four copies of one hardened
slice (`rou_slice`) around a top level (`rou_top`) that holds the completion crossbar, tag allocation, the
descriptor SRAMs and the release merge: 32 SRAMs in all, clocked through an H-tree from the middle of the
south edge.

![Routed top level of release 1.4, whose cells and base layers release 1.5 keeps, without supplies, fill and taps: the four mirrored slices, the descriptor SRAMs in the vertical arm, the spine's cells on the cross and the H-tree from the south edge](runs/rou_top_structure.png)

**Status: release 1.5 at commit `0df70cf`; not signed off.** Release 1.5 changes the function of release
1.4 by metal and vias alone, on 1.4's spare cells: a completion of unit length zero is dropped as cause 6, now a
malformed completion, `CTRL[1]` is the new `ERROR_HOLD`, and a write of bit 31 to `LAST_ERROR` clears its valid
bit (`doc/interface.rst`, Changes in release 1.5). `rtl/`, `tb/` and the 1.4 flow stay as they are, so `make`
rebuilds 1.4's databases; the RTL and test changes are patches in `eco/`, and the ECO stage binds each level's
changed logic to the nearest free spares and routes only the touched nets, with every other wire held
(`doc/specification.rst`, Release 1.5 as a metal-only ECO). It used 12 spares of each slice and 23 at the top,
changed M1 to M4 of the slice and M1 to M5 of the top, and added, moved, removed or resized no cell. A clean
clone of `0df70cf`, with the locked limits beside it, ran `make signoff` (both 1.4 levels from RTL to GDS,
the ECO on them, sign-off of each ECO'd level held to the committed record with its `[frozen]` table keeping the
base layers, and every own check on the ECO'd design) and then `make handoff`. The slice gives SIGNOFF PASS. The
top gives SIGNOFF OPEN: every check passes, and the one open item is the completion-throughput goal under
saturating uniform traffic (846 against 900 Mcompletions/s). Full-load power at TT, 60.417 mW, is 0.030 mW
above 1.4's and stays listed; `signoff/pending` lists both with their causes. Every figure in this file comes
from that run unless its row names another. CI (`.ci/run` on a clean clone with an empty HOME) passed at
`88c3afd` in 25 min 33 s, beside the release run; `0df70cf` changes only flat timing's report of the ECO's
paths, which CI does not run, and the commits after `0df70cf` change documents, records and pictures only. Releases 1.4 (`db63cd4`), 1.3 (`088f244`), 1.2 (`2ad9f65`), 1.1
(`1fec72c`) and 1.0 (`3bedeac`) are built from their own commits; their figures are in the release notes
(`doc/release_notes.rst`), and the run record of 1.5 (`runs/release_1_5.rst`) gives every figure beside 1.4's,
with pictures of the used spares and the new wires.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels (extracted, SS, func) | >= 0 ps | +59.7 ps | `make eco-flat-timing` |
| hold, flat across both levels (extracted, FF, func / shift) | >= 0 ps | +11.6 / +11.6 ps | `make eco-flat-timing` |
| setup and hold, top sign-off (slice by its views, SS, TT, FF, both modes) | >= 0 ps | +66.8 ps (SS), +14.7 ps (FF) | sign-off of the top |
| setup and hold, slice sign-off | >= 0 ps | +77.3 ps (SS), +10.9 ps (FF) | sign-off of the slice |
| insertion delay, `core_clk` port to any flop or SRAM clock pin (SS, late) | 595 ps | 567.6 ps | `make eco-flat-timing` |
| skew across both levels, every flop (spare flops too) and SRAM clock pin (SS / FF, func and shift) | 100 ps (release aim 60 ps) | 47.4 / 35.5 ps | `make eco-flat-timing` |
| H-tree tap arrivals (SS / FF) | within 20 ps, and within 0.5 ps of 1.4's | 10.4 / 9.1 ps, as in 1.4 | `make eco-flat-timing` |
| spine balance on the extracted layout (SS) | one stage of room each way | 4 stages; +9.6 ps, -16.8 with one more, +35.9 with one less | `make eco-flat-timing` |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass at both levels | sign-off of each level |
| metal-only ECO: cells added, removed, moved, resized | 0 (`[frozen]`, base layers kept) | 0, 0, 0, 0 at both levels; 34 / 53 nets routed again | sign-off of each ECO'd level |
| layers kept, slice / top | M5 / M6 to M9, every clock and power wire | unchanged (frozen `layers`); the patch changed M1 to M4 and V1 to V3 / M1 to M5 and V1 to V4 | sign-off; `make eco-masks` |
| equivalence of the ECO'd netlists with the patched RTL | proved | slice directly, top in two steps (`make eco-equiv`); both unequal to 1.4's RTL; sign-off's `equiv` and `rtl` pass | `make eco-equiv` |
| die area, frozen outline (slice / top) | 12,541.2 / 80,503.8 um2 | 12,541.1 / 80,503.8 um2 | sign-off goals |
| spare islands, slice / top | about 2% of the cells, every logic cell within 20 um | 36 / 70 islands; unused after the ECO 852 / 1,587 spares, 100.2 / 192.6 um2 (2.20% / 2.31%), farthest cell 14.60 / 16.90 um | `make eco-spares` |
| spares used by the ECO, told by their loads, slice / top | none (report) | 12 / 23 (2 of them flops), in place and master as placed | `make eco-spares` |
| static IR drop, top (bump array as sources) | 2% | 1.953% | sign-off of the top |
| static IR drop, slice | 1% | 0.200% | sign-off of the slice |
| static IR drop, both levels together | 3% | 2.15% | `make eco-final-figures` |
| hold buffers, top / whole block, unused spares aside | < 10% of cell area (release aim 5.25% at the top) | 5.28% / 3.35% | `make eco-final-figures`; by class of path (1.4) in `make -f tools/flow_top.mk top-hold-classes` |
| SLVT share, top / whole block, unused spares aside | <= 28% of cells | 1.55% / 2.20% | `make eco-final-figures` |
| standard-cell idle power, TT | <= 15% of full load (aim 10%) | 3.44% (2.079 against 60.417 mW) | `make eco-idle-power` |
| standard-cell idle power, SS | <= 15% of full load | 5.22% (2.532 against 48.518 mW) | `make eco-idle-power` |
| standard-cell power at full load, TT | no more than 1.3's 59.116 mW and what the spares add | **60.417 mW (miss)**, 0.030 mW above 1.4's 60.387 mW; of it 0.481 mW in the spares | `make eco-idle-power`; `runs/release_1_4.rst` |
| release throughput, burst out of a full block (`release_mpps`) | 900 Mpkt/s | 900 (1,020 releases in 1,020 cycles) | bench, `workload` |
| release throughput, sustained four-unit parents at full dispatch (`steady_release_mpps`) | none (report) | 872, set by the completions | bench, `workload` |
| completion throughput, least slice (`workload`) | 900 M/s | **846 (miss)** | bench; specification, Throughput |
| release latency (`latency`) | <= 16 cycles | 14 | bench |
| one slice alone (`one_slice`) | 450 Mpkt/s stated | 458 | bench |
| utilization, slice / top over the cross (routed, with / without unused spares) | 54% / 52% planned | 58.6% / 57.7%, 53.7% / 52.9% | `make eco-final-figures` |
| scan chains, 36 within 10% of their mean | 10% | 961 to 978 flops, one chain two flops longer with the used spare flops, shifted in the ECO'd netlists | `make eco-scan-shift` |
| no control output unknown after reset | none | none, in the patched RTL and in the ECO'd netlists | `make eco-reset-x`, `make eco-reset-x-netlist` |
| coverage of the RTL, all runs of the locked bench | 90% lines and branches | 99.9% lines, 99.8% branches (top); 99.7%, 99.3% (slice) | sign-off of each level |
| mutants (sign-off), top / slice | 26 of 30, 14 of 20 | 28 of 30 (27 by the locked bench alone), 18 of 20 / 28 of 30 (27 by the locked bench alone), 18 of 20 | sign-off of each level |

Standard cells by origin, top level of release 1.4 (routed, without fill and taps), from `make -f
tools/flow_top.mk top-cell-origin`; the ECO of 1.5 adds no cell and uses 23 of the spares:

| origin | cells | area (um2) |
|---|---|---|
| synthesis | 38,134 | 7,285.7 |
| placement repair | 5,608 | 401.4 |
| clock tree, with the H-tree and the delay chains | 743 | 197.2 |
| repair after the tree | 948 | 73.9 |
| hold buffers | 5,432 | 449.6 |
| routing repair | 14 | 1.1 |
| ECO (the top's hold and slew ECO) | 13 | 0.9 |
| spare cells with their tie cells | 1,750 | 201.1 |
| top, total | 52,642 (56,054 with 3,412 taps) | 8,610.9 |
| whole block: the top and four slices, taps included, spares aside | 178,156 | |

The sign-off figures of both levels are in `runs/signoff.csv`, and `make signoff` holds each level's run to
them. A change that moves the figures is recorded by `make signoff RECORD=1`, which writes the run's figures
into that file instead of comparing them; the file is then committed with the change, and a clean-clone run
compares against it. The run records in
`runs/` give the cause and fix of each step, and `runs/runs.rst` lists them.

## Hand-off views

`make handoff` builds the views that chip integration takes, from the ECO'd databases that `make signoff` leaves
in `build/eco`, into `build/eco/handoff` (none is committed), and reads each back in the tool that will use it
(`make handoff-1.4` gives 1.4's into `build/handoff`):

| view | files under `build/eco/handoff` |
|---|---|
| GDS, the slices merged into the top | `gds/rou_top.gds` |
| LEF | `lef/rou_top.lef`, `lef/rou_slice.lef` |
| Liberty at SS, TT and FF, with each level's clock latency | `lib/rou_top_{SS,TT,FF}.lib`, `lib/rou_slice_{SS,TT,FF}.lib` |
| final netlists, spares included | `netlist/rou_top.v`, `netlist/rou_slice.v` |
| SPEF by corner | `spef/{rou_top,rou_slice}_{SS,TT,FF}.spef` |
| SDC by mode | `sdc/{rou_top,rou_slice}_{func,shift}.sdc` |
| databases | `db/{rou_top,rou_slice}.{def,odb}` |

In the release run every view of the ECO'd levels was read back: the netlists linked, the SDCs read without a
warning, the LEFs and the GDS matched the layouts, and the bad cases all failed as they must. The comparison of each Liberty view with
its routed level gave 144 figures, of which 138 were compared and the reset pins' 3 were not comparable, since
the views cannot bound them. Every compared figure passed, with the view within -1.16 to +0.01 ps of the layout. `doc/integration.rst` gives what the chip must deliver and take, and where the spares stand.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the port and register interface (`doc/interface.rst`, with
every place where two requests meet on one resource and a testbench case for each), the review table
(`doc/design_review.rst`), two protocol models (`make model`), the reference model and the self-checking
testbench (twelve runs with release 1.3's status run, passing in Verilator and in the four-state simulator), the whole RTL at full size with all
32 SRAMs, constraints by mode, synthesis, scan (36 chains), floorplans, power grids, placement, clock trees (the
slice's own tree, the top's H-tree script `flow/rou_top/htree.tcl` with its tap report, and the spine's tree
balanced to the slices' latency), routing, a scripted hold and slew ECO on the routed top, and GDS of both
levels; the slice's whole sign-off run; flat timing of both levels with the clock targets, the final-layout
figures and idle power, each as a check of the project's own with bad cases that must fail; the scan shift
through every chain of the routed netlists; the frozen outline as a sign-off goal at both levels; the router's
crosstalk cures turned off at the top, with the cells by origin before and after
(`runs/top_crosstalk_repair.rst`); the hand-off views and the integration notes (clock, slice port budgets,
power); RTL freeze; release 1.0; release 1.1, with a branch clock gate at the root of each of the top's register
groups (specification, Clocks and clock gating), its review (`doc/design_review.rst`, G1 to G7), checks bound
into the gated modules, a lockstep bench of the gates in CI (`make branch-gates`), the scan shift with every
gate's functional enable held low, and the split of idle power by unit and clock branch
(`runs/idle_clock_branches.rst`); the checks of the slice that answer the mutants left alive in 1.0
(`runs/mutant_survivors.rst`); release 1.2, with the skew over every flop and SRAM clock pin in flat timing
(with bad cases that move one descriptor SRAM's clock and one slice SRAM's), the table of every SRAM's clock
and the top's hold cells by class of path (`runs/sram_clocks.rst`), every SRAM at its level's register latency,
the spine's balance with room both ways, the scan chains grouped by branch gate, its review
(`doc/design_review.rst`, C1 to C12) and its attempts (`runs/release_1_2.rst`); release 1.3, with the
status change in the interface and its review (`doc/design_review.rst`, E1 to E3), the RTL and testbench patches
in `eco/` with the testbench's status run (Verilator and the four-state simulator, and its bad case on 1.2's RTL),
the ECO stage on both routed levels (built from 1.3's commit), its equivalence
proofs, the sign-off configurations of the ECO'd levels with their `[frozen]` tables, and the own checks and
hand-off on the ECO'd design (`runs/release_1_3.rst`); release 1.4, with 1.3's patches folded into `rtl/` and
`tb/`, the extra bench of directed cases for 1.3's outcomes (`tests/extra_bench`, in CI and read by sign-off),
the spare-cell plan in the specification and its review (`doc/design_review.rst`, R1 to R7), the spare islands of
both levels (`flow/common/spares.tcl`), the spare report with its cases (`make spares`, and on the placed levels
in CI), the pictures of the islands, and the top's hold cells by class of path against 1.2's
(`runs/release_1_4.rst`); release 1.5, with the zero-length check, `ERROR_HOLD` and the clear of `LAST_ERROR` in
the specification and interface and their review (`doc/design_review.rst`, U1 to U8), the RTL and testbench
patches with the extra bench's `malformed` and `error_hold` runs and five broken copies of the patched RTL that
they must catch (in CI), the metal-only ECO stage (`flow/common/eco_spares.tcl`, `eco_route.tcl`,
`scripts/eco_splice.py`, with its bad cases), the sign-off configurations of the ECO'd levels with `[frozen]`
tables keeping the base layers and the held layers, the equivalence proofs, the reset check on the ECO'd
netlists, the spare report telling used spares by their loads, the masks changed, and the pictures
(`runs/release_1_5.rst`).

Open:

- The completion throughput under saturating uniform traffic (846 against 900). The top cannot reach SIGNOFF
  PASS until the goal is met. Three crossbar designs of different kinds were measured (841, 846 kept, and a
  third with the same 40-seed mean, not taken: `runs/crossbar_third_attempt.rst`). The specification
  (Throughput) explains why no bounded crossbar store reaches 900 under this traffic.
- Full-load standard-cell power at TT, 60.417 mW, 0.030 mW above release 1.4's 60.387 mW, which already missed
  1.3's 59.116 mW plus what the spares add. In 1.4 the spares drew 0.473 mW of it, and the same flow without
  spares read 60.296 mW, so the rest came with rebuilding 1.3's function from RTL, while builds scatter by about
  0.85 mW in the clock tree. Three attempts (power recovery on global routes, smaller leaf buffers in the trees, a
  smaller hold margin) read 60.518, 60.154 and 60.539 mW and were not taken (`runs/release_1_4.rst`). Both rows
  stand in `signoff/pending`.
- The direct equivalence proof of the ECO'd top against the patched RTL stays undecided within its budget; the
  top is proved in two steps instead (`runs/release_1_5.rst`, Equivalence).
- Surviving mutants of sign-off's draw: in the top, 12 (a dispatch enable term that only keeps the gate open
  longer), 28 (as in 1.0) and 106 and 107 (the age of one flow's head in a slice), and one more by the locked
  bench alone; in the slice, 3 and 19, and 93 and 109 of its control set, and 11 by the locked bench alone. The checks that kill 3, 19 and the age mutants
  are bound into the design, so they run in `make bench` and not in sign-off's bench (`runs/mutant_survivors.rst`).

Known weaknesses and margins:

- Hold is thinnest at the flat timing of both levels, +11.6 ps at FF in func and shift, and at the slice's
  sign-off, +10.9 ps. The ECO's new scan hops hold by +26.3 and +27.1 ps at FF without a hold cell.
- The H-tree's tap arrivals spread by 10.4 ps at SS (1.3 ps in 1.3), within the 20 ps limit: the router took
  the west half of the bar off its M6 track for 46 um.
- The insertion delay leaves 27.4 ps of the 595 ps limit (567.6 ps); each slice's tree carries its 72 spare
  flops.
- The top's hold-cell share, 5.28%, is 0.03 points over the release aim of 5.25%, and its port-to-spine class
  grew again, to 3,169 cells.
- A spare flop serves only registers under its own gate; 12 remain under the register block's gate after 1.5
  used two. The ECO used the and3 and and4 spares of the top's south-end islands, so the farthest logic cell from
  those kinds grew to 25.6 and 31.9 um; the island bound of 20 um still holds. A change of release 1.3's size
  stays an all-layer ECO.
- Sign-off runs the extra bench with the register block's probes compiled out (`ROU_EXTRA_PORTS_ONLY`), since
  its mutant runs flatten the design; there a same-cycle trial of the `error_hold` run accepts the outcome of
  either order. `make eco-bench-extra` runs the probed version.
- The top's own logic is 38,479 cells after synthesis against the plan's estimate of 16,000 (specification,
  Outline, gives what it is made of), so the block holds 178,156 placed standard cells, spares aside, against
  the plan's 120,000.
- The Liberty views cannot bound the reset pins, which the SDC bounds with `set_max_delay`, and cannot carry
  clock reconvergence credit, so the chip sees some pessimism on output ports at SS.
- The lock check reads N/A in a clone that has no locked limits beside it; with them beside it, it passes.

## RTL freeze

RTL freeze is declared on the RTL of commit `dfc110a`, which release 1.0 was built from. Release 1.1 changes the
top's RTL for the branch clock gates (commits `228b9f0` and `76a3f36`, each naming the report or review finding
behind it); the slice's RTL is unchanged. Release 1.2 changes no RTL. Release 1.3 left `rtl/` as 1.2 had it
and changed the function by the patch `eco/rtl.patch` (commit `ff3a491`), for the status field that the queue
manager could not read (Port and register interface, Changes in release 1.3). Release 1.4 applies that patch to
`rtl/` itself, and changes no function. The freeze fixes the outline and pin plan of the specification (Floorplan): a die of 283.424 x 284.040 um, the 103.68 x 120.96 um
slice block at its four positions and orientations, the vertical arm from x = 107.664 to 175.752 um and the
horizontal arm from y = 124.944 to 159.096 um, `core_clk` on M7 at the middle of the south edge, and the ports by
edge as `flow/rou_top/pins.tcl` places them. From here on an RTL change needs a reason from a report, a review or
a failing test, named in its commit message, and coverage runs in CI.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on release 1.5's patched sources; the slice flow through placement with its layout checks; the slice's equivalence proof; the top flow through placement; the floorplan and scan check with its bad cases; early sign-off of both levels; the reset, branch-gate and scan shift checks with their bad cases; the bad cases of the final-layout figures; the spare report on both placed levels and its cases; the extra bench with its bad case, on 1.4's sources and on 1.5's with five broken copies; the cases of the ECO stage's scripts |
| `make bench`, `make bench-four-state` | testbench runs in Verilator and in the four-state simulator |
| `make bench-extra`, `make bench-extra-four-state`, `make bench-extra-bad` | the extra bench of directed cases in both simulators, and on a broken copy of the RTL, where it must fail |
| `make model` | protocol models (not in CI; installs the Debian package rumur if missing) |
| `make slice`, `make top` | one level from RTL through placement with its spare islands, views and picture |
| `make slice-route`, `make top-layout` | the slice to GDS with its routed views; the top's clock tree with the H-tree, routing, ECO, GDS and pictures |
| `make flat-timing`, `make final-figures`, `make idle-power` | the project's own checks of the routed levels (`flat-timing-bad`, `idle-power-bad`: their bad cases) |
| `make spares`, `make spare-pictures` | each level's spare islands, placed and routed, against the plan and each other, with the check's cases; the routed levels with their islands drawn |
| `make branch-gates` | the top's branch clock gates against a copy with every gate held open (`branch-gates-bad`: its bad case) |
| `make -f tools/power.mk idle-units` | after `make idle-power`: power by unit and kind, and the clock branches that run with traffic stopped |
| `make signoff` | release 1.5: both 1.4 levels from a clean build to GDS, the metal-only ECO on them, the sign-off command on each ECO'd level held to `runs/signoff.csv`, and the own checks on the ECO'd design; `make signoff RECORD=1` writes the figures into `runs/signoff.csv` instead; `make signoff-1.4` runs release 1.4's |
| `make handoff` | after `make signoff`: the ECO'd levels' hand-off views into `build/eco/handoff`, each read back, and the read-back's bad cases (`make handoff-1.4`: 1.4's into `build/handoff`) |
| `make eco-sources`, `make eco-layout`, `make eco-equiv`, `make eco-bench`, `make eco-bench-extra` and the `eco-` own checks | release 1.5: the patches of `eco/` on a copy of the sources, the metal-only ECO stage on the routed 1.4 levels with its pictures, its equivalence proofs, the benches on the patched sources, and the own checks on the ECO'd design (`eco-flat-timing`, `eco-final-figures`, `eco-idle-power`, `eco-scan-shift`, `eco-reset-x`, `eco-reset-x-netlist`, `eco-spares`, `eco-masks`, `eco-cases`, each with its bad cases) |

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
| `flow/` | flow settings and hook scripts by level, with the spare islands and their mixes, the top's H-tree, spine balance, hold ECO, the metal-only ECO stage and pictures |
| `eco/` | release 1.5's RTL, testbench and extra-bench patches, and each level's cone of changed logic with its binding to the 1.4 layout |
| `scripts/`, `tests/` | the project's own checks (floorplan and scan, flat timing, final-layout figures, spare islands, idle power, reset and scan shift, hand-off read-back) with their bad inputs, the extra bench, and the bump plan |
| `signoff/`, `design.json`, `designs/` | sign-off configurations of both levels and of both ECO'd levels, locked limits and open items |
| `doc/` | specification, interface, review table, protocol models, integration notes, release notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
