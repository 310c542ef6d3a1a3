Final-layout figures and scan shift on the routed netlists
==========================================================

We measured the targets that sign-off leaves to the project on the routed slice (the DEF that the slice's
sign-off run passed) and on the first routed top, with ``scripts/final_figures.py``. Both levels meet the
hold-buffer and SLVT limits with a wide margin. The combined IR drop could not be checked yet, because the top
has no sign-off run. The scan shift simulation then ran on the routed netlists and shifted all 36 chains, but
its comparison with the chains traced in the layout failed for a reason outside the simulation.

Basis
-----

A standard cell is every placed component whose LEF class is CORE or ENDCAP, except the kit's spacers (CORE
SPACER, which are the fill and decap cells). Taps and end caps are counted, and so are tie cells. SRAMs and the
slice blocks are not. Hold buffers are the cells that hold repair inserted, which the flow names ``hold<N>``.
Every one of them must be a buffer or delay cell (``BUF*`` or ``HB*``), and in both layouts they are all
``BUFx2`` to ``BUFx6f``. The SLVT share counts cells whose master ends in ``_ASAP7_75t_SL``. The block figures
add the top's cells to four copies of the slice's.

The slice's utilization is its cells and SRAMs over the core, taken as the bounding box of the rows. The top's
is its cells and descriptor SRAMs over the cross, which is the vertical arm between the slices over the full
die height plus the horizontal arm across the rest of the die width. This is the cross that the plan check and
the specification's placement table use (26,694 um2), so the edge channels around the slices are left out.
Utilization has no limit and is only compared with the planned starting figure.

Results
-------

=============================== =========== =========== =========== =========== ==============
figure                          slice,      slice,      top,        top,        limit
                                placed      routed      placed      routed
=============================== =========== =========== =========== =========== ==============
standard cells                  28,893      30,730      48,683      67,051
hold-buffer area                0%          2.41%       0%          4.48%       under 10%
SLVT share                      6.47%       1.82%       1.49%       3.03%       at most 28%
utilization                     55.0%       57.4%       50.9%       58.2%       planned 54 / 52%
block hold-buffer area                                  0%          3.13%       under 10%
block SLVT share                                        4.99%       2.25%       at most 28%
=============================== =========== =========== =========== =========== ==============

The placed columns come from the placed DEFs present at the time of the run. The figures of the routed top::

         top: 67051 standard cells with 3412 taps, 61684 fill and decap cells aside, 4 SRAMs, 4 slices
    ok   top hold-buffer area 4.48% (5481 hold cells, 444.8 of 9924.1 um2), limit under 10%
    ok   top SLVT share 3.03% (2032 of 67051 cells), limit at most 28%
         block: the top and 4 slices, 189971 standard cells
    ok   block hold-buffer area 3.13% (10905 hold cells, 890.1 of 28402.8 um2), limit under 10%
    ok   block SLVT share 2.25% (4272 of 189971 cells), limit at most 28%
    info top utilization 58.2% (15542 of 26694 um2), planned 52%, no limit
    FIGURES PASS: 0 misses

The slice's standard-cell area (4,619.7 um2) is the slice sign-off run's cell area (4,556.7 um2) plus its 2,159
taps (63.0 um2), and its utilization equals the 57.4% of that run.

The IR total reads ``ir_drop_pct`` from each level's sign-off report. The slice's passing run gave 0.150% when
we first read it. The top's report does not exist yet, so ``ir-total`` fails, as it must, and the 3% total is
unchecked. Later the slice's report was replaced by that of an earlier run, which has no drop figure, and
``ir-total`` then failed on the slice as well.

Scan shift on the routed netlists
---------------------------------

``make -f tools/checks.mk scan-shift`` now takes ``SCAN_NETLISTS=final`` (or ``SCAN_SLICE`` and ``SCAN_TOP``
each on its own) and runs under ``build/scan_final``. It ran first with the routed slice and the placed top,
then with both levels routed. In both runs the simulation passed (``SCAN SHIFT PASS 36 chains``), and the
measured lengths (slice chains 708 to 709 flops, top chains 968 to 969) are those of the placed run. The
comparison with the layout still failed. The chain trace of the plan check follows at most six buffers on a net,
and repair and hold buffering put more on some scan nets. The current placed top has seven on ``scan_in[16]``,
and in the routed top 18 chains and segments could not be traced. With the trace limit raised to 16 in a copy
outside the repository, every one of the 36 measured chains equals its traced length, on both the placed and
the routed top (10 is the least that the routed top needs). The limit must be raised in
``scripts/check_plan.py``. Until then the comparison fails on either top.

The bad cases ran on the routed netlists as well, and both failed the check as they must. In ``ground`` the
simulation itself failed (``chain 10: 600 of 1238 samples differ from the pattern``). In ``bypass`` the
simulation passed with chain 10 one flop short. Note that this case's verdict currently also rests on the trace
faults, since the clean run shows ``FAIL chain`` lines too. With the deeper trace, only ``chain 10: measured 960
(708 in the slice), traced 961`` remained, which is the planted fault.

