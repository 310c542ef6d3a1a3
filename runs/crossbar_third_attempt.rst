Completion crossbar, third attempt
==================================

The top's one open sign-off item is the completion-throughput goal. The ``workload`` run gives
``completion_mpps`` = 846 against 900 (Verilator, seed 1). Two attempts are recorded already: per-slice queues of
depth 2 per port (841) and the shared port store of commit ``f4a2ef2`` (846), which keeps per port an input
register, a head register per slice and a four-entry body shared by all slices, 72 entries in all.

Unless noted, "before" is commit ``6160eae`` (RTL of commit ``dfc110a``) and every figure comes from Verilator
with seed 1.

Where the idle cycles go
------------------------

A monitor bound into ``rou_top`` (``tb/rou_crossbar_stats.sv``) looks at every cycle of the ``workload`` run's
steady window (3,000 cycles) in which a slice takes no completion from the crossbar. We define a port's head as
the oldest word at the port that has not yet entered its store (head registers and body) and cannot enter at
this edge. That is the input register when the store refuses it (``input_valid`` high and ``push_taken`` low),
and otherwise the word at the pins while the registered ``cmpN_ready`` is low. Count (a) is the idle cycles
with a completion for the slice at some port's head. Count (b) is the other idle cycles, split by where the
slice's next completion is: at the pins behind a refused input register, in transit inside a store (in the
input register as it moves into an empty head, or in the body as it refills the head), or at no port at all.
The monitor only reports and checks nothing, so it has no bad case. It reads the crossbar's internal signals,
so it is compiled by ``make bench`` and left out of the sign-off bench, whose netlist runs would not have them.

================================ ========= ========= ========= =========
before                           slice 0   slice 1   slice 2   slice 3
================================ ========= ========= ========= =========
completions taken by the slice   2,959     2,926     2,846     2,888
idle cycles                      41        74        154       112
at a port's head (a)             23        38        78        51
... in an input register         0         0         0         0
at no port's head (b)            18        36        76        61
... behind a refused register    9         19        34        27
... in transit in a store        6         8         24        18
... at no port                   3         9         18        16
... without intake credit        0         0         0         0
================================ ========= ========= ========= =========

Two things stand out. An idle slice never has its completion waiting in an input register, because a word for
a slice whose head is empty and whose body holds nothing for it goes straight into the head. A bypass from the
input register to an idle slice would therefore find nothing to carry, and a store entry kept for each slice
exists already as the head register. Instead, in about half of the idle cycles the slice's next completion sits
at the pins of a port whose input register is leaving in that cycle. Ready is low there only because it is
computed from what the store holds before the pops of the cycle, so it rises one cycle after a pop makes room.
Each port spends 540 to 671 of the 3,000 cycles with its input register refused and another 923 to 961 with
its pins held in this way.

The attempt
-----------

We let ``cmpN_ready`` count the pops of its own cycle. In ``rou_voq.v`` the room for the next push took the
body entries that leave for a head as ``body_leave`` (a refill after a pop or into an empty head) rather than
``body_leave_early`` (into an empty head only). In ``rou_cmp_port.v`` the input register counted as held unless
``push_taken`` rather than ``push_certain``. Both "certain" signals then went away. The store, its 72 entries,
the registered ready, valid/ready at the port, the order per port and slice and the arbitration of one
completion per slice and cycle stayed as they were. Ready still falls only while the store cannot take the
input register's word, and the crossbar's unit testbench checks that ready is never low with room in the body.
The price is a new path from the slices' credit flags through the arbiters and the pops into every port's ready
register.

Before choosing it we tried two other ideas in copies of the RTL on the unit testbench alone. Making the
arbiters prefer a port whose refused input register a pop would free, when the word at its pins belonged to a
slice with at most one head filled, left the mean rate where it was (0.967 to 0.969) and broke the unit
testbench's fairness check. Writing the refused word into a body entry in the cycle that a pop frees it, on top
of the ready change, moved the mean by less than 0.0005.

Before and after
----------------

