Release notes
=============

Each release is built by ``make signoff`` and then ``make handoff`` on a clean
clone of its own commit, with the locked limits beside it. Until release 1.4 the
testbench lock held the testbench that releases 1.0 to 1.2 were built with, so
releases 1.0 to 1.3 were each held to the testbench lock of their time, and
release 1.3's own testbench was a patch in ``eco/`` beside it. From release 1.4 the lock holds release 1.3's
testbench, and ``tb/`` equals it; from release 1.6 it holds release 1.5's, which ``tb/`` equals again.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Built as
     - Testbench lock
   * - 1.7
     - ``480877a`` (first declared at ``3fcc9e7``, withdrawn)
     - both levels of both speed grades (900 MHz and 1.0 GHz) from RTL to GDS
     - release 1.5's testbench, equal to ``tb/``, with the extra bench beside it
   * - 1.6
     - ``c0b274c`` (first declared at ``23a4030``, withdrawn)
     - both levels from RTL to GDS, with release 1.5's function in the RTL
     - release 1.5's testbench, equal to ``tb/``, with the extra bench beside it
   * - 1.5
     - ``0df70cf``
     - release 1.4's levels and the metal-only ECO on their spares
     - release 1.3's testbench, with release 1.5's patched testbench and extra
       bench run beside it
   * - 1.4
     - ``db63cd4``, or ``make signoff-1.4`` at ``0df70cf``
     - both levels from RTL to GDS with spare cells
     - release 1.3's testbench (twelve runs), with the extra bench beside it
   * - 1.3
     - ``088f244``
     - release 1.2's levels and the status ECO on them
     - release 1.2's testbench, with the patched one run beside it
   * - 1.2
     - ``2ad9f65``, or ``make signoff-1.2`` at ``088f244``
     - both levels from RTL to GDS
     - release 1.2's testbench
   * - 1.1
     - ``1fec72c``
     - both levels from RTL to GDS
     - the same testbench as 1.2
   * - 1.0
     - ``3bedeac``
     - both levels from RTL to GDS
     - the same testbench as 1.2

Release 1.7
-----------

Release 1.7 adds the 1.0 GHz speed grade (``rou_slice_1g`` and ``rou_top_1g``) beside the 900 MHz grade, with the
same RTL, outline, pins, layers, memories and bench, ``core_clk`` at 1,000 ps and the port budgets at the 900 MHz
grade's share of the period. Both grades build from one checkout; the 1.0 GHz grade builds under ``build/1g``
from the same SDC sources with ``constraints/grade_1g.sdc`` read first, and fixes its pins from the 900 MHz
grade's pin plan. At both grades the top has denser M8 straps over the slices, clock leaves at 50 ps with a 20 ps
tree skew limit, the segment-head lockup latches at the slices' ``scan_out`` pins, the routed hold repair with
the test pins held, and a last setup round on the routed wires. No RTL changes, and no port or register.

Release 1.7 is commit ``480877a``. A clean clone of it with the locked limits beside it ran ``make -j2 signoff
RECORD=1`` (5,154 s; every step but the last, the 1.0 GHz spare report, which failed) and ``make handoff``. Both
slices give SIGNOFF PASS. The 900 MHz top gives SIGNOFF OPEN on the completion goal (846), and the 1.0 GHz top
SIGNOFF OPEN on the completion goal (855) and on the locked bench's ``resets`` run, which its fixed watchdog of
150,000 cycles ends at 1.0 GHz on netlists. At 1.0 GHz: flat setup +31.5 ps and hold +13.7 ps, skew
41.6 ps, insertion 507.1 ps, tap spread 0.7 ps, clock-pin slew 57.4 ps, drop 1.713% (top) and
0.184% (slice), SLVT 2.10% of the block, hold cells 3.54% of the top, full load 64.092 mW at TT.
At 900 MHz: flat setup +31.4 ps, hold +12.9 ps, skew 47.0 ps, drop 1.616%, full load 57.936 mW. Misses: the
1.0 GHz top's sign-off, the 1.0 GHz spare reach (21.05 um in the slice, 26.26 um in the top, against 20 um), and
one figure of the 900 MHz hand-off comparison (1.08 ps of optimism on ``scan_out``); ``runs/release_1_7.rst``
gives each with its cause. Release 1.7 was first declared at ``3fcc9e7``, whose 1.0 GHz pins were not 1.6's and
whose 1.0 GHz power read 65.957 mW; ``480877a`` supersedes it.

