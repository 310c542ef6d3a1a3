Slice placement
===============

Both runs take the slice from its netlist (24,604 cells, 5,665 flops, 593 clock gates) through floorplan, scan
swap, global placement, chain stitching, repair and detailed placement at the SS corner with ideal clocks,
5% derates, 10% on the SRAMs and 33 ps of setup uncertainty.

Run 1 sized the core from the synthesized area at 54% (95.04 x 112.32 um). After the scan swap the core was at
58% and after placement at 59.5%, which the floorplan check rejects against the starting utilization of 54%. Its
worst paths were the M1 merge paths from copy A's read data through the 16-bit length add to the M2 row
register (+21.2 ps), then the flow-ready update (+57 ps).

At the top, the slice's `scan_out` pins showed 331 ps from clock to pin, because each chain's last flop drove
its port through a small buffer placed beside the flop. Run 2 sizes the core from the placed area (99.36 x
116.64 um) and puts a `BUFx4f` at each `scan_out` pin.

============================ ============= =============
figure                       run 1         run 2
============================ ============= =============
core (um)                    95.04 x 112.32 99.36 x 116.64
utilization after placement  59.5%         55.0%
worst setup slack            +21.2 ps      +11.8 ps
worst hold slack             +7.8 ps       +8.0 ps
scan chains                  708 to 709    708 to 709
SLVT share                   6.3%          6.5%
============================ ============= =============

The layout check (constraints that match nothing, unconstrained endpoints, illegal macros, open supplies, broken
chains) passes, and early sign-off gives PARTIAL with lock, placement, sdc, constrained and exceptions passing.
Not run: clock tree, hold repair at FF, routing.

.. image:: rou_slice_placed.png
