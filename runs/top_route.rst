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

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed top
     - With shift repair and ECO
     - Limit
   * - setup, SS func
     - +31.2 ps
     - +13.3 ps
     - 0
   * - hold, FF func
     - +9.5 ps
     - +10.0 ps
     - 0
   * - hold, SS / FF shift
     - -10.6 / -37.5 ps
     - +21.9 / +10.0 ps
     - 0
   * - insertion delay, SS (late, derates included)
     - 574.4 ps
     - 573.5 ps
     - 595 ps
   * - register skew across both levels, SS / FF
     - 57.8 / 47.8 ps
     - 57.3 / 45.3 ps
     - 100 ps
   * - tap spread, SS / FF
     - 1.8 / 1.6 ps
     - 2.6 / 2.2 ps
     - 20 ps
   * - top hold-buffer area (``make final-figures``)
     - 4.5%
     - 6.0%
     - under 10%
   * - top SLVT share
     - 3.0%
     - 2.4%
     - 28%

The routed top holds 66,046 standard cells with its taps, against 38,585 out of
synthesis: 7,277 hold buffers and about 11,000 buffers that the router's repair
put on nets into and over the slices for sharper edges (``RSZ-9972``). No slew
or capacitance limit asks for those, and they were left in. With the four
slices the block holds 188,966 standard cells. Utilization over the cross is
57.5% after routing. Detailed routing took under a minute and the whole layout
from placement to GDS about four minutes on 8 threads.

Not covered here: the TT corner in flat timing, and the top's own sign-off run,
which has its own record.