The commits after ``480877a`` are not a release yet. They add the spare stage's cover step, the start of a top
chain on a ``core_clk`` flop, the pin plan at both grades, the testbench lock's corrected slice assertions with
the extra bench's ``timeout_reuse`` run, and five behaviours that the interface and the specification now state.
Their release run at ``b0f6baf`` stopped at the 900 MHz top's sign-off, on a crossing entry that no longer
matched, which ``93196b7`` takes out (``runs/release_1_7.rst``, After 480877a).

Release 1.6
-----------

Release 1.6 puts release 1.5's function into the RTL and rebuilds both levels from RTL to GDS, with the power and
area recovery of the specification (Release 1.6): the H-tree's wires routed alone and held through routing, the
descriptor SRAMs on a tree level of their own in place of the 11-stage chain, clock trees planned from the sinks
(gates sized to drive their registers, buffers by load, leaves at 60 ps of slew at SS), hold repaired on the
routed, extracted top with the kit's HB delay cells and the take-back of cells that their paths do not need, setup
repaired there to 70 ps, and power recovered on extracted wires at both levels. No port, pin, outline, budget or
register changes.

Release 1.6 is commit ``c0b274c``. A clean clone of it with the locked limits beside it ran ``make signoff
RECORD=1`` (2,645 s) and ``make handoff`` (64 s). The slice gives SIGNOFF PASS and the top SIGNOFF OPEN on the
completion-throughput goal alone. Full-load power at TT reads 56.888 mW (60.417 mW in 1.5; target 57.4), the tap
spread 1.6 ps at SS and FF (10.4 and 9.1), hold cells 3.08% of the top and 2.45% of the block (5.28% and 3.35%),
flat hold +12.9 ps at FF in both modes, flat setup +68.9 ps, skew 43.8 ps at SS, insertion 529.8 ps, the top's IR
drop 1.946%, idle power 2.82% of full load. The sign-off setup reads +84.2 ps in the slice (bar +67.3) and +76.1
ps at the top (bar +56.8).

Release 1.6 was first declared at ``23a4030``, on a run at ``612dc54``, where the top's sign-off setup read +52.9
ps on a half-cycle path into a scan lockup latch, under its bar. That declaration is withdrawn: ``c0b274c`` repairs
setup to 70 ps on the routed top before the hold repair, which keeps as much. The slice and the top up to its
routed stage are the same layouts; the top's routed stage, its views, GDS and netlist differ, so a hand-off
taken from ``23a4030`` is replaced by the one from ``c0b274c``.
The run record of release 1.6 (``runs/release_1_6.rst``) gives every figure beside 1.5's, the trials, and the
picture of the held H-tree.

Release 1.5
-----------

Release 1.5 changes the function of release 1.4 by metal and vias alone, on
1.4's spare cells (specification, Release 1.5 as a metal-only ECO). A
completion of unit length zero is dropped as cause 6, which now means a
malformed completion (bit 17 set or a zero length); ``CTRL[1]`` is the new
``ERROR_HOLD``, which keeps the first error in ``LAST_ERROR``; and a write of
bit 31 to ``LAST_ERROR`` clears its valid bit (Port and register interface,
Changes in release 1.5). No cell, port, pin, outline, budget or clock changes.
``rtl/``, ``tb/`` and the 1.4 flow stay as they are, and the RTL and test
changes are the patches in ``eco/``.

The slice's change used 12 of its 864 spares and the top's 23 of 1,610, two of
them spare flops under the register block's gate. The slice changed M1 to M4
and V1 to V3, and the top M1 to M5 and V1 to V4; every other layer, every clock
and power wire and the fill are as 1.4 has them, which each level's
``[frozen]`` table holds. The run record of release 1.5
(``runs/release_1_5.rst``) gives the spares, masks and nets of each level.

