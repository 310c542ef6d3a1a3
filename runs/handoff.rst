Hand-off views
==============

``make handoff`` writes the views that chip integration takes from the block into ``build/handoff``, reads each
one back in the tool that will use it, and compares every timing view with the routed layout that it stands for.
The run recorded here is release 1.1's release run, ``make signoff`` and ``make handoff`` on a clean clone of
commit ``1fec72c``, on the routed layouts that ``make signoff`` had just left in its ``build/`` (``rou_top.v`` with
SHA-256 ``cfb1ec495cf89d83…``, ``rou_slice.v`` with ``bed01552355539ae…``). ``build/handoff/MANIFEST.txt`` lists
the checksum of every view and names commit ``1fec72c``. ``make handoff`` took 83 s on 4 threads, going by the
times of its files: 50 s for the views, their read-back and the comparison, and 33 s for the bad cases. It passed.
Release 1.2's run is recorded in a section of its own below.

What was built
--------------

The top's views are written from its routed database, one corner a session, with the slice's extracted parasitics
standing behind the slice's own views. The slice's views are copied, since they are the ones that the top was built
and signed off with.

.. list-table::
   :header-rows: 1

   * - View
     - Files under ``build/handoff``
     - Source
   * - GDS
     - ``gds/rou_top.gds``
     - the top's merged GDS, with the slice's GDS inside
   * - LEF
     - ``lef/rou_top.lef``, ``lef/rou_slice.lef``
     - abstract of the routed top (every used layer blocked but the pins), and the slice's abstract
   * - Liberty
     - ``lib/rou_top_{SS,FF,TT}.lib``, ``lib/rou_slice_{SS,FF,TT}.lib``
     - ``func`` mode, one corner a session, from the SDC less its ``set_driving_cell`` lines; beside each, the
       mean register clock latency of the level (``*_latency_*.txt``)
   * - netlist
     - ``netlist/rou_top.v``, ``netlist/rou_slice.v``
     - final netlists
   * - SPEF
     - ``spef/rou_top_{SS,FF,TT}.spef``, ``spef/rou_slice_{SS,FF,TT}.spef``
     - one extraction a level, under each corner's name
   * - SDC
     - ``sdc/rou_top_{func,shift}.sdc``, ``sdc/rou_slice_{func,shift}.sdc``
     - the committed constraints
   * - databases
     - ``db/rou_top.def``, ``db/rou_top.odb``, ``db/rou_slice.def``, ``db/rou_slice.odb``
     - the final DEF and the router's own final database of each level

The kit has one extraction rule set for all corners, so each level has a single SPEF, and its three corner names are
hard links to one file. The slow and fast corners differ in the cell libraries only.

What was read back
------------------

