Flat timing of both levels
==========================

The routed top was timed with the four routed slices linked as real hierarchy, the top's SPEF and the slice's
SPEF read once under each of ``u_slice0`` to ``u_slice3``, and the top's constraints of each mode behind the
built tree. Each corner and mode is a session of its own (``make flat-timing``), and one session takes under
ten seconds. The same script measures the clock targets of both levels on the flat design: insertion delay
from the ``core_clk`` port, register skew across both levels, and the spread of the H-tree taps at the slice
clock pins. In func it also takes the worst slack through each slice port over the four instances.

The first routed top that we timed (final files of 03:47) failed in every session on its parasitics. The SPEF
reader gave 936 warnings, and eight drivers in ``u_slice3`` (``scan_out_buffer_0`` to ``_7``) had no wires.
The scan stitch had left nets named ``scan_out[N]`` between the slice scan outputs and the top's lockup
latches. The netlist writer renames such a net, because its name reads as the port's, but the SPEF keeps the
old name, which in a netlist read means the port's net. The top rebuilt at 03:50 has neither the warnings nor
the missing wires, and its other figures moved by less than 1 ps.

======================== =========== ===========
figure (SS func)          03:47       03:50
======================== =========== ===========
SPEF reader warnings      936         0
drivers without wires     8           0
setup slack               +31.2 ps    +31.2 ps
hold slack                +21.9 ps    +21.9 ps
======================== =========== ===========

Hold in shift
-------------

On the 03:50 top both shift sessions failed hold, with 24 endpoints at SS (TNS -125 ps) and 85 at FF (TNS
-2141 ps), all in ``u_control.u_cfg_port``. In shift the clock mux feeds the register port's domain from
``core_clk``, about 78 ps later than the core side at FF, so paths that cross between the two domains in func
become same-clock paths with a hold check. Every failing endpoint was a ``D`` pin of a scan flop or of a
synchronizer's first stage, and no scan input failed. The top's layout now repairs shift hold after global
routing and in its ECO (Top clock tree, routing and GDS, Hold in scan shift), and flat timing of the final layout passes in shift.

================== ========= ============
figure             03:50     final layout
================== ========= ============
hold, SS shift     -10.6     +21.9
hold, FF shift     -37.5     +10.0
================== ========= ============

The top's constraints derate only the descriptor SRAMs by 10%, so the slice SRAMs carry 5% in flat timing,
against 10% in the slice's own constraints. A run of SS func and FF func on the 03:50 top with the slice SRAMs at
10% gave the same worst slacks. That run was not repeated on the final layout.

Slice ports
-----------

The SS func session also finds the worst setup slack of the paths through each slice port, and the FF func
session the worst hold slack, on each of ``u_slice0`` to ``u_slice3``. Bus bits count as one port, and a path
counts in either direction. Each session writes its part to ``slice_ports.txt`` in its folder, and the make
target joins the two parts, under the checksums of the four input files, into ``build/flat_timing/slice_ports.txt``.

A port whose pins carry no constrained path is listed with the reason: ``clock``, ``constant`` (held by case
analysis) or ``open``. The session fails on a port that is timed on some instances and not on the others,
on a connected port that switches but has no constrained path, on a pin that falls into no row, and on negative
slack. On the final layout all 23 ports are listed. Three have no path in func: ``core_clk`` (the clock) and
``scan_en`` and ``test_mode`` (constant 0). The worst slack is +48.4 ps setup at ``u_slice2/scan_in`` and +28.0 ps
hold at ``u_slice0/scan_in``, both through the scan flops' scan inputs. Of the functional ports the worst are
+114.5 ps setup at ``u_slice1/srel_handles`` and +44.7 ps hold at ``u_slice0`` on ``cin_data`` and
``err_parent``. The table, with the budgets, is in the integration notes (Slice port budgets).

Results
-------

``make flat-timing`` at commit 55ac839, on the layout of commit dd16be6. The inputs are ``rou_top.v``
(sha256 ``b0faa221``), ``rou_top.spef`` (``2563aa08``), ``rou_slice.v`` (``1c1e7ccd``) and ``rou_slice.spef``
(``5689b2bd``), and the top's DEF is ``2d218696``. The four sessions took 28 s on 4 threads. Slacks are for
``core_clk`` paths, and clock figures are in ps from the ``core_clk`` port.

============================= ========= ============ ============ ============ ============
figure                        limit     SS func      SS shift     FF func      FF shift
============================= ========= ============ ============ ============ ============
setup slack                   0         +24.0        +4402.9      +259.8       +4679.1
hold slack                    0         +21.9        +21.9        +10.0        +10.0
insertion delay (late)        595       572.1        572.1        325.7        333.8
register skew                 100       47.3         47.3         33.4         33.4
tap spread                    20        1.5          1.5          1.3          1.3
mean register arrival                   489.5        489.5        277.6        277.6
SRAM arrival, min to max                407.9-528.7  407.9-528.7  231.3-302.2  231.3-302.2
worst clock pin slew                    58.0         58.0         30.0         30.0
slew at the ``core_clk`` port           14.8         14.8         7.6          7.6
slice ports, worst slack      0         +48.4 setup               +28.0 hold
============================= ========= ============ ============ ============ ============

The ``cfg_clk``, asynchronous and path-delay groups have paths in func only, and they meet setup and hold there
(worst +16.4 ps, hold of ``cfg_clk`` at FF). The latest clock arrival at SS is at an SRAM inside ``u_slice0``
(``u_merge_words.u_copy_b.u_macro/rclk``), 22.9 ps inside the limit. At FF in shift it is a scan lockup latch of
the top (``scan_lockup_14``). The constraints set no slew limit on clock paths, so the clock pin slew is only
reported. Every figure of the earlier checks came out as on the run before the slice ports were added.

Bad cases
---------

``make flat-timing-bad`` first times the clean design at SS func and then each case in
``tests/cases/flat_timing``. A case counts only where the clean design passes the figure that it must fail.
All twelve failed as they must on the final layout, at commit 55ac839.

==================== ===================================================== ===========================
case                 change                                                failed figure
==================== ===================================================== ===========================
setup_margin         setup uncertainty 400 ps                              setup slack -343.0
hold_margin          hold uncertainty 300 ps                               hold slack -270.1
late_clock           every late delay at 1.8 times                         insertion delay 980.8
slow_tap             driver of the ``u_slice2`` tap at three times         tap spread 48.4
slow_slice_tree      clock buffers inside ``u_slice3`` at 1.5 times        register skew 168.4
stopped_clock        ``core_clk`` held at 0                                unmeasured
missing_slice_spef   slice SPEF path that does not exist                   unmeasured
partial_slice_spef   slice SPEF without its first 50 nets                  200 drivers without wires
renamed_net          one slice net renamed in the SPEF                     4 SPEF reader warnings
slow_slice_port      top's driver of ``u_slice2/new_valid`` at 20 times    slice port setup -685.4
untimed_slice_pin    false path through ``u_slice2/tmo_tick`` alone        slice ports
untimed_slice_port   false path through ``tmo_tick`` of every slice        slice ports
==================== ===================================================== ===========================

Not checked
-----------

The TT corner was not timed. The script was run by the router's timer, which links the design from Liberty
alone. OpenROAD itself refuses to link without LEF. The open timer (``sta``) ran it on the slice alone with
the same figures to within 0.2 ps, but there the SPEF reader's warnings are printed past the script, so its
``spef_warnings`` figure reads 0 whatever the files hold. The slice port table has no bad case for a pin that
falls into no row, because no input makes the grouping by port name lose a pin. Hold through the slice ports is
taken at FF only, and setup at SS only.
