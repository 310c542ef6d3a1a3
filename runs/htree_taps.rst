H-tree tap arrivals
===================

The H-tree script (``flow/rou_top/htree.tcl``) places a root buffer at the ``core_clk`` pin, a buffer at the
spine's centre, one at each end of the bar and a tap two rows inside the arm from each slice clock pin. The top's
post-tree hook (``flow/rou_top/post_cts.tcl``) then writes the arrival at each slice clock pin at both loaded
corners to ``reports/asap7/rou_top/base/htree_taps.txt`` in the top's build folder. The hook runs right after the
tree is built, so its figures rest on placement estimates of the wires.

The lines below are from release 1.2's release run, ``make signoff`` and ``make handoff`` on a clean clone of the
release commit ``2ad9f65``. Its ``rou_top.def`` has the sha256
``054048a86d6d054caf0153e09ab96ed0fe3ee977398d8d1ef10eec752ff36126``, which the top's sign-off in the same run
also names among its inputs. The report, in ps from the pin::

   slow  taps u_slice0 192.4, u_slice1 192.4, u_slice2 192.3, u_slice3 192.4  spread 0.1 ps  spine -8.6 ps from target
   fast  taps u_slice0 119.6, u_slice1 119.6, u_slice2 119.6, u_slice3 119.7  spread 0.1 ps  spine -5.4 ps from target

The same run's logs give the buffer positions at the tree step, the spine's balance and the taps again on global
routes, in the order ``u_slice0`` to ``u_slice3``. A negative spine figure is a spine later than its target::

   htree: taps at x 55.836 and 227.580, y 124.902 and 159.138; bar at y 142.020; trunk at x 141.712
   spine: -placement room, 5 stages of 24.6 ps, spine -5.1 ps from its target, -29.6 with a stage more, 19.5 with one less
   spine: -global_routing room, 4 stages of 26.8 ps, spine -7.5 ps from its target, -34.2 with a stage more, 19.3 with one less
   post_grt: slow taps 198.2 194.9 198.2 194.9, spine -10.2 ps from its target
   post_grt: fast taps 123.4 120.5 123.4 120.5, spine -10.1 ps from its target

The spine's chain starts from the six stages that the H-tree script places. Its balance took one stage out on
placement estimates and one more on global routes, which left four with room both ways.

Extracted layout
----------------

``make flat-timing`` in the same run (top SPEF sha256 ``ff7d19d0``, slice SPEF ``21cf3941``, netlists
``47a969d2`` for the top and ``2387cf0e`` for the slice) gives these arrivals at the slice clock pins, with the
5% derates of the constraints. The midpoint is what the tap spread is taken on.

========== ====================== ======================
tap        SS early / late / mid  FF early / late / mid
========== ====================== ======================
u_slice0   169.1 / 195.8 / 182.4  103.7 / 120.2 / 111.9
u_slice1   167.9 / 194.4 / 181.1  102.5 / 118.9 / 110.7
u_slice2   169.0 / 195.6 / 182.3  103.6 / 120.1 / 111.8
u_slice3   167.9 / 194.4 / 181.1  102.6 / 118.9 / 110.7
spread     1.3 ps                 1.2 ps
========== ====================== ======================

The north and south taps on each side agree to 0.1 ps. The west pair (``u_slice0``, ``u_slice2``) is 1.3 ps later
than the east pair at SS and 1.2 ps at FF. The difference is already there at the ends of the bar, where the late
arrival at the output of ``htree_west`` is 169.1 ps against 168.0 ps at ``htree_east`` (SS), and 105.1 against
104.0 ps at FF. In 1.2 the bar (net ``htree_bar``) feeds only those two buffers, since the spine's chain now hangs
from the trunk (net ``htree_trunk`` drives ``htree_centre`` and the chain's first stage). We did not look into the
bar's routing again.

The hook shows the west pair later on global routes (3.3 ps at SS, 2.9 ps at FF) and the four taps within
0.1 ps on placement estimates. The extracted midpoints lie 10.0 to 11.3 ps below the hook's placement estimate at
SS and 7.7 to 9.0 ps below it at FF, against 1.5 to 2.8 ps and 0.9 to 2.1 ps in 1.1. We did not trace why the
placement estimate now runs that much later. Each spread is well within the 20 ps of the specification.

Release 1.1 against 1.2
-----------------------

Release 1.2 keeps the H-tree's buffers and their positions, and the H-tree script now starts the spine's delay
chain on the trunk ahead of the centre buffer instead of on the bar (Flat timing of both levels). The 1.1 figures
are from the release run of commit ``1fec72c`` (``rou_top.def`` sha256 ``1cf9b4e1``, top SPEF ``f3deb6b9``).
Figures in ps:

=========================================== ================== ==================
figure                                      1.1                1.2
=========================================== ================== ==================
hook, placement estimate, SS taps           187.3 to 187.9     192.3 to 192.4
hook, placement estimate, spread SS/FF      0.6 / 0.5          0.1 / 0.1
hook, placement estimate, spine SS/FF       -7.3 / -5.1        -8.6 / -5.4
hook, global routes, spread SS/FF           5.8 / 5.0          3.3 / 2.9
hook, global routes, spine SS/FF            -20.7 / -13.1      -10.2 / -10.1
spine chain stages after global routes      0                  4
extracted, SS midpoints                     184.5 to 186.3     181.1 to 182.4
extracted, FF midpoints                     112.4 to 114.0     110.7 to 111.9
extracted, spread SS/FF                     1.8 / 1.6          1.3 / 1.2
late arrival, ``htree_west`` / east, SS     172.8 / 171.1      169.1 / 168.0
=========================================== ================== ==================

The extracted taps are 3.4 to 4.0 ps earlier than in 1.1 at SS and 1.7 to 2.2 ps earlier at FF, and the gap
between the west and east pairs shrank from 1.8 to 1.3 ps at SS. Release 1.0 had an extracted spread of 3.0 ps
at SS and 2.8 ps at FF.

Not checked: the TT corner, which neither the hook nor flat timing loads, and the hook's report on the extracted
layout, which it never sees.
