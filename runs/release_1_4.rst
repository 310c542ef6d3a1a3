Release 1.4: 1.3's function from RTL, with spare cells
======================================================

Release 1.3 changed the function as an ECO whose new cells went onto fill sites, so every layer of both levels
changed. Release 1.4 folds 1.3's patches into ``rtl/`` and ``tb/`` (the testbench equals its lock again), builds
both levels from RTL to GDS, and puts islands of spare cells into both, so that a later fix can be a metal-only
ECO (specification, Spare cells). The 1.3 ECO stages leave ``make signoff`` and stay as tooling for the next ECO.

The 1.4 figures below come from the release run: ``make signoff`` and then ``make handoff`` on a clean clone of
commit ``db63cd4``, with the locked limits beside it (36 min 37 s, then 58 s). Its
verdicts::

   SIGNOFF PASS rou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN rou_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   flat-timing: 4 sessions passed, 0 failed
   SPARES PASS: 0 misses   (each report and comparison of both levels, and the cases)
   idle_power_pct 3.44
   handoff-compare: 144 figures, 138 compared, 3 not comparable; view slack -1.16 to +0.01 ps against the layout
   without reconvergence credit

The spare plan
--------------

Each slice island holds 24 spares and the top's 23, with two TIELOx1 tie cells: inverters, buffers, NAND2,
NOR2, AND2 and a few AND-OR, OR-AND and XOR gates, a TIEHI, two SDFHx1 scan flops and one ICGx1 (mixes in
``flow/rou_slice/spare_mix.txt`` and ``flow/rou_top/spare_mix.txt``). ``flow/common/spares.tcl`` makes them after
global placement. A grid of at most 22 um (slice) or 25 um (top) takes an island in every cell that holds logic,
and the rest of each level's count goes in turn to the named units at the half-step point with most of their
flops (slice: merge and release; top: register block, tag allocation and release merge). Islands are placed on two
rows with a common free span found by query of the rows, fixed cells and hard blockages, FIRM and dont_touch,
inputs on the island's tie nets, outputs open. The spare flops hang on the clock of the gate nearest them, of
their island's unit where it has one, and get dont_touch once the tree is built. ``make spares`` reports::

   slice: 36 islands (30 on a 5 by 6 grid of 19.9 by 19.4 um, 6 where change is likeliest), 864 spares, 72 of
          them flops, 72 tie cells, 104.5 um2
   ok   farthest from its nearest island centre: 14.60 um, _26087_ at (60.67, 99.50) to spare_028, bound 20 um
   ok   936 spares and 72 tie nets unchanged from placement to the final DEF (flop clocks aside)
   top:   70 islands (61 on a 12 by 12 grid of 23.6 um, 9 where change is likeliest), 1,610 spares, 140 of them
          flops, 140 tie cells, 201.1 um2
   ok   14 spare flops under u_control.u_regs.u_branch_gate.u_icg, at least 12 planned
   ok   farthest from its nearest island centre: 16.90 um, u_crossbar.g_port[7].u_port.u_voq.body_word[2][2]
        to spare_026, bound 20 um
   ok   1750 spares and 140 tie nets unchanged from placement to the final DEF (flop clocks aside)

================================================ ======================= =======================
Spares, routed levels                            Slice                   Top
================================================ ======================= =======================
islands, spare cells (flops), tie cells          36, 864 (72), 72        70, 1,610 (140), 140
area of the spares                               104.5 um2               201.1 um2
share of the standard cells                      2.23% of 4,690.6 um2    2.33% of 8,610.9 um2
utilization with / without spares                58.6% / 57.7%           53.7% / 52.9% (the cross)
farthest logic cell from an island               14.60 um                16.90 um
farthest from a spare of each kind               14.53 to 15.31 um       16.72 to 17.17 um
farthest from a spare flop / an inverter         14.62 / 15.01 um        16.82 / 16.98 um
================================================ ======================= =======================

The spare report's share counts logic, clock tree, repair and spare cells, taps, fill and decap aside; the plan's
2.3% and 2.4% were taken against 1.3's routed cell area. Pictures of the islands on the routed levels are
``runs/rou_slice_spares.png`` and ``runs/rou_top_spares.png``.

What the build needed besides the spares
----------------------------------------

Three things came up on the way and were fixed before the release commit.

