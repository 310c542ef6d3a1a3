# Ganderet-ROU

Ganderet-ROU is the per-flow packet reorder unit of a router NPU. The dispatcher hands it a parent packet
(flow, unit count, 128-bit descriptor) and gets a 10-bit tag back; the threads return one completion per work
unit on eight completion ports, in any order; the block releases each parent, with its descriptor and unit
results, to the queue manager in flow order. It is built in ASAP7 at 900 MHz as four copies of one hardened
slice (`rou_slice`) around a top level (`rou_top`) that holds the completion crossbar, tag allocation, the
descriptor SRAMs and the release merge: 32 SRAMs in all, clocked through an H-tree from the middle of the
south edge.

![Routed top level without supplies, fill and taps: the four mirrored slices, the descriptor SRAMs in the vertical arm, the spine's cells on the cross and the H-tree from the south edge](runs/rou_top_structure.png)

**Status: release 1.2 at commit `2ad9f65`; not signed off.** Release 1.2 clocks every SRAM at its level's register
latency and counts the skew target over every flop and SRAM clock pin, as the specification states it. Over those
pins the skew across both levels is 54.0 ps at SS and 34.3 ps at FF, where releases 1.0 and 1.1 missed the 100 ps
target at SS (114.5 and 324.9 ps: they measured registers only). The spine's clock balance keeps four stages of
room, and the top's hold cells fell from 7.54% to 5.10% of its cell area. A clean clone of that commit, with the
locked limits beside it, ran `make signoff` (both levels from RTL to GDS, both sign-off runs held to the committed
record, and every own check) and then `make handoff`. The slice gives SIGNOFF PASS. The top gives SIGNOFF OPEN:
every check passes, and the one open item is the completion-throughput goal under saturating uniform traffic (846
against 900 Mcompletions/s), which `signoff/pending` lists with its cause. Every figure in this file comes from
that run unless its row names another. CI (`.ci/run` on a clean clone with an empty HOME) passed at `2ad9f65` in
18 minutes. The commits after `2ad9f65` change documents, records and pictures only. Releases 1.0 (commit
`3bedeac`) and 1.1 (commit `1fec72c`) are built from their own commits; their figures are in the release notes.
The release notes are in `doc/release_notes.rst`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels (extracted, SS, func) | >= 0 ps | +36.2 ps | `make flat-timing` |
| hold, flat across both levels (extracted, FF, func / shift) | >= 0 ps | +9.7 / +9.7 ps | `make flat-timing` |
| setup and hold, top sign-off (slice by its views, SS, TT, FF, both modes) | >= 0 ps | +43.9 ps (SS), +12.3 ps (FF) | top sign-off |
| setup and hold, slice sign-off | >= 0 ps | +45.1 ps (SS), +9.6 ps (FF) | slice sign-off |
| insertion delay, `core_clk` port to any flop or SRAM clock pin (SS, late) | 595 ps | 552.4 ps | `make flat-timing` |
| skew across both levels, every flop and SRAM clock pin (SS / FF, func and shift) | 100 ps (release aim 60 ps) | 54.0 / 34.3 ps | `make flat-timing` |
| skew across both levels, registers only (SS / FF) | none (report) | 46.3 / 25.3 ps | `make flat-timing` |
| H-tree tap arrivals (SS / FF) | within 20 ps | 1.3 / 1.2 ps | `make flat-timing` |
| spine balance on the extracted layout (SS) | one stage of room each way | 4 stages; +5.6 ps, -20.1 with one more, +31.4 with one less | `make flat-timing` |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass at both levels | sign-off of each level |
| die area, frozen outline (slice / top) | 12,541.2 / 80,503.8 um2 | 12,541 / 80,503.8 um2 | sign-off goals |
| static IR drop, top (bump array as sources) | 2% | 1.955% (13.7 mV) | top sign-off |
| static IR drop, slice | 1% | 0.173% | slice sign-off |
| static IR drop, both levels together | 3% | 2.13% | `make final-figures` |
| hold buffers, top / whole block | < 10% of cell area (release aim 5.25% at the top) | 5.10% / 3.09% | `make final-figures`; by class of path in `make -f tools/flow_top.mk top-hold-classes` |
| SLVT share, top / whole block | <= 28% of cells | 1.18% / 1.55% | `make final-figures` |
| standard-cell idle power, TT | <= 15% of full load (aim 10%) | 3.67% (2.170 against 59.203 mW) | `make idle-power` |
| standard-cell idle power, SS | <= 15% of full load | 5.23% (2.481 against 47.403 mW) | `make idle-power` |
| standard-cell power at full load, TT | no more than 1.0's 61.409 mW | 59.203 mW | `make idle-power` |
| release throughput, burst out of a full block (`release_mpps`) | 900 Mpkt/s | 900 (1,020 releases in 1,020 cycles) | bench, `workload` |
| release throughput, sustained four-unit parents at full dispatch (`steady_release_mpps`) | none (report) | 872, set by the completions: 11,619 taken in 3,000 cycles give 2,905 releases | bench, `workload` |
| completion throughput, least slice (`workload`) | 900 M/s | **846 (miss)** | bench; specification, Throughput |
| release latency (`latency`) | <= 16 cycles | 14 | bench |
| one slice alone (`one_slice`) | 450 Mpkt/s stated | 458 | bench |
| utilization, slice / top over the cross (placed) | 54% / 52% planned | 55.0% / 50.0% (57.4% / 52.6% routed) | `make check-plan` in CI at `2ad9f65`; `make final-figures` |
| scan chains, 36 within 10% of their mean | 10% | 0.7% (961 to 969 flops), shifted in the routed netlists | `make check-plan`, `make scan-shift SCAN_NETLISTS=final` |
| no control output unknown after reset | none | none in 569 cycles | `make reset-x` in CI at `2ad9f65` |
| coverage of the RTL, all runs | 90% lines and branches | 99.879% lines, 99.754% branches | top sign-off |
| mutants (sign-off), top / slice | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 / 27 of 30, 18 of 20 | sign-off of each level |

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

The sign-off figures of both levels are in `runs/signoff.csv`, and `make signoff` holds each level's run to
them. A change that moves the figures is recorded by `make signoff RECORD=1`, which writes the run's figures
into that file instead of comparing them; the file is then committed with the change, and a clean-clone run
compares against it. The run records in
`runs/` give the cause and fix of each step, and `runs/runs.rst` lists them.

## Hand-off views

`make handoff` builds the views that chip integration takes, from the routed databases that `make signoff`
leaves in `build/`, into `build/handoff` (none is committed), and reads each back in the tool that will use it
(about two minutes):

| view | files under `build/handoff` |
|---|---|
| GDS, the slices merged into the top | `gds/rou_top.gds` |
| LEF | `lef/rou_top.lef`, `lef/rou_slice.lef` |
| Liberty at SS, TT and FF, with each level's clock latency | `lib/rou_top_{SS,TT,FF}.lib`, `lib/rou_slice_{SS,TT,FF}.lib` |
| final netlists | `netlist/rou_top.v`, `netlist/rou_slice.v` |
| SPEF by corner | `spef/{rou_top,rou_slice}_{SS,TT,FF}.spef` |
| SDC by mode | `sdc/{rou_top,rou_slice}_{func,shift}.sdc` |
| databases | `db/{rou_top,rou_slice}.{def,odb}` |

In the release run every view was read back: the netlists linked (166,655 leaf instances in the top with its
slices, 28,578 in the slice), the SDCs read without a warning, the LEFs and the GDS matched the layouts, and the
bad cases all failed as they must. The comparison of each Liberty view with its routed level gave 144 figures,
of which 138 were compared and the reset pins' 3 were not comparable, since the views cannot bound them. Every
compared figure passed, with the view within -3.25 to +0.01 ps of the layout, so `make handoff` ends without a
failure. `runs/handoff.rst` gives the comparison, and `doc/integration.rst` what the chip must deliver and
take.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the port and register interface (`doc/interface.rst`, with
every place where two requests meet on one resource and a testbench case for each), the review table
(`doc/design_review.rst`), two protocol models (`make model`), the reference model and the self-checking
testbench (eleven runs, passing in Verilator and in the four-state simulator), the whole RTL at full size with all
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
(`doc/design_review.rst`, C1 to C12) and its attempts (`runs/release_1_2.rst`).

Open:

- The completion throughput under saturating uniform traffic (846 against 900). It is the only row of
  `signoff/pending`, and the top cannot reach SIGNOFF PASS until the goal is met. Three crossbar designs of
  different kinds were measured (841, 846 kept, and a third with the same 40-seed mean, not taken:
  `runs/crossbar_third_attempt.rst`). The specification (Throughput) explains why no bounded crossbar store
  reaches 900 under this traffic.
- Surviving mutants of sign-off's draw: in the top, 11 (a dispatch enable term stuck at 1, which only keeps the
  gate open longer) and 28 and 106 (as in 1.0); in the slice, 3, 11 and 19. The new checks that kill 3, 19 and
  the age mutant are bound into the design, so they run in `make bench` and not in sign-off's bench
  (`runs/mutant_survivors.rst` gives each survivor and why 11, 28, 93 and 109 cannot be seen at the ports).

