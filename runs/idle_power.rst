Idle power
==========

The specification limits the standard-cell power of the block with traffic stopped to 15% of its power under
sustained load. We measure both on the routed netlists of the two levels, joined flat: the top netlist with
its four slice instances taken from the slice netlist, cell models built from the kit's typical Liberty files,
and the project's SRAM models. The simulator runs the bench's own idle and workload tests on this netlist
from an unknown start, with seed 1, and records the activity of every net over the window that each test
prints (``idle_from_ns`` to ``idle_to_ns`` and ``power_from_ns`` to ``power_to_ns``). The router then reads
each activity file with ``read_saif`` and reports power with both final SPEFs, once at TT and once at SS. The
check holds the ratio to 15% at TT and at SS, and prints the TT ratio against release 1.1's aim of 10%. The 32
SRAMs are reported apart and left out of every ratio.

The window times come from the same tests on the RTL, in the same simulator and with the same seed. The netlist
run must print the same window start, and it is stopped at the window's end, so it never reaches the bench's
final verdict. The bench itself is judged on the final netlist by sign-off's gate-level check. The layout can be
rewritten while the check runs, so the check copies both netlists and SPEFs before it starts, and the
simulation and every power report read the same copy.

Result
------

These figures are from release 1.1's release run (``make signoff`` and ``make handoff`` on a clean clone of
commit ``1fec72c``), in which ``make idle-power`` runs as part of ``make signoff``. The final netlists are
``rou_top.v`` (sha256 ``cfb1ec49``, sha1 ``d37d09c697dc``) and ``rou_slice.v`` (sha256 ``bed01552``, sha1
``a06a3bc4ef8e``), with the SPEFs ``rou_top.spef`` (sha256 ``f3deb6b9``, sha1 ``3b73d198c738``) and
``rou_slice.spef`` (sha256 ``bcc07e8b``, sha1 ``8453d04965ff``). The split names the commit as ``1fec72c``,
with no local change, since ``make signoff`` no longer rewrites ``runs/signoff.csv`` unless asked to. Release
1.2's figures are in a section of their own below.

=========== ========================= ========= ========= ========== ============= ============
window      length                    cells     clock     sequential combinational SRAMs, apart
=========== ========================= ========= ========= ========== ============= ============
idle        2,500 cycles (955 ns on)  2.042 mW  1.459 mW  0.519 mW   0.063 mW      13.810 mW
full load   3,000 cycles (916 ns on)  60.757 mW 25.241 mW 22.728 mW  12.792 mW     139.993 mW
=========== ========================= ========= ========= ========== ============= ============

Idle standard-cell power is 3.36% of full load at TT and 4.90% at SS, so the check passes at both corners with
more than 10 points of margin, and the TT figure meets the aim of 10%. The check prints::

   ok   idle standard-cell power is 3.36% of full load (limit 15%)
   idle standard-cell power at TT against the aim of 10%: 3.36%, met
   ok   idle standard-cell power at SS is 4.90% of full load (limit 15%)
   idle power: PASS

The clock, sequential and combinational columns are the router's own groups. All 704,632 pins got their activity
from the simulation. In the idle window 77.5% of the 2,201,300 recorded nets held a known value for part of the
window, and in the full-load window 99.4% did. The rest stay unknown because the test never writes them, for
example the state of parents and flows that it never uses.

Power by kind
-------------

The check also splits the power of the whole block (top and four slices, flat) by kind, at TT and at SS, and
writes the table to ``build/idle_power/power_split.txt``. The run is the one above.

====================================== ========== ========== ========== ==========
kind, mW                               idle TT    full TT    idle SS    full SS
====================================== ========== ========== ========== ==========
H-tree buffers (8)                     0.083      0.083      0.065      0.065
other clock buffers, inverters (3,461) 1.352      21.840     1.097      16.954
clock gates (4,106)                    0.024      3.319      0.092      2.813
register clock pins (34,710 registers) 0.503      19.373     0.405      15.321
**clock network**                      **1.962**  **44.615** **1.659**  **35.153**
other standard cells                   0.081      16.142     0.726      13.484
**standard cells**                     **2.042**  **60.757** **2.384**  **48.638**
SRAMs (32), estimate                   13.810     139.993    13.810     139.992
whole block, estimate                  15.852     200.750    16.194     188.630
====================================== ========== ========== ========== ==========

