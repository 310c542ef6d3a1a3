H-tree tap arrivals
===================

The H-tree script (``flow/rou_top/htree.tcl``) places a root buffer at the ``core_clk`` pin, a buffer at the
spine's centre, one at each end of the bar and a tap two rows inside the arm from each slice clock pin. The top's
post-tree hook (``flow/rou_top/post_cts.tcl``) then writes the arrival at each slice clock pin at both loaded
corners to ``reports/asap7/rou_top/base/htree_taps.txt`` in the top's build folder. The hook runs right after the
tree is built, so its figures rest on placement estimates of the wires.

The lines below are from the release layout, built by ``make signoff`` in a clean clone of commit ``3bedeac``.
Its ``rou_top.def`` has the sha256
``1d59affe333a28d3a4f6549946d70a26292df873d8968e0195ccc6d9b420abc1``, which the top's sign-off in the same run
also names among its inputs. The report, in ps from the pin::

   slow  taps u_slice0 187.7, u_slice1 187.3, u_slice2 187.7, u_slice3 187.3  spread 0.4 ps  spine -11.4 ps from target
   fast  taps u_slice0 114.9, u_slice1 114.5, u_slice2 114.8, u_slice3 114.5  spread 0.4 ps  spine -2.6 ps from target

The same run's logs give the buffer positions at the tree step and the taps again on global routes, in the
order ``u_slice0`` to ``u_slice3``::

   htree: taps at x 55.836 and 227.580, y 124.902 and 159.138; bar at y 142.020; trunk at x 141.712
   post_grt: slow taps 194.1 192.0 194.1 192.0, spine -16.1 ps from its target
   post_grt: fast taps 118.5 116.7 118.6 116.7, spine -6.1 ps from its target

Extracted layout
----------------

``make flat-timing`` in the same run (top SPEF sha256 ``e51b5ef0``, slice SPEF ``bcc07e8b``, netlists
``9ee99b50`` for the top and ``bed01552`` for the slice) gives these arrivals at the slice clock pins, with the
5% derates of the constraints. The midpoint is what the tap spread is taken on.

========== ====================== ======================
tap        SS early / late / mid  FF early / late / mid
========== ====================== ======================
u_slice0   170.8 / 197.1 / 184.0  104.5 / 120.2 / 112.3
u_slice1   168.0 / 193.8 / 180.9  101.7 / 117.2 / 109.5
u_slice2   170.8 / 197.1 / 184.0  104.5 / 120.1 / 112.3
u_slice3   168.1 / 193.9 / 181.0  101.8 / 117.2 / 109.5
spread     3.1 ps (figure 3.0)    2.8 ps
========== ====================== ======================

The north and south taps on each side agree to 0.1 ps. The west pair (``u_slice0``, ``u_slice2``) is 3.1 ps later
than the east pair at SS and 2.8 ps at FF. The difference is already there at the ends of the bar, where the
late arrival at the output of ``htree_west`` is 170.2 ps against 167.1 ps at ``htree_east`` (SS), and 105.0
against 102.1 ps at FF. In the routed DEF the west half of the bar (net ``htree_bar``) runs about 87 um from the
centre buffer, against 84 um on the east side, and it jogs to M7 four times and twice drops to M4, where the east
half jogs to M7 once. We did not separate how much of the 3 ps each of these adds.

The hook shows the same order, with a spread of 0.4 ps on placement estimates and of 2.1 ps (SS) and 1.9 ps
(FF) on global routes. The extracted midpoints lie 3.7 to 6.4 ps below the hook's placement estimate at SS and
2.5 to 5.0 ps below it at FF. Each spread is well within the 20 ps of the specification. On the layout before
the release (commit ``dd16be6``, ``make flat-timing`` at commit ``55ac839``), the extracted spread was 1.5 ps at
SS and 1.3 ps at FF, with the taps at 190.2 to 191.6 ps at SS.

Not checked: the TT corner, which neither the hook nor flat timing loads, and the hook's report on the extracted
layout, which it never sees.