Known weaknesses and margins:

- Hold is thinnest at the flat timing of both levels, +9.7 ps at FF (a slice's own path; +10.0 ps in 1.1), and
  at the slice's sign-off, +9.6 ps. The top's sign-off gives +43.9 ps of setup at SS, on a slice's `scan_out`
  into a segment's lockup latch, and +12.3 ps of hold at FF, against +77.1 and +15.5 ps in 1.1.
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
- The top's own logic is 37,498 cells after synthesis (38,166 in 1.1, from the same RTL with the slice's earlier
  timing views) against the plan's estimate of 16,000 (specification, Outline, gives what it is made of), so the
  block holds 175,348 placed standard cells against the plan's 120,000.
- The Liberty views cannot bound the reset pins, which the SDC bounds with `set_max_delay`, and cannot carry
  clock reconvergence credit, so the chip sees up to 38.3 ps of pessimism on output ports at SS (45 ps in 1.1).
- The lock check reads N/A in a clone that has no locked limits beside it; with them beside it, it passes.

## RTL freeze

RTL freeze is declared on the RTL of commit `dfc110a`, which release 1.0 was built from. Release 1.1 changes the
top's RTL for the branch clock gates (commits `228b9f0` and `76a3f36`, each naming the report or review finding
behind it); the slice's RTL is unchanged. Release 1.2 changes no RTL. The freeze fixes
the outline and pin plan of the specification (Floorplan): a die of 283.424 x 284.040 um, the 103.68 x 120.96 um
slice block at its four positions and orientations, the vertical arm from x = 107.664 to 175.752 um and the
horizontal arm from y = 124.944 to 159.096 um, `core_clk` on M7 at the middle of the south edge, and the ports by
edge as `flow/rou_top/pins.tcl` places them. From here on an RTL change needs a reason from a report, a review or
a failing test, named in its commit message, and coverage runs in CI.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks; the slice flow through placement with its layout checks; the slice's equivalence proof; the top flow through placement; the floorplan and scan check with its bad cases; early sign-off of both levels; the reset, branch-gate and scan shift checks with their bad cases; the bad cases of the final-layout figures (about 20 minutes) |
| `make bench`, `make bench-four-state` | testbench runs in Verilator and in the four-state simulator |
| `make model` | protocol models (not in CI; installs the Debian package rumur if missing) |
| `make slice`, `make top` | one level from RTL through placement, views and picture |
| `make slice-route`, `make top-layout` | the slice to GDS with its routed views; the top's clock tree with the H-tree, routing, ECO, GDS and pictures |
| `make flat-timing`, `make final-figures`, `make idle-power` | the project's own checks of the routed levels (`flat-timing-bad`, `idle-power-bad`: their bad cases) |
| `make branch-gates` | the top's branch clock gates against a copy with every gate held open (`branch-gates-bad`: its bad case) |
| `make -f tools/power.mk idle-units` | after `make idle-power`: power by unit and kind, and the clock branches that run with traffic stopped |
| `make signoff` | both levels from a clean build to GDS, the sign-off command on each held to `runs/signoff.csv`, the own checks, the top's cells by origin and its hold cells by class of path; `make signoff RECORD=1` writes the figures into `runs/signoff.csv` instead |
| `make handoff` | after `make signoff`: the hand-off views into `build/handoff`, each read back, and the read-back's bad cases |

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
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review table, protocol models, integration notes, release notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
