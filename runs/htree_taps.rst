H-tree tap arrivals
===================

The H-tree script (``flow/rou_top/htree.tcl``) places a root buffer at the ``core_clk`` pin, a buffer at the
spine's centre, one at each end of the bar and a tap two rows inside the arm from each slice clock pin. The top's
post-tree hook (``flow/rou_top/post_cts.tcl``) then writes the arrival at each slice clock pin at both loaded
corners to ``reports/asap7/rou_top/base/htree_taps.txt`` in the top's build folder. The hook runs right after the
tree is built, so its figures rest on placement estimates of the wires.

The lines below are from release 1.1's release run, ``make signoff`` and ``make handoff`` on a clean clone of
commit ``1fec72c``. Its ``rou_top.def`` has the sha256
``1cf9b4e19cd87c42aa1cca7d6c02670bc3e4f7106dea563d64efa2c7f7660a5f``, which the top's sign-off in the same run
also names among its inputs. The report, in ps from the pin::

   slow  taps u_slice0 187.9, u_slice1 187.4, u_slice2 187.8, u_slice3 187.3  spread 0.6 ps  spine -7.3 ps from target
   fast  taps u_slice0 115.0, u_slice1 114.5, u_slice2 114.9, u_slice3 114.5  spread 0.5 ps  spine -5.1 ps from target

The same run's logs give the buffer positions at the tree step and the taps again on global routes, in the
order ``u_slice0`` to ``u_slice3``::

   htree: taps at x 55.836 and 227.580, y 124.902 and 159.138; bar at y 142.020; trunk at x 141.712
   post_grt: slow taps 189.9 184.2 190.0 184.2, spine -20.7 ps from its target
   post_grt: fast taps 116.8 111.9 116.9 111.9, spine -13.1 ps from its target

Extracted layout
----------------

``make flat-timing`` in the same run (top SPEF sha256 ``f3deb6b9``, slice SPEF ``bcc07e8b``, netlists
``cfb1ec49`` for the top and ``bed01552`` for the slice) gives these arrivals at the slice clock pins, with the
5% derates of the constraints. The midpoint is what the tap spread is taken on.

========== ====================== ======================
tap        SS early / late / mid  FF early / late / mid
========== ====================== ======================
u_slice0   173.0 / 199.7 / 186.3  105.9 / 122.1 / 114.0
u_slice1   171.3 / 197.8 / 184.6  104.4 / 120.4 / 112.4
u_slice2   172.9 / 199.6 / 186.3  105.9 / 122.1 / 114.0
u_slice3   171.3 / 197.8 / 184.5  104.4 / 120.3 / 112.4
spread     1.8 ps                 1.6 ps
========== ====================== ======================

The north and south taps on each side agree to 0.1 ps. The west pair (``u_slice0``, ``u_slice2``) is 1.8 ps later
than the east pair at SS and 1.6 ps at FF. The difference is already there at the ends of the bar, where the late
arrival at the output of ``htree_west`` is 172.8 ps against 171.1 ps at ``htree_east`` (SS), and 106.9 against
105.2 ps at FF. In the routed DEF the bar (net ``htree_bar``) runs on M6 with short M4 and M5 pieces at its ends.
Its west half is about 87 um from the centre buffer to ``htree_west``, against 85 um on the east side, and it also
feeds the spine's root buffer (``clkbuf_0_core_clk``) about 4 um west of the centre. Neither half jogs to M7. We
did not separate how much of the 1.7 ps each of these adds.

The hook shows the same order, with a spread of 0.6 ps on placement estimates and of 5.8 ps (SS) and 5.0 ps (FF)
on global routes. The extracted midpoints lie 1.5 to 2.8 ps below the hook's placement estimate at SS and 0.9 to
2.1 ps below it at FF. Each spread is well within the 20 ps of the specification.

Release 1.0 against 1.1
-----------------------

Release 1.1 changes the top's clock tree below the H-tree: a branch gate at the root of each of the top's register
groups, clock gates sized by the tree builder, and a spine delay chain that may run empty, as it does here (Flat
timing of both levels). The H-tree script and its buffer positions are the same. The 1.0 figures are from the
release run of commit ``3bedeac`` (``rou_top.def`` sha256 ``1d59affe``, top SPEF ``e51b5ef0``). Figures in ps:

======================================= ================== ==================
figure                                  1.0                1.1
======================================= ================== ==================
hook, placement estimate, SS taps       187.3 to 187.7     187.3 to 187.9
hook, placement estimate, spread SS/FF  0.4 / 0.4          0.6 / 0.5
hook, global routes, spread SS/FF       2.1 / 1.9          5.8 / 5.0
extracted, SS midpoints                 180.9 to 184.0     184.5 to 186.3
extracted, FF midpoints                 109.5 to 112.3     112.4 to 114.0
extracted, spread SS/FF                 3.0 / 2.8          1.8 / 1.6
late arrival, ``htree_west`` / east, SS 170.2 / 167.1      172.8 / 171.1
======================================= ================== ==================

The extracted taps are 2.3 to 3.7 ps later than in 1.0 at SS, and the west pair is later than the east pair by
less. In 1.0 the west half of the bar jogged to M7 four times and twice dropped to M4, where the east half jogged
to M7 once. On global routes the hook's spread grew from 2.1 to 5.8 ps at SS, and the extracted spread fell from
3.0 to 1.8 ps. On the layout before release 1.0 (commit ``dd16be6``, ``make flat-timing`` at commit ``55ac839``),
the extracted spread was 1.5 ps at SS and 1.3 ps at FF, with the taps at 190.2 to 191.6 ps at SS.

Not checked: the TT corner, which neither the hook nor flat timing loads, and the hook's report on the extracted
layout, which it never sees.
