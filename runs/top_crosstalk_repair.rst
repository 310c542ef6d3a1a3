Top: the router's crosstalk repair turned off
=============================================

The router's repair also buffers nets against crosstalk: nets into hardened blocks, reset nets and wires over
hardened blocks get "sharper edges". No limit of this block asks for it, and at the top it added 7,716 buffers in
global routing alone (``RSZ-9972: Found 7210 net(s) into or over blocks that need sharper edges``), with about 500
more in placement and 181 in the ECO. We turned these cures off with a hook before the floorplan, whose setting is
kept in the database for every later stage (``tools/top_noise_cures.tcl``), and took the top through layout again
from synthesis, on the same RTL and slice views.

The first run without the cures passed every timing check, but the H-tree's taps came 18 ps later at SS
(209.5 against 191.6 ps) and the insertion delay rose to 591.1 ps, 3.9 ps under the specification's 595 ps. The
extracted trunk and bar had 10 to 12% more capacitance (26.4 against 23.9 fF on the trunk), and the trunk now
jogged 6 um sideways through the spine's busiest wiring at the centre. The cures had been keeping its neighbours
apart. We gave the trunk, the bar and the drops a non-default rule with twice the spacing on M6 and M7 in the
H-tree script (ASAP7's width table allows no double width there), and the taps came back to 194 ps at global
route. That run is the one below, and the layout that the flow now builds.

Cells by origin
---------------

From ``make -f tools/flow_top.mk top-cell-origin``: each final cell is counted by the first saved stage that
holds it, hold buffers by name at any stage. Fill, decap and tap cells are left out of the totals.

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells before
     - Cells after
     - Area before (um2)
     - Area after (um2)
   * - synthesis
     - 38,086
     - 37,976
     - 7,216.1
     - 7,214.4
   * - placement repair
     - 5,615
     - 5,465
     - 465.4
     - 408.6
   * - clock tree (with the H-tree)
     - 2,127
     - 2,128
     - 580.0
     - 581.7
   * - repair after the tree
     - 721
     - 1,413
     - 64.2
     - 108.0
   * - hold buffers
     - 5,443
     - 5,684
     - 437.9
     - 466.5
   * - routing repair
     - 7,667
     - 1
     - 628.4
     - 0.1
   * - ECO
     - 181
     - 3
     - 14.9
     - 0.2
   * - standard cells
     - 59,840
     - 52,670
     - 9,406.9
     - 8,779.6
   * - taps and end caps
     - 3,412
     - 3,412
     - 99.5
     - 99.5

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top's standard cells (placed, with taps)
     - 63,252
     - 56,082
   * - top's standard-cell area
     - 9,406.9 um2
     - 8,779.6 um2 (-6.7%)
   * - flat setup, SS func
     - +24.0 ps
     - +31.2 ps
   * - flat hold, FF func and shift
     - +10.0 ps
     - +5.5 ps
   * - top sign-off setup (SS) and hold (FF), slice by its views
     - +42.9 / +13.6 ps
     - +46.9 / +5.4 ps
   * - slew, capacitance and fanout, every corner and mode
     - pass
     - pass (``electrical``, 13 of 13)
   * - insertion delay, SS
     - 572.1 ps
     - 564.2 ps
   * - skew across both levels, SS / FF
     - 47.3 / 33.4 ps
     - 41.0 / 29.6 ps
   * - H-tree tap spread, SS / FF
     - 1.5 / 1.3 ps
     - 3.0 / 2.8 ps
   * - detailed-route violations
     - 0
     - 0
   * - standard-cell power, idle / full load (TT)
     - 8.889 / 62.389 mW
     - 8.865 / 61.409 mW
   * - idle ratio (limit 15%)
     - 14.25%
     - 14.44%

"Before" is the layout of commit ``dd16be6``. "After" is the same RTL and slice with the cures off and the
H-tree's spacing rule (commit ``f29ef00``), built in a scratch checkout: ``make top top-layout``, then
``make flat-timing``, ``make idle-power``, ``top-cell-origin`` and ``signoff run signoff/rou_top.toml --only
slack,electrical,clocks,parasitics,corners``. The cures stay off, since slew, capacitance, fanout, setup and hold
pass at every corner and mode without them.

The idle ratio rose by 0.2 points: the buffers that went had switched with traffic, so full-load power fell by
1.0 mW and idle power by only 0.02 mW. Its margin is now 0.56 points. Hold at the top's sign-off fell from 13.6 to
5.4 ps, because the ECO's hold repair ends closer to zero on this layout; it is still met at every corner and
mode. The drop, DRC and LVS of this layout were judged in the release run, not here. That run (a clean clone of
commit ``3bedeac``, ``make signoff``) rebuilt the top and gave every "after" figure of both tables exactly,
with 1.955% of drop, 0 router violations and the deck, LVS and every other check but the completion goal
passing (runs/top_signoff.rst).
