Idle power
==========

The specification limits the standard-cell power of the block with traffic stopped to 15% of its power under
sustained load. We measure both on the routed netlists of the two levels, joined flat: the top netlist with
its four slice instances taken from the slice netlist, cell models built from the kit's typical Liberty files,
and the project's SRAM models. The simulator runs the bench's own idle and workload tests on this netlist
from an unknown start, with seed 1, and records the activity of every net over the window that each test
prints (``idle_from_ns`` to ``idle_to_ns`` and ``power_from_ns`` to ``power_to_ns``). The router then reads
each activity file with ``read_saif`` and reports power with both final SPEFs, once at TT and once at SS. The
15% check uses the TT reports, and the 32 SRAMs are reported apart and left out of its ratio.

The window times come from the same tests on the RTL, in the same simulator and with the same seed. The netlist
run must print the same window start, and it is stopped at the window's end, so it never reaches the bench's
final verdict. The bench itself is judged on the final netlist by sign-off's gate-level check. The layout can be
rewritten while the check runs, so the check copies both netlists and SPEFs before it starts, and the
simulation and every power report read the same copy.

Result
------

These figures are from the release run, ``make idle-power`` as part of ``make signoff`` in a clean clone of
commit ``3bedeac``, on the final netlists ``rou_top.v`` (sha256 ``9ee99b50``, sha1 ``38087ad9eaf1``) and
``rou_slice.v`` (sha256 ``bed01552``, sha1 ``a06a3bc4ef8e``), with the SPEFs ``rou_top.spef`` (sha256
``e51b5ef0``, sha1 ``3f3307f741d7``) and ``rou_slice.spef`` (sha256 ``bcc07e8b``, sha1 ``8453d04965ff``). The
split below names the commit as ``3bedeac-dirty``, because ``make signoff`` rewrites ``runs/signoff.csv`` in the
clone before this step. No other file of the clone differs from the commit.

=========== ========================= ========= ========= ========== ============= ============
window      length                    cells     clock     sequential combinational SRAMs, apart
=========== ========================= ========= ========= ========== ============= ============
idle        2,500 cycles (955 ns on)  8.865 mW  5.930 mW  2.870 mW   0.065 mW      13.810 mW
full load   3,000 cycles (916 ns on)  61.409 mW 25.266 mW 23.195 mW  12.946 mW     140.001 mW
=========== ========================= ========= ========= ========== ============= ============

Idle standard-cell power is 14.44% of full load at TT, which passes with 0.56 points of margin. The clock,
sequential and combinational columns are the router's own groups. All 704,748 pins got their activity from the
simulation. In the idle window 77.6% of the 2,193,305 recorded nets held a known value for part of the window,
and in the full-load window 99.4% did. The rest stay unknown because the test never writes them, for example
the state of parents and flows that it never uses.

Power by kind
-------------

The check also splits the power of the whole block (top and four slices, flat) by kind, at TT and at SS, and
writes the table to ``build/idle_power/power_split.txt``. The run is the one above.

====================================== ========== ========== ========== ==========
kind, mW                               idle TT    full TT    idle SS    full SS
====================================== ========== ========== ========== ==========
H-tree buffers (8)                     0.083      0.083      0.065      0.065
other clock buffers, inverters (4,745) 5.270      22.552     4.136      17.536
clock gates (4,076)                    0.577      2.631      0.495      2.123
register clock pins (34,712 registers) 2.853      19.835     2.262      15.685
**clock network**                      **8.783**  **45.102** **6.958**  **35.409**
other standard cells                   0.082      16.308     0.734      13.631
**standard cells**                     **8.865**  **61.410** **7.691**  **49.040**
SRAMs (32), estimate                   13.810     140.000    13.810     140.000
whole block, estimate                  22.675     201.410    21.501     189.040
====================================== ========== ========== ========== ==========

A clock cell is a standard cell whose every output carries a clock in the timer. That gives the 8 H-tree buffers
(``htree_*``), 4,745 other buffers of the slices' and the spine's trees (BUFx12f and BUFx16f, with the test clock
mux, one AO22x2), and the 4,076 clock gates. Each figure includes the switching power of the clock nets that the
cell drives, so the wires and the clock-pin capacitance of registers and SRAMs are counted there. The register
clock pins are the internal power that the registers (flops, lockup latches and reset synchronizers) draw at
their clock pin. We find it in the same session, after every other report, by setting every other register pin
to zero activity at its own duty and reporting the registers again. The duty is kept because the clock pin's
power tables depend on the state of D and QN. The clock parts must add up to the router's clock group, and the
registers to its sequential group, within 0.5%, and they do. Note that the clock network here is larger than
the clock column of the table above, which leaves the register clock pins in the sequential group. Both files
hold 61.4095 mW for the full-load standard cells at TT and 140.0005 mW for the SRAMs, and they round the last
digit apart (61.409 and 140.001 in the check, 61.410 and 140.000 in the split).

