# Ganderet-ROU

Ganderet-ROU is the per-flow packet reorder unit of a router NPU. The dispatcher hands it a parent packet
(flow, unit count, 128-bit descriptor) and gets a 10-bit tag back; the threads return one completion per work
unit on eight completion ports, in any order; the block releases each parent, with its descriptor and unit
results, to the queue manager in flow order. It is built in ASAP7 at 900 MHz as four copies of one hardened
slice (`rou_slice`) around a top level (`rou_top`) that holds the completion crossbar, tag allocation, the
descriptor SRAMs and the release merge: 32 SRAMs in all, clocked through an H-tree from the middle of the
south edge.

![Routed top level of release 1.6 without supplies, fill and taps: the four mirrored slices, the descriptor SRAMs in the vertical arm, the spine's cells on the cross and the H-tree from the south edge](runs/rou_top_structure.png)

**Status: release 1.6 at commit `c0b274c`; not signed off.** Release 1.6 has release 1.5's function in its RTL
(`doc/interface.rst`, Changes in release 1.5) and rebuilds both levels from RTL to GDS with the recovery plan of
the specification (Release 1.6): the H-tree's wires routed alone and held through routing, the descriptor SRAMs
on a tree level of their own, clock trees planned from the sinks and the kit's cells, hold repaired on the routed,
extracted top, setup repaired there to 70 ps, and power recovered on extracted wires at both levels. A clean
clone of `c0b274c`, with the locked limits beside it, ran `make signoff RECORD=1` (44 min: both levels from RTL
to GDS, both sign-offs, flat timing, the final figures, the scan shift, the reset check, power, the reports and the
spares) and then `make handoff` (1 min). The slice gives SIGNOFF PASS; the top gives SIGNOFF OPEN, every check
passing and the completion-throughput goal open (846 against 900, in `signoff/pending`). Full-load power reads
56.888 mW at TT, 5.8% under 1.5's 60.417 mW, and every target that release 1.6 sets is met. Every figure in this
file comes from that run unless its row names another; the run record (`runs/release_1_6.rst`) gives them against
1.5's. Release 1.6 was first declared at `23a4030`, where the top's sign-off setup read +52.9 ps against the
release's bar of +56.8 ps; `c0b274c` adds the routed setup repair and supersedes it. CI (`.ci/run` on a clean
clone of `06b9f11` with an empty HOME, the machine otherwise idle) passed in 8 min 32 s, its three lanes side by
side (`make ci`, below). The commits
after `c0b274c` change documents, records and pictures only. Releases 1.5 (`0df70cf`), 1.4 (`db63cd4`), 1.3
(`088f244`), 1.2 (`2ad9f65`), 1.1 (`1fec72c`) and 1.0 (`3bedeac`) are built from their own commits; their
figures are in the release notes (`doc/release_notes.rst`).

