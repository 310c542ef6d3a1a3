1.0 GHz speed grade: release 1.6 against the faster clock
==========================================================

Before any change for the faster grade, we timed release 1.6's routed and extracted layouts (the clean-clone build
of ``c0b274c``) against the 1.0 GHz constraints: the same SDC sources with ``constraints/grade_1g.sdc`` read first,
which sets ``core_clk`` to 1,000 ps and the port budgets to the 900 MHz grade's share of the period (completion
500 ps, dispatch 400, release 450, test 400, slice ports 540). Uncertainty (33 ps setup, 8 ps hold) and the 5% OCV
derates are unchanged. Three runs were made, all at SS, FF and TT in both modes:

* the slice alone, ``signoff run signoff/rou_slice_1g.toml --only timing``,
* the top alone on 1.6's slice views, ``signoff run signoff/rou_top_1g.toml --only timing``,
* both levels flat, ``make -f tools/timing.mk flat-timing`` with the grade's constraints, and once more at SS in
  func with ``FLAT_PATH_LIST`` set, which lists every endpoint under +10 ps with its worst path split into cell,
  wire and SRAM delay. ``scripts/path_classes.py`` groups that list, and sign-off's ``sta.tsv``, by path class.

Summary
-------

Only setup at SS in func fails. Hold, shift and the clock figures do not depend on the period and read as in 1.6.

==================  ==============  =============  ===============================
run                 setup, SS func  hold, worst    failing endpoints, TNS
==================  ==============  =============  ===============================
slice alone         -26.8 ps        +12.8 ps FF    82 of 12,810, -796.8 ps
top alone           -11.6 ps        +13.4 ps FF    4 of 26,721, -31.3 ps
flat, both levels   -42.1 ps        +12.9 ps FF    501, -7,160.7 ps
==================  ==============  =============  ===============================

The top alone also fails ``min_period`` at the four slice clock pins by 41.4 ps: 1.6's slice views carry the
900 MHz slice's own least period (1,041 ps), so this goes with the slice. Shift setup is +4.5 ns or more in every
run. Flat skew is 43.8 ps at SS, insertion delay 529.8 ps, tap spread 1.6 ps, and the worst clock-pin slew 64.5 ps
at SS (a crossbar register's clock pin), over the release's aim of 60 ps.

Failing endpoints by class
--------------------------

Flat, SS, func (worst slack, endpoints under 0 ps, their TNS, and the split of the class's worst data path from
the launching clock pin):

=====================================================  =======  =====  ========  ====  ====  ====
class                                                  worst    ends   TNS       cell  wire  SRAM
=====================================================  =======  =====  ========  ====  ====  ====
order list and release scanner                         -42.1    228    -4,015.8  98%   2%    0%
tag allocation and dispatch                            -39.4    8      -101.8    96%   4%    0%
head timeout                                           -36.1    88     -1,261.2  99%   1%    0%
SRAM inputs, link (256x32)                             -33.2    32     -622.4    98%   2%    0%
merge counter (intake to the M1 count check)           -32.0    20     -359.6    97%   3%    0%
SRAM read, link (256x32)                               -20.7    116    -706.4    71%   4%    25%
register block                                         -14.5    4      -37.2     100%  0%    0%
slice clock gate enable                                -12.7    4      -50.8     98%   2%    0%
crossbar and its ready                                 -5.5     1      -5.5      93%   7%    0%
=====================================================  =======  =====  ========  ====  ====  ====

The worst paths of each class:

* order list: ``u_order_lists.flow_busy[96]`` to ``flow_ready[87]`` (the ready compare over the flows),
* dispatch: ``u_dispatch.in_data[128]`` to ``u_dispatch.ready`` (the free-parent test behind ``disp_ready``),
* head timeout: ``u_head_timeout.expired[0]`` to ``engine_flow[127]``,
* link inputs: ``u_create_queue.entry_flow[0][3]`` to the link SRAM's ``addr_in[3]``,
* merge counter: ``u_intake.completion_data[1]`` to ``u_merge.m1_parent_count[0]``,
* link read: ``u_link`` ``rd_out[2]`` to ``u_order_lists.flow_ready[113]``,
* register block: ``u_regs.completion_event[3]`` to ``completion_count[3][31]`` (the 32-bit counter's carry),
* slice gate: ``u_head_timeout.expired[64]`` to the slice clock gate's enable,
* crossbar: ``u_voq.head_full[3]`` of port 0 to the feed register of slice 3.

Classes that pass at 1.0 GHz, with their worst flat slack at SS: the merge words' read, decrement and write-back
(+38.2 ps from ``u_merge_words.u_copy_a``), the unit-result masked write (+50.2 ps into the unit-result SRAMs),
the unit-result reads (+495.6 ps and more), the descriptor SRAMs (+85.0 ps into, +234.7 ps from), the release
merge (+9.6 ps), the slice ports (+23.2 ps), and the top's port paths. Top alone, the port paths read +19.5 ps for
release (``rel_ready`` into ``rel_data``), +28.3 ps dispatch and +56.1 ps completion, and the half-cycle paths from
the slices' ``scan_out`` into the segment-head lockup latches +20.6 ps (500 ps at this grade, 17 of them under
+100 ps).

Cause
-----

Every failing path is logic in cells, 93 to 100% of its data delay, within one level and one unit. No failing
path is held by wire, and only the link read carries SRAM delay (25%). 1.6 was synthesized and repaired against
1,111 ps, so paths that met 900 MHz with a few tens of ps were never shortened further. Its cells are 0.8% SLVT at
the top and 1.15% in the block, far under the 28% allowed. The failures are therefore expected to close by
synthesis and repair at the grade's own period, with no RTL change, and that is the plan's first step.

Power and static drop at 1.0 GHz, estimated from 1.6
----------------------------------------------------

The full-load power of 1.6 at TT is 56.888 mW of standard cells. Nearly all of it switches with the clock
(leakage is under 2% of it at TT), so at 1.0 GHz it comes to about 56.888 x 1.111 = 63.2 mW.

The sign-off drop scales with the power that flows through the grid. The top's drop of 1.946% is 13.6 mV at
the slices' supply pins, where each slice draws 47.7 mW, 0.9 mW of it leakage. At 1.0 GHz that gives about
1.946 x 1.111 = 2.16% at the top, over its 2% share, and 0.188% in the slice (0.169% at 900 MHz), 2.35% in all.
The top's grid therefore needs a change at this grade, or a slice whose power is lower. The drop map of 1.6
shows where: away from the four slices no point of the top drops more than 4.3 mV. The 13.6 mV comes from the
last few microns, the via stacks from M8 down to the slice's thin M5 supply pins and those pins themselves,
since the bump array puts feed points within 5 um of each slice's centre.
