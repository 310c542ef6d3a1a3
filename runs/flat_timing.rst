Flat timing of both levels
==========================

The routed top was timed with the four routed slices linked as real hierarchy, the top's SPEF and the slice's
SPEF read once under each of ``u_slice0`` to ``u_slice3``, and the top's constraints of each mode behind the
built tree. Each corner and mode is a session of its own (``make flat-timing``), and one session takes under
ten seconds. The same script measures the clock targets of both levels on the flat design: insertion delay
from the ``core_clk`` port, skew over every flop and SRAM clock pin (the register files' write clocks among them)
and over the registers alone, and the spread of the H-tree taps at the slice clock pins. It also reports the
spine's offset from the slices' mean register arrival and the stages of the spine's and the descriptor SRAMs'
delay chains. In func it also takes the worst slack through each slice port over the four instances.

Results
-------

These figures are from release 1.2's release run (``make signoff`` and ``make handoff`` on a clean clone of the
release commit ``2ad9f65``), in which ``make flat-timing`` runs as part of ``make signoff``. The inputs are
``rou_top.v`` (sha256 ``47a969d2``), ``rou_top.spef`` (``ff7d19d0``), ``rou_slice.v`` (``2387cf0e``) and
``rou_slice.spef`` (``21cf3941``), and the top's DEF is ``054048a8``. The four sessions ran one after another on 4
threads and took 24 s together, going by the times of their files. Slacks are for ``core_clk`` paths, and clock
figures are in ps from the ``core_clk`` port. Skews, spreads and arrivals are taken midway between the early and
late arrival, and the insertion delay on the late one.

================================== ========= ============ ============ ============ ============
figure                             limit     SS func      SS shift     FF func      FF shift
================================== ========= ============ ============ ============ ============
setup slack                        0         +36.2        +4492.5      +276.2       +4721.5
hold slack                         0         +21.3        +21.3        +9.7         +9.7
insertion delay (late)             595       552.4        552.4        310.7        310.7
clock skew, every flop and SRAM    100       54.0         54.0         34.3         34.3
register skew                      100       46.3         46.3         25.3         25.3
tap spread                         20        1.3          1.3          1.2          1.2
mean register arrival                        484.4        484.3        276.4        276.4
SRAM arrival, 56 pins                        453.2-491.5  453.2-491.5  253.8-282.0  253.8-282.0
spine offset (positive: early)               +5.6         +5.7         +1.6         +1.6
spine / SRAM chain stages                    4 / 11       4 / 11       4 / 11       4 / 11
worst clock pin slew                         57.1         57.1         29.0         29.0
slew at the ``core_clk`` port                14.8         14.8         7.6          7.6
slice ports, worst slack           0         +45.8 setup               +27.8 hold
================================== ========= ============ ============ ============ ============

Every session passed, with no SPEF reader warning. The 136 drivers without parasitics are all open outputs. The
worst setup path at SS lies inside the slices, from ``u_merge.m1_row_hit2`` to ``u_merge.m2_row[28]``, with the
same slack in all four. So does the worst hold at SS (``u_order_lists.r0_timeout`` to ``heads[469]``) and the worst
hold at FF, +9.7 ps in both modes on the same pair. The top's own paths are not among the 20 worst ``core_clk``
hold paths at FF, which reach +11.6 ps, and the top's sign-off in the same run gives +12.3 ps at FF. At FF the
worst setup path in func runs from a slice's scan chain to a lockup latch of the top, from
``u_slice2/u_order_lists.heads[806]`` to ``scan_lockup_8``. The ``cfg_clk``, asynchronous and path-delay groups
have paths in func only, and they meet setup and hold there (worst +15.3 ps, hold of ``cfg_clk`` at FF).

The clock skew is taken over 34,600 pins in func (34,701 in shift): every rising-edge register and 56 SRAM clock
pins, which are the clock or read clock of each of the 32 SRAMs and the write clocks of the 24 register files in
the slices. At SS the earliest of them is the descriptor SRAM ``u_desc_banks.u_sram2`` (453.2 ps) and the latest a
register in ``u_slice0`` (``u_order_lists.heads[944]``, 507.1 ps), whose late arrival also sets the insertion
delay, 42.6 ps inside the limit. The earliest register is the core reset synchronizer's first flop
(``u_control.u_reset_ctrl.u_core.u_first``, 460.8 ps), in both modes. At FF the skew runs from ``u_sram2``
(253.8 ps) to a register of crossbar port 6 (``u_crossbar.g_port[6].u_port.u_voq.body_word[0][41]``,
288.1 ps).

