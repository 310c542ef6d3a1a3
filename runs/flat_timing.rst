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

These figures are from the release run, ``make flat-timing`` as part of ``make signoff`` in a clean clone of
commit ``3bedeac``. The inputs are ``rou_top.v`` (sha256 ``9ee99b50``), ``rou_top.spef`` (``e51b5ef0``),
``rou_slice.v`` (``bed01552``) and ``rou_slice.spef`` (``bcc07e8b``), and the top's DEF is ``1d59affe``. The
four sessions ran one after another on 4 threads and took 25 s together, going by the times of their files.
Slacks are for ``core_clk`` paths, and clock figures are in ps from the ``core_clk`` port.

============================= ========= ============ ============ ============ ============
figure                        limit     SS func      SS shift     FF func      FF shift
============================= ========= ============ ============ ============ ============
setup slack                   0         +31.2        +4545.9      +262.0       +4737.4
hold slack                    0         +21.9        +21.9        +5.5         +5.5
insertion delay (late)        595       564.2        564.2        320.4        331.4
register skew                 100       41.0         41.0         29.6         50.5
tap spread                    20        3.0          3.0          2.8          2.8
mean register arrival                   484.0        484.1        273.7        273.8
SRAM arrival, min to max                406.5-521.0  406.5-521.0  226.6-297.1  226.6-297.1
worst clock pin slew                    58.0         58.0         30.0         30.0
slew at the ``core_clk`` port           14.9         14.9         7.6          7.6
slice ports, worst slack      0         +104.2 setup               +25.5 hold
============================= ========= ============ ============ ============ ============

Every session passed, with no SPEF reader warning. The 138 drivers without parasitics are all open outputs. The
worst setup path at SS lies inside the slices, from ``u_merge.m1_upper`` to ``u_merge.m2_row[28]``, with the same
slack in all four. So does the worst hold at SS (``u_order_lists.r0_timeout`` to ``heads[469]``). At FF the worst
hold, +5.5 ps in both modes, is a scan path of the top, from ``release_path[2].u_queue.head[132]`` to the scan
input of ``u_desc_banks.buffer_data[206]``. The slices' own worst hold at FF is +10.0 ps. The ``cfg_clk``,
asynchronous and path-delay groups have paths in func only, and they meet setup and hold there (worst +16.1 ps,
hold of ``cfg_clk`` at FF).

The latest clock arrival at SS is the read clock of a merge-word SRAM in ``u_slice2``
(``u_merge_words.u_copy_b.u_macro/rclk``), 30.8 ps inside the limit. At FF in shift it is a register of the
register port (``u_control.u_cfg_port.access_write_data[15]``), which shift clocks from ``core_clk`` through
the test clock mux. That register is also the latest register at FF in shift (309.5 ps), which is why the
register skew there is 50.5 ps against 29.6 ps in func. The tap arrivals are in the H-tree tap arrivals record.
The constraints set no slew limit on clock paths, so the clock pin slew is only reported.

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
``scan_en`` and ``test_mode`` (constant 0). The worst slack is +104.2 ps setup at ``u_slice2/scan_out`` and
+25.5 ps hold at ``u_slice0/scan_in``. Of the functional ports the worst are +179.8 ps setup at
``u_slice0/srel_valid`` and +47.1 ps hold at ``u_slice3/srel_info``. The table, with the budgets, is in the
integration notes (Slice port budgets).

Bad cases
---------

``make flat-timing-bad`` first times the clean design at SS func and then each case in
``tests/cases/flat_timing``. A case counts only where the clean design passes the figure that it must fail.
All twelve failed as they must in the release run.

==================== ===================================================== ===========================
case                 change                                                failed figure
==================== ===================================================== ===========================
setup_margin         setup uncertainty 400 ps                              setup slack -335.8
hold_margin          hold uncertainty 300 ps                               hold slack -270.1
late_clock           every late delay at 1.8 times                         insertion delay 967.3
slow_tap             driver of the ``u_slice2`` tap at three times         tap spread 50.0
slow_slice_tree      clock buffers inside ``u_slice3`` at 1.5 times        register skew 160.6
stopped_clock        ``core_clk`` held at 0                                unmeasured
missing_slice_spef   slice SPEF path that does not exist                   unmeasured
partial_slice_spef   slice SPEF without its first 50 nets                  200 drivers without wires
renamed_net          one slice net renamed in the SPEF                     4 SPEF reader warnings
slow_slice_port      top's driver of ``u_slice2/new_valid`` at 20 times    slice port setup -488.1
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
slice SRAMs at 10% (below) was not repeated on the release layout.

Earlier layouts
---------------

This section is history. Its figures are of layouts before the release, except in the columns headed release.

The layout before the release was that of commit ``dd16be6``, timed by ``make flat-timing`` at commit
``55ac839`` (``rou_top.v`` sha256 ``b0faa221``, ``rou_top.spef`` ``2563aa08``, ``rou_slice.v`` ``1c1e7ccd``,
``rou_slice.spef`` ``5689b2bd``, top DEF ``2d218696``, 28 s for the four sessions). The release run rebuilt
both levels from the same RTL and constraints. The top was built without the router's crosstalk cures and with
twice the spacing on the H-tree's wires (Top: the router's crosstalk repair turned off). The slice's scripts
changed only in where a tie net left under a ``scan_out`` port's name is renamed. Figures in ps:

================================ ================ ================
figure                           ``dd16be6``      release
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
figure             03:50     ``dd16be6``  release
================== ========= ============ ============
hold, SS shift     -10.6     +21.9        +21.9
hold, FF shift     -37.5     +10.0        +5.5
================== ========= ============ ============

A run of SS func and FF func on the 03:50 top with the slice SRAMs derated by 10% gave the same worst slacks as
with 5%. The open timer (``sta``) ran the script on the slice alone, on an earlier slice layout, with the same
figures to within 0.2 ps, but there the SPEF reader's warnings are printed past the script, so its
``spef_warnings`` figure reads 0 whatever the files hold.
