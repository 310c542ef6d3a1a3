Release 1.5: a metal-only ECO on 1.4's spare cells
==================================================

Release 1.5 changes the function of release 1.4 by metal and vias alone. The slice drops a completion of unit
length zero as cause 6, now a malformed completion, and the top gains ``ERROR_HOLD`` in ``CTRL[1]`` and a
write-one-to-clear valid bit in ``LAST_ERROR`` (Port and register interface, Changes in release 1.5). The RTL,
testbench and flow of 1.4 stay as they are, so ``make`` still rebuilds 1.4's databases; the RTL and test changes
are the patches in ``eco/``, and the ECO stage (specification, Release 1.5 as a metal-only ECO) runs on 1.4's
routed and filled databases using only 1.4's spare cells.

The figures below come from the release run: ``make signoff`` and then ``make handoff`` on a clean clone of
commit ``0df70cf``, with the locked limits beside it (62 min 14 s, then 69 s). Its verdicts::

   SIGNOFF PASS rou_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN rou_top_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
   frozen: ports, clock_tree, base_layers, pins, pin_order, outline 0 changes; layers M5, V4 (slice) and V5 to M9
           (top) 0 changes; cells_added, cells_removed, cells_resized, cells_moved 0; nets_rerouted 34 / 53
   eco-equiv-bad: rou_slice differs from rtl, as it must; rou_top differs from rtl, as it must
   flat-timing: 4 sessions passed, 0 failed;  flat-timing-bad: all 14 cases fail, as they must
   scan-shift: PASS;  reset-x: PASS;  reset-x-netlist: PASS;  power split: PASS (idle 3.44% TT, 5.22% SS)
   SPARES PASS: 0 misses   (each report and comparison of both levels, and the cases)
   eco_masks: rou_slice, masks changed: M1, V1, M2, V2, M3, V3, M4
   eco_masks: rou_top, masks changed: M1, V1, M2, V2, M3, V3, M4, V4, M5
   handoff-compare: 144 figures, 138 compared, 3 not comparable; view slack -1.16 to +0.01 ps against the layout
   without reconvergence credit

The ECO plan
------------

Each level's change is a small cone of logic between nets of the 1.4 layout (``eco/LEVEL_cone.v``), whose ports
are bound to pins of the 1.4 database (``eco/LEVEL_cone.txt``). Synthesis maps it onto the logic kinds of the
level's island mix alone; the ECO stage binds each gate to the nearest free spare of its kind and the flops to
spare flops under the named gate, cuts ties and replaced nets, and routes the touched nets with every other wire
held.

================================================ ======================= =======================
ECO plan                                         Slice                   Top
================================================ ======================= =======================
cone                                             malformed flag into     ERROR_HOLD, last_cleared,
                                                 ``m1_status[3]``        LAST_ERROR's gate enable,
                                                                         read data bits 1 and 31
cone inputs / outputs                            15 / 1                  22 / 5 and two spare flops
gates after synthesis on the spare kinds         12 (AND2 barred)        21
spares used (of them flops)                      12 (0) of 864           23 (2) of 1,610
islands drawn on                                 4                       5
nets touched                                     34                      53
of them branched from their old wires            14                      18
nets routed again whole                          20                      35
highest layer of the patch                       M4                      M5
================================================ ======================= =======================

