Flat timing of both levels
==========================

The routed top was timed with the four routed slices linked as real hierarchy, the top's SPEF and the slice's
SPEF read once under each of ``u_slice0`` to ``u_slice3``, and the top's constraints of each mode behind the
built tree. Each corner and mode is a session of its own (``make flat-timing``), and one session takes under
ten seconds. The same script measures the clock targets of both levels on the flat design: insertion delay
from the ``core_clk`` port, register skew across both levels, and the spread of the H-tree taps at the slice
clock pins. In func it also takes the worst slack through each slice port over the four instances.

Results
-------

These figures are from release 1.1's release run (``make signoff`` and ``make handoff`` on a clean clone of commit
``1fec72c``), in which ``make flat-timing`` runs as part of ``make signoff``. The inputs are
``rou_top.v`` (sha256 ``cfb1ec49``), ``rou_top.spef`` (``f3deb6b9``), ``rou_slice.v`` (``bed01552``) and
``rou_slice.spef`` (``bcc07e8b``), and the top's DEF is ``1cf9b4e1``. The four sessions ran one after another on 4
threads and took 25 s together, going by the times of their files. Slacks are for ``core_clk`` paths, and clock
figures are in ps from the ``core_clk`` port.

============================= ========= ============ ============ ============ ============
figure                        limit     SS func      SS shift     FF func      FF shift
============================= ========= ============ ============ ============ ============
setup slack                   0         +31.2        +4575.0      +270.8       +4758.6
hold slack                    0         +21.9        +21.9        +10.0        +10.0
insertion delay (late)        595       566.9        566.9        324.5        324.5
register skew                 100       49.6         51.6         36.3         36.3
tap spread                    20        1.8          1.8          1.6          1.6
mean register arrival                   490.7        490.7        280.2        280.2
SRAM arrival, min to max                198.6-523.4  198.6-523.4  116.9-298.8  116.9-298.8
worst clock pin slew                    58.0         58.0         30.0         30.0
slew at the ``core_clk`` port           14.7         14.7         7.5          7.5
slice ports, worst slack      0         +139.4 setup               +22.0 hold
============================= ========= ============ ============ ============ ============

Every session passed, with no SPEF reader warning. The 137 drivers without parasitics are all open outputs. The
worst setup path at SS lies inside the slices, from ``u_merge.m1_upper`` to ``u_merge.m2_row[28]``, with the same
slack in all four. So does the worst hold at SS (``u_order_lists.r0_timeout`` to ``heads[469]``) and the worst
hold at FF, +10.0 ps in both modes on the same pair. The top's own paths are not among the 20 worst ``core_clk``
hold paths at FF, which reach +11.6 ps, and the top's sign-off in the same run gives +15.5 ps at FF. At FF the
worst setup path in func ends at a branch gate's enable, from ``cmp7_valid`` to
``u_crossbar.g_port[7].u_port.u_branch_gate.u_icg``. The ``cfg_clk``, asynchronous and path-delay groups have
paths in func only, and they meet setup and hold there (worst +16.8 ps, hold of ``cfg_clk`` at FF).

The latest clock arrival at SS is the read clock of a merge-word SRAM in ``u_slice0``
(``u_merge_words.u_copy_b.u_macro/rclk``), 28.1 ps inside the limit. At FF it is a register of a release queue
(``release_path[1].u_queue.entries[323]``) in both modes. At SS in shift the earliest register is one of the
register port (``u_control.u_cfg_port.read_data[10]``, 466.0 ps), which shift clocks from ``core_clk`` through the
test clock mux, and the skew there is 51.6 ps against 49.6 ps in func. The earliest SRAM arrival is at the
descriptor SRAM ``u_desc_banks.u_sram0``, whose clock buffer is fed like the nearest leaf of the spine's ungated
tree. The tap arrivals are in the H-tree tap arrivals record. The constraints set no slew limit on clock paths, so
the clock pin slew is only reported.

Release 1.0 against 1.1
-----------------------

Release 1.1 puts a clock gate at the root of each of the top's own register groups, 24 in all, lets the tree
builder size the clock gates so that each branch gate drives its group's tree without a buffer under it, and lets
the spine's delay chain run empty (Release 1.1: idle clock power). The 1.0 figures are from the release run of
commit ``3bedeac`` (``rou_top.v`` sha256 ``9ee99b50``, ``rou_top.spef`` ``e51b5ef0``, top DEF ``1d59affe``), with
the same slice files. Figures in ps:

