# Ganderet-ROU

Ganderet-ROU is the per-flow packet reorder unit of a router NPU. The dispatcher hands it a parent packet
(flow, unit count, 128-bit descriptor) and gets a 10-bit tag back; the threads return one completion per work
unit on eight completion ports, in any order; the block releases each parent, with its descriptor and unit
results, to the queue manager in flow order. It is built in ASAP7 at 900 MHz as four copies of one hardened
slice (`rou_slice`) around a top level (`rou_top`) that holds the completion crossbar, tag allocation, the
descriptor SRAMs and the release merge: 32 SRAMs in all, clocked through an H-tree from the middle of the
south edge.

![Routed top level without supplies, fill and taps: the four mirrored slices, the descriptor SRAMs in the vertical arm, the spine's cells on the cross and the H-tree from the south edge](runs/rou_top_structure.png)

**Status: release 1.3 at commit `088f244`; not signed off.** Release 1.3 changes what the block does with a
completion's status (`doc/interface.rst`, Changes in release 1.3): bit 17 of `cmpN_data` is reserved and a
completion with it set is dropped as error cause 6, `rel_info[19]` is set on a timed-out release and on no other,
and `ERR_STATUS_COUNT` at 0x0028 counts cause 6. It is an ECO on the routed databases of release 1.2, whose RTL,
testbench and scripts stay as they are: the RTL and testbench changes are the patches in `eco/`, which make
applies to a copy, and one ECO stage on each routed level puts the patched logic into it without placing anything
again (12 cells added in the slice, 319 in the top, no start cell moved). A clean clone of `088f244`, with the
locked limits beside it, ran `make signoff` (both 1.2 levels from RTL to GDS, both ECOs, sign-off of the ECO'd
levels held to the committed record, and every own check on the ECO'd design) and then `make handoff`. The ECO'd
slice gives SIGNOFF PASS. The ECO'd top gives SIGNOFF OPEN: every check passes, `frozen` too, and the one open
item is the completion-throughput goal under saturating uniform traffic (846 against 900 Mcompletions/s), which
`signoff/pending` lists with its cause. Every figure in this file comes from that run unless its row names
another. CI (`.ci/run` on a clean clone with an empty HOME) passed at `088f244` in 19 min 32 s. The commits
after `088f244` change documents, records and pictures only. Release 1.2 is built by `make signoff-1.2` from this
checkout (its release commit is `2ad9f65`), and releases 1.0 (commit `3bedeac`) and 1.1 (commit `1fec72c`) from
their own commits; their figures are in the release notes (`doc/release_notes.rst`), and the run record of 1.3
(`runs/release_1_3.rst`) gives every figure beside 1.2's, with pictures of each ECO's cells on its level.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels (extracted, SS, func) | >= 0 ps | +35.5 ps | `make eco-flat-timing` |
| hold, flat across both levels (extracted, FF, func / shift) | >= 0 ps | +9.7 / +9.7 ps | `make eco-flat-timing` |
| setup and hold, top sign-off (slice by its views, SS, TT, FF, both modes) | >= 0 ps | +44.4 ps (SS), +10.4 ps (FF) | sign-off of the ECO'd top |
| setup and hold, slice sign-off | >= 0 ps | +44.4 ps (SS), +9.6 ps (FF) | sign-off of the ECO'd slice |
| insertion delay, `core_clk` port to any flop or SRAM clock pin (SS, late) | 595 ps | 552.4 ps | `make eco-flat-timing` |
| skew across both levels, every flop and SRAM clock pin (SS / FF, func and shift) | 100 ps (release aim 60 ps) | 54.1 / 34.4 ps | `make eco-flat-timing` |
| skew across both levels, registers only (SS / FF) | none (report) | 54.1 / 27.2 ps | `make eco-flat-timing` |
| H-tree tap arrivals (SS / FF) | within 20 ps | 1.3 / 1.2 ps | `make eco-flat-timing` |
| spine balance on the extracted layout (SS) | one stage of room each way | 4 stages; +5.6 ps, -20.2 with one more, +31.4 with one less | `make eco-flat-timing` |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass at both ECO'd levels | sign-off of each ECO'd level |
| die area, frozen outline (slice / top) | 12,541.2 / 80,503.8 um2 | 12,541 / 80,503.8 um2 | sign-off goals |
| ECO held to the routed 1.2 levels: ports, placement, clock tree, pins, pin order, outline | unchanged but the listed cells | `frozen` passes at both levels (slice: 12 cells added, 5 removed, 38 nets routed again; top: 319, 48, 718; none resized or moved) | sign-off `frozen` and goals |
| ECO'd netlists against the patched RTL | equal | equal at both levels, and not equal to 1.2's RTL | `make eco-equiv` |
| static IR drop, top (bump array as sources) | 2% | 1.947% | sign-off of the ECO'd top |
| static IR drop, slice | 1% | 0.172% | sign-off of the ECO'd slice |
| static IR drop, both levels together | 3% | 2.12% | `make eco-final-figures` |
| hold buffers, top / whole block | < 10% of cell area (release aim 5.25% at the top) | 5.08% / 3.08% | `make eco-final-figures`; 1.2's by class of path in `make -f tools/flow_top.mk top-hold-classes` |
| SLVT share, top / whole block | <= 28% of cells | 1.21% / 1.56% | `make eco-final-figures` |
| standard-cell idle power, TT | <= 15% of full load (aim 10%) | 3.67% (2.171 against 59.116 mW) | `make eco-idle-power` |
| standard-cell idle power, SS | <= 15% of full load | 5.26% (2.488 against 47.337 mW) | `make eco-idle-power` |
| standard-cell power at full load, TT | no more than 1.2's 59.203 mW and what the new cells add | 59.116 mW | `make eco-idle-power` |
| release throughput, burst out of a full block (`release_mpps`) | 900 Mpkt/s | 900 (1,020 releases in 1,020 cycles) | bench, `workload` |
| release throughput, sustained four-unit parents at full dispatch (`steady_release_mpps`) | none (report) | 872, set by the completions: 11,619 taken in 3,000 cycles give 2,905 releases | bench, `workload` |
| completion throughput, least slice (`workload`) | 900 M/s | **846 (miss)** | bench; specification, Throughput |
| release latency (`latency`) | <= 16 cycles | 14 | bench |
| one slice alone (`one_slice`) | 450 Mpkt/s stated | 458 | bench |
| utilization, slice / top over the cross (placed) | 54% / 52% planned | 55.0% / 50.0% (57.4% / 52.8% routed) | `make check-plan` in CI at `088f244`; `make eco-final-figures` |
| scan chains, 36 within 10% of their mean | 10% | +1.7% / -0.2% (961 to 979 flops, the 35 new flops in three chains), shifted in the ECO'd netlists | `make eco-scan-shift` |
| no control output unknown after reset | none | none in 569 cycles, on the patched RTL | `make eco-reset-x` |
| coverage of the RTL, all runs | 90% lines and branches | 99.879% lines, 99.754% branches (patched RTL, twelve runs) | sign-off of the ECO'd top |
| mutants (sign-off), top / slice | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 / 27 of 30, 18 of 20 | sign-off of each ECO'd level |

Standard cells by origin, top level (placed, without fill and taps), from `make -f tools/flow_top.mk
top-cell-origin`:

| origin | cells | area (um2) |
|---|---|---|
| synthesis | 37,014 | 7,228.1 |
| placement repair | 5,207 | 374.7 |
| clock tree, with the H-tree and the delay chains | 805 | 213.5 |
| repair after the tree | 1,087 | 85.1 |
| hold buffers | 5,210 | 430.0 |
| routing repair | 6 | 0.5 |
| ECO | 3 | 0.2 |
| top, total | 49,332 (52,744 with 3,412 taps) | 8,332.2 |
| whole block: the top and four slices of 30,651, taps included | 175,348 | |

The table is release 1.2's top, which `make signoff-1.2` lists. Release 1.3's ECO adds 319 cells to it (35 scan
flops) and removes 48, and adds 12 cells to the slice and removes 5, so the top holds 49,603 placed cells
(8,364.6 um2) and the whole block 175,647 standard cells (run record of release 1.3).

The sign-off figures of both levels are in `runs/signoff.csv`, and `make signoff` holds each level's run to
them. A change that moves the figures is recorded by `make signoff RECORD=1`, which writes the run's figures
into that file instead of comparing them; the file is then committed with the change, and a clean-clone run
compares against it. The run records in
`runs/` give the cause and fix of each step, and `runs/runs.rst` lists them.

## Hand-off views

`make handoff` builds the views that chip integration takes, from the ECO'd databases that `make signoff` leaves
in `build/eco`, into `build/eco/handoff` (none is committed), and reads each back in the tool that will use it
(about two minutes; `make handoff-1.2` does the same for release 1.2 into `build/handoff`):

| view | files under `build/eco/handoff` |
|---|---|
| GDS, the slices merged into the top | `gds/rou_top.gds` |
| LEF | `lef/rou_top.lef`, `lef/rou_slice.lef` |
| Liberty at SS, TT and FF, with each level's clock latency | `lib/rou_top_{SS,TT,FF}.lib`, `lib/rou_slice_{SS,TT,FF}.lib` |
| final netlists | `netlist/rou_top.v`, `netlist/rou_slice.v` |
| SPEF by corner | `spef/{rou_top,rou_slice}_{SS,TT,FF}.spef` |
| SDC by mode | `sdc/{rou_top,rou_slice}_{func,shift}.sdc` |
| databases | `db/{rou_top,rou_slice}.{def,odb}` |

In the release run every view was read back: the netlists linked, the SDCs read without a warning, the LEFs and
the GDS matched the layouts, and the bad cases all failed as they must. The comparison of each Liberty view with
its routed level gave 144 figures, of which 138 were compared and the reset pins' 3 were not comparable, since
the views cannot bound them. Every compared figure passed, with the view within -3.25 to +0.01 ps of the layout,
so `make handoff` ends without a failure. `runs/handoff.rst` gives the comparison of 1.2, which 1.3's repeats
figure for figure, and `doc/integration.rst` what the chip must deliver and take.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the port and register interface (`doc/interface.rst`, with
every place where two requests meet on one resource and a testbench case for each), the review table
(`doc/design_review.rst`), two protocol models (`make model`), the reference model and the self-checking
testbench (eleven runs, and twelve with release 1.3's status run, passing in Verilator and in the four-state
simulator), the whole RTL at full size with all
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
the ECO stage on both routed levels (`flow/common/eco_function.tcl`, `scripts/eco_netlist.py`), its equivalence
proofs, the sign-off configurations of the ECO'd levels with their `[frozen]` tables, and the own checks and
hand-off on the ECO'd design (`runs/release_1_3.rst`).

Open:

- The completion throughput under saturating uniform traffic (846 against 900). It is the only row of
  `signoff/pending`, and the top cannot reach SIGNOFF PASS until the goal is met. Three crossbar designs of
  different kinds were measured (841, 846 kept, and a third with the same 40-seed mean, not taken:
  `runs/crossbar_third_attempt.rst`). The specification (Throughput) explains why no bounded crossbar store
  reaches 900 under this traffic.
- Surviving mutants of sign-off's draw on the patched RTL: in the top, 12 (the dispatch enable term that 1.2's
  draw numbered 11, which only keeps the gate open longer), 28 (as in 1.0) and 106 and 107 (the age of one flow's
  head in a slice, of the kind that 1.0 numbered 108); in the slice, 3, 11 and 19, and 93 and 109 of its control
  set. The checks that kill 3, 19 and the age mutants are bound into the design, so they run in `make bench` and
  `make eco-bench` and not in sign-off's bench (`runs/mutant_survivors.rst` gives each survivor, why 12, 28, 93
  and 109 cannot be seen at the ports, and the two age mutants of 1.3 run by hand).

