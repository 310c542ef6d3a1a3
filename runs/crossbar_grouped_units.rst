Completion rate when a parent's units arrive together
=====================================================

The specification's completion figures hold for saturating uniform traffic, in which every port offers a
completion in every cycle for a slice drawn independently of the other ports. A dispatcher that hands the four
units of one parent to four thread clusters at once can send them back together, on four ports in one cycle
and all for one slice. We measured what that does to the crossbar with its unit testbench
(``tests/unit/crossbar_tb.sv``), which got the option ``+parent_units=N`` for it. With N above 1 the ports'
words come in rounds, and each round splits the eight ports at random into groups of N that each carry one
parent's units for one slice. Nothing else in the testbench changes, and every check it makes stays on.

The runs were built with Verilator from ``tests/unit/crossbar.f`` and run as
``crossbar_tb +cycles=6400 +seed=S +parent_units=N`` for seeds 1 to 8, which gives a measuring window of 6,000
cycles. Every run ended with ``UNIT PASS``.

====== ========================= =================== ========================= ===================
seed   uniform, mean per slice   uniform, least      four units, mean          four units, least
====== ========================= =================== ========================= ===================
1      0.9633                    0.9555 (860.0)      0.9490                    0.9208 (828.8)
2      0.9715                    0.9625 (866.2)      0.9363                    0.9118 (820.7)
3      0.9568                    0.9387 (844.8)      0.9366                    0.9050 (814.5)
4      0.9736                    0.9585 (862.6)      0.9354                    0.9110 (819.9)
5      0.9715                    0.9587 (862.8)      0.9354                    0.9135 (822.1)
6      0.9729                    0.9637 (867.3)      0.9360                    0.9117 (820.5)
7      0.9631                    0.9437 (849.3)      0.9395                    0.9055 (814.9)
8      0.9667                    0.9607 (864.6)      0.9188                    0.8793 (791.4)
====== ========================= =================== ========================= ===================

Rates are completions per slice and cycle over the window, and the figures in parentheses are the least slice's
rate times 900 (M/s). Grouped units take about 3% off the mean (0.936 against 0.967). Four completions for one
slice in one cycle put four entries on that slice's side of the random walk at once. We take this to be why
each slice's walk swings further and reaches zero more often, but the testbench does not count it. The specification, Throughput, gives these figures beside the
definition of saturating uniform traffic. Only the unit testbench was run this way. The top's testbench is
locked and has no such traffic, so the block-level figure for grouped units is not measured.