Spares used, by kind and island (``make eco-spares``, which tells them by their loads alone; the ECO stage's
own list is ``eco_spares_used.txt`` in each level's results):

======= ============================================================ ==========================================
Level   By kind                                                      By island
======= ============================================================ ==========================================
slice   nand2 7, nor2 2, or2 1, ao21 1, ao221 1                      spare_018 7, spare_023 1, spare_031 2,
                                                                     spare_034 2
top     inv 9, and4 4, and3 2, nor2 2, oa211 2, and2 1, nand2 1,     spare_069 11, spare_000 5, spare_066 5,
        flop 2                                                       spare_001 1, spare_005 1
======= ============================================================ ==========================================

At the top, ``spare_069_flop_1`` is ``ERROR_HOLD`` and ``spare_069_flop_0`` is ``last_cleared``. Both are clock
sinks of ``u_control.u_regs.u_branch_gate`` (on leaf ``clknet_leaf_4__13218_``) since 1.4, and both join the
chain before ``u_control.u_regs.error_count[1][25]``, on the same leaf, 3.1 and 3.2 um away. That chain (chain 1)
grows from 961 to 963 flops, within the 36 chains' range of 961 to 978.

Masks changed (``make eco-masks``, the drawn shapes of each level's own cell and of its vias, 1.4 against 1.5):

======= ============================================== ==============================================
Level   Changed                                        Unchanged
======= ============================================== ==============================================
slice   M1, V1, M2, V2, M3, V3, M4                     V4, M5 (and nothing above M5 in the slice)
top     M1, V1, M2, V2, M3, V3, M4, V4, M5             V5, M6, V6, M7, V7, M8, V8, M9
======= ============================================== ==============================================

The drawn area of each changed layer moves by a few um2 at most; the slice's M3 by 3.3 um2 of its 1,452 um2,
the most of any layer.

Pictures: ``runs/rou_slice_eco.png`` and ``runs/rou_top_eco.png`` show each level's macros, the used spares as
blue squares and the patch's own wires (each branch and each net routed again, from the routing session).

How the ECO stage got there
---------------------------

Three things came up on the way, each fixed before the release commit.

* **Routing again whole moved held layers.** The first top patch routed every touched net again from scratch.
  Sign-off's ``[frozen]`` table then failed ``layers`` on V5, M6, V6 and M7: three nets that had only gained a
  load (the address bit 7 and captured-write decodes and the scan enable of the new hop) and one cause bit's D net
  that the patch cut had run on M6 and M7 in 1.4 and came back on M5 and below. The stage now branches a net that only gains pins
  from its nearest old segment on an allowed layer, keeping every old wire, and stops before routing if a net
  that loses a pin runs on a held layer. The router draws the joined segment again from the joint, so the splice
  cuts the old segment back to the rest; without that, the router's own wiring check found 20 overlaps, and
  sign-off's ``parasitics`` failed on three of the slice's branched nets.
* **The valid bit.** With the clear in ``last_valid`` itself, the gate of the valid and cause bits would have had
  to open for a clear alone, and the cause bits' D nets, which run on M6, would have been cut. The valid bit is
  ``last_valid & ~last_cleared`` instead, with ``last_cleared`` a second spare flop (design review, U6).
* **Branches on patches.** The first tap rule took the nearest old shape, which can be a via patch; two top nets
  then joined their branches by overlap only (wiring check: 27 faults). Taps are now segments as wide as their
  layer's wires and at least three times as long.

The first clean-clone run of the release (commit ``47a50fd``) passed both sign-off runs and the equivalence proofs,
and then stopped at flat timing's bad cases: two of them cut or renamed the first nets of the slice's SPEF, which
in 1.4 were the slice's own nets, and in the ECO'd SPEF, written from a database read from DEF, are its port nets,
whose drivers lie at the top. Both cases now take the slice's own synthesized nets wherever the SPEF lists them.
The same run showed that the ECO paths of flat timing took the tag allocator's ``spare_group`` registers for
spares; the pattern now takes spare cells by their full name.

The stage's own checks were each seen to fail on a bad input (``make eco-stage-bad``: the wiring check on the
top's patched database, 53 faults, and the spare stage under an M4 limit at the top, which stops on the two cut
nets that run on M5), as were the splice and cone scripts' cases (``make eco-cases``, 7 and 4 cases).

Timing of the patch
-------------------

Flat timing reports every path through a used spare's output and from the used spare flops (``eco_paths.rpt`` in
each session of ``make eco-flat-timing``; 71 spare outputs drive a load, 12 in each of the four slices and 23 at
the top). The slice alone was timed by hand with the same script on the ECO'd slice, at SS in func:

============================================ ============= ============= ============= =============
Paths of the patch (ps)                      SS func       SS shift      FF func       FF shift
============================================ ============= ============= ============= =============
slice alone, setup / hold (by hand)          +595.3/+138.0
top with the slices, setup                   +207.9        +9,096.9      +656.9        +9,545.9
top with the slices, hold                    +73.1         +73.1         +26.3         +26.3
from the used spare flops, hold              +73.1         +73.1         +26.3         +26.3
============================================ ============= ============= ============= =============

The slice's worst patch path runs from ``u_intake.completion_data[24]`` through ``spare_023_nand2_1``,
``spare_018_ao221_0``, ``spare_018_nor2_1``, ``spare_018_ao21_1`` and the hold buffer ``hold4569`` into
``u_merge.m1_status[3]``, 755.4 ps of arrival against 1,350.7 ps required at SS. The length bit's QN drives a
36 um branch to island 023 with a slew of 154 ps, which costs nothing here. The top's worst runs from the
captured address through the 1.4 read-data decode and ``spare_069_nor2_1`` and ``spare_069_inv_2`` into
``u_control.u_cfg_target.read_data[1]`` (+207.9 ps), since it joins at the end of the old read path; the enables
of LAST_ERROR's clock gates have +403.9 ps. The new scan hop from ``spare_069_flop_1`` to ``spare_069_flop_0`` on
one leaf net holds by +26.3 ps at FF, and the one from ``spare_069_flop_0`` to
``u_control.u_regs.error_count[1][25]`` by +27.1 ps, without a hold cell.

The slice's patch lies between the intake register and ``m1_status[3]``, a whole cycle away from the merge loop,
so RVT spares are fast enough there by a wide margin; the M1 accept path is the one 1.4 built (slice sign-off
setup +77.3 ps, as in 1.4). The new scan hops at the top run from each spare flop to its neighbour on the same
leaf net with no hold cell.

Equivalence
-----------

The slice was proved equal to the patched RTL directly, and the top in two steps, because the direct search
found no relation between the patched RTL's registers and the netlist that 1.4's synthesis built within its
budget (exit 2 after 641 s, with the hints of both syntheses). The patched RTL's own synthesis was proved equal to
the patched RTL, and the ECO'd top equal to that synthesis register by register, in a copy in which the two used
spare flops bear the names of the registers that the ECO stage's list gives them (design review, U1). Swapping
the two names is refuted. Both ECO'd netlists are unequal to 1.4's RTL. Sign-off's ``equiv`` and ``rtl`` checks
passed at both levels as well.