Known weaknesses and margins:

- Hold is thinnest at the flat timing of both levels, +9.7 ps at FF (a slice's own path; +10.0 ps in 1.1), and
  at the slice's sign-off, +9.6 ps. The ECO'd top's sign-off gives +44.4 ps of setup at SS and +10.4 ps of hold
  at FF, the latter on a new scan link from `error_count[6][9]` into its neighbour's scan input (1.2: +43.9 and
  +12.3 ps).
- Three outcomes of the status change have no directed case and rest on the random runs: a bit-17 unit inside
  the merge drain of a timing-out head, a bit-17 repeat right behind its own unit, and completion errors in
  consecutive cycles beside a timeout (Port and register interface, Requests that meet).
- The ECO's 35 new flops sit nearer their leaf buffers than the registers around them, so one of them is now
  the earliest clock sink (453.0 ps at SS, 0.2 ps before the earliest descriptor SRAM).
- The top's hold cells on paths from its input ports grew from 1,637 in 1.1 to 2,843, most of them put in by
  the repair right after the tree on placement estimates, and many of those paths end far above the margin; the
  cause was not found (`runs/release_1_2.rst`). The spine's delay chain hangs from the trunk, which costs the
  paths between the slices and the spine about 12 ps of reconvergence credit at SS.
- The descriptor SRAMs are clocked 25 ps (SS) ahead of the spine's target, for their inputs' hold, which sets
  the earliest sink of the skew (453.2 ps at SS against the earliest register's 460.8 ps).
- The insertion delay leaves 42.6 ps of the 595 ps limit (552.4 ps at a slice register).
- The checks of the branch gates and of the slice that answer the surviving mutants are bound into the design,
  which sign-off's bench refuses (it may not reach inside the design). They run in `make bench` and CI's
  lockstep bench, not in sign-off's bench and mutants, whose figures stay those of the locked bench: the mutants
  listed in `runs/mutant_survivors.rst` still survive there.
- The top's own logic is 37,783 cells after synthesis of the patched RTL (37,498 for 1.2's RTL, 38,166 in 1.1)
  against the plan's estimate of 16,000 (specification, Outline, gives what it is made of), so the block holds
  175,647 placed standard cells against the plan's 120,000.
