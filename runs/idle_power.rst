Idle power
==========

The specification limits the standard-cell power of the block with traffic stopped to 15% of its power under
sustained load. We measure both on the routed netlists of the two levels, joined flat: the top netlist with
its four slice instances taken from the slice netlist, cell models built from the kit's typical Liberty files,
and the project's SRAM models. The simulator runs the bench's own idle and workload tests on this netlist
from an unknown start, with seed 1, and records the activity of every net over the window that each test
prints (``idle_from_ns`` to ``idle_to_ns`` and ``power_from_ns`` to ``power_to_ns``). The router then reads
each activity file with ``read_saif`` and reports power at the typical corner with both final SPEFs. The 32
SRAMs are reported apart and left out of the ratio.

The window times come from the same tests on the RTL, in the same simulator and with the same seed. The netlist
run must print the same window start, and it is stopped at the window's end, so it never reaches the bench's
final verdict. The bench itself is judged on the final netlist by sign-off's gate-level check. The top was
routed again several times while we worked, so the check copies both netlists and SPEFs before it starts, and
the simulation and the power reports read the same copy.

Result
------

=========== ========================= ========= ========= ========== ============= ============
window      length                    cells     clock     sequential combinational SRAMs, apart
=========== ========================= ========= ========= ========== ============= ============
idle        2,500 cycles (955 ns on)  8.703 mW  5.748 mW  2.870 mW   0.085 mW      13.810 mW
full load   3,000 cycles (916 ns on)  62.665 mW 25.053 mW 22.824 mW  14.783 mW     139.975 mW
=========== ========================= ========= ========= ========== ============= ============

Idle standard-cell power is 13.89% of full load, which passes. These figures come from the top netlist whose
sha256 begins with 33539db6. The three routings of the top before it gave 13.81%, 13.90% and 13.90%. Every one of
the 724,519 pins got its activity from the simulation. In the idle window 77.5% of the 2,219,280 recorded nets
held a known value for part of the window, and in the full-load window 99.3% did. The rest stay unknown because
the test never writes them, for example the state of parents and flows that it never uses.

Most of the idle power is the top's own clock. A one-off report of every instance's power on the previous
routing, summed by level, puts 7.53 mW of the idle figure in the top: 4.33 mW in its clock buffers and 3.20 mW in
its other cells. Those are mostly registers and clock gates whose clock keeps running, because almost no data
switches at idle (the combinational group takes 0.08 mW over the whole block). The four slices take 1.17 mW
together, 0.69 mW of it in their clock buffers (13.67 mW at full load). The margin of 1.1 points therefore rests
on the top's clock tree and on how many top registers stay clocked with no traffic.

On the placed top, before its clock tree was built, the same check gave a far lower ratio. The top then had
estimated placement parasitics and an ideal clock net, so the clock buffers that switch in both windows were
missing.

============================== ================== =============
figure                         placed top         routed top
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

The whole check takes about two minutes (105 s from an empty build folder, 104 s on the last run). The two
netlist runs go side by side with two threads each and took 82 to 91 s together, and a power report takes 14 s.

Bad cases
---------

``idle-power-bad`` runs three cases on the clean run's reports, and each one fails as it must:

- the full-load reports given as the idle ones (``FAIL idle standard-cell power is 100.00% of full load``);
- an activity file with RTL names (``tests/cases/idle_power/rtl_names.saif``), which annotates 4 of 724,519
  pins (``FAIL idle: 4 of 724519 pins have activity from the simulation``) and leaves the rest at the default
  activity, for 295% of full load;
- an activity file in which most nets stay unknown (``tests/cases/idle_power/unknown_state.saif``), as after a
  run whose reset never acted (``FAIL idle: 3 of 10 nets known for part of the window``).

Not checked
-----------

The simulation has no delays, so glitch power is not counted. Only the typical corner and one seed were run.
SRAM power is reported but not judged here.

Final layout
------------

On the layout of commit dd16be6, with both final SPEFs, idle standard-cell power is 8.889 mW against 62.389 mW
at full load, 14.25% (limit 15%). The margin is thin; most of the idle power is the top's clock network.