Release 1.5 is commit ``0df70cf``. Its figures come from one run on a
clean clone of that commit with the locked limits beside it: ``make signoff``
(both 1.4 levels from RTL to GDS, the ECO on them, the sign-off of both ECO'd
levels held to the committed record, and every own check on the ECO'd design),
then ``make handoff`` (the ECO'd levels' views), in 62 min 14 s and 69 s. The
slice gives SIGNOFF PASS and the top SIGNOFF OPEN on the completion-throughput
goal alone, with ``[frozen]`` passing at both levels and no cell added,
removed, moved or resized. Both ECO'd netlists were proved equal to the patched
RTL (the top in two steps) and unequal to 1.4's. Every worst slack at SS and
FF, the clock figures (tap spread 10.4 and 9.1 ps, as in 1.4), the hold-cell and
SLVT shares, both static drops, idle power, coverage, the mutant bars and the
hand-off comparison hold. Full-load power at TT reads 60.417 mW, 0.030 mW above
1.4's, and stays listed.

Release 1.4
-----------

Release 1.4 has exactly the function of release 1.3, now in the RTL and the
testbench rather than in patches, and is built again from RTL to GDS with spare
cells in both levels (specification, Spare cells). No port, pin, outline,
budget or register changes. Every slice carries 36 islands of spare cells and
the top 70, each of 23 or 24 spares (inverters, buffers, two-input and
AND-OR gates, two scan flops and a clock gate) and two tie cells, so that a
later fix can be made in metal alone. The islands add 104.5 um2 to each slice
and 201.1 um2 to the top, and every logic cell lies within 20 um of one. The
spare flops are clocked under a gate of their level, so they draw clock power
only while it is open.

Release 1.4 is commit ``db63cd4``. Its figures come from one run on a clean
clone of that commit with the locked limits beside it: ``make signoff`` (both
levels from RTL to GDS, both sign-off runs held to the committed record, and
every own check, the spare report among them), then ``make handoff``. The slice
gives SIGNOFF PASS and the top SIGNOFF OPEN on the completion-throughput goal
alone. Every 1.3 figure holds but full-load power at TT, which misses 1.3's
59.116 mW plus the spares' own 0.473 mW by 0.80 mW, since the same flow
without spares reads 60.296 mW (run record of release 1.4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or aim
     - 1.3
     - 1.4
   * - flat setup at SS, hold at FF (func / shift)
     - 0 ps
     - +35.5, +9.7 / +9.7 ps
     - +59.7, +11.6 / +10.5 ps
   * - top and slice sign-off, setup SS / hold FF
     - 0 ps
     - +44.4 / +10.4, +44.4 / +9.6 ps
     - +66.8 / +14.7, +77.3 / +10.9 ps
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
     - under 10% (aim 5.25%)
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
   * - idle power at TT / SS
     - 15% (aim 10% at TT)
     - 3.67% / 5.26%
     - 3.44% / 5.22%
   * - full load at TT
     - 1.3's and what the spares add
     - 59.116 mW
     - 60.387 mW (miss), 0.473 mW of it in the spares
   * - scan chains
     - within 10% of their mean
     - 961 to 979
     - 961 to 978
   * - hand-off comparison
     - every compared figure in bounds
     - 138 of 144, -3.25 to +0.01 ps
     - 138 of 144 compared, -1.16 to +0.01 ps
   * - completion throughput, least slice
     - 900 M/s
     - 846 (miss)
     - 846 (miss)

Release 1.3
-----------

Release 1.3 changes the function of release 1.2, so that the queue manager can
tell a timed-out parent from a complete one. It is an ECO on 1.2's routed slice
and top databases, with the RTL change as a patch applied to a copy of 1.2's
RTL (specification, Release 1.3 as an ECO). This is what the chip sees:

* Bit 17 of every completion word is reserved and must be driven 0, and a unit's
  status is ``cmpN_data[16:14]``. A completion with bit 17 set is dropped as the
  new error cause 6, which ranks below causes 1 to 4. Like every dropped
  completion it changes no merge word and no handle and is still counted in
  ``COMPLETION_COUNT_n``.
* ``rel_info[19]`` is set on a timed-out release and on no other.
  ``rel_info[18:16]`` is the OR of the arrived units' status on every release,
  timed out or not.
* ``ERR_STATUS_COUNT`` at 0x0028 counts cause 6 like the other error counters,
  and ``LAST_ERROR`` carries cause 6 in its cause field [14:12].

No port, pin, outline or clock changes.

In release 1.2 a unit's status was ``cmpN_data[17:14]``, and ``rel_info[19:16]``
carried the OR of the arrived units' status, or 4'hF after a head timeout. A
normal release could carry 4'hF as well (two units with status 4'h3 and 4'hC, or
one unit with 4'hF), so a complete parent could not be told from a timed-out one
whose missing handles are zero. Address 0x0028 was unmapped and read 0, and no
completion was dropped for its status.

A sender that used bit 17 as status in 1.2 must stop, because each such
completion is now dropped. If the dropped unit was the last one its parent
needed, the parent stays incomplete and waits for its head timeout, or holds its
flow until a core reset when the timeout is off, like any lost unit. A timed-out
parent whose arrived units all had status 0, or that received no unit, is
released with ``rel_info[19:16]`` = 4'h8. A complete parent whose units OR to
3'h7 gives 4'h7, with bit 19 low.

Release 1.3 is commit ``088f244``. Its figures come from one run on a clean clone
of that commit with the locked limits beside it: ``make signoff`` (both 1.2
levels from RTL to GDS, the ECO on both, sign-off of the ECO'd levels held to
the committed record, the equivalence proofs and every own check on the ECO'd
design), then ``make handoff``. The ECO'd slice gives SIGNOFF PASS and the ECO'd
top SIGNOFF OPEN on the completion-throughput goal alone, with ``frozen``
passing at both levels. The ECO added 12 cells to the slice and 319 to the top
(35 of them scan flops), removed 5 and 48, and moved no cell of the 1.2 layouts.
The run record of release 1.3 gives how, and every figure beside 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or aim
     - 1.2
     - 1.3
   * - flat setup at SS, hold at FF (func / shift)
     - 0 ps
     - +36.2, +9.7 / +9.7 ps
     - +35.5, +9.7 / +9.7 ps
   * - top sign-off: setup at SS, hold at FF
     - 0 ps
     - +43.9, +12.3 ps
     - +44.4, +10.4 ps
   * - slice sign-off: setup at SS, hold at FF
     - 0 ps
     - +45.1, +9.6 ps
     - +44.4, +9.6 ps
   * - insertion delay (SS)
     - 595 ps
     - 552.4 ps
     - 552.4 ps
   * - skew over every flop and SRAM clock pin, SS / FF
     - 100 ps (aim 60 ps)
     - 54.0 / 34.3 ps
     - 54.1 / 34.4 ps
   * - H-tree taps, SS / FF
     - 20 ps
     - 1.3 / 1.2 ps
     - 1.3 / 1.2 ps
   * - hold cells, top / block
     - under 10% of cell area
     - 5.10% / 3.09%
     - 5.08% / 3.08%
   * - SLVT, top / block
     - 28% of cells
     - 1.18% / 1.55%
     - 1.21% / 1.56%
   * - static drop, top / slice / both
     - 2% / 1% / 3%
     - 1.955% / 0.173% / 2.13%
     - 1.947% / 0.172% / 2.12%
   * - idle power at TT (standard cells), full load at TT
     - 15% (aim 10%); 1.2's full load and what the new cells add
     - 3.67%; 59.203 mW
     - 3.67%; 59.116 mW
   * - scan chains
     - 36 within 10% of their mean
     - 961 to 969 flops
     - 961 to 979 flops
   * - coverage, lines / branches
     - 90%
     - 99.879% / 99.754%
     - 99.879% / 99.754%
   * - mutants, top / slice
     - 26 of 30, 14 of 20
     - 28/30, 19/20 / 27/30, 18/20
     - 28/30, 18/20 / 27/30, 18/20
   * - completion throughput, least slice
     - 900 M/s
     - 846 (miss)
     - 846 (miss)

Release 1.3 was built by ``make signoff`` and ``make handoff`` at its own
commit, which also builds release 1.2 by ``make signoff-1.2``.

Release 1.2
-----------

Release 1.2 is commit ``2ad9f65``. Its figures come from one run on a clean clone
of that commit with the locked limits beside it: ``make signoff`` (both levels
from RTL to GDS, both sign-off runs held to the committed record, and every check
of the project's own), then ``make handoff``. The run record of the release gives
every figure beside 1.1's, with the six layouts that led to it.

The specification's skew target counts every flop and SRAM clock pin that
``core_clk`` reaches. Releases 1.0 and 1.1 measured it over registers only, and
on the full measure both miss it (see their sections). Release 1.2 measures it
over all 34,600 sinks in flat timing and balances every SRAM: the descriptor
SRAMs hang from a delay chain whose length is set from measured arrivals, one
stage ahead of the registers for their inputs' hold, and each slice SRAM is
moved to the slice's mean register arrival. The spine's delay chain hangs from
the trunk, so that its balance keeps stages either way, and the top's scan
chains take one branch gate's flops in a row, which took most of the hold cells
that 1.1 had added. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or aim
     - 1.1
     - 1.2
   * - skew over every flop and SRAM clock pin, SS / FF
     - 100 ps (aim 60 ps)
     - 324.9 / 184.6 ps (miss)
     - 54.0 / 34.3 ps
   * - skew over registers only, SS / FF
     - none (report)
     - 49.6 / 36.3 ps
     - 46.3 / 25.3 ps
   * - insertion delay (SS)
     - 595 ps
     - 566.9 ps
     - 552.4 ps
   * - spine's delay chain on the extracted layout
     - a stage of room each way
     - no stage left, about 5 ps late
     - four stages, 5.6 ps early
   * - hold, flat and top sign-off (FF)
     - 0 ps
     - +10.0 and +15.5 ps
     - +9.7 and +12.3 ps
   * - setup, flat and top sign-off (SS)
     - 0 ps
     - +31.2 and +77.1 ps
     - +36.2 and +43.9 ps
   * - hold buffers, top / block
     - under 10% (aim 5.25% at the top)
     - 7.54% / 4.06%
     - 5.10% / 3.09%
   * - standard-cell idle power, TT / SS
     - 15% (aim 10% at TT)
     - 3.36% / 4.90%
     - 3.67% / 5.23%
   * - standard-cell power at full load, TT
     - no more than 1.0's 61.409 mW
     - 60.757 mW
     - 59.203 mW

The slice gives SIGNOFF PASS and the top SIGNOFF OPEN on the completion
throughput goal alone, as in 1.1. Flat timing gains two bad cases, one
descriptor SRAM clocked 200 ps late and one slice SRAM 200 ps early, and both
fail the new figure. The top's hold cells are counted by class of path in
``make signoff`` (``scripts/hold_classes.tcl``), with a bad case of their own.

Listed miss and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~

The completion throughput of the least slice stays at 846 against 900
Mcompletions/s, the only row of ``signoff/pending``. The hand-off views read back
and their comparison with the layouts passes on every compared figure (138 of
144; the reset pins' figures cannot be compared). Sign-off's mutants leave the
same survivors as in 1.1.

Known weaknesses and margins of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Release figure
     - Note
   * - hold, flat (FF) and slice sign-off (FF)
     - 0 ps
     - +9.7 and +9.6 ps
     - the thinnest margins of the block, both inside the slice
   * - setup, top sign-off (SS)
     - 0 ps
     - +43.9 ps
     - 33.2 ps less than 1.1, on a slice's ``scan_out`` into a segment's
       lockup latch
   * - hold cells on the top's input-port paths
     - none
     - 2,843 (1,637 in 1.1)
     - most go in right after the tree on placement estimates, and many
       paths end far above the margin; cause not found
   * - trunk feed of the spine's chain
     - none
     - about 12 ps (SS) of reconvergence credit lost
     - on every path between a slice and the spine
   * - descriptor SRAM clocks
     - none
     - 453.2 ps at SS, 7.6 ps ahead of the earliest register
     - set 25 ps ahead of the spine's target for their inputs' hold
   * - static drop, top
     - 2%
     - 1.955%
     - unchanged from 1.0
   * - output ports in the Liberty views
     - none
     - up to 38.3 ps pessimistic (SS)
     - the views cannot carry clock reconvergence credit


Release 1.1
-----------

Release 1.1 is commit ``1fec72c``. Its figures come from one run on a clean clone
of that commit with the locked limits beside it: ``make signoff`` (both levels
from RTL to GDS, both sign-off runs held to the committed record, and every check
of the project's own), then ``make handoff``. The run record of the release gives
every figure beside 1.0's.

With traffic stopped, the block's standard cells drew 14.44% of their full-load
power at TT in 1.0, and nearly all of it was the top's clock tree, which ran above
every clock gate. Release 1.1 puts a clock gate at the root of each of the top's
own register groups (each completion port with its queues, each slice feed, each
release queue, the release merge, each tag allocator, the descriptor write
buffers, dispatch and the registers and counters), so that the tree below a
group stops with it. The tree builder now sizes the clock gates, which gives the
top a tree of 844 cells instead of 2,128, and the port buffers are kept through
the repairs. The slice is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or aim
     - 1.0
     - 1.1
   * - standard-cell idle power, TT
     - 15% (aim 10%)
     - 14.44%
     - 3.36%
   * - standard-cell idle power, SS
     - 15%
     - 15.68%
     - 4.90%
   * - standard-cell power at full load, TT
     - no more than 1.0
     - 61.409 mW
     - 60.757 mW
   * - insertion delay (SS)
     - 595 ps
     - 564.2 ps
     - 566.9 ps
   * - hold, flat and top sign-off (FF)
     - 0 ps
     - +5.5 and +5.4 ps
     - +10.0 and +15.5 ps
   * - hold buffers, top / block
     - under 10%
     - 5.25% / 3.33%
     - 7.54% / 4.06%

The slice gives SIGNOFF PASS and the top SIGNOFF OPEN on the completion
throughput goal alone, as in 1.0. The new checks of the branch gates are
assertions bound into the gated modules, which run in ``make bench``, and a
lockstep bench against a copy with every branch gate held open
(``make branch-gates``), which CI runs. Sign-off refuses a bench that reaches
inside the design, so neither runs in sign-off's own bench and mutants; the same
holds for the new checks of the slice that answer the mutants left alive in 1.0
(run record on mutant survivors).

Listed miss and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~

The completion throughput of the least slice stays at 846 against 900
Mcompletions/s, the only row of ``signoff/pending``, with the cause and the three
attempts of release 1.0.

Release 1.1 also misses the skew target as the specification states it, over
every flop and SRAM clock pin: 324.9 ps at SS and 184.6 ps at FF against
100 ps. Its release run measured the skew over registers only (49.6 and
36.3 ps) and reported the SRAM arrivals beside it without a limit (198.6 to
523.4 ps at SS); the full measure comes from those recorded arrivals and from
``make flat-timing`` of release 1.2 run on 1.1's layouts. The earliest sink is
the descriptor SRAM ``u_desc_banks.u_sram0``, clocked from the spine's tree
above the branch gates (run record on the SRAM clocks of 1.1). The hand-off views read back and their comparison with
the layouts passes on every compared figure (138 of 144; the reset pins' figures
cannot be compared), so 1.0's miss on the dispatch inputs is gone.
Sign-off's mutants leave 11, 28 and 106 alive in the top and 3, 11 and 19 in the
slice; mutant 11 of the top is a clock-enable term stuck at 1, which only keeps
the dispatch gate open longer.

Known weaknesses and margins of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Release figure
     - Note
   * - hold, flat (FF) and slice sign-off (FF)
     - 0 ps
     - +10.0 and +6.1 ps
     - the thinnest margins of the block
   * - hold buffers, top
     - under 10%
     - 7.54%
     - 2,015 more than in 1.0
   * - insertion delay (SS)
     - 595 ps
     - 566.9 ps
     - 28.1 ps of margin for the chip's spine
   * - static drop, top
     - 2%
     - 1.955%
     - unchanged from 1.0
   * - checks bound into the design
     - none
     - outside sign-off's bench
     - sign-off's bench may not reach inside the design
   * - output ports in the Liberty views
     - none
     - up to 45 ps pessimistic (SS)
     - the views cannot carry clock reconvergence credit
   * - descriptor SRAM clock arrival (SS)
     - none
     - 198.6 ps, about 290 ps ahead of the mean register
     - every path to and from the SRAMs meets timing

Release 1.0 is still built from its own commit, ``3bedeac``.

Release 1.0
-----------

Release 1.0 is commit ``3bedeac``. Its figures come from one run on a clean clone
of that commit: ``make signoff`` (both levels from RTL to GDS, the sign-off
command on each level and every check of the project's own, 43 minutes), then
``make handoff`` and, since that target stops at a failed comparison, its bad
cases alone (``make -f tools/handoff.mk handoff-bad``). The commits after
``3bedeac`` change run records, documents and the script of the structure
picture only, so the release builds the same layout and views.

The RTL is that of the RTL freeze (commit ``dfc110a``), at full size with
``FLOWS_PER_SLICE`` = 128 and all 32 SRAMs. The layout differs from the earlier
top of commit ``dd16be6`` in two ways. The router's crosstalk cures are off at
the top, which saved 7,170 standard cells and 627 um2, and the H-tree's trunk,
bar and drops have a rule of double spacing on M6 and M7. The scan stitch now
names the tie nets that it leaves, so the slice needs no rename after it.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Notes
   * - ``rou_slice``
     - SIGNOFF PASS
     - 28 checks passed, the frozen outline goal met (12,541 um2), the run's
       33 figures equal to the committed record
   * - ``rou_top``
     - SIGNOFF OPEN
     - 27 checks passed, open on the completion-throughput goal alone, which
       the open items list; the frozen outline goal met (80,503.8 um2)

In the clone the lock check reads N/A, because the locked limits are not beside
it. In the working tree it passes at both levels.

The project's own checks of the routed block all passed in the same run: flat
timing of both levels at SS and FF in both modes, with the clock targets and
the slice port table, the final-layout figures (hold buffers, SLVT share, drop
of both levels), idle power, the scan shift of all 36 chains in the routed
netlists, and the bad cases of each.

Listed miss
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Best figure
     - Cause
   * - completion throughput of the least slice under saturating uniform
       traffic (``workload``)
     - 900 Mcompletions/s
     - 846 (Verilator seed 1; 813 to 872 over seeds 1 to 40, mean 852)
     - Each completion port takes its words in order and cannot refuse one by
       its slice, so each slice's share of the crossbar's 72 entries is a
       random walk without drift, and the slice idles when it reaches zero
       (specification, Throughput). Three designs of different kinds were
       measured: per-slice queues of depth 2 (841), the shared port store
       (846, kept) and a ready that counts its own cycle's pops (same 40-seed
       mean, not taken).

The burst out of a full block gives 900 Mpkt/s of releases
(``release_mpps``). Sustained four-unit parents at full dispatch give 872
(``steady_release_mpps``), which the completion limit sets.

Release 1.0 also misses the skew target as the specification states it, over
every flop and SRAM clock pin: 114.5 ps at SS against 100 ps (70.5 ps at FF in
func, 82.9 ps in shift). Its release run measured the skew over registers only
(41.0 ps) and gave the SRAM arrivals, 406.5 to 521.0 ps at SS, without a limit;
the full measure comes from those recorded arrivals and from ``make
flat-timing`` of release 1.2 run on 1.0's layouts. The earliest sink is the
descriptor SRAM ``u_desc_banks.u_sram0``.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds GDS, LEF, Liberty at SS, TT and FF, the final netlists,
SPEF by corner, SDC by mode and both levels' databases under
``build/handoff``, and reads each back. The netlists, SDCs, LEFs and GDS read
back as the layouts give them, and every bad case failed as it must. The
comparison of the Liberty views with their layouts missed the project's own
bound on one group. The top's view reads the dispatch inputs 16.48 ps (SS) and
12.74 ps (TT) more pessimistic than the layout, against a bound of 11.1 ps, and
``make handoff`` therefore ends in a failure. A pessimistic view hides no miss
from the chip, but it costs the chip that much of its budget on
``disp_data``. The view writer times the two inputs of a gate that one
dispatch bit reaches by two ways as switching together, although they switch
apart (81 ps on ``disp_data[0]``). The run record on the hand-off views
gives the comparison, the evidence and two measured ways out, neither of which
this release takes.

Known weaknesses and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Release figure
     - Note
   * - hold, top sign-off and flat (FF)
     - 0 ps
     - +5.4 and +5.5 ps
     - the thinnest margin of the block
   * - hold, slice sign-off (FF)
     - 0 ps
     - +6.1 ps
     - on scan inputs of the slice
   * - standard-cell idle power (TT)
     - 15%
     - 14.44%
     - 0.56 points of margin. At SS the ratio is 15.68%, reported only.
   * - insertion delay (SS)
     - 595 ps
     - 564.2 ps
     - 31 ps of margin for the chip's spine
   * - static drop, top
     - 2%
     - 1.955%
     - 0.045 points of margin, with the bump plan's feed points
   * - slice ports, smallest margin over four instances
     - 0 ps
     - +104.2 ps setup (SS), +25.5 ps hold (FF)
     - integration notes, Slice port budgets
   * - standard cells of the block
     - about 120,000 planned
     - 179,002
     - the top's own logic is 38,559 cells after synthesis against 16,000
       planned
   * - reset pins in the Liberty views
     - none
     - not bounded
     - the chip takes their bound from the SDC
   * - output ports in the Liberty views
     - none
     - up to 32 ps pessimistic (SS)
     - the views cannot carry clock reconvergence credit

The SRAMs of the kit have typical models only, so every SRAM power figure and
the whole block's power are estimates (integration notes, Power).