![The top's H-tree in release 1.6: its eight held nets and cells in green over the slices and descriptor SRAMs, the spine's chain in magenta](runs/rou_top_htree.png)

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels (extracted, SS, func) | >= 0 ps (release 1.6: +50 ps) | +68.9 ps | `make flat-timing` |
| hold, flat across both levels (extracted, FF, func / shift) | >= 0 ps (release 1.6: +5 ps) | +12.9 / +12.9 ps | `make flat-timing` |
| setup and hold, top sign-off (slice by its views, SS, TT, FF, both modes) | >= 0 ps (release 1.6: setup no more than 10 ps under 1.5's +66.8) | +76.1 ps (SS), +13.4 ps (FF) | sign-off of the top |
| setup and hold, slice sign-off | >= 0 ps (release 1.6: setup at least +67.3) | +84.2 ps (SS), +12.8 ps (FF) | sign-off of the slice |
| insertion delay, `core_clk` port to any flop or SRAM clock pin (SS, late) | 595 ps | 529.8 ps | `make flat-timing` |
| skew across both levels, every flop (spare flops too) and SRAM clock pin (SS func / SS shift / FF) | 100 ps (release 1.6: 50 ps at SS) | 43.8 / 45.8 / 33.6 ps | `make flat-timing` |
| H-tree tap arrivals (SS / FF, both modes) | within 20 ps (release 1.6: 2.0 ps) | 1.6 / 1.6 ps (10.4 / 9.1 in 1.5) | `make flat-timing` |
| spine balance on the extracted layout (SS) | one stage of room each way | 2 stages; -1.6 ps, -24.7 with one more, +21.6 with one less | `make flat-timing` |
| descriptor SRAM clocks | at most two cells beyond the tree's levels | one stage and one buffer each, 447.4 ps against the earliest register's 446.0 ps (SS) | `make flat-timing` |
| routing, DRC, LVS | clean | drc, lvs and routing pass at both levels | sign-off of each level |
| equivalence of the netlists with the RTL | proved | sign-off's `equiv` and `rtl` pass at both levels | sign-off of each level |
| die area, frozen outline (slice / top) | 12,541.2 / 80,503.8 um2 | 12,541.1 / 80,503.8 um2 | sign-off goals |
| spare islands, slice / top | about 2% of the cells, every logic cell within 20 um | 36 / 70 islands; 864 / 1,610 spares with 72 / 140 ties, 2.30% / 2.43%; farthest cell 19.31 / 17.07 um | `make spares` |
| static IR drop, top (bump array as sources) / slice / both | 2% / 1% / 3% | 1.946% / 0.169% / 2.12% | sign-off of each level; `make final-figures` |
| hold buffers, top / whole block, unused spares aside | < 10% of cell area (release 1.6: 4.0% / 3.0%) | 3.08% / 2.45% (5.28% / 3.35% in 1.5) | `make final-figures`; by class in `make -f tools/flow_top.mk top-hold-classes` |
| SLVT share, top / whole block, unused spares aside | <= 28% of cells | 0.80% / 1.15% | `make final-figures` |
| standard-cell power at full load, TT | release 1.6: at most 57.4 mW (5% under 1.5) | 56.888 mW (60.417 in 1.5); clock network 42.279, of it 18.769 in 1,720 clock buffers (3,460 in 1.5) | `make idle-power`; by kind in `make reports` |
| standard-cell idle power, TT / SS | <= 15% of full load (aim 10%) | 2.82% (1.603 against 56.888 mW) / 4.39% (2.006 against 45.728 mW) | `make idle-power` |
| release throughput, burst out of a full block (`release_mpps`) | 900 Mpkt/s | 900 | bench, `workload` |
| completion throughput, least slice (`workload`) | 900 M/s | **846 (miss)** | bench; specification, Throughput |
| release latency (`latency`) | <= 16 cycles | 14 | bench |
| utilization, slice / top over the cross (routed, with / without unused spares) | 54% / 52% planned | 57.2% / 56.3%, 52.4% / 51.7% | `make final-figures` |
| scan chains, 36 within 10% of their mean | 10% | 961 to 978 flops, shifted in the routed netlists | `make scan-shift SCAN_NETLISTS=final` |
| no control output unknown after reset | none | none, in the RTL and in the routed netlists | `make reset-x`, `make reset-x-netlist` |
| coverage of the RTL, all runs of the locked bench | 90% lines and branches | 99.9% lines, 99.8% branches (top); 99.7%, 99.3% (slice) | sign-off of each level |
| mutants (sign-off), top / slice | 26 of 30, 14 of 20 | 28 of 30 (27 by the locked bench alone), 18 of 20, at both levels; every survivor named in `runs/mutant_survivors.rst` | sign-off of each level |

The top's standard cells by source (`make reports`, without fill, decap and unused spares, 8,176.1 um2):
synthesized logic 35,620 cells (6,788.4 um2), timing repair 6,213 (428.2), hold cells 3,893 (251.7), clock tree
2,436 (600.6, of it 1,740 clock gates), scan 35 (7.7), taps 3,412 (99.5); 1,750 spare cells with their ties
(201.1 um2) beside them. The whole block holds 172,257 placed standard cells, spares aside (178,156 in 1.5).

The sign-off figures of both levels are in `runs/signoff.csv`, and `make signoff` holds each level's run to
them. A change that moves the figures is recorded by `make signoff RECORD=1`, which writes the run's figures
into that file instead of comparing them; the file is then committed with the change, and a clean-clone run
compares against it. The run records in `runs/` give the cause and fix of each step, and `runs/runs.rst` lists
them.

## Hand-off views

`make handoff` builds the views that chip integration takes, from the databases that `make signoff` leaves in
`build/`, into `build/handoff` (none is committed), and reads each back in the tool that will use it:

| view | files under `build/handoff` |
|---|---|
| GDS, the slices merged into the top | `gds/rou_top.gds` |
| LEF | `lef/rou_top.lef`, `lef/rou_slice.lef` |
| Liberty at SS, TT and FF, with each level's clock latency | `lib/rou_top_{SS,TT,FF}.lib`, `lib/rou_slice_{SS,TT,FF}.lib` |
| final netlists, spares included | `netlist/rou_top.v`, `netlist/rou_slice.v` |
| SPEF by corner | `spef/{rou_top,rou_slice}_{SS,TT,FF}.spef` |
| SDC by mode | `sdc/{rou_top,rou_slice}_{func,shift}.sdc` |
| databases | `db/{rou_top,rou_slice}.{def,odb}` |

In the release run every view was read back: the netlists linked, the SDCs read without a warning, the LEFs and
the GDS matched the layouts, and the bad cases all failed as they must. The comparison of each Liberty view with
its routed level gave 144 figures, of which 138 were compared and the reset pins' 3 were not comparable; every
compared figure passed, with the view within -9.41 to +0.01 ps of the layout without reconvergence credit.
`doc/integration.rst` gives what the chip must deliver and take, and where the spares stand.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the port and register interface (`doc/interface.rst`, with
every place where two requests meet on one resource and a testbench case for each), the review table
(`doc/design_review.rst`), two protocol models (`make model`), the reference model and the self-checking
testbench (equal to its lock, with release 1.5's runs), the whole RTL at full size with all 32 SRAMs and release
1.5's function, constraints by mode, synthesis, scan (36 chains), floorplans, power grids, placement, clock trees,
routing and GDS of both levels; flat timing, the final-layout figures, idle power, the reset check on the RTL and
the netlists and the scan shift, each as a check of the project's own with bad cases that must fail; the hand-off
views and the integration notes; RTL freeze; releases 1.0 to 1.5 (release notes); and release 1.6, with 1.5's
function in `rtl/` and `tb/` and the extra bench's malformed and error_hold runs in both sign-off configurations
and in CI (each of 1.5's five broken copies must fail them), the recovery plan in the specification and its
review (`doc/design_review.rst`, V1 to V15), the H-tree routed alone and held (`flow/rou_top/htree_wires.tcl`,
`htree_hold.tcl`, with its picture), the descriptor SRAMs on a tree level of their own, the planned clock trees,
the setup and hold stage on the routed top with the take-back of hold cells (`flow/rou_top/eco.tcl`,
`hold_recovery.tcl`), which took the top's sign-off setup from +52.9 ps at the first declaration to +76.1 ps, power
recovery on the routed levels, the reports of cells by source and of the clock tree by level and kind (`make
reports`), the parasitics of 1.5's untouched nets traced (`runs/release_1_5.rst`), each release's power in the
integration notes, and CI in three lanes (`runs/release_1_6.rst`).

Open:

- The completion throughput under saturating uniform traffic (846 against 900). The top cannot reach SIGNOFF
  PASS until the goal is met. Three crossbar designs of different kinds were measured (841, 846 kept, and a
  third with the same 40-seed mean, not taken: `runs/crossbar_third_attempt.rst`). The specification
  (Throughput) explains why no bounded crossbar store reaches 900 under this traffic.
- Surviving mutants of sign-off's draw: in the top 12 and 28, with 16 surviving the locked bench alone (caught by
  the extra bench), and 106 and 107 of the control set; in the slice 3 and 19, with 11 surviving the locked bench
  alone, and 93 and 109. Each is named with its test or reason in `runs/mutant_survivors.rst`.

Known weaknesses and margins:

- The skew at SS, 43.8 ps in func and 45.8 ps in shift, leaves 4 to 6 ps of release 1.6's 50 ps bar; the
  descriptor SRAMs and the earliest top registers set its early edge.
- Flat hold at FF is +12.9 ps in both modes, from a routed hold margin of 13 ps: flat timing reads the top's port
  paths about 7.5 ps worse than the top alone (the ports' reference register differs, `runs/release_1_5.rst`).
- The hold cells on the spine's scan hops grew to 1,575 (95.1 um2) with the repair on extracted wires; the port
  paths fell to 1,989 (135.9 um2) with the kit's HB delay cells, which the platform bars elsewhere.
- The routed stage's func hold repair, with the test pins free, puts 16 hold cells on `test_mode` for a gating
  check of the register port's clock mux that sign-off holds constant in both modes.
- The lockup latches at the heads of the slices' top segments stand by the segments' first registers, up to
  about 100 um from the slices' outputs; the routed setup repair takes them to 70 ps in the flow's reading, and they
  are the top's worst setup paths in sign-off (+76.1 ps).
- Clock-pin slew at SS reaches 64.5 ps with leaves aimed at 60 ps; sign-off's limit of 60 ps is at TT, where the
  top reads 40.0 ps.
- The top's IR drop, 1.946%, stays close to its 2% share.
- A spare flop serves only registers under its own gate. Each slice keeps 72 spare flops and the top 140, 12 of
  them under the register block's gate (`doc/integration.rst`).
- The Liberty views cannot bound the reset pins, which the SDC bounds with `set_max_delay`, and cannot carry clock
  reconvergence credit, so the chip sees up to 9.41 ps of pessimism on output ports.
- The lock check reads N/A in a clone that has no locked limits beside it; with them beside it, it passes.

## RTL freeze

RTL freeze is declared on the RTL of commit `dfc110a`, which release 1.0 was built from. Release 1.1 changes the
top's RTL for the branch clock gates (commits `228b9f0` and `76a3f36`, each naming the report or review finding
behind it); the slice's RTL is unchanged. Release 1.2 changes no RTL. Release 1.3 left `rtl/` as 1.2 had it
and changed the function by the patch `eco/rtl.patch` (commit `ff3a491`), for the status field that the queue
manager could not read (Port and register interface, Changes in release 1.3). Release 1.4 applies that patch to
`rtl/` itself, and changes no function. Release 1.6 applies release 1.5's patch (commit `cd73127`), whose
function release 1.5 made by a metal-only ECO for a request of the specification's interface. The freeze fixes the outline and pin plan of the specification (Floorplan): a die of 283.424 x 284.040 um, the 103.68 x 120.96 um
slice block at its four positions and orientations, the vertical arm from x = 107.664 to 175.752 um and the
horizontal arm from y = 124.944 to 159.096 um, `core_clk` on M7 at the middle of the south edge, and the ports by
edge as `flow/rou_top/pins.tcl` places them. From here on an RTL change needs a reason from a report, a review or
a failing test, named in its commit message, and coverage runs in CI.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, in three lanes side by side: sign-off's lock, design, bench, coverage and mutant checks; the slice flow through placement with its layout checks, the slice's equivalence proof, the top flow through placement, the floorplan and scan check with its bad cases, early sign-off of both levels, the scan shift check with its bad case and the spare report on both placed levels; the reset and branch-gate checks with their bad cases, the bad cases of the final-layout figures, the spare report's cases, the extra bench with its bad cases (release 1.5's five broken copies each alone) and the cases of the metal-ECO scripts |
| `make bench`, `make bench-four-state` | testbench runs in Verilator and in the four-state simulator |
| `make bench-extra`, `make bench-extra-four-state`, `make bench-extra-bad`, `make bench-extra-bad-each` | the extra bench of directed cases in both simulators, and on broken copies of the RTL, where it must fail |
| `make model` | protocol models (not in CI; installs the Debian package rumur if missing) |
| `make slice`, `make top` | one level from RTL through placement with its spare islands, views and picture |
| `make slice-route`, `make top-layout` | the slice to GDS with its routed power recovery and views; the top's clock tree with the H-tree, its held wires, routing, the routed setup, hold and power stage, GDS and pictures |
| `make flat-timing`, `make final-figures`, `make idle-power` | the project's own checks of the routed levels (`flat-timing-bad`, `idle-power-bad`: their bad cases) |
| `make reports` | after `make idle-power`: the standard cells of each level by source, and the clock tree of both levels by depth and kind with its full-load power |
| `make spares`, `make spare-pictures` | each level's spare islands, placed and routed, against the plan and each other, with the check's cases; the routed levels with their islands drawn |
| `make branch-gates`, `make reset-x`, `make reset-x-netlist`, `make scan-shift` | the top's branch clock gates against a copy with every gate held open, the reset check on the RTL and on the routed netlists, and the shift through all 36 chains, each with its `-bad` case |
| `make -f tools/power.mk idle-units` | after `make idle-power`: power by unit and kind, and the clock branches that run with traffic stopped |
| `make signoff` | release 1.6: both levels from RTL to GDS, the sign-off command on each level held to `runs/signoff.csv`, and the own checks; `make signoff RECORD=1` writes the figures into `runs/signoff.csv` instead |
| `make handoff` | after `make signoff`: the hand-off views into `build/handoff`, each read back, and the read-back's bad cases |

Earlier releases build from their own commits (`git checkout COMMIT` and `make signoff`, then `make handoff`):
1.5 from `0df70cf`, whose `make signoff` rebuilds 1.4's levels and makes the metal-only ECO on them, and 1.4
from `db63cd4` (or `make signoff-1.4` at `0df70cf`); the release notes list the rest.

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
| `flow/` | flow settings and hook scripts by level, with the spare islands and their mixes, the top's H-tree with its held wires, spine and SRAM balance, the routed hold and power stages, the metal-ECO stage kept from 1.5, and pictures |
| `scripts/`, `tests/` | the project's own checks (floorplan and scan, flat timing, final-layout figures, spare islands, idle power, reset and scan shift, hand-off read-back) with their bad inputs, the extra bench, and the bump plan |
| `signoff/`, `design.json`, `designs/` | sign-off configurations of both levels, locked limits and open items |
| `doc/` | specification, interface, review table, protocol models, integration notes, release notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
