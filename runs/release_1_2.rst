Release 1.2: clock skew over every flop and SRAM clock pin
==========================================================

The specification's skew target counts every flop and SRAM clock pin that ``core_clk`` reaches. Releases 1.0 and
1.1 measured it over registers only, and on the full measure both miss it at SS (114.5 and 324.9 ps, run record on
the SRAM clocks of 1.1). Release 1.2 clocks every SRAM at its level's register latency, gives the spine's balance
room both ways, groups each scan chain by branch gate, and repairs hold again from the new tree. The RTL of both
levels is unchanged from 1.1.

The 1.2 figures below come from the release run: ``make signoff`` and then ``make handoff`` on a clean clone of
commit ``2ad9f65``, with the locked limits beside it (41 min 56 s, then 1 min 7 s). Its DEF and SPEF of both
levels are byte for byte those of the working build that the last attempt below made. The 1.1 figures come from
the release run of ``1fec72c``, and those on the new measure from ``make flat-timing`` run on that run's layouts.
The release run's verdicts::

   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS rou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  goals        2 of 3 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF OPEN rou_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   flat-timing: 4 sessions passed, 0 failed
   flat-timing-bad: all 14 cases fail, as they must
   top-hold-classes-bad: fails, as it must
   hold_classes: total 5210 cells, 430.0 um2, in build/rou_top/reports/asap7/rou_top/base/hold_classes.txt
   handoff-compare: 144 figures, 138 compared, 3 not comparable; view slack -3.25 to +0.01 ps against the layout without reconvergence credit
   handoff-check: 14 passed, 0 failed

Cause and fix
-------------

Descriptor SRAMs. Their buffers hung on the spine's tree wherever the nearest leaf happened to be, so three of the
four were clocked 166 to 292 ps ahead of the mean register at SS and one 22.8 ps after it. They now hang from one
chain of ``BUFx12f`` stages that starts on the spine tree's root net at the centre, where all four clock pins
lie, and ends in one buffer beside each pin. The chain's length is set at SS from measured arrivals, on placement
estimates and again on global routes, to the spine's target less 25 ps. At the registers' mean the hold repair put
1,269 cells on the paths into the SRAMs, whose inputs need about 50 ps of hold; 25 ps ahead it put 451, and the
SRAMs stay within 10 ps of the earliest register. A first chain of ``BUFx4f`` stages left them 20 ps early at FF,
since those stages scale between the corners less than the tree does.

Slice SRAMs. The same nearest-leaf rule put the link SRAM 57.6 ps ahead of the slice's mean register at SS and
the merge-word SRAMs 32.7 ps after it. Each SRAM's buffer now moves one level up the tree while it is late, or
gets ``BUFx12f`` stages while it is early, until it meets the slice's mean register arrival at SS; all stay below
the slice's root gate. The balance ended with both merge-word SRAMs and unit-result banks 2 and 3 one level up,
banks 0 and 1 behind one stage each and the link SRAM behind three::

   sram: slow, mean register 319.6 ps, SRAM clocks u_merge_words.u_copy_a.u_macro 314.3, ... u_order_lists.u_link.u_macro 324.6, ...

Spine balance. In 1.1 the spine's chain hung from the bar, behind the centre buffer, and the balance took out
every stage and still left the spine 17.6 ps late on global routes. The chain now starts on the trunk ahead of the
centre buffer and keeps four stages, so one can go in or out at SS on the extracted layout::

   flat: spine +5.6 ps from the slices' mean register arrival, -20.1 with a stage more, +31.4 with one less

The trunk feed costs the paths between the slices and the spine the centre buffer's reconvergence credit, about
12 ps at SS and 8.5 ps at FF. The bar feed was built and measured as well (below) and not kept.

Scan order and hold. 4,353 of 1.1's 7,699 hold cells at the top sat on shift paths between flops under different
branch gates, which share only the tree above the gates. Each chain now takes one branch gate's flops in a row, the
groups by their members' mean distance along the chain, with the same members, lengths and lockup latches. The
hold repair ran again from the new tree.

Attempts
--------

Each row is a whole top layout from the same placement inputs, timed flat with the slices. Skew is over every flop
and SRAM clock pin, in func; hold cells are the top's, from ``make -f tools/flow_top.mk top-hold-classes``.

================================================= ============ ============ ===================== ==========
layout                                            skew SS (ps) skew FF (ps) top hold cells        kept
================================================= ============ ============ ===================== ==========
1: descriptor SRAM chain (BUFx4f), trunk feed,    91.0         49.2         4,753                 no
scan groups; slice as in 1.1
2: as 1, slice SRAMs balanced                     41.8         33.6         4,434 (4.35%)         no
3: review fixes, BUFx12f stages at both levels    46.2         24.9         5,761 (5.62%)         no
4: as 3, descriptor SRAMs 25 ps ahead             54.0         34.3         5,210 (5.10%)         yes
5: as 4, no hold repair right after the tree      54.5         34.6         5,512                 no
6: as 4, spine chain fed from the bar             65.6         37.5         4,869                 no
================================================= ============ ============ ===================== ==========

