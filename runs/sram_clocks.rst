SRAM clocks and hold cells of release 1.1
=========================================

The specification's skew target counts every flop and SRAM clock pin that ``core_clk`` reaches, and release 1.1
measured it over registers only. Before the tree was changed for release 1.2 we took the SRAMs' clocks and the
top's hold cells apart on the layouts of the 1.1 release run (clean clone of ``1fec72c``), and on the 1.0 release
run's layouts (``3bedeac``) for the hold cells. The SRAM table comes from ``make flat-timing`` at commit
``a011fee`` run on those layout files, and the hold cells from ``make -f tools/flow_top.mk top-hold-classes`` on
the 1.1 and 1.0 final top databases. Times are in ps, each arrival midway between early and late.

Skew over every sink
--------------------

========== ======================== ======================== ========================
release    SS func and shift        FF func                  FF shift
========== ======================== ======================== ========================
1.0        114.5 (406.5 to 521.0)   70.5 (226.6 to 297.1)    82.9 (226.6 to 309.5)
1.1        324.9 (198.6 to 523.4)   184.6 (116.9 to 301.4)   184.6 (116.9 to 301.4)
========== ======================== ======================== ========================

Both releases miss the 100 ps target at SS on this measure, 1.1 also at FF. In both the earliest sink is the
descriptor SRAM ``u_desc_banks.u_sram0`` and the latest at SS a merge-word SRAM inside a slice. The register-only
skew that both releases reported (41.0 and 49.6 ps at SS) is not the target.

SRAMs at SS and FF (1.1)
------------------------

The four descriptor SRAMs and the seven of ``u_slice0``; each register file's write clock shares its read clock's
net and arrives within 0.7 ps of it. "Cells" counts the cells from the port, with the clock gates among them.
The slacks are the worst setup and hold of the paths that the SRAM launches and of those that it captures, at
the corner of the column.

=================================== ======= ======= ======== ============ ============ ============ ============
SRAM                                SS      FF      cells    launch setup launch hold  capture      capture hold
                                                    (gates)  SS           FF           setup SS     FF
=================================== ======= ======= ======== ============ ============ ============ ============
``u_desc_banks.u_sram0``            198.6   116.9   4 (0)    +553.9       +103.0       +87.9        +188.5
``u_desc_banks.u_sram2``            317.2   184.9   6 (0)    +594.7       +113.4       +110.7       +93.2
``u_desc_banks.u_sram3``            324.6   191.7   6 (0)    +591.6       +124.1       +147.3       +100.0
``u_desc_banks.u_sram1``            513.5   297.3   11 (0)   +191.4       +225.5       +179.6       +32.6
``u_order_lists.u_link``            433.1   250.2   11 (1)   +100.1       +238.6       +85.7        +42.1
``u_unit_results.g_bank[1]``        472.5   270.4   12 (1)   +647.8       +194.6       +161.3       +29.0
``u_unit_results.g_bank[0]``        476.0   273.5   12 (1)   +670.7       +198.3       +164.0       +25.5
``u_unit_results.g_bank[3]``        517.5   293.7   13 (1)   +617.6       +208.7       +209.2       +13.5
``u_unit_results.g_bank[2]``        517.8   293.9   13 (1)   +636.3       +212.4       +208.5       +15.6
``u_merge_words.u_copy_a``          523.1   298.4   13 (1)   +52.3        +224.7       +376.2       +22.3
``u_merge_words.u_copy_b``          523.4   298.8   13 (1)   +334.7       +233.3       +250.5       +22.3
=================================== ======= ======= ======== ============ ============ ============ ============

The mean register arrival was 490.7 ps at SS and 280.2 ps at FF, and the registers spread from 468.0 to 517.6 ps
at SS. The descriptor SRAMs' paths from the port are all buffers: the H-tree root and centre, the spine tree's
root and, for ``u_sram0``, nothing else but its own buffer::

   u_desc_banks.u_sram0.u_macro/clk: BUFx16f > BUFx16f > BUFx16f > BUFx12f
   u_desc_banks.u_sram1.u_macro/clk: BUFx16f > BUFx16f > BUFx16f > BUFx16f > BUFx12f > BUFx12f > BUFx12f > BUFx12f
                                     > BUFx12f > BUFx12f > BUFx12f

Each descriptor SRAM's buffer was fed from the net above the spine tree leaf nearest to its pin. In 1.1 the
tree's leaves nearest the centre are the nets into the branch gates, so three of the four SRAMs took their clock
from one or two levels below the tree's root, 166 to 292 ps ahead of the mean register, and ``u_sram1`` found a
leaf of the ungated subtree and arrived 22.8 ps after it. The spread among the four (315 ps) is set by which leaf
happens to be nearest, not by any design. Inside the slice the same rule puts the link SRAM 57.6 ps ahead of the
mean register and the merge-word SRAMs 32.7 ps after it, since the tree has fewer levels above the link SRAM's
leaf. Every path to and from the SRAMs meets timing; the early descriptor SRAMs cost hold on the paths they launch
(``u_sram0``'s reads into the registers reach +40.2 ps at SS hold) and give their write paths a large hold margin.

Hold cells by class of path
---------------------------

Each hold cell counts once, under the worst hold path through its output over both corners. A path that ends on a
scan input counts as scan shift.

================================ ============== ==============
class                            1.0            1.1
================================ ============== ==============
scan shift, inside the spine     3,297 (260.4)  4,828 (413.5)
port to spine                    1,490 (130.2)  1,637 (143.1)
inside the spine                 424 (35.8)     752 (62.5)
register to SRAM                 288 (24.1)     141 (11.2)
SRAM to register                 0              169 (14.1)
tap to spine                     174 (15.0)     166 (14.8)
spine to tap                     0              0
port to tap, scan port to spine  11 (0.9)       6 (0.4)
total (area um2)                 5,684 (466.5)  7,699 (659.7)
================================ ============== ==============

The rise from 1.0 to 1.1 (2,015 cells) is mostly on scan shift paths inside the spine (+1,531). The class count
also splits the register-to-register paths that took hold cells by whether both flops hang under the same
branch gate (1.0 had no branch gates, so there it is the same fine gate), and by the clock skew at FF as the
hold check sees it without reconvergence credit (capture late minus launch early). From the 1.1 table::

   class                            gates              < 30     30 to 40     40 to 50     50 to 60     60 to 70
   scan shift, inside the spine     same              0 / 0        4 / 4    424 / 431      25 / 35        0 / 0
   scan shift, inside the spine     different     120 / 138    432 / 620  1403 / 2292    384 / 932    111 / 369

Of the 4,828 scan shift cells, 4,353 sit on shift paths between flops under different branch gates, which share
only the tree above the gates and so get little reconvergence credit, against about one cell a path under one
gate. The scan stitch ordered each chain's flops by distance alone, so a chain crossed between groups many times.
The SRAM classes moved with the SRAM clocks: the early SRAMs' read paths took 169 cells that 1.0 did not need.

What the release 1.2 change takes from this
-------------------------------------------

The descriptor SRAMs are clocked from a delay chain whose length is set from measured arrivals, the slice's SRAMs
are each moved to the slice's mean register arrival, and each scan chain takes one branch gate's flops in a row.
The result is in the release 1.2 record.