``sram_table.txt`` in the SS and FF func folders lists the four descriptor SRAMs and the 13 SRAM clock pins of
``u_slice0``. At SS the descriptor SRAMs arrive 27.1 to 31.2 ps ahead of the mean register, each behind 17
buffers (the H-tree's root buffer, the spine's four stages, the SRAM chain's eleven and one beside the pin), and
the slice's SRAM clocks lie from 5.5 ps ahead of the mean to 7.2 ps after it. At FF the figures are 18.8 to 22.6
ps ahead and from 2.9 ps ahead to 5.6 ps after. The worst slacks of the paths that these SRAMs launch or capture are
+53.1 ps setup at SS (reads of ``u_merge_words.u_copy_a``) and +19.8 ps hold at FF (writes into the same SRAM).

The spine's delay chain, now fed from the H-tree trunk, keeps four stages, and one stage can go in or out::

   flat: spine chain 4 stages of 25.8 ps
   flat: SRAM chain 11 stages of 21.7 ps
   flat: spine +5.6 ps from the slices' mean register arrival, -20.1 with a stage more, +31.4 with one less

At FF the stages are 13.9 and 11.4 ps and the spine is 1.6 ps early. The worst clock pin slew is at the read clock
of ``u_merge_words.u_copy_a`` in ``u_slice0``. The tap arrivals are in the H-tree tap arrivals record. The
constraints set no slew limit on clock paths, so the clock pin slew is only reported.

Release 1.1 against 1.2
-----------------------

Release 1.2 clocks the descriptor SRAMs from a chain of ``BUFx12f`` stages set 25 ps ahead of the spine's target
at SS, balances each slice SRAM to the slice's mean register arrival, feeds the spine's delay chain from the
H-tree trunk, groups the top's scan chains by branch gate and repairs hold again (Release 1.2: clock skew over
every flop and SRAM clock pin). Both levels were rebuilt from the same RTL. The 1.1 figures are from the release
run of commit ``1fec72c`` (``rou_top.v`` sha256 ``cfb1ec49``, ``rou_top.spef`` ``f3deb6b9``, ``rou_slice.v``
``bed01552``, ``rou_slice.spef`` ``bcc07e8b``, top DEF ``1cf9b4e1``). That run's script measured neither the skew
over every sink nor the spine's offset, so those 1.1 figures come from ``make flat-timing`` at commit ``a011fee``
run on the same layout files. Figures in ps:

================================== ================ ================
figure                             1.1              1.2
================================== ================ ================
setup slack, SS func               +31.2            +36.2
setup slack, FF func               +270.8           +276.2
hold slack, SS func and shift      +21.9            +21.3
hold slack, FF func and shift      +10.0            +9.7
insertion delay, SS                566.9            552.4
insertion delay, FF                324.5            310.7
clock skew, SS / FF                324.9 / 184.6    54.0 / 34.3
register skew, SS func / shift     49.6 / 51.6      46.3 / 46.3
register skew, FF                  36.3             25.3
tap spread, SS / FF                1.8 / 1.6        1.3 / 1.2
mean register arrival, SS / FF     490.7 / 280.2    484.4 / 276.4
SRAM arrival, SS min to max        198.6-523.4      453.2-491.5
SRAM arrival, FF min to max        116.9-298.8      253.8-282.0
spine offset, SS / FF              -4.1 / -4.2      +5.6 / +1.6
spine / SRAM chain stages          0 / 0            4 / 11
slice ports, setup / hold          +139.4 / +22.0   +45.8 / +27.8
================================== ================ ================

On the specification's measure the skew fell from 324.9 to 54.0 ps at SS and from 184.6 to 34.3 ps at FF, so
release 1.2 meets the 100 ps target at both corners, where 1.1 missed it at both. In 1.1 the earliest sink was
``u_desc_banks.u_sram0`` at 198.6 ps and the latest a merge-word SRAM of ``u_slice0`` at 523.4 ps. Now the SRAM
clocks span 453.2 to 491.5 ps. The descriptor SRAMs sit 3.5 to 7.6 ps ahead of the earliest register, because
their chain is set 25 ps ahead of the spine's target, and the latest sink is a register, 16.3 ps earlier than
1.1's merge-word SRAM. The insertion delay fell by 14.5 ps with it. The register skew fell by 3.3 ps at SS and
11.0 ps at FF. In 1.1 the spine was 4.1 ps late with no stage left to remove, and now it is 5.6 ps early with
four.

Slice ports
-----------

The SS func session also finds the worst setup slack of the paths through each slice port, and the FF func
session the worst hold slack, on each of ``u_slice0`` to ``u_slice3``. Bus bits count as one port, and a path
counts in either direction. Each session writes its part to ``slice_ports.txt`` in its folder, and the make
target joins the two parts, under the checksums of the four input files, into ``build/flat_timing/slice_ports.txt``.