From the release run (the equivalence checker's verdicts, shortened):

* slice, ECO'd netlist against the patched RTL: equal (exit 0, 21 s);
* top, the patched RTL's synthesis against the patched RTL: equal (exit 0, 11 s);
* top, ECO'd netlist with the used spare flops named as their registers against that synthesis, register by
  register: equal (exit 0);
* bad cases: both ECO'd netlists against 1.4's RTL differ, as they must (slice first at ``u_merge.m1_status[3]``
  and the merge word's bit 44, top first at ``cfg_rdata[14]``), and the paired proof with the two names swapped
  differs, as it must.

1.4 against 1.5
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or aim
     - 1.4 (``db63cd4``)
     - 1.5
   * - flat setup, SS func / shift
     - 0 ps
     - +59.7 / +4,511.8 ps
     - +59.7 / +4,511.8 ps
   * - flat hold, SS func / shift
     - 0 ps
     - +21.3 / +21.3 ps
     - +21.3 / +21.3 ps
   * - flat setup, FF func / shift
     - 0 ps
     - +270.3 / +4,715.1 ps
     - +270.3 / +4,715.1 ps
   * - flat hold, FF func / shift
     - 0 ps
     - +11.6 / +10.5 ps
     - +11.6 / +11.6 ps
   * - top sign-off, setup SS / TT / FF
     - 0 ps
     - +66.8 / +199.3 / +269.7 ps
     - +66.8 / +199.3 / +269.6 ps
   * - top sign-off, hold SS / TT / FF
     - 0 ps
     - +42.8 / +27.1 / +14.7 ps
     - +42.8 / +27.0 / +14.7 ps
   * - slice sign-off, setup SS / TT / FF
     - 0 ps
     - +77.3 / +262.7 / +314.2 ps
     - +77.3 / +261.2 / +315.6 ps
   * - slice sign-off, hold SS / TT / FF
     - 0 ps
     - +20.3 / +17.4 / +10.9 ps
     - +20.8 / +17.4 / +10.9 ps
   * - insertion delay (SS / FF)
     - 595 ps
     - 567.6 / 329.9 ps
     - 567.6 / 329.9 ps
   * - skew over every flop and SRAM clock pin, SS / FF
     - 100 ps
     - 47.4 / 35.5 ps
     - 47.4 / 35.5 ps
   * - H-tree tap spread, SS / FF
     - 20 ps, and within 0.5 ps of 1.4
     - 10.4 / 9.1 ps
     - 10.4 / 9.1 ps
   * - hold cells, top / block
     - under 10% (aim 5.25% at the top)
     - 5.28% / 3.35%
     - 5.28% / 3.35%
   * - SLVT, top / block
     - 28%
     - 1.55% / 2.20%
     - 1.55% / 2.20%
   * - static drop, top / slice / both
     - 2% / 1% / 3%
     - 1.953% / 0.200% / 2.15%
     - 1.953% / 0.200% / 2.15%
   * - idle power, TT / SS
     - 15% (aim 10% at TT)
     - 3.44% / 5.22%
     - 3.44% / 5.22%
   * - idle / full load, TT
     - none / listed
     - 2.078 / 60.387 mW
     - 2.079 / 60.417 mW
   * - scan chains (36)
     - within 10% of their mean
     - 961 to 978
     - 961 to 978, chain 1 from 961 to 963
   * - coverage, all runs of the locked bench (lines / branches)
     - 90%
     - 99.9% / 99.8% (top), 99.7% / 99.3% (slice)
     - 99.9% / 99.8% (top), 99.7% / 99.3% (slice)
   * - mutants, top / slice (all, control)
     - 26 of 30, 14 of 20
     - 28/30, 18/20 / 28/30 (27/30 by the own bench), 18/20
     - 28/30 (27/30 by the own bench), 18/20 / 28/30 (27/30 by the own bench), 18/20
   * - hand-off comparison
     - every compared figure within bounds
     - 138 of 144 compared, -1.16 to +0.01 ps
     - 138 of 144 compared, -1.16 to +0.01 ps
   * - cells added, removed, moved, resized
     - 0 (frozen)
     -
     - 0, 0, 0, 0 at both levels
   * - nets routed again, slice / top
     - none
     -
     - 34 / 53 (14 / 18 of them branched)
   * - spares, slice / top (unused)
     - none
     - 864 / 1,610
     - 852 / 1,587 (12 / 23 used)
   * - area of the unused spares, slice / top (share)
     - about 2%
     - 104.5 / 201.1 um2 (2.23% / 2.33%)
     - 100.2 / 192.6 um2 (2.20% / 2.31%)
   * - farthest logic cell from an island, slice / top
     - 20 um
     - 14.60 / 16.90 um
     - 14.60 / 16.90 um
   * - standard cells, whole block (spares aside)
     - none
     - 178,156
     - 178,227 (the used spares count as logic)

Every worst slack at SS and FF, every clock figure and every share is as 1.4 has it. Flat hold at FF in shift
rose from +10.5 to +11.6 ps: 1.4's worst path there, from ``u_control.u_cfg_port.read_data[29]`` to the port
``cfg_rdata[29]``, is no longer among the 20 worst (all +12.0 ps or more), and the worst is now a slice path that
1.4 had at +11.6 ps too; why the port path gained was not traced. The slice's setup at TT lost 1.5 ps and its hold at SS gained 0.5 ps; those paths were not
traced. Full-load power rose by 0.030 mW (pending, as in 1.4).

Parasitics of the untouched nets
--------------------------------

Three figures moved on paths that the ECO did not touch: flat hold at FF in shift (+10.5 to +11.6 ps), and the
slice's sign-off setup at TT (-1.5 ps) and hold at SS (+0.5 ps). We compared every net that is in neither level's
``eco_touched.txt`` between 1.4's SPEF (``6_final.spef`` of each level's 1.4 flow) and the ECO'd SPEF
(``build/eco/LEVEL/final``), both from the clean-clone run of ``0df70cf``:

================================================ =============================== =================================
Untouched nets, 1.4 against 1.5                  slice                           top
================================================ =============================== =================================
nets in both SPEFs                               29,346                          53,049
resistance changed                               none                            none
total capacitance changed                        1,069                           1,152
sum of total capacitance (fF)                    39,919.6 to 39,935.7 (+0.040%)  121,454.8 to 121,470.8 (+0.013%)
largest rise, largest fall (fF)                  +0.400 ``net2386``,             +1.293 ``clknet_leaf_4__13218_``,
                                                 -0.115 ``srel_handles[41]``     -0.625 ``_25092_``
changed nets within 0.5 um of a touched or new   1,069 (all but 57 within        1,152 (all but 52 within
net's wire, in plan                              0.05 um)                        0.05 um)
================================================ =============================== =================================

No untouched net differs in its DEF text (connections and wires) between 1.4's ``6_final.def`` and the ECO'd
DEF, and no net farther than 0.5 um from the patch changed at all. The changes are the coupling of the patch's
new wires, and of the old wires it removed, to their neighbours. The largest is on the register block's gated
leaf ``clknet_leaf_4__13218_``, which clocks the two used spare flops, beside which the new scan hop and D nets
run.

To test the round trip through DEF directly, we read 1.4's ``6_final.def`` of each level into a new session of
the router with the LEFs of the ECO's load step, the level's libraries and its ``6_final.sdc``, sourced the
platform's ``setRC.tcl``, and ran ``extract_parasitics -ext_model_file rcx_patterns.rules`` after
``define_process_corner -ext_model_index 0``, as the flow's final report does. Every net's total capacitance
equals 1.4's ``6_final.spef`` to 0.000001 fF at both levels (39,934.537 and 121,509.186 fF in sum), and
resistance differs by 0.05 ohm at most, on 3 slice nets and 4 top nets. Extracting 1.4's ``6_final.odb`` gives
the same. The round trip changes nothing, and the ECO'd SPEF is right for its layout.

Note that the router extracts otherwise when no library is loaded. The same slice DEF then gives 542,131
pieces of metal instead of 395,853 and half the resistance (5.37 against 10.73 Mohm summed over the nets), with
capacitance within 0.1 fF per net. Both flow SPEFs come from sessions with libraries loaded. Sign-off's own
extraction of the ECO'd slice (``parasitics/SS.spef``) reads 1.8% more resistance than the flow's SPEF and 8.5%
less total capacitance, so on resistance it sides with the flow's extraction and not with the bare one.

Sign-off's extraction sees the same differences. Its SS SPEF of the 1.4 slice DEF (the sign-off run kept in
``build/signoff/rou_slice``, on the DEF with sha256 ``3d50b6dc``, the file of the release run) against its SS
SPEF of the ECO'd slice changes 1,051 untouched nets by +15.6 fF in sum and the resistance of none, led by the
same nets (``net2386`` +0.387 fF). At the top (DEF ``84e39e5f`` against the ECO'd one) it changes 1,131 nets by
+15.7 fF, with ``clknet_leaf_4__13218_`` at +1.361 fF.

On 1.4's worst path in shift at FF, the data nets (``_02366_``, ``net777``, ``cfg_rdata[29]``) are unchanged,
the launch clock nets ``clknet_0__13217_`` and ``_13255_`` gained 0.016 and 0.024 fF, and every other clock net
of the path, slice nets included, moved by less than 0.004 fF. The arrival at ``cfg_rdata[29]`` is 326.0 ps in
both releases. What moved is the required time. The shift SDC sets the port's output delay with sign-off's
``at_mean_arrival core_clk``, which names as reference pin the register whose clock arrival is nearest the mean
at every corner. About 35,000 registers share a clock spread of 35.5 ps at FF, so a fraction of a fF on any
clock net can make another register the nearest, and the port's hold check then takes that register's
reconvergence credit. We ran flat
timing's FF shift session (``scripts/flat_timing.tcl``, 4 threads) with an extra SDC that prints the reference
and the port's path and stops, on each mix of the two releases' files:

================ ======================================================= ============= =============== ===========
Top / slice      Reference register                                      Credit (ps)   cfg_rdata[29]   Worst hold
================ ======================================================= ============= =============== ===========
1.4 / 1.4        ``u_slice1/u_parent_state.done[48]``                    2.6           +10.5           +10.5
1.5 / 1.5        ``u_crossbar.g_port[0].u_port.u_voq.head_word[3][14]``  19.1          +27.4           +11.6
1.4 / 1.5        ``u_slice0/u_order_lists.tails[168]``                   2.6           +9.4            +9.4
1.5 / 1.4        ``release_path[3].u_queue.entries[96]``                 19.1          +27.5           +11.6
================ ======================================================= ============= =============== ===========

The slice's sign-off moves the same way. Its worst setup at TT is ``u_order_lists.heads[50]`` to ``scan_out[0]``
in both runs, with 456.1 ps of arrival, and the reference moved from ``u_order_lists.heads[98]`` (clock at
1,351.8 ps) to ``u_parent_state.allocated[196]`` (1,350.4 ps), so the slack went from +262.7 to +261.2 ps. At FF
the same path gained 1.4 ps with a new reference. At SS, 1.4's worst hold was the input path from ``scan_in[3]``
(+20.3 ps, against ``u_order_lists.tails[466]``). Against ``u_parent_state.timing_out[39]`` it reads +24.2 ps in
1.5, and the worst is now the register path from ``u_order_lists.r1_was_tail`` to
``u_create_queue.entry_parent[0][0]``, at +20.8 ps in both runs.

The ECO thus moved about 1,100 untouched nets at each level, by at most 0.4 fF in the slice and 1.3 fF at the
top, and none of the moved figures comes from them. Each was set by a port path whose reference register
changed, and the register paths that now set two of them are as they were in 1.4. Such a
figure can jump by the difference in credit between two registers (17 ps here) with any change of the layout, so
port slacks of two releases compare only with the same reference register. Nothing in the flow was changed. The
scripts (SPEF and DEF comparisons, the round trip and the timing probe) stay in ``build/h_spef``, uncommitted.
We did not run sign-off's ``parasitics`` check ourselves, and compared its extraction only at SS.

What failed and what was not checked
------------------------------------

* Completion throughput 846 against 900 (unchanged, pending row ``rou_top_eco:goals:bench_completion_mpps``).
* Full-load power at TT 60.417 mW, 0.030 mW above 1.4 (pending row ``idle_power_full_load``).
* The direct equivalence proof of the ECO'd top against the patched RTL stayed undecided (exit 2); the two-step
  proof above stands in for it.
* The farthest logic cell from a spare of some kinds grew, since the ECO used the nearby ones: slice nand2 14.57
  to 19.46 um, top and3 16.96 to 25.56 um and and4 17.09 to 31.90 um. Only the distance to an island is bound
  (20 um), and it is unchanged (14.60 and 16.90 um).
* The extra bench runs in sign-off with ``ROU_EXTRA_PORTS_ONLY``, because sign-off's mutant runs flatten the
  design and the error_hold run's probes of the register block then have nothing to read. In that build a
  same-cycle trial accepts the outcome of either order; ``make eco-bench-extra``, in CI and ``make signoff``, runs
  the probed version.
* The routing session's final DRC report lists violations between held wires and the obstructions that stand for
  a branched net's old wires (74 at the top), which come from that session's stand-ins and not from the layout,
  and were not counted. Sign-off's ``drc`` and ``routing`` checks and the router's wiring check judged the spliced
  layouts of both levels.
