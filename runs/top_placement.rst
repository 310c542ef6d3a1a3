Top placement
=============

The top places its own 38,585 cells on the cross-shaped spine, with the four slices as hard blocks read from
the slice's abstract and SS view, mirrored R0, MY, MX and R180, and the four descriptor SRAMs in pairs about the
centre. Slack is at SS with ideal clocks.

Run 1 missed setup by 3,153 ps. Synthesis had built the test clock mux as one OA222 gate, so case analysis on
`test_mode` no longer stopped `core_clk` from reaching the register port's cfg domain, and the paths from the cfg
ports (4 ns input delay) met the 1 ns crossing bound. The mux is now built from an inverter and an AO22 cell
behind its wrapper, so `test_mode` stays a cell pin.

Run 2 missed by 93.5 ps, on the slices' scan outputs to the top's `scan_out` ports (445 ps output budget)::

    u_slice2/scan_out[0] (rou_slice)   331.4  331.4 ^
    max_length8832/Y (BUFx2)            78.8  410.2 ^
    ...
    scan_out[16] (out)                         726.5 ^   required 633.0   slack -93.5

A slice on the far side of the die can't drive a south-edge port in the budget. The top's scan segments now
follow the slice chains rather than precede them, so a top flop drives each `scan_out` port (run 3). All 36 chains
stay within 1% of their mean (961 to 969 flops).

======================= ========== ========== ==========
figure                  run 1      run 2      run 3
======================= ========== ========== ==========
worst setup slack       -3,153 ps  -93.5 ps   +52.5 ps
total negative slack    -262,504   -744       0
worst hold slack        +14.8 ps   +33.4 ps   +37.6 ps
======================= ========== ========== ==========

The die is 283.4 x 284.0 um, the vertical arm 68 um wide and the horizontal arm 34 um high, wider than the plan's
50 and 20 um because the top's logic is 2.4 times its estimate; the top's utilization over the cross is 51.0%.
Not run: H-tree, routing.

.. image:: rou_top_placed.png