================================ ================ ================
figure                           1.0              1.1
================================ ================ ================
setup slack, SS func             +31.2            +31.2
setup slack, FF func             +262.0           +270.8
hold slack, SS func and shift    +21.9            +21.9
hold slack, FF func and shift    +5.5             +10.0
insertion delay, SS              564.2            566.9
insertion delay, FF func / shift 320.4 / 331.4    324.5 / 324.5
register skew, SS func / shift   41.0 / 41.0      49.6 / 51.6
register skew, FF func / shift   29.6 / 50.5      36.3 / 36.3
tap spread, SS / FF              3.0 / 2.8        1.8 / 1.6
mean register arrival, SS / FF   484.0 / 273.7    490.7 / 280.2
SRAM arrival, SS min to max      406.5-521.0      198.6-523.4
slice ports, setup / hold        +104.2 / +25.5   +139.4 / +22.0
================================ ================ ================

The worst setup at SS is the slices' own merge path in both releases. In 1.0 the block's worst FF hold was the
top's, +5.5 ps on a scan path into ``u_desc_banks``. The top's sign-off now gives +15.5 ps at FF, so the slices'
own +10.0 ps is the block's worst. The insertion delay stays at a slice's merge-word SRAM at SS. The spine's delay
chain starts from the six stages that the H-tree script places, and with the branch gates sized by the tree
builder the spine came out 123.1 ps later than its target with all six. The balance took out every stage on
placement estimates::

   spine: -placement round 0, 6 stages of 22.4 ps, spine -123.1 ps from its target, -5 stages
   spine: -placement round 1, 1 stages of 32.3 ps, spine -21.5 ps from its target, -1 stages
   spine: -placement round 2, 0 stages of 32.3 ps, spine -1.2 ps from its target, +0 stages
   spine: -global_routing round 0, 0 stages of 22.0 ps, spine -17.6 ps from its target, -1 stages

A negative figure is a spine later than its target, so on global routes the spine stayed 17.6 ps late with no
stage left to remove. In flat timing the mean register arrival is 6.7 ps later than in 1.0 at SS. The earliest
register arrives about as in 1.0 (468.0 against 467.7 ps), a register of the timeout tick on the ungated clock
(``u_control.u_timeout_tick.count[5]``). The latest is a register of a release queue below its branch gate, 8.9 ps
later than 1.0's latest (517.6 against 508.7 ps), which widens the skew by 8.6 ps. The descriptor SRAMs stay on
the ungated clock, and their buffers are fed like the nearest leaf of the spine's tree above the branch gates, so
their clock now arrives at 198.6 ps at SS against 406.5 ps in 1.0. At FF in shift every clock pin arrives by
324.5 ps, so the register port, at 331.4 ps in 1.0, no longer sets the insertion delay or widens the skew.

Slice ports
-----------

The SS func session also finds the worst setup slack of the paths through each slice port, and the FF func
session the worst hold slack, on each of ``u_slice0`` to ``u_slice3``. Bus bits count as one port, and a path
counts in either direction. Each session writes its part to ``slice_ports.txt`` in its folder, and the make
target joins the two parts, under the checksums of the four input files, into ``build/flat_timing/slice_ports.txt``.

A port whose pins carry no constrained path is listed with the reason: ``clock``, ``constant`` (held by case
analysis) or ``open``. The session fails on a port that is timed on some instances and not on the others,
on a connected port that switches but has no constrained path, on a pin that falls into no row, and on negative
slack. In the release run all 23 ports are listed. Three have no path in func: ``core_clk`` (the clock) and
``scan_en`` and ``test_mode`` (constant 0). The worst slack is +139.4 ps setup at ``u_slice3/scan_out`` and
+22.0 ps hold at ``u_slice0/scan_in``. Of the functional ports the worst are +227.7 ps setup at
``u_slice2/new_credit`` and +31.9 ps hold at ``u_slice1/srel_info``. The table, with the budgets, is in the
integration notes (Slice port budgets).

The slice is the same as in 1.0, so what moved is the top's side of each path. Setup lost most on
``new_credit`` (+470.7 to +227.7 ps), ``core_rst_n`` (+496.9 to +279.4 ps), ``cin_credit`` (+684.4 to
+454.0 ps) and ``err_valid`` (+422.0 to +246.0 ps), and gained on ``srel_valid`` (+179.8 to +257.8 ps) and
``scan_out`` (+104.2 to +139.4 ps). We did not trace these paths into the top.

Bad cases
---------

``make flat-timing-bad`` first times the clean design at SS func and then each case in
``tests/cases/flat_timing``. A case counts only where the clean design passes the figure that it must fail.
All twelve failed as they must in the release run of 1.1. Against 1.0 the failing figures moved only on
the late clock (967.3), the slow tap (50.0), the slow slice tree (160.6) and the slow slice port (-488.1).

