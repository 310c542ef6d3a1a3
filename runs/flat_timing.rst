Flat timing of both levels
==========================

The routed top was timed with the four routed slices linked as real hierarchy, the top's SPEF and the slice's
SPEF read once under each of ``u_slice0`` to ``u_slice3``, and the top's constraints of each mode behind the
built tree. Each corner and mode is a session of its own (``make flat-timing``), and one session takes under
ten seconds. The same script measures the clock targets of both levels on the flat design: insertion delay
from the ``core_clk`` port, register skew across both levels, and the spread of the H-tree taps at the slice
clock pins.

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

Results
-------

Results of the 03:50 top with the routed slice (SPEF of 03:34). Slacks are for ``core_clk`` paths, and clock
figures are in ps from the ``core_clk`` port.

========================= ========= ========= ========= ========= =========
figure                    limit     SS func   SS shift  FF func   FF shift
========================= ========= ========= ========= ========= =========
setup slack               0         +31.2     +4329.9   +278.1    +4639.3
hold slack                0         +21.9     -10.6     +9.5      -37.5
insertion delay (late)    595       574.4     574.4     334.6     334.6
register skew             100       57.8      57.8      47.8      47.8
tap spread                20        1.8       1.8       1.6       1.6
SRAM arrival, min to max            409-531   409-531   233-304   233-304
worst clock pin slew                58.0      58.0      30.0      30.0
========================= ========= ========= ========= ========= =========

The ``cfg_clk``, asynchronous and path-delay groups have paths in func only, and they meet setup and hold
there (worst +12.7 ps, hold of ``cfg_clk`` at FF). The latest clock arrival at SS is at an SRAM inside
``u_slice2`` (``u_merge_words.u_copy_b.u_macro/rclk``), 20.6 ps inside the limit. The taps arrive at 191.9 to
193.8 ps at SS. The constraints set no slew limit on clock paths, so the clock pin slew is only reported.

Both shift sessions fail hold, with 24 endpoints at SS (TNS -125 ps) and 85 at FF (TNS -2141 ps), all in
``u_control.u_cfg_port``. In shift the clock mux feeds the register port's domain from ``core_clk``, about
78 ps later than the core side at FF, so paths that cross between the two domains in func become same-clock
paths with a hold check. Every failing endpoint is a ``D`` pin: the request, address, data and read-data
registers (scan flops, which take ``SI`` while ``scan_en`` is high) and the first stages of the two
synchronizers. No scan input fails. Whether these get hold repair in shift or an exception with a written
reason is not decided here.

The top's constraints derate only the descriptor SRAMs by 10%, so the slice SRAMs carry 5% in flat timing,
against 10% in the slice's own constraints. A run of SS func and FF func with the slice SRAMs at 10% gave the
same worst slacks.

Bad cases
---------

``make flat-timing-bad`` first times the clean design at SS func and then each case in
``tests/cases/flat_timing``. A case counts only where the clean design passes the figure that it must fail.
All nine failed on the 03:50 top as they must.

=================== ===================================================== ========================
case                change                                                failed figure
=================== ===================================================== ========================
setup_margin        setup uncertainty 400 ps                              setup slack -335.8
hold_margin         hold uncertainty 300 ps                               hold slack -270.1
late_clock          every late delay at 1.8 times                         insertion delay 984.7
slow_tap            driver of the ``u_slice2`` tap at three times          tap spread 48.9
slow_slice_tree     clock buffers inside ``u_slice3`` at 1.5 times        register skew 166.4
stopped_clock       ``core_clk`` held at 0                                unmeasured
missing_slice_spef  slice SPEF path that does not exist                   unmeasured
partial_slice_spef  slice SPEF without its first 50 nets                  200 drivers without wires
renamed_net         one slice net renamed in the SPEF                     SPEF reader warnings
=================== ===================================================== ========================

Not checked
-----------

The TT corner was not timed. The script was run by the router's timer, which links the design from Liberty
alone. OpenROAD itself refuses to link without LEF. The open timer (``sta``) ran it on the slice alone with
the same figures to within 0.2 ps, but there the SPEF reader's warnings are printed past the script, so its
``spef_warnings`` figure reads 0 whatever the files hold.

Final layout
------------

On the layout of commit dd16be6 (after the shift repair, the ECO and the last grid), all four sessions pass:
setup +24.0 ps at SS and +259.8 ps at FF in func, hold +21.9 ps at SS and +10.0 ps at FF in both modes,
insertion delay 572.1 ps at SS, skew across both levels 47.3 ps at SS and 33.4 ps at FF, and the taps within
1.5 ps at SS and 1.3 ps at FF.
