Release 1.3: the status ECO on the routed 1.2 levels
====================================================

Release 1.3 changes what the block does with a completion's status (Port and register interface, Changes in
release 1.3): bit 17 is reserved and a completion with it set is dropped as error cause 6, ``rel_info[19]`` flags
a timed-out release, and ``ERR_STATUS_COUNT`` at 0x0028 counts cause 6. Release 1.2 is frozen: its RTL, testbench
and scripts are unchanged, so ``make`` still rebuilds its databases. The change is a patch of the RTL and one of
the testbench in ``eco/``, and an ECO stage on each routed 1.2 level that puts the patched logic into the routed
database without placing anything again.

The 1.3 figures below come from the release run: ``make signoff`` and then ``make handoff`` on a clean clone of
commit ``088f244``, with the locked limits beside it (46 min 51 s, then 1 min 16 s). Its verdicts::

   eco: 12 added, 5 removed, 0 resized, 0 start cells moved, 32 nets routed again
   eco: 319 added, 48 removed, 0 resized, 0 start cells moved, 619 nets routed again
   PASS  frozen       7 of 7 items passed, 94 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS rou_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   OPEN  goals        7 of 8 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF OPEN rou_top_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
   eco-equiv-slice: ... against build/eco/src/rtl, eqcheck exit 0 after 6 s
   eco-equiv-top: ... against build/eco/src/rtl, eqcheck exit 0 after 12 s
   eco-equiv-bad: rou_slice differs from rtl, as it must
   eco-equiv-bad: rou_top differs from rtl, as it must
   scan-shift: PASS
   reset-x: PASS
   idle power: PASS
   handoff-compare: 144 figures, 138 compared, 3 not comparable; view slack -3.25 to +0.01 ps against the layout without reconvergence credit
   handoff-check: 14 passed, 0 failed

Cause and fix
-------------

The queue manager could not tell a complete parent from a timed-out one, because 1.2 sent 4'hF in
``rel_info[19:16]`` after a head timeout, and a normal release whose units OR to 4'hF carried the same. The status
field shrinks to bits 16 to 14, so the merged status never sets bit 3 of the merge word, and the release sets
``rel_info[19]`` from the parent's missing units instead (``~complete`` at R1, which only a timed-out pop can
show). The merge's M1 checks drop a completion with bit 17 set as cause 6, after causes 1 to 4, and the top counts
it in a sixth error counter. The review of the change (design review, rows E1 to E3) found no wrong outcome in
the RTL patch. It found that the change needed a testbench patch too, and two sentences of the 1.2 interface on
the error counters that were already wrong.

How the ECO works
-----------------

Each level's stage (``flow/common/eco_function.tcl``, run by ``make eco-layout``) reads the routed 1.2 database and
writes its netlist. ``scripts/eco_netlist.py`` builds a target netlist from it: the routed netlist as it is, with
the fan-in cone of every register, clock gate and SRAM input copied from the synthesis of the patched RTL, cut at
registers, macros and ports, which keep their names between the two netlists. The router's netlist update then
makes the routed design take on the target's register, macro and port inputs. It proves which of the copied nets
equal nets that the layout already has, and keeps every cell that still serves, so only the gates that the patch
needs come in. On the slice it added four gates and tied eight inputs of existing gates low, in place of the five
gates whose function the patch replaces:

   [INFO ECO-0020] Of 25565 inputs of registers, blocks and output ports 16 get another signal. 4 gates of the
   new netlist come, 0 signals are mended by a few gates, 9 inputs of gates move. The solver proved 2166 nets
   equal and gave up on 0.

New cells are then placed at the mean of their drivers, or of their loads where every driver is new, and
legalized with every start cell locked. The top's 35 new flops (``cause_events[6]`` and ``error_count[6]``) are
scan flops. Each goes into the chain just ahead of the same bit of a neighbouring counter, on that register's
scan enable and its leaf of the register block's branch-gate tree. Only nets whose pins changed lose their wires,
and global and detailed routing run incrementally on them. A repair round on extracted wires then holds every
start cell and untouched start net as dont_touch, so it can size and buffer only the new logic. The top's new
counter came out of the netlist update at -146.7 ps (flow timing, func, SS), because its incrementer had been
sized for synthesis alone; sized to the 40 ps margin that the 1.2 top's own paths were closed with, it met at
+45.0 ps with 22 new cells resized. Hold is repaired only where a path misses, and none did. A first repair with
a 10 ps hold margin on the slice put in 969 hold buffers for one endpoint at +9.65 ps and was not kept.

