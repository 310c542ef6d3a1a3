Top clock tree, routing and GDS
===============================

These runs took ``rou_top`` from placement to GDS on the routed slice's views
(``make top-layout``, after ``make slice-route`` and ``make top``). Figures come
from the flow's logs and from ``make flat-timing`` (both levels linked, extracted
parasitics, one corner and mode a session) unless a line says otherwise.

Views of the routed slice
-------------------------

The top first read views written from the placed slice, whose clock was ideal,
so they carried no internal clock latency and the top derated them by 10%. The
views are now written from the routed slice with its parasitics, one corner a
session, and the slice's mean register latency goes beside them: 300.2 ps at
SS, 163.6 ps at FF and 212.6 ps at TT. An output arc such as ``srel_valid``
went from 152 ps to 472 ps at SS, and the hold requirement at ``cin_valid``
from -83 ps to +154 ps. The top's placement on these views met +48.2 ps setup
and +26.8 ps hold at SS with ideal clocks.

Spine tree
----------

In the first run the tree builder got the spine clock and every clock gate's
output as nets of their own. It built a separate small tree under each of the
1,698 gates, which all drive eight registers or fewer, and did not balance them
against the spine. On global routes one such register sat at 799 ps, and the
builder's own report gave::

   [WARNING CTS-0928] By the timer the registers of core_clk lie 384.1 ps apart

With only the spine clock given, the gates drove their registers unbuffered and
the leaves reached 720 ps of slew. The tree is now built the stock way from the
``core_clk`` port, with the slices and SRAMs taken off it, and moved below the
H-tree centre afterwards. That gave 40.8 ps of skew and 38.8 ps of slew in the
builder's report, and the registers within 104.8 ps of each other over all ways
and edges with derates.

The chain between the centre and the spine's root is set twice. On placement
estimates one stage was left and the spine stood 13 ps late; on global routes
the spine's tree came out about 30 ps slower, the last stage came out and the
spine stood 8 ps late at SS and 4 ps late at FF.

Hold in scan shift
------------------

The first routed top passed flat timing in func but missed hold in shift by
10.6 ps at SS and 37.5 ps at FF, on 85 endpoints of the register port. In shift
its inputs count from ``core_clk`` and the test mux clocks its domain from
``core_clk`` about 80 ps after the spine's mean. The flow times func only, so
two repairs were added: a hold repair after global routing with ``test_mode``
and ``scan_en`` held at 1, and a scripted ECO on the routed database
(``flow/rou_top/eco.tcl``) that reads the shift SDC on extracted wires, pads
the paths with hold buffers and routes the changed nets again. The ECO found
52 endpoints (-27.6 ps), and after it the worst hold over both corners in shift
was +14.3 ps; the router ended with 0 violations. The same run also showed the
scan enable's tree at 354 ps of slew against 320 once extracted, so repair now
keeps a fifth of each slew limit in hand.

Power grid and drop
-------------------

The first whole sign-off run of the routed top passed everything but crossings
(the register port had no entries yet), slew on a scan enable branch, the record
and the static drop, which read 6.1% on VDD against the top's 2%, with bumps at
45 um and M8 and M9 straps at 10.8 um. The deck also flagged 616 upright M6
pads of 1.5 um (at most 0.64) and 122 V7 cuts without M7 enclosure, all in the
stacks from M5 to M8, whose via arrays took the full 1.6 um of the M8 strap.

Three grids were tried after it:

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop (VDD / VSS)
     - Result
   * - bumps at 30 um, M8 and M9 straps at 5.4 um
     - not measured
     - the ECO's routing ended with 88 violations: the M8 stacks took the spine's M6 and M7 tracks every 5.4 um
   * - bumps at 30 um, M9 at 5.4 um, M8 at 10.8 um, stacks of five rows
     - 4.53% / 3.87%
     - deck clean, routing clean
   * - as above, with the slices' own M8 straps at 5.4 um
     - 2.65% / 2.96%
     - deck and routing clean
   * - as above, M9 straps 2.2 um wide and the slices' M8 alternating every 1.35 um
     - not measured
     - 103 router markers, all M9 spacing: straps of 1 um and more need 1 um
   * - M9 back to 1.6 um, the slices' M8 alternating every 1.35 um
     - 2.05% / 2.02% (three feed points a strap under each pad)
     - routing clean
   * - as above, feed points every 2 um along each pad
     - see the top sign-off record
     - as above

In the second grid the top's own cells dropped at most 4 mV, but the slices'
nodes 31.7 mV. The current file shows why: the analysis draws each slice's
current at its middle row (y = 64.464 and 219.576 um) on each of its 34 M5 pin
straps, and 1.24 mA then runs along 4.1 um of 0.12 um M5 (3.9 ohm/um) to the
nearest M8 crossing. The slices' macro grid now has M8 straps of its own, 0.8
um wide, VDD and VSS alternating every 1.35 um, so that a stack of each net
lies within 1.35 um of every pin point and 0.675 um either side of that row.
The spine keeps M8 at 10.8 um. The bump plan first fed each pad's straps at
three points; a 16 um pad meets its straps along its whole length, so the
points now stand every 2 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed top
     - Final layout
     - Limit
   * - setup, SS func
     - +31.2 ps
     - +24.0 ps
     - 0
   * - hold, FF func
     - +9.5 ps
     - +10.0 ps
     - 0
   * - hold, FF shift
     - -37.5 ps
     - +10.0 ps
     - 0
   * - insertion delay, SS (late, derates included)
     - 574.4 ps
     - 572.1 ps
     - 595 ps
   * - register skew across both levels, SS / FF
     - 57.8 / 47.8 ps
     - 47.3 / 33.4 ps
     - 100 ps
   * - tap spread, SS / FF
     - 1.8 / 1.6 ps
     - 1.5 / 1.3 ps
     - 20 ps
   * - top hold-buffer area (``make final-figures``)
     - 4.5%
     - 4.6%
     - under 10%
   * - standard-cell idle power (``make idle-power``)
     - 13.9%
     - 14.3%
     - 15%

Figures of the final layout are from the own checks on the layout of commit
dd16be6; the first column is the first routed top, before the shift repair
and the ECO.

The routed top holds 63,252 standard cells with its taps, against 38,559 out of
synthesis: 5,443 hold buffers
and about 11,000 buffers that the router's repair put on nets into and over the
slices for sharper edges (``RSZ-9972``). No slew or capacitance limit asks for
those, and they were left in. Detailed routing takes under a minute, and the
whole layout from placement to GDS, ECO included, about five minutes on 8
threads.

Tap report
----------

The H-tree's own report (``reports/.../htree_taps.txt`` of the flow, written by the post-tree hook at both
loaded corners on placement estimates), and the spine's chain, from the final layout's run::

   slow  taps u_slice0 187.8, u_slice1 186.8, u_slice2 187.7, u_slice3 186.8  spread 1.1 ps  spine -2.4 ps from target
   fast  taps u_slice0 114.9, u_slice1 114.1, u_slice2 114.8, u_slice3 114.1  spread 0.9 ps  spine 4.5 ps from target
   spine: -global_routing round 1, 2 stages of 27.7 ps, spine 5.1 ps from its target, +0 stages
   post_grt: slow taps 201.0 198.3 200.8 198.4, spine 1.9 ps from its target
   post_grt: fast taps 122.7 120.4 122.6 120.4, spine 6.0 ps from its target

On the extracted layout the taps lie within 1.5 ps at SS and 1.3 ps at FF (``make flat-timing``).

Not covered here: the TT corner, in the tap report and in flat timing.
