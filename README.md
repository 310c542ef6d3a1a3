# Ganderet-ROU

Ganderet-ROU is the per-flow packet reorder unit of a router NPU. The dispatcher hands it a parent packet
(flow, unit count, 128-bit descriptor) and gets a 10-bit tag back; the threads return one completion per work
unit on eight completion ports, in any order; the block releases each parent, with its descriptor and unit
results, to the queue manager in flow order. It is built in ASAP7 in two speed grades, 900 MHz and 1.0 GHz, as four copies of one hardened
slice (`rou_slice`) around a top level (`rou_top`) that holds the completion crossbar, tag allocation, the
descriptor SRAMs and the release merge: 32 SRAMs in all, clocked through an H-tree from the middle of the
south edge.

![Routed top level of release 1.7 at 900 MHz without supplies, fill and taps: the four mirrored slices, the descriptor SRAMs in the vertical arm, the spine's cells on the cross and the H-tree from the south edge](runs/rou_top_structure.png)

**Status: release 1.7 at commit `480877a`; not signed off.** Release 1.7 adds the 1.0 GHz speed grade
(`rou_slice_1g`, `rou_top_1g`) beside the 900 MHz grade (`rou_slice`, `rou_top`): the same RTL, outline, pins,
layers and memories, with `core_clk` at 1,000 ps and the port budgets at the 900 MHz grade's share of the period
(`constraints/grade_1g.sdc`, read ahead of the same SDC sources). Both grades build from this checkout, the 1.0 GHz
one under `build/1g`, whose pins are fixed from the 900 MHz grade's pin plan. The speed grade's run record
(`runs/speed_grade_1g.rst`) timed 1.6 at 1.0 GHz: -42.1 ps of flat setup over 501 endpoints, all of it cells
inside one unit, so no RTL changes and synthesis and repair at the grade's period closed every class. At both
grades the top now has denser M8 straps over the slices (its drop at 1.0 GHz 2.08% to 1.713%), clock
leaves at 50 ps and a 20 ps tree skew limit, the segment-head lockup latches at the slices' `scan_out` pins, the
routed hold repair with the test pins held (no hold cell on `test_mode`, 16 in 1.6), and a last setup round on
the routed wires. A clean clone of `480877a`, with the locked limits beside it, ran `make -j2 signoff RECORD=1`
(86 min: both grades from RTL to GDS, four sign-offs, the own checks of each grade) and then `make handoff`. Both
slices give SIGNOFF PASS. The 900 MHz top gives SIGNOFF OPEN on the completion-throughput goal alone, as in 1.6.
The 1.0 GHz top gives SIGNOFF OPEN on that goal and on the locked bench's `resets` run, which its fixed watchdog
ends at 1.0 GHz on netlists (a miss of the release's target), and the 1.0 GHz spare report misses its 20 um reach by
one buffer at each level. The 1.0 GHz grade meets its timing, clock, drop, pin, power (64.092 against 65.0 mW), SLVT and hold-cell targets. Every figure in this
file comes from that run unless its row names another; the run record (`runs/release_1_7.rst`) gives both grades
against 1.6, the trials and the misses. Release 1.7 was first declared at `3fcc9e7`, whose 1.0 GHz pins were not
1.6's; `480877a` supersedes it. CI (`.ci/run` on a clean clone of `480877a`, beside the release run) passed its
20 steps in 11 min 58 s, in four lanes (`make ci`, below). The work after `480877a` is described in the next paragraph. Release 1.6 is built from `c0b274c`, and earlier releases from their own commits
(`doc/release_notes.rst`).

**Work after `480877a`, not yet released.** The spare islands now cover every free row point within 19 um (the 1.0
GHz reach miss, 14.70 and 16.92 um in the trial build), a top chain starts with a `core_clk` flop (a `func`
crossing from `scan_in` into the register port's domain failed the 900 MHz top's setup by 237 ps in a trial), both
grades place their pins from the pin plan, the slice assertions are the testbench lock's corrected ones with the
extra bench's new `timeout_reuse` run, and the interface and the specification state five behaviours that were
open. A clean-clone release run at `b0f6baf` built both grades and signed off the 900 MHz slice (PASS); the 900 MHz
top's sign-off failed on a stale crossing entry, which `93196b7` takes out. On the same layouts the 900 MHz top
then gave SIGNOFF OPEN on the completion goal alone (setup +73.1 ps, hold +15.9 ps), and the grade's own checks
passed: flat setup +57.5 ps, hold +12.9 ps at FF, skew 54.5 ps, drop 1.80%, 58.402 mW at full load, every pin on
the plan. The 1.0 GHz grade's sign-off, a whole run at one commit and the 900 MHz hand-off's GDS read-back (1 nm of
pin past the die's east edge) are open. The figures are in `runs/release_1_7.rst` (After 480877a); the table below
is still `480877a`'s. CI (`.ci/run` on a clean clone of `b0f6baf` with an empty HOME) passed its 21 steps in 11 min
54 s.

![The 1.0 GHz top's static drop at its VDD terminals, worst in each 2 um square, blue at 0 to red at 2%: the four hot points are the slices' supply terminals](runs/rou_top_1g_drop.png)

## Targets and measured results

| target | limit | 900 MHz | 1.0 GHz | run |
|---|---|---|---|---|
| sign-off | PASS (1.0 GHz top: PASS, or OPEN on the completion goal alone) | slice PASS; top OPEN on the completion goal | slice PASS; top OPEN on the completion goal and the bench's `resets` watchdog (**miss**) | sign-off of each configuration |
| setup, flat across both levels (extracted, SS, func) | >= 0 ps (1.0 GHz aim +10 ps) | +31.4 ps | +31.5 ps | `make flat-timing` |
| hold, flat across both levels (SS / FF, func and shift) | >= 0 ps (release targets +5 ps) | +34.0 / +12.9 ps | +36.3 / +13.7 ps | `make flat-timing` |
| setup and hold, top sign-off (slice by its views; SS, FF) | >= 0 ps | +97.9 ps, +15.9 ps | +53.5 ps, +15.5 ps | sign-off of the top |
| setup and hold, slice sign-off (SS, FF) | >= 0 ps | +84.2 ps, +12.8 ps | +68.8 ps, +13.6 ps | sign-off of the slice |
| insertion delay, `core_clk` port to any flop or SRAM clock pin (SS, late) | 595 ps | 520.0 ps | 507.1 ps | `make flat-timing` |
| skew across both levels, every flop and SRAM clock pin (SS func / FF) | 100 ps (release targets 50 ps at SS) | 47.0 / 36.6 ps | 41.6 / 31.3 ps | `make flat-timing` |
| H-tree tap arrivals (SS and FF) | within 20 ps (release targets 2.0 ps) | 1.2 ps | 0.7 ps | `make flat-timing` |
| clock-pin slew at SS | 60 ps (sign-off's 60 ps is at TT) | 57.1 ps | 57.4 ps | `make flat-timing` |
| spine balance on the extracted layout (SS) | a stage of room each way | one stage; -5.3 ps, -27.6 / +17.0 | one stage; +3.0 ps, -25.5 / +31.6 | `make flat-timing` |
| routing, DRC, LVS, equivalence with the RTL | clean, proved | pass at both levels | pass at both levels | sign-off |
| die area, frozen outline (slice / top) | 12,541.2 / 80,503.8 um2 | 12,541.1 / 80,503.8 um2 | 12,541.1 / 80,503.8 um2 | sign-off goals |
| pins as release 1.6 (hand-off LEF) | equal | equal | at 1.6's places (pin plan), 226 of the top's M6 pins 1 nm longer; `3fcc9e7` had 891 top and 134 slice pins elsewhere | `make handoff`; `runs/release_1_7.rst` |
| spare islands, top / slice | about 2%, every logic cell within 20 um | 2.41% / 2.30%; 16.82 / 19.31 um | **2.38% / 2.30%; 26.26 / 21.05 um (miss)** | `make spares` |
| static IR drop, top / slice / both | 2% / 1% / 3% | 1.616% / 0.169% / 1.78% | 1.713% / 0.184% / 1.90% | sign-off; `make final-figures` |
| hold buffers, top / block, unused spares aside | < 10% of cell area (release targets 4.0% / 3.0%) | 3.48% / 2.58% | 3.54% / 2.67% | `make final-figures` |
| SLVT share, top / block | <= 28% of cells | 0.86% / 1.16% | 1.31% / 2.10% | `make final-figures` |
| standard-cell power at full load, TT | 1.0 GHz: at most 65.0 mW | 57.936 mW (56.888 in 1.6) | 64.092 mW | `make idle-power` |
| standard-cell idle power, TT / SS | <= 15% of full load (aim 10%) | 2.98% / 4.54% | 3.07% / 5.11% | `make idle-power` |
| release throughput (`release_mpps`, per cycle x 900) | 900 | 900 | 900 (1,000 Mpkt/s) | bench, `workload` |
| completion throughput, least slice (`workload`) | 900 | **846 (miss)** | **855 (miss)** | bench; specification, Throughput |
| release latency (`latency`) | <= 16 cycles | 14 | 14 | bench |
| scan chains, 36 within 10% of their mean | 10% | 961 to 978 flops | 961 to 978 flops | `make scan-shift SCAN_NETLISTS=final` |
| no control output unknown after reset | none | none, RTL and routed netlists | none, routed netlists | `make reset-x`, `make reset-x-netlist` |
| coverage of the RTL (top / slice) | 90% lines and branches | 99.88%, 99.76% / 99.65%, 99.32% | the same | sign-off |
| mutants (top / slice) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 / 28 of 30, 18 of 20 | not judged (watchdog) / 29 of 30, 18 of 20 | sign-off; survivors in `runs/mutant_survivors.rst` |

The top's standard cells by source at 1.0 GHz (`make reports`, without fill, decap and unused spares):
synthesized logic 36,483 cells (6,810.7 um2), timing repair 7,367 (487.4), hold cells 4,439 (296.0),
clock tree 2,775 (653.4); at 900 MHz 35,557 (6,781.3), 6,309 (433.0), 4,466 (287.6) and 2,722 (648.4).
The block holds 174,803 placed standard cells at 1.0 GHz and 173,149 at 900 MHz, spares aside.

The sign-off figures of both levels of both grades are in `runs/signoff.csv`, and `make signoff` holds each level's run to
them. A change that moves the figures is recorded by `make signoff RECORD=1`, which writes the run's figures
into that file instead of comparing them; the file is then committed with the change, and a clean-clone run
compares against it. The run records in `runs/` give the cause and fix of each step, and `runs/runs.rst` lists
them.

## Hand-off views

`make handoff` builds the views that chip integration takes, from the databases that `make signoff` leaves in
`build/`, into `build/handoff` for the 900 MHz grade and `build/1g/handoff` for the 1.0 GHz grade (none is
committed), and reads each back in the tool that will use it:

| view | files under `build/handoff` |
|---|---|
| GDS, the slices merged into the top | `gds/rou_top.gds` |
| LEF | `lef/rou_top.lef`, `lef/rou_slice.lef` |
| Liberty at SS, TT and FF, with each level's clock latency | `lib/rou_top_{SS,TT,FF}.lib`, `lib/rou_slice_{SS,TT,FF}.lib` |
| final netlists, spares included | `netlist/rou_top.v`, `netlist/rou_slice.v` |
| SPEF by corner | `spef/{rou_top,rou_slice}_{SS,TT,FF}.spef` |
| SDC by mode | `sdc/{rou_top,rou_slice}_{func,shift}.sdc` |
| databases | `db/{rou_top,rou_slice}.{def,odb}` |

In the release run every view of both grades was read back: the netlists linked, the SDCs read without a
warning, the LEFs and the GDS matched the layouts, and the bad cases all failed as they must. Each Liberty view
was compared with its routed level on 144 figures, of which 138 were compared and the reset pins' 3 were not
comparable. At 1.0 GHz every compared figure passed (the view within -1.11 to +0.01 ps of the layout without
reconvergence credit). At 900 MHz one failed: the top's SS view of the `scan_out` outputs is 1.08 ps optimistic
(65.09 against 64.01 ps), over the check's 1.0 ps, and the others lay within -6.21 to +1.08 ps.
`doc/integration.rst` gives what the chip must deliver and take at each grade, and where the spares stand.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the port and register interface (`doc/interface.rst`), the
review table (`doc/design_review.rst`), two protocol models (`make model`), the reference model and the
self-checking testbench (equal to its lock), the whole RTL at full size with all 32 SRAMs, constraints by mode,
synthesis, scan (36 chains), floorplans, power grids, placement, clock trees, routing and GDS of both levels at
both grades; flat timing, the final-layout figures, idle power, the reset check, the scan shift and the spare
report, each as a check of the project's own with bad cases that must fail; the hand-off views and the
integration notes; RTL freeze; releases 1.0 to 1.6 (release notes); and release 1.7: the 1.0 GHz grade's report
on 1.6 (`runs/speed_grade_1g.rst`, with `scripts/path_classes.py`), its plan and its review (rows W1 to W6), its
build from the same sources under `build/1g`, its sign-off configurations, the top's grid change over the slices
with its drop map, the 1.0 GHz pins fixed from the 900 MHz grade's pin plan, and the three open items of 1.6 at both grades (no hold cell on `test_mode`, the lockup latches
at the slices' outputs, clock-pin slew at SS under 60 ps, which flat timing now checks).

Open:

- The completion throughput under saturating uniform traffic (846 at 900 MHz, 855 at 1.0 GHz, against 900). No
  top reaches SIGNOFF PASS until it is met (`runs/crossbar_third_attempt.rst`; specification, Throughput).
- At 1.0 GHz the locked bench's `resets` run ends by its fixed watchdog of 150,000 cycles on the netlists and on
  the RTL as Yosys reads it (164,303 cycles needed on the final netlist), so the 1.0 GHz top's `gatesim` fails that
  run and its `mutants` draw is not judged (`signoff/pending`).
- At `480877a`, the 1.0 GHz spare report's reach: with the pins fixed, one repair buffer of the slice stands
  21.05 um from its nearest island and one of the top 26.26 um, against 20 um. The work after `480877a` closes it
  in the trial build (14.70 and 16.92 um) but has no release run yet.
- At `480877a`, the 900 MHz top's SS Liberty view is 1.08 ps optimistic on `scan_out`, over the hand-off check's
  1.0 ps. The hand-off of the run at `b0f6baf` compares every view figure within tolerance (-5.50 to +0.33 ps),
  but its GDS read-back fails by 1 nm of pin past the top's east edge.
- The work after `480877a` has no release run at one commit: the 1.0 GHz sign-off, both grades' own checks and
  `runs/signoff.csv` for the new layouts are to do. Flat skew of the new layouts misses the 50 ps release target
  (54.5 ps at 900 MHz, 63.3 ps at 1.0 GHz in the trial build).
- Surviving mutants of sign-off's draw: in the top 12 and 28 and 106 and 107; in the slice 3 and 19 (only 3 at
  1.0 GHz) and 93 and 109. Each is named with its test or reason in `runs/mutant_survivors.rst`.

Known weaknesses and margins:

- At 900 MHz, 1.6's own targets of +50 ps of flat setup and 57.4 mW are no longer met (+31.4 ps, on the
  reset-gated `cmp1_ready` path, and 57.936 mW, from the top's 50 ps clock leaves); sign-off holds.
- Skew at SS is 41.6 ps at 1.0 GHz and 47.0 ps at 900 MHz against 50 ps; the descriptor SRAMs, 25 ps
  ahead of the spine by design, set its early edge.
- Flat hold at FF is +13.7 ps (1.0 GHz) and +12.9 ps (900 MHz), from a routed hold margin of 13 ps.
- Paths that start or end at an SRAM rest on typical-only views with a 10% derate (review row W3).
- A spare flop serves only registers under its own gate (`doc/integration.rst`).
- The Liberty views cannot bound the reset pins, which the SDC bounds with `set_max_delay`.
- The lock check reads N/A in a clone that has no locked limits beside it; with them beside it, it passes.
- The locked reference model allows a timed-out head a fixed time after the slice's previous timed release, and
  places the timeout in `LAST_ERROR` no later than the release, although completion errors can hold both back;
  the extra bench's `timeout_errors` run fails at 32 flows per slice, whose flow numbers lie beyond 32
  (`runs/timeout_reuse.rst`).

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
| `make ci` | the test command, in four lanes side by side (the fourth places the 1.0 GHz levels and runs sign-off's checks before routing, `make early-1g`): sign-off's lock, design, bench, coverage and mutant checks; the slice flow through placement with its layout checks, the slice's equivalence proof, the top flow through placement, the floorplan and scan check with its bad cases, early sign-off of both levels, the scan shift check with its bad case and the spare report on both placed levels; the reset and branch-gate checks with their bad cases, the bad cases of the final-layout figures, the spare report's cases, the extra bench with its bad cases (release 1.5's five broken copies each alone, and the old timeout check) and the cases of the metal-ECO scripts |
| `make bench`, `make bench-four-state` | testbench runs in Verilator and in the four-state simulator |
| `make bench-extra`, `make bench-extra-four-state`, `make bench-extra-bad`, `make bench-extra-bad-each`, `make bench-extra-old-assertion` | the extra bench of directed cases in both simulators, with the slice assertions and branch gate checks bound in; on broken copies of the RTL, where it must fail; and its `timeout_reuse` run on the slice assertions' old timeout check, where it must fail |
| `make model` | protocol models (not in CI; installs the Debian package rumur if missing) |
| `make slice`, `make top` | one level from RTL through placement with its spare islands, views and picture |
| `make slice-route`, `make top-layout` | the slice to GDS with its routed power recovery and views; the top's clock tree with the H-tree, its held wires, routing, the routed setup, hold and power stage, GDS and pictures |
| `make flat-timing`, `make final-figures`, `make idle-power` | the project's own checks of the routed levels (`flat-timing-bad`, `idle-power-bad`: their bad cases) |
| `make reports` | after `make idle-power`: the standard cells of each level by source, and the clock tree of both levels by depth and kind with its full-load power |
| `make spares`, `make spare-pictures` | each level's spare islands, placed and routed, against the plan and each other, with the check's cases; the routed levels with their islands drawn |
| `make branch-gates`, `make reset-x`, `make reset-x-netlist`, `make scan-shift` | the top's branch clock gates against a copy with every gate held open, the reset check on the RTL and on the routed netlists, and the shift through all 36 chains, each with its `-bad` case |
| `make -f tools/power.mk idle-units` | after `make idle-power`: power by unit and kind, and the clock branches that run with traffic stopped |
| `make signoff` | release 1.7: both levels of both grades from RTL to GDS (the 1.0 GHz grade under `build/1g`), the sign-off command on each of the four configurations held to `runs/signoff.csv`, and the own checks of each grade; `make -j2 signoff` builds the two grades' layouts side by side; `make signoff RECORD=1` writes the figures into `runs/signoff.csv` instead |
| `make handoff` | after `make signoff`: the hand-off views of both grades into `build/handoff` and `build/1g/handoff`, each read back, and the read-back's bad cases |

Earlier releases build from their own commits (`git checkout COMMIT` and `make signoff`, then `make handoff`):
1.6 from `c0b274c`, 1.5 from `0df70cf`, whose `make signoff` rebuilds 1.4's levels and makes the metal-only ECO on them, and 1.4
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
| `constraints/` | SDC by level and mode, and the 1.0 GHz grade's period and budgets (`grade_1g.sdc`) |
| `flow/` | flow settings and hook scripts by level, with the spare islands and their mixes, the top's H-tree with its held wires, spine and SRAM balance, the routed hold and power stages, the metal-ECO stage kept from 1.5, and pictures |
| `scripts/`, `tests/` | the project's own checks (floorplan and scan, flat timing, final-layout figures, spare islands, idle power, reset and scan shift, hand-off read-back) with their bad inputs, the extra bench, and the bump plan |
| `signoff/`, `design.json`, `design_1g.json`, `designs/` | sign-off configurations of both levels at both grades, locked limits and open items |
| `doc/` | specification, interface, review table, protocol models, integration notes, release notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