The SS sessions read the kit's SS Liberty (0.63 V, 100 C) for every standard cell, with the same SPEFs and the
same activity files. The SRAMs have typical models only, so the SS sessions read those models too. Every SRAM
figure, and so every whole-block figure, is an estimate from typical-only models, and the SRAM figures are the
same at both corners.

At SS the idle standard-cell power is 15.68% of full load, above the 15% that the check holds at TT. The
dynamic power falls with the supply, but the leakage of the standard cells at idle rises from 0.09 mW at TT to
0.81 mW at 100 C (the leakage column of the router's clock, sequential and combinational groups), and at idle
it is a far larger share. The check stays at TT, as before, and the SS ratio is reported only.

Earlier netlists
----------------

This section is history. Its figures are of netlists before the release, except in the column headed release.

The layout of commit ``dd16be6`` (``rou_top.v`` sha256 ``b0faa221``), checked from a clean clone of commit
``e1c2fef``, gave 14.25% at TT and 15.73% at SS. Its top still had the router's crosstalk cures, whose buffers
switched with traffic, so full-load power was higher and idle power nearly the same (Top: the router's
crosstalk repair turned off).

================================ ============= =============
figure, TT                       ``dd16be6``   release
================================ ============= =============
standard cells, idle             8.889 mW      8.865 mW
standard cells, full load        62.389 mW     61.409 mW
clock network (split), idle      8.781 mW      8.783 mW
clock network (split), full load 45.042 mW     45.102 mW
idle over full load              14.25%        14.44%
idle over full load, SS          15.73%        15.68%
================================ ============= =============

A routing of the top before that (sha256 beginning with ``33539db6``) gave 13.89% (8.703 against 62.665 mW),
and the three routings before it gave 13.81%, 13.90% and 13.90%. On one of those routings a report of every
instance, summed by level, put 7.53 mW of the idle figure in the top (4.33 mW in its clock buffers) and 1.17 mW
in the four slices. The margin therefore rests on the top's clock tree and on how many top registers stay
clocked with no traffic.

On the placed top, before its clock tree was built, the same check gave a far lower ratio. The top then had
estimated placement parasitics and an ideal clock net, so the clock buffers that switch in both windows were
missing.

============================== ================== =============
figure (earlier netlists)      placed top         routed top
============================== ================== =============
top parasitics                 placement estimate final SPEF
standard cells, idle           4.203 mW           8.703 mW
standard cells, full load      53.060 mW          62.665 mW
clock network, idle            1.270 mW           5.748 mW
idle over full load            7.92%              13.89%
============================== ================== =============

On the placed netlist we also ran both windows with every register starting at 0 instead of unknown. That gave
7.91% against 7.92%, so the unknown start costs the full-load figure almost nothing.

Run time
--------

In the release run ``make idle-power`` took 2 minutes 37 seconds from its first file to the split, going by the
times of its files. The two netlist runs go side by side with two threads each and took 104 s together. The four
power sessions run two at a time, the TT pair in 18 s and the SS pair in 21 s, and the compare and the split
took 11 s. ``make idle-power-bad`` took 14 s.

Bad cases
---------

``idle-power-bad`` runs five cases on the clean run's reports, and in the release run each one failed as it
must:

- the full-load reports given as the idle ones (``FAIL idle standard-cell power is 100.00% of full load``);
- an activity file with RTL names (``tests/cases/idle_power/rtl_names.saif``), which annotates 4 of 704,748
  pins (``FAIL idle: 4 of 704748 pins have activity from the simulation``) and leaves the rest at the default
  activity, for 294.59% of full load;
- an activity file in which most nets stay unknown (``tests/cases/idle_power/unknown_state.saif``), as after a
  run whose reset never acted (``FAIL idle: 3 of 10 nets known for part of the window``);
- idle SS reports whose clock-gate list is empty (``tests/cases/idle_power/split_no_clock_gates.json``), as from
  a session that found no clock, which must not give a zero (``FAIL idle SS: ... clock_gates.json holds no
  instance``);
- idle SS reports whose clock group total can't be read (``tests/cases/idle_power/split_unread_group.json``),
  which fails with ``FAIL idle SS: ... gives no total for the Clock group``.

Not checked
-----------

The simulation has no delays, so glitch power is not counted. One seed was run. The power of the ``core_clk``
input net up to the H-tree's root buffer is not reported. SRAM power is reported but not judged, and it is an
estimate at both corners. No FF figures were made, and the SS ratio is not held to the limit.