* The first top sign-off with spares failed ``electrical`` on ``rel_ready``, which reached an OR2 and an AND3 with
  no buffer. Timing-driven placement had taken its port buffer out to speed the path into the release merge's
  clock-gate enable. The top's placement hook (``flow/rou_top/global_place.tcl``) now puts a buffer back on any
  such input at its pin (one, ``rel_ready``) and keeps every input's buffer from then on.
* Flat timing in func read -239.0 ps on ``scan_in[34]`` into ``u_control.u_cfg_port.read_data[31]``, a cfg_clk
  flop that now starts a top chain behind about 240 ps of shift hold buffers. A set_max_delay of its own in the
  SDC cleared it, but sign-off found that it matched no path in any mode and broke the limit of one set_max_delay
  in func, since sign-off times no scan input into cfg_clk there. Flat func timing now leaves exactly those paths
  out, and its shift sessions time them (SS func path_delay +820.4 ps).
* The first island rule, ten logic cells in a grid cell, left the port buffers at both ends of the top's
  horizontal arm 68 um from any island; any logic cell now gives its grid cell an island. Islands placed for a
  named unit take that unit's gate, and the units take turns (design review, R1 and R6).

A check written for 1.4 was seen to fail once on a bad input: the layout check on a copy of the placed slice
with ``spare_000_flop_0/SI`` rewired to another spare flop's output failed with "spare flop spare_000_flop_0 has
SI off its island's tie" and "1 of 5666 scan flops are on no chain". The spare report's 21 cases (18 bad), the
extra bench's bad patch and the idle-power split's empty spare row were run the same way.

1.3 against 1.4
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or aim
     - 1.3 (``088f244``)
     - 1.4
   * - flat setup at SS, hold at FF (func / shift)
     - 0 ps
     - +35.5, +9.7 / +9.7 ps
     - +59.7, +11.6 / +10.5 ps
   * - top sign-off, setup SS / hold FF
     - 0 ps
     - +44.4 / +10.4 ps
     - +66.8 / +14.7 ps
   * - slice sign-off, setup SS / hold FF
     - 0 ps
     - +44.4 / +9.6 ps
     - +77.3 / +10.9 ps
   * - insertion delay (SS)
     - 595 ps
     - 552.4 ps
     - 567.6 ps
   * - skew over every flop and SRAM clock pin, SS / FF
     - 100 ps
     - 54.1 / 34.4 ps
     - 47.4 / 35.5 ps
   * - H-tree tap spread, SS / FF
     - 20 ps
     - 1.3 / 1.2 ps
     - 10.4 / 9.1 ps
   * - hold cells, top / block
     - under 10% (aim 5.25% at the top)
     - 5.08% / 3.08%
     - 5.28% / 3.35%
   * - SLVT, top / block
     - 28%
     - 1.21% / 1.56%
     - 1.55% / 2.20%
   * - static drop, top / slice / both
     - 2% / 1% / 3%
     - 1.947% / 0.172% / 2.12%
     - 1.953% / 0.200% / 2.15%
   * - idle power, TT / SS
     - 15% (aim 10% at TT)
     - 3.67% / 5.26%
     - 3.44% / 5.22%
   * - full load, TT
     - 1.3's 59.116 mW and what the spares add
     - 59.116 mW
     - **60.387 mW (miss)**, of it 0.473 mW in the spares
   * - scan chains (36)
     - within 10% of their mean
     - 961 to 979
     - 961 to 978
   * - coverage, own bench (lines / branches)
     - 90%
     - 99.879% / 99.754%
     - 99.9% / 99.8% (top), 99.7% / 99.3% (slice)
   * - mutants, top / slice (all, control)
     - 26 of 30, 14 of 20
     - 28/30, 18/20 / 27/30, 18/20
     - 28/30, 18/20 / 28/30 (27/30 by the own bench), 18/20
   * - hand-off comparison
     - every compared figure within bounds
     - 138 of 144 compared, -3.25 to +0.01 ps
     - 138 of 144 compared, -1.16 to +0.01 ps
   * - standard cells, top placed / whole block (spares aside)
     - none
     - 49,603 / 175,647
     - 50,892 / 178,156
   * - utilization, slice / top (routed, with spares)
     - none
     - 57.4% / 52.8%
     - 58.6% / 53.7%

The top's hold cells by class of path (``make -f tools/flow_top.mk top-hold-classes``) against 1.2's, on whose
layout 1.3's ECO sat:

================================ ============== ==============
class                            1.2            1.4
================================ ============== ==============
scan shift, inside the spine     886 (67.0)     992 (73.5)
port to spine                    2,843 (243.2)  3,169 (275.1)
inside the spine                 420 (33.7)     220 (17.0)
register to SRAM                 451 (35.8)     705 (55.5)
tap to spine                     595 (49.1)     308 (25.3)
other port classes               15 (1.2)       38 (3.1)
total                            5,210 (430.0)  5,432 (449.6)
================================ ============== ==============

The port-to-spine class grew again, and so did the paths into the descriptor SRAMs, while the paths between the
taps and the spine took half as many cells as in 1.2. The share, 5.28%, is 0.03 points over the release aim.

What the spares cost
--------------------

Area: 104.5 um2 a slice and 201.1 um2 at the top, 619.1 um2 for the block, inside the frozen outline.
Utilization rises by 0.9 points in the slice and 0.8 at the top. Timing: flat setup improved and hold held, so
the islands' displacement of logic cost nothing measurable. The insertion delay grew by 15.2 ps, since each
slice's tree carries 72 more sinks (slice latency 310.7 ps at SS against 300.9 ps).

Power: the spare cells draw 0.473 mW at full load TT (0.001 mW idle), nearly all of it their flops' clock pins
while their gates are open. A build of the same flow without spares (``SPARE_ISLANDS=0`` on both levels, same
commit's scripts) reads 60.296 mW at full load TT, against 60.387 with them. An earlier pair of such builds,
before the port-buffer fix, read 59.446 and 60.477; their clock trees had 3,477 and 3,549 buffers. The builds thus
scatter by about 0.85 mW, mostly in the clock tree's buffer count, and the part of the gap to 1.3 that is not the
spares' own 0.473 mW lies in rebuilding 1.3's function from RTL: the logic of a build without spares draws 0.31
to 0.34 mW more than 1.3's ECO'd layout. The full-load figure therefore misses 1.3's 59.116 mW plus the spares'
own 0.473 mW by 0.80 mW. Three attempts of different kinds were built on both levels in clones of their own, from
the release's scripts (the power-recovery one still with the top SDC's extra scan bound), each with idle power
and flat timing (hold is the worse of func and shift at FF):

================================================ ============ ============= ============ ===========
Attempt                                          full TT (mW) clock buffers  flat setup   flat hold
================================================ ============ ============= ============ ===========
release 1.4                                      60.387       3,460         +59.7 ps     +10.5 ps
power recovery on global routes (50% of paths)   60.518       3,568         +33.2 ps     +11.5 ps
BUFx6f as the leaf buffer of both trees          60.154       2,881         +54.0 ps     +10.6 ps
hold margin of 5 ps instead of 10                60.539       3,536         +57.4 ps     +10.4 ps
================================================ ============ ============= ============ ===========

Power recovery resized 717 cells at the top and 229 in the slice and gained nothing. Smaller leaf buffers took
579 buffers out of the trees but saved only 0.23 mW, since each leaf then drives its sinks more slowly. A smaller
hold margin did not lower the logic's power either. None was taken: the best still misses by 0.57 mW, and taking
it would have moved every other figure of the release. The row stands in ``signoff/pending``.

What failed and what was not checked
------------------------------------

* Full load at TT, above: listed after three attempts, best 60.154 mW (not taken).
* The tap spread grew from 1.3 to 10.4 ps at SS, within the 20 ps limit. The router took the west half of the
  H-tree bar (``htree_bar``) off its M6 track between x = 75 and 121 um, down to y = 124 um and back on M7, so
  the west taps arrive 10 ps after the east ones. The placement estimate gave 1.1 ps, and the experiment with power
  recovery, whose routes differed, 0.8 ps. The bar is not routed by hand.
* The top's hold-cell share, 5.28%, is 0.03 points over the aim of 5.25%.
* No metal-only ECO has been run on the spares; the review's serious row R1 is covered by the spare flops' count
  under each gate, not by a trial ECO.
* The extra bench adds no covered line at either level and no mutant at the top, since its cases exercise orders
  and timing of logic that the status run already reaches. In the slice it kills one mutant more than the locked
  bench alone (survivor 11 of the mutant record), so the slice reads 28 of 30 mutants with it and 27 of 30 by the
  locked bench, and 18 of 20 control mutants (90.0%) either way. (An earlier text of this record said that it
  added no mutant on either level; the mutant row above holds.)
