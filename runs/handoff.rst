Hand-off views
==============

``make handoff`` writes the views that chip integration takes from the block into ``build/handoff``, reads each
one back in the tool that will use it, and compares every timing view with the routed layout that it stands for.
The run recorded here took 1 min 26 s on 4 threads (two earlier runs on the same layouts took 1 min 9 s and
1 min 20 s while other jobs ran on the machine), at commit ``6b3d747``, on the routed layouts that
``make signoff`` left in ``build/`` (``rou_top.v`` with SHA-256 ``b0faa2213c2ca616…``, ``rou_slice.v`` with
``1c1e7ccdf2fc12dc…``). ``build/handoff/MANIFEST.txt`` lists the checksum of every view.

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

The netlists linked with 174,156 leaf instances (top with its slices) and 28,578 (slice), and all four SDCs read
without a warning. The LEF of each level gave 283.424 x 284.040 um with 1,128 pins (top) and 103.680 x 120.960 um with 278 pins
(slice), as in the layouts. The GDS gave the die outline, the slices at ``r0``, ``m90``, ``m0`` and ``r180`` in the
four quadrants, and 287 cells with only the three SRAMs empty.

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
view is compared with the figures without that credit. The credit is up to 32.1 ps (top, SS) and 24.1 ps (slice,
SS), and the chip sees the view that much pessimistic on output ports. Clock latency is compared without derates on
both sides, since the views' clock tree paths leave them out.

A view may hide no slack and cost little: the comparison fails where the view's slack is more than 1.0 ps above the
layout's or more than 11.1 ps (1% of the ``func`` period) below it, or where a latency differs by more than 1.0 ps,
a figure is missing on one side, or a group has paths on one side only. The pessimism bound was set after the first
run had shown the largest pessimism (7.84 ps), which is explained below.

Results
-------

Top level at SS, one of the six tables in ``build/handoff/check/comparison.rst`` (slack and latency in ps; "no
CRPR" is the layout without reconvergence credit, which the view is held to):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup: layout / no CRPR / view
     - Hold: layout / no CRPR / view
   * - completion in
     - 54.48 / 54.48 / 54.48
     - 12.09 / 12.09 / 12.09
   * - completion out
     - 130.50 / 98.40 / 98.23
     - 168.29 / 136.19 / 135.85
   * - dispatch in
     - 83.90 / 83.90 / 81.81
     - 47.76 / 47.76 / 39.92
   * - dispatch out
     - 103.99 / 71.90 / 71.53
     - 211.93 / 179.83 / 179.36
   * - release in
     - 92.05 / 92.05 / 92.05
     - 55.82 / 55.82 / 55.83
   * - release out
     - 231.21 / 207.15 / 207.01
     - 75.41 / 51.36 / 50.83
   * - register in
     - 5161.62 / 5161.62 / 5161.62
     - 150.78 / 150.78 / 150.77
   * - register out
     - 5638.48 / 5608.11 / 5607.76
     - 108.46 / 92.92 / 92.49
   * - reset in
     - 219.45 / 219.45 / 1178.20 (not compared)
     - no path / no path / no path
   * - test in
     - 87.44 / 87.44 / 87.43
     - 57.78 / 57.78 / 57.78
   * - test out
     - 174.26 / 142.16 / 141.31
     - 135.09 / 102.99 / 102.83

The latency with the slices' inner trees is 390.74 to 535.57 ps for ``core_clk`` and 247.87 to 294.65 ps for
``cfg_clk``, the same in the view and the layout.

Every level and corner:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - View slack against the layout without CRPR (ps)
     - Latency difference (ps)
     - Largest reconvergence credit (ps)
   * - ``rou_top`` SS
     - -7.84 to +0.01
     - 0.00
     - 32.10
   * - ``rou_top`` FF
     - -1.89 to +0.01
     - 0.00
     - 21.73
   * - ``rou_top`` TT
     - -2.48 to +0.01
     - 0.00
     - 23.48
   * - ``rou_slice`` SS
     - -0.68 to +0.00
     - 0.00
     - 24.11
   * - ``rou_slice`` FF
     - -0.37 to +0.01
     - 0.00
     - 11.43
   * - ``rou_slice`` TT
     - -0.39 to +0.01
     - 0.00
     - 19.58

Input groups match to 0.01 ps and output groups to 0.9 ps, except the dispatch inputs of the top. There the view's
rising hold arc of ``disp_data[116]`` is 386.60 ps at zero transitions, against 377.38 ps from the layout's path
(capture clock 508.33, library hold -13.43, data 117.52), while its falling arc agrees within 0.4 ps. The view is
therefore 7.84 ps pessimistic on dispatch hold at SS and 2.1 ps on dispatch setup. We did not trace the cause inside
the model writer.

The reset pins of the top are not compared. The SDC bounds them by ``set_max_delay -ignore_clock_latency`` to the
reset synchronizers, while the view turns those paths into recovery arcs at the block's clock pin that hold the inner
clock latency, so the view shows 959 ps (SS), 536 ps (FF) and 694 ps (TT) more slack than the layout. The chip must
take the reset pins' bound from the SDC, not from the view. The slice's reset, which is synchronous, compares within
0.01 ps.

Bad inputs
----------

Each bad input made its check fail with the expected finding: a LEF with a wrong size, a missing pin and a pin on the
wrong layer (``tests/cases/handoff/lef_*.sed`` on the slice's LEF); a GDS with one slice removed, a standard cell
emptied and a shape beyond the die (``spoil_gds.py``); a Liberty cut short and one without a pin
(``view_*.sed`` on the slice's SS view); the slice's FF view timed against its SS layout; a netlist with an unknown
cell and an SDC that names a missing port (``netlist_cell.sed``, ``sdc_port.sed``); and nine pairs of figure
files for the comparison itself (``tests/cases/handoff/compare``), of which the clean pair must pass.

Not checked
-----------

- The Liberty views cover ``func`` only. Scan shift is timed in the block's own sign-off, not through a view.
- The committed SDCs source the sign-off command's ``sdc.tcl`` for the mean clock arrival, so a chip flow needs that
  file, or must place the outside clock itself as the wrapper session does.
- Driving cells are left out on both sides of the comparison, so the views' tables are checked at zero input
  transition only.
- The shapes of the supply pins in the LEF are checked by layer, not shape by shape.
- The GDS is not run through DRC or LVS here, and the SPEF and netlists are not compared with the GDS. Sign-off of
  each level covers those on the same files.
- The DEF copies are read as text only, for the die and the slice placements that the GDS is held to.
