Release 1.6
===========

Release 1.6 has release 1.5's function in its RTL and rebuilds both levels from RTL to GDS, with the clock,
hold and power recovery of the specification (Release 1.6: the function in the RTL, and power and area recovery).
Every 1.6 figure here comes from one run on a clean clone of ``c0b274c`` with the locked limits beside it, unless
a row names another: ``make signoff RECORD=1`` (2,645 s, every step through) and then ``make handoff`` (64 s).
The power check names the commit ``c0b274c-dirty``: the run had rewritten ``runs/signoff.csv`` by then, as
``RECORD=1`` does. The 1.5 figures are those of 1.5's own release run (``0df70cf``), and its tree, cells by source
and hold classes were read by the same scripts from that run's databases.

Release 1.6 was first declared at ``23a4030`` on a run at ``612dc54`` (make signoff RECORD=1, 2,457 s, with the
reset check's fault script fixed at ``23a4030`` for the rest), where the top's sign-off setup, +52.9 ps, missed
the release's bar of +56.8 ps. ``c0b274c`` adds a setup repair to the routed top stage (trials 10 and 11 below);
the slice and the top up to its routed stage rebuilt to the same layouts, and the figures that moved are the
top's routed stage's and those that follow from it. Where this record gives a figure of the first run, it says
so.

Sign-off: the slice gives SIGNOFF PASS (28 passed) and the top SIGNOFF OPEN on the completion-throughput goal
alone (28 passed), as in 1.5.

The plan against the run
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - 1.5
     - 1.6
   * - standard-cell power at full load, TT
     - at most 57.4 mW
     - 60.417 mW
     - 56.888 mW (-5.8%)
   * - tap spread, SS and FF, func and shift
     - at most 2.0 ps
     - 10.4 / 9.1 ps
     - 1.6 / 1.6 ps
   * - hold cells, top / block (unused spares aside)
     - at most 4.0% / 3.0%
     - 5.28% / 3.35%
     - 3.08% / 2.45%
   * - flat hold, FF, func / shift
     - at least +5 ps
     - +11.6 / +11.6 ps
     - +12.9 / +12.9 ps
   * - flat setup, SS
     - at least +50 ps
     - +59.7 ps
     - +68.9 ps
   * - sign-off setup at SS, slice / top
     - at least +67.3 / +56.8 ps (1.5 less 10)
     - +77.3 / +66.8 ps
     - +84.2 / +76.1 ps
   * - insertion delay, SS
     - at most 595 ps
     - 567.6 ps
     - 529.8 ps
   * - skew over every flop and SRAM clock pin, SS (func / shift) and FF
     - at most 50 ps at SS
     - 47.4 / 35.5 ps
     - 43.8 / 45.8 ps, 33.6 ps
   * - descriptor SRAM clock path beyond the tree's levels
     - at most two cells
     - 11-stage chain and a buffer
     - one stage and a buffer
   * - idle power at TT / SS
     - at most 10% / 15% of full load
     - 3.44% / 5.22%
     - 2.82% / 4.39%
   * - static IR drop, top / slice / both
     - 2% / 1% / 3%
     - 1.953% / 0.200% / 2.15%
     - 1.946% / 0.169% / 2.12%
   * - scan chains (36)
     - within 10% of their mean
     - 961 to 978 flops
     - 961 to 978 flops
   * - coverage, top / slice (lines, branches)
     - 90%
     - 99.9, 99.8 / 99.7, 99.3%
     - 99.9, 99.8 / 99.7, 99.3%
   * - mutants, top / slice (whole set, control set)
     - 26 of 30, 14 of 20
     - 28 (27) of 30, 18 of 20 / the same
     - 28 (27 by the locked bench) of 30, 18 of 20 / the same
   * - spares, slice / top
     - about 2%, every logic cell within 20 um
     - 2.20% / 2.31% unused after the ECO
     - 864 + 72 ties, 2.30% / 1,610 + 140 ties, 2.43%; farthest 19.31 / 17.07 um
   * - hand-off views against the layout
     - within tolerance
     - 138 of 144 compared, -1.16 to +0.01 ps
     - 138 of 144 compared, -9.41 to +0.01 ps

The outline, pin plan and ports are unchanged (sign-off's die-area goals pass, and the hand-off LEF and netlist
checks pass). Sign-off's ``equiv`` and ``rtl`` pass at both levels on the rebuilt netlists, with no ECO between
them and the RTL.

Power by kind
-------------

From ``make idle-power`` (``build/idle_power/power_split.txt``), in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.5 full TT
     - 1.6 full TT
     - 1.5 full SS
     - 1.6 full SS
   * - H-tree buffers (8 in 1.5, 9 in 1.6 with ``htree_spine``)
     - 0.084
     - 0.091
     - 0.066
     - 0.072
   * - other clock buffers and inverters (3,460 / 1,720)
     - 21.659
     - 18.769
     - 16.812
     - 14.537
   * - clock gates (4,106 / 4,112)
     - 3.234
     - 3.536
     - 2.794
     - 3.178
   * - register clock pins
     - 19.880
     - 19.883
     - 15.723
     - 15.724
   * - clock network
     - 44.857
     - 42.279
     - 35.395
     - 33.510
   * - other standard cells
     - 15.560
     - 14.609
     - 13.122
     - 12.219
   * - standard cells
     - 60.417
     - 56.888
     - 48.518
     - 45.728
   * - of them spare cells
     - 0.481
     - 0.472
     - 0.388
     - 0.380

The clock gates draw more because the gates that the tree builder sized now drive their registers' nets, which
the buffers under them drove before.

Clock tree by level and kind
----------------------------

From ``make reports`` (``scripts/clock_tree_report.tcl``; the slice's cells, wire and capacitance are one copy's,
its power the four copies' at TT, full load). The report's totals match the power split within 0.016 mW at both
releases.

.. list-table::
   :header-rows: 1

   * - Level, kind
     - cells 1.5 / 1.6
     - wire um 1.5 / 1.6
     - capacitance fF (wire + pins) 1.5 / 1.6
     - power mW 1.5 / 1.6
   * - slice, tree buffers
     - 671 (625 BUFx12f, 46 BUFx16f) / 250 (229 BUFx12f, 2 BUFx16f, 13 BUFx4f, 6 BUFx6f)
     - 9,897 / 6,980
     - 5,851 / 4,545
     - 14.013 / 12.888
   * - slice, SRAM buffers and chains
     - 10 / 8
     - 17 / 15
     - 335 / 330
     - 0.793 / 0.746
   * - slice, clock gates
     - 593 / 593
     - 617 / 2,694
     - 1,442 / 1,660
     - 1.107 / 1.360
   * - slice, register clock pins
     - 5,742 / 5,743
     - 
     - 2,737 / 2,737
     - 15.294 / 15.293
   * - top, H-tree
     - 8 / 9
     - 429 / 392
     - 
     - 0.084 / 0.091
   * - top, tree buffers
     - 715 (681 BUFx12f, 34 BUFx16f) / 680 (205 BUFx12f, 18 BUFx16f, 340 BUFx4f, 117 BUFx6f)
     - 16,513 / 14,256
     - 9,018 / 7,976
     - 6.670 / 5.043
   * - top, chains and SRAM clocks
     - 20 / 7
     - 153 / 121
     - 177 / 136
     - 0.180 / 0.093
   * - top, clock gates
     - 1,734 / 1,740
     - 15,653 / 15,692
     - 7,542 / 7,594
     - 2.130 / 2.175

The report by depth (in the report file) shows where the slice's buffers went: in 1.5 its depth 9 held 504
BUFx12f leaves in front of single gates; in 1.6 the gates drive their registers, and the slice's tree has 190
leaves.

Top standard cells by source
----------------------------

From ``make reports`` (``scripts/cell_sources.py``), share of the top's standard cells without fill, decap and
unused spares (8,511.7 um2 in 1.5, 8,176.1 um2 in 1.6):

.. list-table::
   :header-rows: 1

   * - Source
     - 1.5 cells, um2
     - 1.6 cells, um2
   * - synthesized logic and registers (with ties)
     - 36,400, 6,804.6 (79.9%)
     - 35,620, 6,788.4 (83.0%)
   * - timing repair (port buffers, repair buffers, restructured logic, split ties)
     - 6,549, 469.9 (5.5%)
     - 6,213, 428.2 (5.2%)
   * - hold cells
     - 5,432, 449.6 (5.28%)
     - 3,893, 251.7 (3.08%)
   * - clock tree (H-tree, tree buffers, chains, SRAM clocks, clock gates)
     - 2,477, 678.2 (8.0%)
     - 2,436, 600.6 (7.35%)
   * - scan lockup latches and scan-out buffers
     - 34, 7.6
     - 35, 7.7
   * - spares with their ties (unused; counted apart)
     - 1,727, 198.8 (23 used by the ECO)
     - 1,750, 201.1
   * - taps and end caps
     - 3,412, 99.5
     - 3,412, 99.5

The power recovery on the routed top resized 1,564 cells (its log, ``RSZ-0051``) and the slice's 2,451 (resized
cells count under their source, and the report's resized table lists them). The routed stage's setup repair
added 8 buffers and resized 2 cells.

Hold cells by class
-------------------

The top's hold cells by class of path (``make -f tools/flow_top.mk top-hold-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.5 cells, um2
     - 1.6 cells, um2
   * - port to spine
     - 3,169, 275.1
     - 1,989, 135.9
   * - scan shift, inside the spine
     - 992, 73.5
     - 1,575, 95.1
   * - register to SRAM
     - 705, 55.5
     - 118, 7.8
   * - tap to spine
     - 308, 25.3
     - 55, 3.5
   * - inside the spine
     - 220, 17.0
     - 148, 8.8
   * - scan shift, port to spine; port to tap; spine to port
     - 21, 15, 2
     - 5, 3, 0
   * - total
     - 5,432, 449.6
     - 3,893, 251.7

The HB delay cells carry the port paths with fewer and smaller cells. The scan hops inside the spine took more
cells: the routed repair pads them to 13 ps in shift, where 1.5 padded them on estimates.

Slacks by corner and mode
-------------------------

Sign-off of each level (``build/signoff/LEVEL/report.json``), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - setup SS / TT / FF (func)
     - hold SS / TT / FF (func; shift at FF)
   * - slice
     - +84.2 / +235.6 / +299.6
     - +33.5 / +20.4 / +12.8; +12.8
   * - top
     - +76.1 / +197.0 / +265.9
     - +34.8 / +23.8 / +14.0; +13.4

Flat timing of both levels (``make flat-timing``): setup +68.9 ps at SS (func), hold +34.0 ps at SS and +12.9 ps
at FF in both modes; the spine is -1.6 ps from the slices' mean register arrival at SS (-24.7 with a stage more,
+21.6 with one less) and +6.3 ps at FF, with two chain stages; the descriptor SRAMs' level is one stage of 84.6 ps
at SS; the earliest register 446.0 ps and the earliest SRAM 447.4 ps against the latest register 489.8 ps at SS;
clock-pin slew 64.5 ps at SS and 32.1 ps at FF (sign-off's limit, 60 ps, is at TT, where its clocks check passes at both levels, 40.0 ps at the top).

CI
--

``.ci/run`` on a clean clone of ``06b9f11`` (the release commit with its sign-off record; an empty HOME, the
machine otherwise idle) passed in 512 s, as it had at ``af306f4`` in 467 s: ``make ci`` runs three lanes side by
side, each in order. The function lane runs sign-off's lock, design, bench, coverage
and mutants; the layout lane the slice through placement, the slice's equivalence proof, the top through
placement, the floorplan and scan check, early sign-off of both levels, the scan shift with its bad case and the
spare report on the placed levels; the simulation lane the reset and branch-gate checks with their bad cases, the
cases of the final figures and of the spare report, the extra bench, its bad case and release 1.5's five broken
copies each alone, and the cases of the metal-ECO scripts (19 steps). In 1.5 the same content in one row took 25
min 33 s beside the release run. The first CI run of 1.6 (``4380479``) failed: the extra bench's bad patch no
longer applied to the RTL with 1.5's function; ``af306f4`` rebases it.

Misses and open items
---------------------

- The top's sign-off setup of the first run, +52.9 ps at SS, missed the release's bar of +56.8 ps (1.5's +66.8
  less 10). Its worst path was the half-cycle path from slice 3's ``scan_out[1]`` into the top's lockup latch
  ``scan_lockup_3`` at the head of that chain's top segment: the latch stands by the segment's first register,
  about 100 um of wire from the slice's output, and the top's flow repaired setup to zero slack only, so the path
  kept what placement left it. The routed stage now repairs setup to 70 ps (trials 10 and 11), and the top reads
  +76.1 ps; its worst path is the same kind of path into ``scan_lockup_2``, then the ``rel_ready`` port paths at
  +80.5 ps.
- The completion throughput under saturating uniform traffic stays 846 against 900 (``signoff/pending``).
- The slice's sign-off hold at FF is +12.8 ps; the slice's routed recovery repairs hold to its 10 ps margin.
- The routed stage's hold repair in func, with the test pins free, pads the test-mode select of the register
  port's clock mux against a gating check that sign-off does not time in either mode (``test_mode`` is held in
  both): 16 hold cells (14 HB4xp67, an HB2xp67 and an HB1xp67, traced from the port in the final database).
  That check is the worst endpoint of each func hold repair that warns it could not repair every check within
  the margin. The cells draw no switching power, since the pin is static in both modes.

How the release got there
-------------------------

Each trial below is a full build of the changed level or levels in the working checkout (slice and top flows,
flat timing, and the power check where the row gives power), in the order made. The commits named are those whose
scripts each trial ran; figures are flat timing's (SS setup, FF hold, SS skew, tap spread over SS and FF) and the
power check's full-load standard-cell power at TT.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trial
     - What changed, and why
     - What it gave
   * - 1. held trunk, SRAMs on the tree, 1.5's tree settings (``fe54c33``)
     - The H-tree's eight nets routed alone on M6 and M7 and held through both detailed routings; each SRAM's
       buffer on a spine tree net with at most one stage, in place of the 11-stage chain.
     - Tap spread 0.2 ps (10.4 in 1.5). Setup +43.0 ps on a slice path, skew 64.7 ps, hold +10.8 ps;
       61.379 mW with 3,597 clock buffers (the rebuilt slice took 674).
   * - 2. hold at its cause (``287a4eb``)
     - No hold margin on estimates and global routes; hold repaired to 8 ps on the routed, extracted top in
       both modes, and the cells whose paths keep the margin without them taken back.
     - 3,662 hold cells, 3.54% of the top (4,854 and 4.73% in trial 1); hold +10.8 (func) and +7.1 ps (shift).
   * - 3. planned trees (``05647af``, then the top's share of ``7732248``)
     - Clock gates sizable in the slice as at the top, BUFx4f, BUFx6f and BUFx12f by load, leaves at 60 ps of
       slew at SS; slice setup repaired to 50 ps; the spine's chain sized at its head and balanced again on
       extracted wires, its feed moved to ``htree_spine`` after a resized head stage left the held trunk open;
       the SRAMs on a level of their own; hold margin 10 ps.
     - Slice clock buffers 250 (from 674), latency 303 to 310 ps; setup +74.5 ps, skew 39.2 ps, tap spread
       1.3 ps, 57.696 mW (1,928 clock buffers); hold +3.8 (func) and +2.6 ps (shift) at FF, under target.
   * - 4. leaves at 70 ps of slew (not taken)
     - A slower aim for fewer leaves; the kit's clock-pin limit is at TT.
     - The top's tree came out 30 ps later and the slices' 50 ps earlier, leaving the spine 98 ps late with no
       stage to take out: skew 137 ps, hold -35.6 ps. Reverted.
   * - 5. hold margin 13 ps with the HB delay cells, recovery at 60 ps (``7732248``)
     - Flat timing read the top's port paths 7.5 ps under the top alone, so the margin went to 13 ps; HB1xp67
       to HB4xp67 freed by name for the routed hold repair; power recovery on the routed top above 60 ps.
     - Hold +9.0 ps, hold cells 4,465 (3.53%), 57.456 mW; setup +28.0 ps on ``rel_ready``, a port path that
       the top alone read 32 ps better.
   * - 6. leaf clusters up to 50 um wide at the top (not taken)
     - Fewer, wider leaves for the spine's sparse gates.
     - 914 buffers instead of 888, skew 65.9 ps, 57.516 mW. Reverted.
   * - 7. top recovery above 95 ps
     - Keeps the top's paths above the flat target.
     - Setup +50.9 ps, skew 38.7 ps, hold +9.0 ps.
   * - 8. slice recovery on the routed slice (``4084365``, a clean clone)
     - Cells of the slice with over 60 ps of setup slack downsized or moved to a higher threshold on extracted
       wires, hold repaired again, changed nets routed again.
     - 56.888 mW; setup +49.4 ps on the dispatch ready path, through an HB cell that the top's hold repair
       put there at the cost of setup.
   * - 9. hold repair keeps 60 ps of setup (``612dc54``)
     - The routed stage's hold repairs may not take a path's setup slack at SS below 60 ps.
     - Setup +53.2 ps, hold +12.9 ps, skew 42.5 ps, tap spread 1.6 ps, 56.898 mW. Release 1.6 was first
       declared on this run (``23a4030``); the top's sign-off setup read +52.9 ps, under its bar.
   * - 10. setup repair on the routed top to 70 ps (on the first run's build)
     - The top's flow repaired setup only to zero, so the lockup latch path at the head of slice 3's segment
       kept the +52.9 ps that placement left. The routed stage repairs setup in func with scan off to 70 ps
       on extracted wires before its hold repair.
     - The repair touched the two latch paths (8 buffers, 2 cells resized): latches at +74 ps and more in
       sign-off, but the hold repair after it, keeping 60 ps of setup in the flow's own reading, took the
       ``rel_ready`` port paths from +66.8 to +57.4 ps in sign-off, which reads them about 3 ps worse. Top
       sign-off setup +57.4 ps.
   * - 11. hold repair keeps 70 ps of setup (``c0b274c``)
     - The hold repair keeps as much setup as the setup repair gives.
     - Top sign-off setup +76.1 ps, hold +13.4 ps; flat setup +68.9 ps, hold +12.9 ps, skew 43.8 ps; 3,893
       hold cells (3.08%). This is the release commit.

Pictures
--------

``runs/rou_top_htree.png``: the H-tree's eight held nets and cells (green) over the slices and descriptor SRAMs,
with the spine's chain (magenta), from the release run's final DEF. ``runs/rou_top_routed.png`` and
``runs/rou_top_structure.png``: the routed top of the release run, whole and without fill, supplies and signal
wires.

.. image:: rou_top_htree.png

.. image:: rou_top_structure.png