Bad cases of the figures script
-------------------------------

``final_figures.py cases tests/cases/final_figures`` runs 14 cases on small DEF, LEF and report fragments and
passes only when each gives its expected result: 14 passed, 0 failed. Three good cases (slice, top with
the block, IR total) must pass. The bad ones must fail: hold-buffer area at 15% and at exactly 10%, a hold cell
that is an inverter, an SLVT share of 35%, a master with no LEF, a DEF cut off inside its COMPONENTS section, a top
with three slices, a top without the slice's layout, an IR total of 3.05%, a report without ``ir_drop_pct`` and a
missing report. A copy of the hold-area case with a good DEF made the runner fail (0 passed, 1 failed).

Final layout
------------

On the layout of commit dd16be6 the top held 63,252 standard cells with 3,412 taps; hold buffers took 4.61% of
its cell area and SLVT cells 3.10% of its cells.

The release run (clean clone of commit 3bedeac, ``make signoff``) measured the release layout, the top without
the router's crosstalk cures::

         top: 56082 standard cells with 3412 taps, 67789 fill and decap cells aside, 4 SRAMs, 4 slices
    ok   top hold-buffer area 5.25% (5684 hold cells, 466.5 of 8879.1 um2), limit under 10%
    ok   top SLVT share 1.36% (763 of 56082 cells), limit at most 28%
         block: the top and 4 slices, 179002 standard cells
    ok   block hold-buffer area 3.33% (11108 hold cells, 911.7 of 27357.7 um2), limit under 10%
    ok   block SLVT share 1.68% (3003 of 179002 cells), limit at most 28%
    info top utilization 54.3% (14497 of 26694 um2), planned 52%, no limit
    ok   static IR drop of both levels 2.10% (slice 0.150% and top 1.955%), limit at most 3%

The slice's figures are unchanged (2.41% hold-buffer area, 1.82% SLVT, 57.4% utilization). The plan check follows
up to 16 buffers or inverters on a scan path, clock inverters included, and the shift of the routed netlists
passed on all 36 chains (961 to 969 flops), each equal to its traced length, with both bad cases failing.

Release 1.2
-----------

The release run of 1.2 (clean clone of the release commit ``2ad9f65``, ``make signoff``) measured both rebuilt
levels. The 1.1 figures are from the release run of commit ``1fec72c``. The figures script's 14 cases passed
again, and each of the three measurements ended with ``FIGURES PASS: 0 misses``::

         slice: 30651 standard cells with 2159 taps, 35521 fill and decap cells aside, 7 SRAMs
    ok   slice hold-buffer area 2.17% (1233 hold cells, 100.2 of 4616.9 um2), limit under 10%
    ok   slice SLVT share 1.71% (524 of 30651 cells), limit at most 28%
         top: 52744 standard cells with 3412 taps, 68381 fill and decap cells aside, 4 SRAMs, 4 slices
    ok   top hold-buffer area 5.10% (5210 hold cells, 430.0 of 8431.7 um2), limit under 10%
    ok   top SLVT share 1.18% (620 of 52744 cells), limit at most 28%
         block: the top and 4 slices, 175348 standard cells
    ok   block hold-buffer area 3.09% (10142 hold cells, 830.9 of 26899.3 um2), limit under 10%
    ok   block SLVT share 1.55% (2716 of 175348 cells), limit at most 28%
    info top utilization 52.6% (14050 of 26694 um2), planned 52%, no limit
    ok   static IR drop of both levels 2.13% (slice 0.173% and top 1.955%), limit at most 3%

=============================== ======================== ======================== ==============
figure                          1.1                      1.2                      limit
=============================== ======================== ======================== ==============
slice standard cells            30,730                   30,651
slice hold-buffer area          2.41% (1,356 cells)      2.17% (1,233 cells)      under 10%
slice SLVT share                1.82%                    1.71%                    at most 28%
slice utilization               57.4%                    57.4%                    planned 54%
top standard cells              55,751                   52,744
top hold-buffer area            7.54% (7,699 cells)      5.10% (5,210 cells)      under 10%
top SLVT share                  0.96%                    1.18%                    at most 28%
top utilization                 53.8%                    52.6%                    planned 52%
block hold-buffer area          4.06% (13,123 cells)     3.09% (10,142 cells)     under 10%
block SLVT share                1.55%                    1.55%                    at most 28%
static IR drop, both levels     2.10% (0.150 + 1.955)    2.13% (0.173 + 1.955)    at most 3%
=============================== ======================== ======================== ==============

The top has 2,489 fewer hold cells than in 1.1, and each slice 123 fewer. The top's drop is unchanged, while the
slice's rose from 0.150% to 0.173%, and the slice's sign-off now finds its worst point at one of the SRAM clock
buffers that 1.2 adds (``sram_clock_buffer_3``). The shift of the routed netlists passed on all 36 chains (961 to
969 flops), each equal to its traced length, and again with the enables of all 24 branch gates held at 0. Its
three bad cases (``bypass``, ``ground`` and ``gate_closed``) failed as they must.