A port whose pins carry no constrained path is listed with the reason: ``clock``, ``constant`` (held by case
analysis) or ``open``. The session fails on a port that is timed on some instances and not on the others,
on a connected port that switches but has no constrained path, on a pin that falls into no row, and on negative
slack. In the release run of 1.2 all 23 ports are listed. Three have no path in func: ``core_clk`` (the clock)
and ``scan_en`` and ``test_mode`` (constant 0). The worst slack is +45.8 ps setup at ``u_slice1/scan_out`` and
+27.8 ps hold at ``u_slice1/scan_in``. Of the functional ports the worst are +215.7 ps setup at
``u_slice3/err_valid`` and +37.8 ps hold at ``u_slice2/srel_parent``. The table, with the budgets, is in the
integration notes (Slice port budgets).

Both levels changed in 1.2, so a port's slack can have moved on either side. Setup lost most on ``scan_out``
(+139.4 to +45.8 ps), ``srel_parent`` (+589.0 to +373.8 ps), ``cin_credit`` (+454.0 to +347.2 ps) and ``new_valid``
(+449.6 to +360.8 ps), and gained on ``core_rst_n`` (+279.4 to +537.0 ps), ``cin_data`` (+317.2 to +471.9 ps) and
``new_count`` (+356.0 to +509.9 ps). The worst hold rose from +22.0 to +27.8 ps, still on ``scan_in``. The top's
sign-off in the same run has its worst setup on a path of the same kind, from ``u_slice1/scan_out[2]`` into the
lockup latch ``scan_lockup_33`` (+43.9 ps, timing the slice by its views). We did not trace these paths further.

Bad cases
---------

``make flat-timing-bad`` first times the clean design at SS func and then each case in
``tests/cases/flat_timing``. A case counts only where the clean design passes the figure that it must fail.
Release 1.2 adds two cases for the skew over every flop and SRAM clock pin. Each puts a delay on the wire from one
SRAM's clock buffer to its clock pin: -200 ps to the link SRAM of ``u_slice0`` (``early_slice_sram``) and +200 ps
to the descriptor SRAM ``u_desc_banks.u_sram0`` (``late_descriptor_sram``). All fourteen cases failed as they must
in the release run of 1.2 (``flat-timing-bad: all 14 cases fail, as they must``). Against 1.1 the failing figures
moved on the setup and hold margins, the late clock, the slow tap, the slow slice tree and the slow slice port.

==================== ===================================================== ===========================
case                 change                                                failed figure
==================== ===================================================== ===========================
setup_margin         setup uncertainty 400 ps                              setup slack -330.8
hold_margin          hold uncertainty 300 ps                               hold slack -270.7
late_clock           every late delay at 1.8 times                         insertion delay 946.9
slow_tap             driver of the ``u_slice2`` tap at three times         tap spread 47.6
slow_slice_tree      clock buffers inside ``u_slice3`` at 1.5 times        register skew 167.0
early_slice_sram     link SRAM clock of ``u_slice0`` 200 ps early          clock skew 217.9
late_descriptor_sram clock of ``u_desc_banks.u_sram0`` 200 ps late         clock skew 197.9
stopped_clock        ``core_clk`` held at 0                                unmeasured
missing_slice_spef   slice SPEF path that does not exist                   unmeasured
partial_slice_spef   slice SPEF without its first 50 nets                  200 drivers without wires
renamed_net          one slice net renamed in the SPEF                     4 SPEF reader warnings
slow_slice_port      top's driver of ``u_slice2/new_valid`` at 20 times    slice port setup -928.0
untimed_slice_pin    false path through ``u_slice2/tmo_tick`` alone        slice ports
untimed_slice_port   false path through ``tmo_tick`` of every slice        slice ports
==================== ===================================================== ===========================

Several cases fail more than their own figure. The early SRAM also fails setup (-118.2 ps), and the late one
hold (-98.9 ps) and insertion delay (692.7 ps). The slow slice tree also fails the skew over every sink
(174.7 ps), and the slow tap fails it too (100.2 ps), with the insertion delay (598.3 ps).

Not checked
-----------

The TT corner was not timed flat. The script was run by the router's timer, which links the design from
Liberty alone. OpenROAD itself refuses to link without LEF. The slice port table has no bad case for a pin that
falls into no row, because no input makes the grouping by port name lose a pin. Hold through the slice ports is
taken at FF only, and setup at SS only. The top's constraints derate only the descriptor SRAMs by 10%, so the
slice SRAMs carry 5% in flat timing, against 10% in the slice's own constraints. The check of that with the
slice SRAMs at 10% (below) was not repeated on the layouts of release 1.0, 1.1 or 1.2. The SRAM table lists the
SRAMs of ``u_slice0`` alone, while the skew and the SRAM arrivals cover those of all four slices.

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
