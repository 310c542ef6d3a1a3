Release 1.1: idle clock power
=============================

Release 1.1 puts a branch clock gate at the root of each of the top's own register groups, lets the tree
builder size the clock gates, keeps the port buffers through the repairs, and holds the idle-power limit at TT
and SS. The split of 1.0's idle power that led to it, and the layouts that failed on the way, are in the run
record on idle power by unit and clock branch. The slice is unchanged and is built from the same RTL and
settings as in 1.0.

The 1.1 figures below come from the release run: ``make signoff`` and then ``make handoff`` on a clean clone of
commit ``1fec72c``, with the locked limits beside it. The 1.0 figures come from the release run of ``3bedeac``.

Before and after
----------------

======================================================== ============== ==============
figure                                                   1.0            1.1
======================================================== ============== ==============
standard cells, idle TT (mW)                             8.865          2.042
standard cells, full load TT (mW)                        61.409         60.757
idle over full load, TT (limit 15%, aim 10%)             14.44%         3.36%
standard cells, idle SS (mW)                             7.691          2.384
standard cells, full load SS (mW)                        49.040         48.638
idle over full load, SS (limit 15%)                      15.68%         4.90%
clock network, idle TT / full TT (mW)                    8.783 / 45.102 1.962 / 44.615
clock buffers and inverters, other than the H-tree       4,745          3,461
of them, full TT (mW)                                    22.552         21.840
clock gates (count, full TT mW)                          4,076, 2.631   4,106, 3.319
register clock pins, full TT (mW)                        19.835         19.373
other standard cells, full TT (mW)                       16.308         16.142
top standard cells, placed (taps aside)                  52,670         52,339
top cell area (um2)                                      8,779.6        8,649.4
top clock tree cells (count, um2)                        2,128, 581.7   844, 224.1
top hold buffers (count, area share of the top)          5,684, 5.25%   7,699, 7.54%
whole block standard cells with taps                     179,002        178,671
whole block hold-buffer area share                       3.33%          4.06%
SLVT share, top / block                                  1.36% / 1.68%  0.96% / 1.55%
top cells after synthesis                                38,559         38,166
flat setup, SS func (ps)                                 +31.2          +31.2
flat hold, FF func and shift (ps)                        +5.5           +10.0
top sign-off setup SS / hold FF (ps)                     +46.9 / +5.4   +77.1 / +15.5
slice sign-off setup SS / hold FF (ps)                   +42.3 / +6.1   +42.3 / +6.1
insertion delay, SS late (ps, limit 595)                 564.2          566.9
register skew SS / FF (ps)                               41.0 / 29.6    49.6 / 36.3
H-tree tap spread SS / FF (ps)                           3.0 / 2.8      1.8 / 1.6
slice ports, worst setup SS / hold FF (ps)               +104.2 / +25.5 +139.4 / +22.0
static IR drop, top / both levels                        1.955% / 2.10% 1.955% / 2.10%
======================================================== ============== ==============

The insertion delay grew by 2.7 ps and stays at a slice's merge-word SRAM. The spine's tree, with its new gate
level, needs its whole delay chain removed to come near the slices: the tree builder sizes the branch gates and
needs fewer levels above them, but on global routes the spine is still 17.6 ps later than its target with no
stage left, and on the extracted layout its mean register arrival (490.7 ps) is about 5 ps later than the mean
tap arrival plus the slices' latency. The skew grew by 8.6 ps at SS from that offset. The descriptor SRAMs'
clocks now come off the tree above the branch gates, so they arrive far earlier than before (198.6 ps at SS
against 406.5 ps), and every path to and from them still meets timing. The hold repair added 2,015 hold buffers at the top, because
the branch subtrees change the clock arrival of the registers on each side of the crossbar and release paths;
the worst hold grew from +5.4 to +15.5 ps at the top's sign-off.

What failed and what was not checked
------------------------------------

The completion-throughput goal stays open at 846 against 900 (the listed row); the branch gates change no cycle
of the design (the lockstep bench and the eleven bench runs agree with 1.0's figures). The hand-off comparison
is reported in the hand-off record. The SRAM figures are estimates from typical-only models and are left out
of every ratio. One seed of the idle and workload windows was measured.