A clock cell is a standard cell whose every output carries a clock in the timer. That gives the 8 H-tree buffers
(``htree_*``), 3,461 other buffers and inverters of the slices' and the spine's trees (with the test clock mux,
one AO22x2), and the 4,106 clock gates, among them the 24 branch gates of the top and the four slices' root gates.
Each figure includes the switching power of the clock nets that the cell drives, so the wires and the clock-pin
capacitance of registers and SRAMs are counted there. The register clock pins are the internal power that the
registers (flops, lockup latches and reset synchronizers) draw at their clock pin. We find it in the same session,
after every other report, by setting every other register pin to zero activity at its own duty and reporting the
registers again. The duty is kept because the clock pin's power tables depend on the state of D and QN. The clock
parts must add up to the router's clock group, and the registers to its sequential group, within 0.5%, and they
do. Note that the clock network here is larger than the clock column of the table above, which leaves the register
clock pins in the sequential group.

The SS sessions read the kit's SS Liberty (0.63 V, 100 C) for every standard cell, with the same SPEFs and the
same activity files. The SRAMs have typical models only, so the SS sessions read those models too. Every SRAM
figure, and so every whole-block figure, is an estimate from typical-only models.

The SS ratio is higher than the TT one because the dynamic power falls with the supply while the leakage of the
standard cells rises at 100 C. At idle the leakage of the router's clock, sequential and combinational groups is
0.09 mW at TT and 0.85 mW at SS, which is more than a third of the idle figure at SS.

Release 1.2
-----------

Release 1.2's release run (``make signoff`` on a clean clone of the release commit ``2ad9f65``) ran the check on
both rebuilt levels: ``rou_top.v`` (sha256 ``47a969d2``, sha1 ``011025c8f81e``), ``rou_slice.v`` (``2387cf0e``,
sha1 ``c9548eef1f44``), ``rou_top.spef`` (``ff7d19d0``, sha1 ``6f592d8dc407``) and ``rou_slice.spef``
(``21cf3941``, sha1 ``7ae59c78c79b``). The split names commit ``2ad9f65``. Both netlist runs started their windows
where the RTL runs did (955 ns idle, 916 ns full load), all 696,267 pins got their activity from the simulation,
and 77.6% of the 2,155,233 recorded nets held a known value for part of the idle window (99.4% at full load). The
check prints::

   ok   idle standard-cell power is 3.67% of full load (limit 15%)
   idle standard-cell power at TT against the aim of 10%: 3.67%, met
   ok   idle standard-cell power at SS is 5.23% of full load (limit 15%)
   idle power: PASS

====================================== ===================== =====================
figure, mW                             1.1                   1.2
====================================== ===================== =====================
standard cells, idle TT / full TT      2.042 / 60.757        2.170 / 59.203
idle over full load, TT                3.36%                 3.67%
standard cells, idle SS / full SS      2.384 / 48.638        2.481 / 47.403
idle over full load, SS                4.90%                 5.23%
H-tree buffers, idle / full TT         0.083 / 0.083         0.082 / 0.082
other clock buffers, idle / full TT    1.352 / 21.840        1.479 / 21.567
clock gates, idle / full TT            0.024 / 3.319         0.027 / 3.173
register clock pins, idle / full TT    0.503 / 19.373        0.504 / 19.381
clock network, idle TT / full TT       1.962 / 44.615        2.091 / 44.203
other standard cells, idle / full TT   0.081 / 16.142        0.080 / 15.000
clock network, idle SS / full SS       1.659 / 35.153        1.771 / 34.851
SRAMs, idle / full TT, estimate        13.810 / 139.993      13.810 / 140.007
clock buffers, clock gates, registers  3,461, 4,106, 34,710  3,442, 4,106, 34,708
pins annotated                         704,632               696,267
====================================== ===================== =====================

Both ratios stay far inside the limit, and the TT figure meets the aim of 10%. Idle power rose by 0.128 mW at TT,
almost all of it in the clock buffers and inverters other than the H-tree (0.127 mW), although there are 19 fewer
of them. Release 1.2 adds ungated ``BUFx12f`` stages at the top (four in the spine's chain and eleven in the
descriptor SRAMs' chain), which switch in both windows, but without the split by unit we can't say how much of
the rise they take. Full load fell by 1.554 mW at TT, 1.142 mW of it in the other standard cells, and the block
has 2,981 fewer hold cells than in 1.1 (Final-layout figures).

``make idle-power`` took 2 minutes 42 seconds from its first file to the split, of which the two netlist runs took
119 s together. ``make idle-power-bad`` took about 10 s, and each of its six cases failed as it must (the
RTL-names case annotated 4 of 696,267 pins, for 297.26% of full load). As in 1.1, the split by unit and clock
branch was not run, and the SRAM figures are estimates from typical-only models.

Earlier netlists
----------------

This section is history. Its figures are of netlists before release 1.1, except in the columns headed 1.1.

Release 1.0 passed at TT with 0.56 points to spare (14.44%) and missed the limit at SS (15.68%), which the check
then only reported. Release 1.1 gates each of the top's own register groups at the root of its branch, lets the
tree builder size the clock gates, and leaves 138 of the top's registers on the ungated clock (specification,
Clocks and clock gating, and the run record Idle power by unit and clock branch). The 1.0 figures are from the
release run of commit ``3bedeac``, on ``rou_top.v`` sha256 ``9ee99b50`` (sha1 ``38087ad9eaf1``) and
``rou_top.spef`` ``e51b5ef0``, with the same slice files. The split of 1.0 names its commit as ``3bedeac-dirty``,
because that run's ``make signoff`` rewrote ``runs/signoff.csv`` in the clone before this step.