=================================================== ============================ ============================
figure                                              before                       attempt
=================================================== ============================ ============================
unit testbench, seed 1, per slice (per cycle)       0.975 0.969 0.964 0.973      0.972 0.972 0.965 0.969
unit testbench, 200,000 cycles, seeds 1 to 5, mean  0.9681 (least 0.9663)        0.9691 (least 0.9668)
``workload`` per slice, ``completion_mpps_sliceN``  895 878 846 866              875 886 878 886
``completion_mpps``                                 846                          875
``release_mpps``                                    900                          900
``steady_release_mpps``                             872                          880
``completion_mpps``, seeds 1 to 40, mean (range)    852.4 (813 to 872)           852.2 (823 to 875)
``steady_release_mpps``, seeds 1 to 40, mean        871.4                        872.3
``completion_mpps``, four-state simulator, seed 1   869                          862
store entries                                       72                           72
registers of the top (synthesis)                    11,985                       11,985
cells of the top (synthesis)                        38,567                       37,061
worst slack of the top (synthesis, SS)              -55.6 ps (tag allocator)     -88.9 ps (register counter)
worst slack into the crossbar (synthesis, SS)       +81.1 ps (arbiter pointer)   +47.4 ps (arbiter pointer)
worst slack into a ready register (synthesis, SS)   more than +81.1 ps           +74.4 ps
=================================================== ============================ ============================

The attempt did what it aimed at: the cycles in which an idle slice's completion waits at the pins fell from
190 to 80 over the four slices. It did not change the rate. The unit testbench's mean rose by 0.1%, and over 40
seeds of the ``workload`` run the least slice's figure rose in 20 seeds and fell in 19, with a mean change of
-0.1 (standard deviation 17.7). The rise from 846 to 875 at seed 1 is the walk's own variation in a short window.
The same RTL and seed gives 846 in Verilator and 869 in the four-state simulator. With the attempt the idle
cycles of the least slices moved into "behind a refused register" (45 for slice 2), which the random walk of
the specification's Throughput section predicts. The count after the attempt was, for slices 0 to 3: 88, 56, 86
and 26 idle cycles, of which 24, 20, 25 and 11 at a port's head, 44, 19, 45 and 11 behind a refused register,
16, 7, 9 and 2 in transit and 4, 10, 7 and 2 at no port.

Synthesis (``make -f tools/flow_top.mk top-synth`` in the build folder, with the placed slice's slow Liberty
view) reports slacks with ideal clocks and wires by fan-out. Both worst paths of the top lie outside the
crossbar, and the top's figure moved by 33 ps with a change that touches only the crossbar, so we read it as
the synthesis's own variation. A report of the paths into the crossbar's registers on each netlist puts the
new ready path at +74.4 ps before any wire between the spine centre, where the pops are made, and the port
registers at both ends of the horizontal arm. The cell count fell by 1,506, far more than the logic removed,
for the same reason.

Decision
--------

The attempt is not taken into the layout, and the RTL stays at commit ``dfc110a``. Its gain in the mean is about
1 M completions/s per slice, the sign-off figure did not rise beyond its seed-to-seed spread, and it costs a
longer path into the port ready registers, which are placed at the ends of the arm.

With the attempt, the whole testbench passed in Verilator (eleven runs), the ``workload`` run passed in the
four-state simulator, and sign-off's bench, coverage and mutant checks passed (15 of 15 runs, 99.88% of lines
and 99.75% of branches, 29 of 30 and 19 of 20 mutants). Not run on it: layout, equivalence, gate-level
simulation and the other four-state runs.

Three attempts of different kinds now miss the goal: private per-slice queues (841), a shared store (846) and a
ready that counts the pops of its own cycle (875 at seed 1, with a 40-seed mean equal to that of the shared
store). The cause is the one given in the specification: a port takes its completions in order and cannot
refuse one by its slice, so each slice's share of the store is a random walk without drift, and only far more
entries would keep it from reaching zero.

Release figures
---------------

The same ``workload`` run at commit ``6160eae`` gives two release figures. ``release_mpps`` = 900 is the burst
out of a full block (255, 255, 255 and 254 completed parents, 1,020 releases in 1,020 cycles). It shows that
the release path gives one release per cycle. ``steady_release_mpps`` = 872 is sustained traffic of four-unit
parents, with a dispatch offered in every cycle, spread evenly over the slices, and ``rel_ready`` high. The
monitor shows that dispatch was accepted in all 3,000 cycles of the window, that no slice was short of parents or
create credits, and that the slices took 11,619 completions while the block released 2,905 parents, exactly a
quarter. The steady figure is therefore set by the crossbar's completion rate (0.968 per slice and cycle), not
by dispatch, create credits or the release path.

Not checked
-----------

With the RTL of commit ``dfc110a`` and the monitor compiled in, all eleven runs of the testbench pass in
Verilator and in the four-state simulator, and the ``workload`` figures are unchanged (846, 872 and 900). The
count and the release figures come from one seed in Verilator, and the count was not taken in the other runs.
The slacks into the crossbar were read from synthesis, not from a placed or routed layout. Sign-off's bench,
coverage and mutant checks were run on the attempt only, not again on the unchanged RTL.
