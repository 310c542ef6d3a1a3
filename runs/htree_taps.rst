H-tree tap arrivals
===================

The H-tree script (``flow/rou_top/htree.tcl``) places a root buffer at the ``core_clk`` pin, a buffer at the
spine's centre, one at each end of the bar and a tap two rows inside the arm from each slice clock pin. The top's
post-tree hook (``flow/rou_top/post_cts.tcl``) then writes the arrival at each slice clock pin at both loaded
corners to ``reports/asap7/rou_top/base/htree_taps.txt`` in the top's build folder. The hook runs right after the
tree is built, so its figures rest on placement estimates of the wires.

The lines below are from the final layout, built at commit dd16be6. Its ``rou_top.def`` has the sha256
``2d2186961c9e94120d39c569a6588d9f368d9734163542ca652721dcf5c18281``, which the top's last sign-off run also
names among its inputs. The report, in ps from the pin::

   slow  taps u_slice0 187.8, u_slice1 186.8, u_slice2 187.7, u_slice3 186.8  spread 1.1 ps  spine -2.4 ps from target
   fast  taps u_slice0 114.9, u_slice1 114.1, u_slice2 114.8, u_slice3 114.1  spread 0.9 ps  spine 4.5 ps from target

The same run's log gives the buffer positions at the tree step and the taps again on global routes, in the
order ``u_slice0`` to ``u_slice3``::

   htree: taps at x 55.836 and 227.580, y 124.902 and 159.138; bar at y 142.020; trunk at x 141.712
   post_grt: slow taps 201.0 198.3 200.8 198.4, spine 1.9 ps from its target
   post_grt: fast taps 122.7 120.4 122.6 120.4, spine 6.0 ps from its target

Extracted layout
----------------

``make flat-timing`` on the same layout (top SPEF sha256 ``2563aa08``, slice SPEF ``5689b2bd``) gives these
arrivals at the slice clock pins, with the 5% derates of the constraints. The midpoint is what the tap spread is
taken on.

========== ====================== ======================
tap        SS early / late / mid  FF early / late / mid
========== ====================== ======================
u_slice0   178.3 / 204.9 / 191.6  109.2 / 125.5 / 117.3
u_slice1   177.0 / 203.4 / 190.2  108.0 / 124.1 / 116.0
u_slice2   178.3 / 204.9 / 191.6  109.2 / 125.5 / 117.3
u_slice3   177.0 / 203.4 / 190.2  108.0 / 124.0 / 116.0
spread     1.4 ps (figure 1.5)    1.3 ps
========== ====================== ======================

The north and south taps on each side agree to 0.1 ps. The west pair (``u_slice0``, ``u_slice2``) is 1.4 ps later
than the east pair at SS and 1.3 ps at FF, and the hook's own report shows the same order. The extracted midpoints
lie about 4 ps above the hook's placement estimate at SS and 2 ps above it at FF. Each figure is within the 20 ps
of the specification by a wide margin.

Not checked: the TT corner, which neither the hook nor flat timing loads, and the hook's report on the extracted
layout, which it never sees.