.. list-table::
   :header-rows: 1

   * - View
     - Read back by
     - Checked
   * - LEF
     - the router, in a session on the level's routed database
     - class BLOCK, size equal to the die, every pin of the layout present with the same layers (and, for signal
       pins, the same shapes), no pin that the layout lacks
   * - GDS
     - KLayout
     - one top cell ``rou_top``, outline equal to the die, four instances of ``rou_slice`` on the boxes that the
       top's DEF gives them, ``rou_slice`` as large as the slice's die, and no empty cell but the three SRAMs
       (``fakeram7_256x32``, ``fakeram_256x128``, ``fakeregfile_128x64``), which have no layout in the kit
   * - Liberty
     - a timing session of a wrapper that instantiates the level from its view, under the level's own ``func`` SDC
     - worst setup and hold slack of every port group and the clock latency, against the routed level at the same
       corner (below)
   * - netlist, SDC
     - a timing session of the router, one a level and mode
     - the level linked from the hand-off netlists (the top with the slice's), every leaf instance bound to a
       library cell, and the mode's SDC read against it without a warning
   * - SPEF, databases
     - the router, in the sessions that write the top's views and the level's own figures
     - the hand-off copies of the router's databases read, and each level's SPEF read under each corner's name
       with no warning

Every read-back passed, the timing comparison among them (14 of 14 steps). The netlists linked with 166,655 leaf
instances (top with its slices) and 28,578 (slice), and all four SDCs read without a warning. The LEF of each level
gave 283.424 x 284.040 um with 1,128 pins (top) and 103.680 x 120.960 um with 278 pins (slice), as in the layouts.
The GDS gave the die outline, the slices at ``r0``, ``m90``, ``m0`` and ``r180`` in the four quadrants, and 306
cells with only the three SRAMs empty.

How the timing views are compared
---------------------------------

The block's port budgets count from the clock arrival at a reference register near the mean, which the SDC picks
once the tree is built. In the wrapper the clock reaches the block's pin at once, so the wrapper session reads the
same SDC with one change: each port budget counts from a virtual clock of the same period, whose ideal latency is
that reference register's early and late arrival in the layout session, and whose uncertainty is the real clock's.
The derates of the SDC stay, because a view carries the derates in its setup and hold arcs but not in its
clock-to-output arcs. Neither side has a driving cell, since the views are written without one.

A view cannot give the clock reconvergence credit that a port path gets in the layout, where the launching register
and the reference register share part of the tree. The layout session therefore reports each group twice, and the
view is compared with the figures without that credit. The credit is up to 45.00 ps (top, SS, hold of the dispatch
outputs) and 24.11 ps (slice, SS), and the chip sees the view that much pessimistic on output ports. Clock latency
is compared without derates on both sides, since the views' clock tree paths leave them out.

A view may hide no slack and cost little: the comparison fails where the view's slack is more than 1.0 ps above the
layout's or more than 11.1 ps (1% of the ``func`` period) below it, or where a latency differs by more than 1.0 ps,
a figure is missing on one side, or a group has paths on one side only. The pessimism bound was set after a run on
earlier layouts had shown 7.84 ps of pessimism on the dispatch inputs' hold.

Results
-------

The comparison passes at every level and corner:

.. code-block:: text

   handoff-compare: 144 figures, 138 compared, 3 not comparable; view slack -1.03 to +0.01 ps against the layout without reconvergence credit
   handoff-compare: PASS
   handoff-check: 14 passed, 0 failed

Top level at SS, one of the six tables in ``build/handoff/check/comparison.rst`` (slack and latency in ps; "no
CRPR" is the layout without reconvergence credit, which the view is held to):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup: layout / no CRPR / view
     - Hold: layout / no CRPR / view
   * - completion in
     - 101.54 / 101.54 / 101.54
     - 5.34 / 5.34 / 5.34
   * - completion out
     - 112.83 / 79.97 / 79.75
     - 169.71 / 142.93 / 142.67
   * - dispatch in
     - 124.32 / 124.32 / 124.32
     - 59.97 / 59.97 / 59.97
   * - dispatch out
     - 116.19 / 83.32 / 83.00
     - 187.00 / 142.00 / 141.35
   * - release in
     - 100.67 / 100.67 / 100.67
     - 42.76 / 42.76 / 42.76
   * - release out
     - 178.75 / 153.76 / 153.06
     - 93.48 / 68.49 / 68.03
   * - register in
     - 5301.99 / 5301.99 / 5301.99
     - 103.15 / 103.15 / 103.15
   * - register out
     - 5596.11 / 5571.42 / 5570.94
     - 127.68 / 100.06 / 99.74
   * - reset in
     - 320.55 / 320.55 / 1221.49 (not compared)
     - no path / no path / no path
   * - test in
     - 183.01 / 183.01 / 183.01
     - 50.67 / 50.67 / 50.66
   * - test out
     - 163.49 / 138.50 / 137.71
     - 150.11 / 125.12 / 124.56

The latency with the slices' inner trees is 187.19 to 530.61 ps for ``core_clk`` and 253.59 to 285.34 ps for
``cfg_clk``, the same in the view and the layout.

Every level and corner:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - View slack against the layout without CRPR (ps)
     - Latency difference (ps)
     - Largest reconvergence credit (ps)
     - Verdict
   * - ``rou_top`` SS
     - -0.79 to +0.00
     - 0.00
     - 45.00
     - passes
   * - ``rou_top`` FF
     - -0.51 to +0.01
     - 0.00
     - 28.16
     - passes
   * - ``rou_top`` TT
     - -1.03 to +0.01
     - 0.00
     - 38.79
     - passes
   * - ``rou_slice`` SS
     - -0.68 to +0.00
     - 0.00
     - 24.11
     - passes
   * - ``rou_slice`` FF
     - -0.37 to +0.01
     - 0.00
     - 11.43
     - passes
   * - ``rou_slice`` TT
     - -0.39 to +0.01
     - 0.00
     - 19.58
     - passes

Input groups match to 0.01 ps and output groups to 1.03 ps (the top's release outputs at TT). The slice's figures
are those of 1.0, since its views and layout are the same files.

The reset pins of the top are not compared. The SDC bounds them by ``set_max_delay -ignore_clock_latency`` to the
reset synchronizers, while the view turns those paths into recovery arcs at the block's clock pin that hold the inner
clock latency, so the view shows 900.94 ps (SS), 505.73 ps (FF) and 647.62 ps (TT) more slack than the layout. The
chip must take the reset pins' bound from the SDC, not from the view. The slice's reset, which is synchronous,
compares within 0.01 ps.

Dispatch inputs
---------------

Release 1.0's comparison failed on the top's dispatch inputs, where the view was 16.48 ps (SS), 12.74 ps (TT) and
10.76 ps (FF) pessimistic on setup (below). In 1.1 the dispatch inputs agree within 0.01 ps at every corner, on
setup and hold:

========== ======================= =======================
corner     setup: layout / view    hold: layout / view
========== ======================= =======================
SS         124.32 / 124.32         59.97 / 59.97
FF         353.28 / 353.27         26.68 / 26.68
TT         270.31 / 270.31         39.89 / 39.89
========== ======================= =======================

The hand-off scripts and the model writer's settings are those of 1.0, so the joint switching of gate inputs that
one port reaches by two ways is still on. What changed is the netlist. We walked the hand-off copy of the top's
netlist from each ``disp_data`` pin through its logic to the first register. Four bits still reach an AO21 at both
A2 and B (``disp_data[72]``, ``[90]``, ``[109]`` and ``[139]``), where 1.0 had 33 bits whose arcs stood more than 2
ps above the layout. ``disp_data[0]``, 1.0's worst port, now passes two inverters and the B1 input of one AO32 to
``u_dispatch.in_data[0]`` and reaches no other input on the way. None of the four bits sets the group's slack in the
view. We did not time their arcs one by one.

Bad inputs
----------

Each bad input made its check fail with the expected finding: a LEF with a wrong size, a missing pin and a pin on the
wrong layer (``tests/cases/handoff/lef_*.sed`` on the slice's LEF); a GDS with one slice removed, a standard cell
emptied and a shape beyond the die (``spoil_gds.py``); a Liberty cut short and one without a pin
(``view_*.sed`` on the slice's SS view); the slice's FF view timed against its SS layout; a netlist with an unknown
cell and an SDC that names a missing port (``netlist_cell.sed``, ``sdc_port.sed``); and nine pairs of figure
files for the comparison itself (``tests/cases/handoff/compare``), of which the clean pair must pass. Since the
read-back passed, they ran inside ``make handoff``, which ended with "every bad case fails, as it must".

Not checked
-----------

- The Liberty views cover ``func`` only. Scan shift is timed in the block's own sign-off, not through a view.
- The committed SDCs source the sign-off command's ``sdc.tcl`` for the mean clock arrival, so a chip flow needs that
  file, or must place the outside clock itself as the wrapper session does.
- Driving cells are left out on both sides of the comparison, so the views' tables are checked at zero input
  transition only.
- The views come from the model writer with joint switching on. The slice's compare within 0.7 ps and the top's
  within 1.03 ps, and neither was written again without it. The four dispatch bits that still reach an AO21 by two
  ways were not timed arc by arc.
- The shapes of the supply pins in the LEF are checked by layer, not shape by shape.
- The GDS is not run through DRC or LVS here, and the SPEF and netlists are not compared with the GDS. Sign-off of
  each level covers those on the same files.
- The DEF copies are read as text only, for the die and the slice placements that the GDS is held to.

Release 1.2
-----------

Release 1.2's release run, ``make signoff`` and ``make handoff`` on a clean clone of the release commit
``2ad9f65``, wrote the views from both rebuilt levels (``rou_top.v`` with SHA-256 ``47a969d228d56e7a…``,
``rou_slice.v`` with ``2387cf0ee8ef3908…``), and ``MANIFEST.txt`` names commit ``2ad9f65``. ``make handoff`` took
67 s on 4 threads: about 38 s for the views, their read-back and the comparison, and 29 s for the bad cases, going
by the times of its files. It passed:

.. code-block:: text

   handoff-compare: 144 figures, 138 compared, 3 not comparable; view slack -3.25 to +0.01 ps against the layout without reconvergence credit
   handoff-compare: PASS
   handoff-check: 14 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Level, corner
     - View against the layout without CRPR, 1.1 (ps)
     - Same, 1.2 (ps)
     - Largest reconvergence credit, 1.1 / 1.2 (ps)
   * - ``rou_top`` SS
     - -0.79 to +0.00
     - -3.25 to +0.00
     - 45.00 / 38.27
   * - ``rou_top`` FF
     - -0.51 to +0.01
     - -0.42 to +0.01
     - 28.16 / 22.21
   * - ``rou_top`` TT
     - -1.03 to +0.01
     - -0.83 to +0.01
     - 38.79 / 33.41
   * - ``rou_slice`` SS
     - -0.68 to +0.00
     - -0.62 to +0.01
     - 24.11 / 29.21
   * - ``rou_slice`` FF
     - -0.37 to +0.01
     - -0.26 to +0.01
     - 11.43 / 15.02
   * - ``rou_slice`` TT
     - -0.39 to +0.01
     - -0.43 to +0.01
     - 19.58 / 22.05

Every latency agrees to 0.00 ps. The widest figure is the top's dispatch input hold at SS, 3.25 ps pessimistic in
the view (layout 74.52 ps, view 71.27 ps) and inside the 11.1 ps bound, where 1.1 agreed within 0.01 ps. The joint
switching of gate inputs that one port reaches by two ways raised the dispatch hold arcs in 1.0 (below) and may be
the cause here, but we did not trace the path. The three figures not comparable are again the top's reset pins,
where the view shows 782.92 ps (SS), 437.16 ps (FF) and 561.17 ps (TT) more slack than the layout. With the
slices' inner trees the top's ``core_clk`` latency at SS is 435.95 to 516.70 ps (187.19 to 530.61 ps in 1.1), and
its ``cfg_clk`` latency 109.32 to 134.97 ps (253.59 to 285.34 ps). We did not trace why the ``cfg_clk`` tree came
out that much earlier.

Every read-back passed. The netlists linked with 163,332 leaf instances (top with its slices) and 28,499 (slice),
and all four SDCs read without a warning. The LEFs gave the same sizes and pin counts as in 1.1, and the GDS had the
slices at ``r0``, ``m90``, ``m0`` and ``r180`` and 305 cells with only the three SRAMs empty. Every bad case failed
with its expected finding, and the nine pairs of the comparison's own cases came out as expected. The views were
not written again with the joint switching off, and the dispatch bits were not timed arc by arc.

Release 1.0
-----------

This section is history. Its figures are of release 1.0's release run, ``make signoff`` and ``make handoff`` on a
clean clone of commit ``3bedeac`` (``rou_top.v`` with SHA-256 ``9ee99b5083fb1eba…``, and the same slice files as
1.1). ``make handoff`` took 52 s on 4 threads and stopped at the end of its read-back, on the failed comparison
described below, before its bad cases. These were run afterwards on the same views as ``make -f tools/handoff.mk
handoff-bad`` (29 s), and each failed as it must. Every read-back but the timing comparison passed (13 of the 14
steps). The netlists linked with 166,986 leaf instances (top with its slices) and 28,578 (slice), the LEFs gave the
same sizes and pin counts as in 1.1, and the GDS had 290 cells with only the three SRAMs empty. The largest
reconvergence credit of the top was 33.79 ps (SS).

The comparison failed on the dispatch inputs' setup of the top at SS and TT:

.. code-block:: text

   handoff-compare: FAIL rou_top SS dispatch_in setup_slack_ps: over tolerance (layout 113.78, view 97.30)
   handoff-compare: FAIL rou_top TT dispatch_in setup_slack_ps: over tolerance (layout 264.67, view 251.93)
   handoff-check: 13 passed, 1 failed

The view is 16.48 ps (SS) and 12.74 ps (TT) pessimistic there, against the bound of 11.1 ps, and 10.76 ps at FF,
inside it. This was a miss of the project's own check, and the check was kept failing. Release 1.0's views are the
ones of that run, so a chip that times 1.0 from them sees the dispatch inputs' setup up to 16.5 ps worse than
the layout has it. The cause is traced below.

Top level at SS, from that run's ``build/handoff/check/comparison.rst`` (slack and latency in ps; "no
CRPR" is the layout without reconvergence credit, which the view is held to):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup: layout / no CRPR / view
     - Hold: layout / no CRPR / view
   * - completion in
     - 64.46 / 64.46 / 64.45
     - 16.76 / 16.76 / 16.76
   * - completion out
     - 101.50 / 67.71 / 67.63
     - 185.10 / 158.55 / 158.27
   * - dispatch in
     - 113.78 / 113.78 / 97.30 (fails)
     - 35.81 / 35.81 / 35.81
   * - dispatch out
     - 168.94 / 142.39 / 142.78
     - 175.72 / 149.16 / 148.87
   * - release in
     - 67.24 / 67.24 / 67.23
     - 88.06 / 88.06 / 88.07
   * - release out
     - 113.80 / 87.25 / 87.16
     - 86.40 / 59.85 / 59.27
   * - register in
     - 5061.78 / 5061.78 / 5061.77
     - 209.15 / 209.15 / 209.15
   * - register out
     - 5592.69 / 5562.38 / 5561.58
     - 118.78 / 88.47 / 88.08
   * - reset in
     - 335.11 / 335.11 / 1266.62 (not compared)
     - no path / no path / no path
   * - test in
     - 138.17 / 138.17 / 138.17
     - 28.96 / 28.96 / 28.97
   * - test out
     - 160.46 / 126.67 / 126.47
     - 115.16 / 81.37 / 81.14

The latency with the slices' inner trees is 389.18 to 527.99 ps for ``core_clk`` and 297.20 to 334.81 ps for
``cfg_clk``, the same in the view and the layout.

Every level and corner:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - View slack against the layout without CRPR (ps)
     - Latency difference (ps)
     - Largest reconvergence credit (ps)
     - Verdict
   * - ``rou_top`` SS
     - -16.48 to +0.39
     - 0.00
     - 33.79
     - fails (dispatch in, setup)
   * - ``rou_top`` FF
     - -10.76 to +0.01
     - 0.00
     - 25.45
     - passes
   * - ``rou_top`` TT
     - -12.74 to +0.01
     - 0.00
     - 32.40
     - fails (dispatch in, setup)
   * - ``rou_slice`` SS
     - -0.68 to +0.00
     - 0.00
     - 24.11
     - passes
   * - ``rou_slice`` FF
     - -0.37 to +0.01
     - 0.00
     - 11.43
     - passes
   * - ``rou_slice`` TT
     - -0.39 to +0.01
     - 0.00
     - 19.58
     - passes

Apart from the dispatch inputs of the top, input groups match to 0.01 ps and output groups to 0.8 ps.

The top's reset pins, not compared, showed 931.51 ps (SS), 534.92 ps (FF) and 679.45 ps (TT) more slack in the
view than in the layout.

Dispatch setup in 1.0
~~~~~~~~~~~~~~~~~~~~~

We timed 1.0's top database again in sessions of the router with the same libraries, SPEF and SDC as the view
session. Written again there, the views and the whole comparison came out as in that release run. The worst port was
``disp_data[0]``. In the layout its path passes four inverters (``rebuffer7421``, ``rebuffer7422``,
``rebuffer2295``, ``rebuffer2294``), an AO32 and an AO21 to ``u_dispatch.in_data[0]``, an SDFHx1 clocked behind the
clock gate ``clockgate$_660``. At SS, in ps:

.. list-table::
   :header-rows: 1

   * - ``disp_data[0]``, SS
     - falling
     - rising
   * - data delay from the pin, late
     - 417.07
     - 382.77
   * - capture clock, early
     - 432.65
     - 432.65
   * - library setup
     - 27.03
     - 38.46
   * - setup seen from the pin, layout
     - 11.45
     - -11.42
   * - view's setup arc at zero transitions
     - 27.94
     - -7.80

Both edges share the capture clock but are off by different amounts, so the difference lies on the data side. We
ruled out the following:

- Derates. With every derate removed in the writing session, the falling arc stays 15.72 ps and the rising arc
  3.45 ps above the layout timed the same way. With only the late or only the early derates it is 16.49 or 15.72 ps.
- Reconvergence credit. The arcs are the same when the writing session has it off.
- Other endpoints. ``disp_data[0]`` reaches only that register's D pin. The listing searched every path group, the
  clock-gate enables among them, and unconstrained endpoints.
- Input and clock transitions. Both sides are timed at zero transition, the view at the first entry of its tables.

Compared port by port, 66 of the 290 dispatch input arcs are more than 2 ps above the layout (33 bits, both edges,
up to 18.52 ps on ``disp_data[92]``), while all 1,042 arcs of the completion and release inputs agree within
0.01 ps. The two bits that we traced, ``disp_data[0]`` and ``disp_data[92]``, each reach their AO21 twice, at A2
straight from the inverters and at B through the AO32, 81 ps later on ``disp_data[0]``. The excess sits at that
gate. With the AO21's A2 arc disabled in the writing session, the falling arc's excess fell from 16.49 to 3.71 ps.
With the AO32's B2 arc disabled instead, so that only the A2 way is left, 13.61 ps remained.

The cause is the router's timing of gate inputs that carry one signal as switching together, which is on by
default. In the layout it shows where inputs share a net (the register port case below), and it moved the dispatch
setup paths by 0.015 ps at most. The model writer also takes the two inputs of the AO21, which one port reaches by
two ways, as switching together. With this timing turned off in the writing session, the ``disp_data[0]`` arcs
became 11.45 and -11.42 ps, equal to the layout, and all 66 dispatch arcs came within 0.01 ps. The same timing
raises the view's hold arcs on the dispatch bits by up to 19.26 ps (``disp_data[96]``). In this layout none of
those bits becomes the group's worst, so dispatch hold agrees here. It is the likely cause of the 7.84 ps of hold
pessimism on the earlier layouts, which were not timed again.

Turning the joint switching off was tried in two places, on all six comparisons (in ps, view slack against the
layout without CRPR):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - As released
     - Off in the writing only
     - Off in the whole top session
   * - ``rou_top`` SS
     - -16.48 to +0.39, fails
     - -0.80 to +1.28, fails (register in, hold)
     - -0.80 to +0.39, passes
   * - ``rou_top`` FF
     - -10.76 to +0.01, passes
     - -0.34 to +0.27, passes
     - -0.34 to +0.01, passes
   * - ``rou_top`` TT
     - -12.74 to +0.01, fails
     - -0.63 to +0.55, passes
     - -0.63 to +0.01, passes
   * - ``rou_slice`` SS, FF, TT
     - -0.68 to +0.01, passes
     - unchanged
     - unchanged

Off in the writing only, the views lose the joint switching on inputs that do share a net, which the layout keeps.
The register port's hold at SS then comes out 1.28 ps optimistic, over the 1.0 ps bound, on the path from
``cfg_req`` through the AO32 ``_49338_``, whose A1 and B1 share a net. Off in the whole session, every view figure
agrees within 0.01 ps, but the layout figures that the view is held to move by up to 1.28 ps (register port hold at
SS, 209.15 to 210.43), which changes the check's reference. Neither change was made in 1.0 or 1.1.