====================================== ===================== =====================
figure, mW                             1.0                   1.1
====================================== ===================== =====================
standard cells, idle TT / full TT      8.865 / 61.409        2.042 / 60.757
idle over full load, TT                14.44%                3.36%
standard cells, idle SS / full SS      7.691 / 49.040        2.384 / 48.638
idle over full load, SS                15.68%                4.90%
clock network, idle TT / full TT       8.783 / 45.102        1.962 / 44.615
other clock buffers, idle / full TT    5.270 / 22.552        1.352 / 21.840
clock gates, idle / full TT            0.577 / 2.631         0.024 / 3.319
register clock pins, idle / full TT    2.853 / 19.835        0.503 / 19.373
other standard cells, idle / full TT   0.082 / 16.308        0.081 / 16.142
clock network, idle SS / full SS       6.958 / 35.409        1.659 / 35.153
SRAMs, idle / full TT, estimate        13.810 / 140.001      13.810 / 139.993
clock buffers, clock gates, registers  4,745, 4,076, 34,712  3,461, 4,106, 34,710
pins annotated                         704,748               704,632
====================================== ===================== =====================

Idle power fell by 6.82 mW at TT, almost all of it in the clock network: 3.92 mW in the clock buffers and
inverters other than the H-tree, 2.35 mW at the register clock pins and 0.55 mW in the clock gates. Full load fell
by 0.65 mW at TT, with 1,284 fewer clock buffers, although the clock gates draw 0.69 mW more there. The idle
leakage at SS was 0.81 mW of 7.691 mW in 1.0 and is 0.85 mW of 2.384 mW now, so the SS ratio stays above the TT
one.

The layouts before release 1.0 follow, except in the column headed 1.0.

The layout of commit ``dd16be6`` (``rou_top.v`` sha256 ``b0faa221``), checked from a clean clone of commit
``e1c2fef``, gave 14.25% at TT and 15.73% at SS. Its top still had the router's crosstalk cures, whose buffers
switched with traffic, so full-load power was higher and idle power nearly the same (Top: the router's
crosstalk repair turned off).

================================ ============= =============
figure, TT                       ``dd16be6``   1.0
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

In the release run ``make idle-power`` took 2 minutes 29 seconds from its first file to the split, going by the
times of its files. The two netlist runs go side by side with two threads each and took 98 s together. The four
power sessions run two at a time, the TT pair in 18 s and the SS pair in 19 s, and the compare and the split
took 12 s. ``make idle-power-bad`` took 14 s.

Bad cases
---------

``idle-power-bad`` runs six cases on the clean run's reports, and in the release run each one failed as it must:

- the full-load reports given as the idle ones (``FAIL idle standard-cell power is 100.00% of full load``);
- the full-load SS reports given as the idle SS ones, with the TT reports left clean, so that only the SS limit
  can fail (``FAIL idle standard-cell power at SS is 100.00% of full load``);
- an activity file with RTL names (``tests/cases/idle_power/rtl_names.saif``), which annotates 4 of 704,632
  pins (``FAIL idle: 4 of 704632 pins have activity from the simulation``) and leaves the rest at the default
  activity, for 297.63% of full load;
- an activity file in which most nets stay unknown (``tests/cases/idle_power/unknown_state.saif``), as after a
  run whose reset never acted (``FAIL idle: 3 of 10 nets known for part of the window``);
- idle SS reports whose clock-gate list is empty (``tests/cases/idle_power/split_no_clock_gates.json``), as from
  a session that found no clock, which must not give a zero (``FAIL idle SS: ... clock_gates.json holds no
  instance``);
- idle SS reports whose clock group total can't be read (``tests/cases/idle_power/split_unread_group.json``),
  which fails with ``FAIL idle SS: ... gives no total for the Clock group``.

In release 1.0 the SS case did not exist, and the RTL-names case gave 4 of 704,748 pins and 294.59%.

Not checked
-----------

The simulation has no delays, so glitch power is not counted. One seed was run. The power of the ``core_clk``
input net up to the H-tree's root buffer is not reported. SRAM power is reported but not judged, and it is an
estimate at both corners. No FF figures were made. The split by unit and clock branch (``make -f tools/power.mk
idle-units``) is not part of ``make signoff`` and was not run in the release run, so this record gives no
figure by unit and no clock gate enable duty.