- The Liberty views cannot bound the reset pins, which the SDC bounds with `set_max_delay`, and cannot carry
  clock reconvergence credit, so the chip sees up to 38.3 ps of pessimism on output ports at SS (45 ps in 1.1).
- The lock check reads N/A in a clone that has no locked limits beside it; with them beside it, it passes.

## RTL freeze

RTL freeze is declared on the RTL of commit `dfc110a`, which release 1.0 was built from. Release 1.1 changes the
top's RTL for the branch clock gates (commits `228b9f0` and `76a3f36`, each naming the report or review finding
behind it); the slice's RTL is unchanged. Release 1.2 changes no RTL. Release 1.3 leaves `rtl/` as 1.2 has it
and changes the function by the patch `eco/rtl.patch` (commit `ff3a491`), for the status field that the queue
manager could not read (Port and register interface, Changes in release 1.3). The freeze fixes the outline and pin plan of the specification (Floorplan): a die of 283.424 x 284.040 um, the 103.68 x 120.96 um
slice block at its four positions and orientations, the vertical arm from x = 107.664 to 175.752 um and the
horizontal arm from y = 124.944 to 159.096 um, `core_clk` on M7 at the middle of the south edge, and the ports by
edge as `flow/rou_top/pins.tcl` places them. From here on an RTL change needs a reason from a report, a review or
a failing test, named in its commit message, and coverage runs in CI.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks; the slice flow through placement with its layout checks; the slice's equivalence proof; the top flow through placement; the floorplan and scan check with its bad cases; early sign-off of both levels; the reset, branch-gate and scan shift checks with their bad cases; the bad cases of the final-layout figures; the short runs of release 1.3's testbench (about 20 minutes) |
| `make bench`, `make bench-four-state` | testbench runs in Verilator and in the four-state simulator |
| `make model` | protocol models (not in CI; installs the Debian package rumur if missing) |
| `make slice`, `make top` | one level from RTL through placement, views and picture |
| `make slice-route`, `make top-layout` | the slice to GDS with its routed views; the top's clock tree with the H-tree, routing, ECO, GDS and pictures |
| `make flat-timing`, `make final-figures`, `make idle-power` | the project's own checks of the routed levels (`flat-timing-bad`, `idle-power-bad`: their bad cases) |
| `make branch-gates` | the top's branch clock gates against a copy with every gate held open (`branch-gates-bad`: its bad case) |
| `make -f tools/power.mk idle-units` | after `make idle-power`: power by unit and kind, and the clock branches that run with traffic stopped |
| `make eco-sources`, `make eco-bench`, `make eco-bench-four-state` | release 1.3's patched sources in `build/eco/src`, and its testbench (twelve runs) on them; `make eco-bench-bad`: it must fail on 1.2's RTL |
| `make eco-layout`, `make eco-equiv` | the status ECO on the routed 1.2 levels, with its pictures; the ECO'd netlists against the patched RTL and, as the bad case, against 1.2's |
| `make eco-flat-timing`, `make eco-final-figures`, `make eco-idle-power`, `make eco-scan-shift`, `make eco-reset-x` | the own checks on the ECO'd design (each with its `-bad` target where 1.2's has one) |
| `make signoff` | both 1.2 levels from a clean build to GDS, the status ECO on both, the sign-off command on each ECO'd level held to `runs/signoff.csv`, the equivalence proofs and the own checks on the ECO'd design; `make signoff RECORD=1` writes the figures into `runs/signoff.csv` instead; `make signoff-1.2` runs release 1.2's own sign-off, with the top's cells by origin and its hold cells by class of path |
| `make handoff` | after `make signoff`: the hand-off views of release 1.3 into `build/eco/handoff`, each read back, and the read-back's bad cases (`make handoff-1.2`: those of 1.2) |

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
| `flow/` | flow settings and hook scripts by level, with the top's H-tree, spine balance, ECO and pictures |
| `scripts/`, `tests/` | the project's own checks (floorplan and scan, flat timing, final-layout figures, idle power, reset and scan shift, hand-off read-back) with their bad inputs, and the bump plan |
| `eco/` | release 1.3's patches of the RTL and the testbench, applied to a copy by `make eco-sources` |
| `signoff/`, `design.json`, `designs/` | sign-off configurations (each level's, and each ECO'd level's), locked limits and open items |
| `doc/` | specification, interface, review table, protocol models, integration notes, release notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