Both ECO'd netlists were proved equal to the patched RTL by the equivalence checker (``make eco-equiv``), and both
fail against 1.2's RTL, naming ``u_release.srel_info[19:16]``, ``u_merge.error_cause[1]``, ``u_merge.error_valid``,
``u_merge.m2_write`` and ``u_merge.m2_done`` in the slice, and the new counter in the top. Sign-off's own ``equiv``
and ``rtl`` checks pass as well.

ECO figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's ``frozen`` check)
     - Slice
     - Top
     - Goal (the ECO's own estimate)
   * - cells added
     - 12 (4 gates, 8 tie cells)
     - 319 (35 scan flops, 284 gates and tie cells)
     - 30 / 450
   * - cells removed
     - 5
     - 48
     - 10 / 80
   * - cells resized
     - 0
     - 0
     - 0 / 20
   * - start cells moved
     - 0
     - 0
     - 0 / 0
   * - nets routed again
     - 38
     - 718
     - 80 / 900
   * - ECO stage, final report and GDS merge (8 threads)
     - 21 s (synthesis of the patched RTL 14 s before it, views 9 s after)
     - 48 s (synthesis of the patched RTL 22 s before it)
     -
   * - full rebuild of both 1.2 levels to GDS in the same run
     - 4 min 36 s, against about 2 min 10 s for everything of the ECO, from the patched sources to the pictures
     -
     -

The two counts of nets differ by what they count. The ECO stage's own verdict lines give the nets whose wires it
destroyed and routed again, 32 in the slice and 619 at the top. The table gives sign-off's ``frozen`` figure
``nets_rerouted``, 38 and 718, which compares every net's wiring with the 1.2 DEF and so also counts the neighbours
whose wires the detailed router moved while it routed the changed nets. The goals bound the sign-off figure.

The estimates came from the patch. The slice's eight changed register inputs need one or two gates each, and the
top needs 35 flops, a 32-bit incrementer by up to four and a three-bit event sum (about 150 gates), a decode and
a gate for each of the 32 read-data bits, and the branch gate's enable term, with room for repair buffers. The
cells removed are named in the ``frozen`` table of each level's sign-off configuration, with the reason:

* slice: ``_29811_`` (INVx1), ``_29812_`` (AO332x1), ``_29813_`` (AO221x1), the status bits of the release word,
  and ``_37226_``, ``_40293_`` (AND3x1), the enables of ``error_valid`` and ``m2_write``.
* top: 45 gates of the read-data multiplexer, the register block's clock enable and the error-count logic
  (``_40669_`` to ``_48569_``: 20 OA332x1, 10 OA222x2, 4 AND4x1, 3 AND5x1, 3 OA22x2, 2 OA211x2, OR2x2, OAI21x1
  and NAND2x1), one repair inverter (``rebuffer2543``) and two hold buffers (``hold9123``, ``hold12469``) on
  nets that the update rebuilt.

The stage is deterministic: two runs on the same start gave the same DEF byte for byte, and the release run's
ECO'd DEF and SPEF of both levels are those of the working build (compared with ``cmp`` after the run).

Layout pictures, with every other standard cell and wire taken out and each ECO cell drawn as a 2 um square:

.. image:: rou_slice_eco.png
   :alt: The slice after the ECO: its SRAMs and the twelve new cells with their wires, in the merge logic above the SRAM row

.. image:: rou_top_eco.png
   :alt: The top after the ECO: slices, descriptor SRAMs and the new cells in the spine's lower arm, beside the register block

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - slice sign-off: setup at SS / TT / FF (func)
     - +45.1 / +271.5 / +320.5 ps
     - +44.4 / +271.0 / +321.9 ps
   * - slice sign-off: hold at SS / TT / FF (func and shift)
     - +21.2 / +15.6 / +9.6 ps
     - +21.2 / +15.6 / +9.6 ps
   * - slice sign-off: setup in shift at SS
     - +4,650.0 ps
     - +4,650.6 ps
   * - top sign-off: setup at SS / TT / FF (func)
     - +43.9 / +204.4 / +274.7 ps
     - +44.4 / +204.4 / +274.7 ps
   * - top sign-off: hold at SS / TT / FF (func and shift)
     - +30.3 / +18.5 / +12.3 ps
     - +29.7 / +20.4 / +10.4 ps
   * - top sign-off: setup in shift at SS
     - +4,490.1 ps
     - +4,490.5 ps
   * - flat timing: setup at SS (func), hold at FF (func / shift)
     - +36.2 ps, +9.7 / +9.7 ps
     - +35.5 ps, +9.7 / +9.7 ps
   * - insertion delay at SS / FF
     - 552.4 / 310.7 ps
     - 552.4 / 310.8 ps
   * - skew over every flop and SRAM clock pin, SS / FF (func and shift)
     - 54.0 / 34.3 ps
     - 54.1 / 34.4 ps
   * - skew over registers only, SS / FF
     - 46.3 / 25.3 ps
     - 54.1 / 27.2 ps
   * - H-tree taps, SS / FF; spine balance at SS
     - 1.3 / 1.2 ps; +5.6 ps, -20.1 / +31.4 with a stage more / less
     - 1.3 / 1.2 ps; +5.6 ps, -20.2 / +31.4
   * - hold cells, top / whole block
     - 5,210 (5.10%) / 3.09%
     - 5,208 (5.08%) / 3.08%
   * - SLVT share, top / whole block
     - 1.18% / 1.55%
     - 1.21% / 1.56%
   * - scan chains (36)
     - 961 to 969 flops
     - 961 to 979 flops (+1.7% / -0.2% of the mean)
   * - standard-cell idle power, TT / SS
     - 3.67% (2.170 against 59.203 mW) / 5.23%
     - 3.67% (2.171 against 59.116 mW) / 5.26% (2.488 against 47.337 mW)
   * - static drop of both levels together
     - 2.13%
     - 2.12%
   * - top: placed cells / cell area
     - 49,332 / 8,332.2 um2
     - 49,603 / 8,364.6 um2
   * - slice: placed cells / cell area
     - 28,492 / 4,553.9 um2
     - 28,499 / 4,554.2 um2
   * - top: registers (sign-off)
     - 11,985
     - 12,020
   * - wire length, top / slice
     - 624,719 / 215,693 um
     - 628,304 / 215,617 um
   * - static drop, top / slice
     - 1.955% / 0.173%
     - 1.947% / 0.172%
   * - sign-off power on the workload, top / slice
     - 225.14 / 47.94 mW
     - 224.28 / 47.73 mW
   * - completion throughput, least slice
     - 846
     - 846 (the listed miss)

The top's worst hold at FF is now on a new scan link, from ``error_count[6][9]`` into ``error_count[1][9]``'s
scan input (+10.4 ps). The new flops hang from their neighbours' leaves but sit closer to the leaf buffers, so
the earliest register of the top is now ``error_count[6][9]`` (453.0 ps at SS), which raises the register-only
skew from 46.3 to 54.1 ps. The skew over every flop and SRAM pin, the target, was set by the earliest descriptor
SRAM at 453.2 ps and now by that flop, 0.2 ps earlier (54.0 to 54.1 ps). The 35 new flops went into chains 8, 9
and 11, ahead of the bits of the counters that they copy. The
throughput figure is the same because the patched testbench draws its random statuses as 1.2's did, sending a
status drawn on bit 17 as 0: a first version drew three status bits only, which changed the random traffic and
read 867.

What was not checked
--------------------

The merge drain with a bit-17 unit, a bit-17 repeat right behind its own unit, and completion errors in
consecutive cycles beside a timeout have no directed case, only random runs (Port and register interface,
Requests that meet). The counter wrap at 2^32 is out of reach in simulation, as for the other counters. The ECO
was run on the 1.2 databases that this checkout rebuilds, not on a database from another checkout.