==================== ===================================================== ===========================
case                 change                                                failed figure
==================== ===================================================== ===========================
setup_margin         setup uncertainty 400 ps                              setup slack -335.8
hold_margin          hold uncertainty 300 ps                               hold slack -270.1
late_clock           every late delay at 1.8 times                         insertion delay 971.8
slow_tap             driver of the ``u_slice2`` tap at three times         tap spread 48.6
slow_slice_tree      clock buffers inside ``u_slice3`` at 1.5 times        register skew 163.9
stopped_clock        ``core_clk`` held at 0                                unmeasured
missing_slice_spef   slice SPEF path that does not exist                   unmeasured
partial_slice_spef   slice SPEF without its first 50 nets                  200 drivers without wires
renamed_net          one slice net renamed in the SPEF                     4 SPEF reader warnings
slow_slice_port      top's driver of ``u_slice2/new_valid`` at 20 times    slice port setup -1017.6
untimed_slice_pin    false path through ``u_slice2/tmo_tick`` alone        slice ports
untimed_slice_port   false path through ``tmo_tick`` of every slice        slice ports
==================== ===================================================== ===========================

Not checked
-----------

The TT corner was not timed flat. The script was run by the router's timer, which links the design from
Liberty alone. OpenROAD itself refuses to link without LEF. The slice port table has no bad case for a pin that
falls into no row, because no input makes the grouping by port name lose a pin. Hold through the slice ports is
taken at FF only, and setup at SS only. The top's constraints derate only the descriptor SRAMs by 10%, so the
slice SRAMs carry 5% in flat timing, against 10% in the slice's own constraints. The check of that with the
slice SRAMs at 10% (below) was not repeated on the layouts of release 1.0 or 1.1.

Earlier layouts
---------------

This section is history. Its figures are of layouts before release 1.0, except in the columns headed 1.0.

The layout before release 1.0 was that of commit ``dd16be6``, timed by ``make flat-timing`` at commit
``55ac839`` (``rou_top.v`` sha256 ``b0faa221``, ``rou_top.spef`` ``2563aa08``, ``rou_slice.v`` ``1c1e7ccd``,
``rou_slice.spef`` ``5689b2bd``, top DEF ``2d218696``, 28 s for the four sessions). The 1.0 release run rebuilt
both levels from the same RTL and constraints. The top was built without the router's crosstalk cures and with
twice the spacing on the H-tree's wires (Top: the router's crosstalk repair turned off). The slice's scripts
changed only in where a tie net left under a ``scan_out`` port's name is renamed. Figures in ps:

================================ ================ ================
figure                           ``dd16be6``      1.0
================================ ================ ================
setup slack, SS func             +24.0            +31.2
setup slack, FF func             +259.8           +262.0
hold slack, SS func and shift    +21.9            +21.9
hold slack, FF func and shift    +10.0            +5.5
insertion delay, SS              572.1            564.2
insertion delay, FF func / shift 325.7 / 333.8    320.4 / 331.4
register skew, SS                47.3             41.0
register skew, FF func / shift   33.4 / 33.4      29.6 / 50.5
tap spread, SS / FF              1.5 / 1.3        3.0 / 2.8
mean register arrival, SS / FF   489.5 / 277.6    484.0 / 273.7
slice ports, setup / hold        +48.4 / +28.0    +104.2 / +25.5
================================ ================ ================

The first routed top that we timed (final files of 03:47) failed in every session on its parasitics. The SPEF
reader gave 936 warnings, and eight drivers in ``u_slice3`` (``scan_out_buffer_0`` to ``_7``) had no wires.
The scan stitch had left nets named ``scan_out[N]`` between the slice scan outputs and the top's lockup
latches. The netlist writer renames such a net, because its name reads as the port's, but the SPEF keeps the
old name, which in a netlist read means the port's net. The top rebuilt at 03:50 had neither the warnings nor
the missing wires, and its other figures moved by less than 1 ps.

======================== =========== ===========
figure (SS func)          03:47       03:50
======================== =========== ===========
SPEF reader warnings      936         0
drivers without wires     8           0
setup slack               +31.2 ps    +31.2 ps
hold slack                +21.9 ps    +21.9 ps
======================== =========== ===========

On the 03:50 top both shift sessions failed hold, with 24 endpoints at SS (TNS -125 ps) and 85 at FF (TNS
-2141 ps), all in ``u_control.u_cfg_port``. In shift the clock mux feeds the register port's domain from
``core_clk``, about 78 ps later than the core side at FF, so paths that cross between the two domains in func
become same-clock paths with a hold check. Every failing endpoint was a ``D`` pin of a scan flop or of a
synchronizer's first stage, and no scan input failed. The top's layout has since repaired shift hold after
global routing and in its ECO (Top clock tree, routing and GDS, Hold in scan shift).

================== ========= ============ ============
figure             03:50     ``dd16be6``  1.0
================== ========= ============ ============
hold, SS shift     -10.6     +21.9        +21.9
hold, FF shift     -37.5     +10.0        +5.5
================== ========= ============ ============

A run of SS func and FF func on the 03:50 top with the slice SRAMs derated by 10% gave the same worst slacks as
with 5%. The open timer (``sta``) ran the script on the slice alone, on an earlier slice layout, with the same
figures to within 0.2 ps, but there the SPEF reader's warnings are printed past the script, so its
``spef_warnings`` figure reads 0 whatever the files hold.