The first layout left the slice's link SRAM as the earliest sink (436.9 ps at SS). The second met every aim but
was built before the review, whose serious finding (C1) was a balance that would stop the flow on a layout one
stage away, and its ``BUFx4f`` chain left the descriptor SRAMs 20 to 23 ps early at FF. With ``BUFx12f`` stages
they met the mean at both corners and took the hold cells noted above. Taking the hold repair out of the tree's
stage moved the port paths' repair to global routes, where it put 580 more cells on them. Fed from the bar, the
spine's chain kept one stage of 34 ps and the spine came out 24 ps early once extracted, which set the skew at
65.6 ps; it gave 447 fewer tap-to-spine hold cells.

Before and after
----------------

Figures in ps unless named, flat timing in func, each arrival midway between early and late.

=========================================================== ====================== ======================
figure                                                      1.1                    1.2
=========================================================== ====================== ======================
skew over every flop and SRAM clock pin, SS / FF (limit 100) 324.9 / 184.6         54.0 / 34.3
register skew, SS / FF                                      49.6 / 36.3            46.3 / 25.3
registers, earliest to latest, SS                           468.0 to 517.6         460.8 to 507.1
mean register arrival, SS / FF                              490.7 / 280.2          484.4 / 276.4
descriptor SRAMs, SS                                        198.6 to 513.5         453.2 to 457.3
slice SRAMs (``u_slice0``), SS                              433.1 to 523.4         478.9 to 491.5
all SRAM clock pins, FF                                     116.9 to 298.8         253.8 to 282.0
insertion delay, SS (limit 595)                             566.9                  552.4
H-tree tap spread, SS / FF (limit 20)                       1.8 / 1.6              1.3 / 1.2
spine chain stages; spine against the slices, SS             0; -4.1               4; +5.6
flat setup SS / hold FF                                     +31.2 / +10.0          +36.2 / +9.7
slice ports, worst setup SS / hold FF                       +139.4 / +22.0         +45.8 / +27.8
top sign-off setup SS / hold FF                             +77.1 / +15.5          +43.9 / +12.3
slice sign-off setup SS / hold FF                           +42.3 / +6.1           +45.1 / +9.6
top hold cells (count, area share)                          7,699, 7.54%           5,210, 5.10%
block hold-cell area share                                  4.06%                  3.09%
SLVT share, top / block                                     0.96% / 1.55%          1.18% / 1.55%
standard cells, idle TT (mW)                                2.042                  2.170
standard cells, full load TT (mW)                           60.757                 59.203
idle over full load, TT / SS                                3.36% / 4.90%          3.67% / 5.23%
top standard cells placed, taps aside (cell area um2)       52,339 (8,649.4)       49,332 (8,332.2)
top clock tree cells (count, um2)                           844, 224.1             805, 213.5
=========================================================== ====================== ======================

Top hold cells by class of path (count, area um2):

================================ ============== ==============
class                            1.1            1.2
================================ ============== ==============
scan shift, inside the spine     4,828 (413.5)  886 (67.0)
port to spine                    1,637 (143.1)  2,843 (243.2)
inside the spine                 752 (62.5)     420 (33.7)
register to SRAM                 141 (11.2)     451 (35.8)
SRAM to register                 169 (14.1)     0
tap to spine                     166 (14.8)     595 (49.1)
spine to tap                     0              0
other port classes               6 (0.4)        15 (1.2)
total                            7,699 (659.7)  5,210 (430.0)
================================ ============== ==============

The top's hold-cell share is 5.10%, under the 5.25% of 1.0 that the release aimed at. The scan shift class fell by
3,942 cells, and of its 886 cells 717 now lie on paths under one branch gate. The tap-to-spine class grew with the
lost reconvergence credit of the trunk feed, and the register-to-SRAM class with the SRAMs' later clock.

What failed and what was not checked
------------------------------------

The port-to-spine class grew from 1,637 to 2,843 cells, and its cause was not found. Most of these cells go in at
the repair right after the tree, on placement estimates, and many paths end far above the margin: ``cmp2_data[5]``
into its port register takes four hold cells there and one more on global routes, and ends at +43.2 ps at FF on
the extracted layout, against a margin of 10 ps. On the placement estimates of the tree's stage that path had
+19.6 ps after its four cells, with the port register clocked 43.2 ps after the reference register of the port
budgets, against 34.4 ps once extracted; the repair on global routes then added the fifth. Leaving hold out of
that repair made the class larger (layout 5). The review's other open point,
the reconvergence credit of the trunk feed, is answered by layout 6 and stays as a cost. TT was not timed flat. The
completion-throughput goal stays open at 846 against 900 (the listed row).
