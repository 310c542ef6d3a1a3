Release 1.7
===========

Release 1.7 adds the 1.0 GHz speed grade of the block (``rou_slice_1g`` and ``rou_top_1g``) beside the 900 MHz
grade, from the same RTL, outline, pin plan, layers and memories, and closes three open items of 1.6 at both
grades (specification, Release 1.7: the 1.0 GHz speed grade). No RTL changes: the run record of the speed grade
(``runs/speed_grade_1g.rst``) found every failing path of 1.6 at 1.0 GHz to be cells inside one unit, and
synthesis and repair at the grade's period closed them all.

Release 1.7 is declared at ``480877a``; it was first declared at ``3fcc9e7``, whose 1.0 GHz pins were not 1.6's.
The first section below records the work after ``480877a``, which is not yet released: its release run was cut
short (below). The sections after it keep the record of the run at ``480877a`` and of the trials before it.

After 480877a
-------------

Five things changed after ``480877a``:

* The spare stage adds islands after the grid until every free row point lies within 19 um of an island centre
  (specification, Spare cells). At ``480877a`` the 1.0 GHz grade's fixed pins drew a repair buffer to the east
  edge of the slice, 21.05 um from an island, and one to the west end of the top's horizontal arm, 26.26 um
  away, in grid cells that held no logic when the islands were made.
* A top chain that would start in the test clock mux's domain starts with one ``core_clk`` flop. The layouts of
  the new islands put the register port's flops at the head of three top chains at 900 MHz. In ``func`` the
  path from ``scan_in`` to such a flop's SI pin is a crossing, whose 1 ns bound counted the port's budget and
  clock latency (932.5 ps together) as data delay, and ``shift``'s hold cells on the wire took it to -237 ps at
  SS in the top's sign-off. ``480877a`` had the same order, but no hold cell on those wires.
* Both grades place their pins from the pin plan, release 1.6's pins. The 900 MHz grade had left them to the pin
  placer, which follows the placement, and with the new islands it moved 1,081 of the top's 1,126 signal pins.
* The slice assertions are the testbench lock's corrected file, and the extra bench has the ``timeout_reuse`` run
  (``runs/timeout_reuse.rst``).
* The interface and the specification state five port-visible behaviours that were open, and the crossbar's
  grouped-units rate (``runs/crossbar_grouped_units.rst``). No layout depends on them.

Trials before the run
~~~~~~~~~~~~~~~~~~~~~

Each trial built both grades' layouts in a working checkout; the flows repeat exactly, so the last trial's
layouts are the release run's.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Trial
     - Result
     - Decision
   * - A: the islands' cover step
     - spare reach 14.70 / 17.09 um (900 MHz slice / top) and 14.70 / 16.92 um (1.0 GHz); flat setup +20.6 and
       +29.8 ps, skew 91.3 and 63.3 ps; the 900 MHz top's sign-off slack fails at -237 ps on ``scan_in[34]`` to
       ``u_control.u_cfg_port.read_data[20]``/SI, and its hand-off view of that path is 896 ps off
     - keep the islands, mend the chain head
   * - B: that path false in ``func``
     - the top's slack passes (+67.7 ps), but sign-off's ``constrained`` check fails: every crossing must keep a
       bound
     - not taken
   * - C: a bound of 1 ns plus the budget and 595 ps (2,040 ps) from ``scan_in``
     - flat setup +70.9 and +51.5 ps, skew 67.1 and 44.3 ps; early sign-off fails ``sdc`` (a ``set_max_delay`` over
       1 ns) and, where no chain starts in that domain, ``exceptions`` (a bound that matches no path)
     - not taken
   * - D: a lockup latch on ``core_clk`` ahead of such a chain
     - the negative-level latch, fed from the port, borrows 132.7 ps in ``func`` at SS, and flat setup reads 0.0 ps
     - not taken
   * - E: the chain's first ``core_clk`` flop at its head
     - 900 MHz flat setup +70.9 ps, skew 66.1 ps, the top's sign-off slack +86.1 ps; 1.0 GHz as trial A (no
       chain starts in that domain there)
     - taken (``7e2f4e7``), but 1,081 of the 900 MHz top's signal pins stood off the pin plan
   * - F: the pin plan at both grades
     - 900 MHz flat setup +57.5 ps, hold +12.9 ps at FF, skew 54.5 ps, every pin of both levels on the plan; 1.0 GHz
       as trial A
     - taken (``b0f6baf``)

The run at b0f6baf
~~~~~~~~~~~~~~~~~~

A clean clone of ``b0f6baf`` with the locked limits beside it ran ``make -j2 signoff RECORD=1``. It built both
grades' layouts, which are the last trials' (the 900 MHz flat figures below agree to the last digit), and the
900 MHz slice's sign-off gave SIGNOFF PASS (28 passed). The 900 MHz top's sign-off then failed on one check,
``crossings``: its entry for the slices' ``scan_out`` into segment-head lockup latches of the register port's
domain matched no crossing, since in these layouts no segment starts in that domain. The run stopped there, so
neither grade's own checks nor the 1.0 GHz sign-off ran in it. ``make handoff`` ran after it and failed its GDS
read-back (Misses).

``93196b7`` takes that entry out of the 900 MHz top's configuration alone (in the 1.0 GHz layout such segments
remain, and sign-off's ``crossings`` check passes there on the trial build). The clone was moved to it, and on the
same layouts the 900 MHz top's sign-off and the 900 MHz own checks ran again. On them the top gives SIGNOFF OPEN on the
completion goal alone (28 passed), and the grade's own checks pass: flat timing, the final-layout figures, the
scan shift through all 36 chains of the routed netlists, the reset check on them, idle power and the spare
report, each with its bad cases failing as they must. The own checks' cell-origin, hold-class and clock-tree
reports were not run. ``runs/signoff.csv`` was not renewed (Misses).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (900 MHz)
     - ``480877a``
     - ``b0f6baf`` / ``93196b7``
   * - flat setup, SS, func
     - +31.4 ps
     - +57.5 ps
   * - flat hold, SS / FF
     - +34.0 / +12.9 ps
     - +32.2 / +12.9 ps
   * - skew, SS / FF
     - 47.0 / 36.6 ps
     - 54.5 / 34.0 ps
   * - insertion delay, SS
     - 520.0 ps
     - 499.4 ps
   * - tap spread, SS / FF
     - 1.2 ps
     - 0.5 / 0.2 ps
   * - clock-pin slew, SS
     - 57.1 ps
     - 57.2 ps
   * - sign-off, slice / top (setup, hold)
     - PASS (+84.2, +12.8 ps) / OPEN on the goal (+97.9, +15.9 ps)
     - PASS (+86.1, +12.4 ps) / OPEN on the goal (+73.1, +15.9 ps)
   * - standard-cell power at full load, TT; idle at TT / SS
     - 57.936 mW; 2.98% / 4.54%
     - 58.402 mW; 2.91% / 4.71%
   * - static drop, top / slice / both
     - 1.616% / 0.169% / 1.78%
     - 1.614% / 0.182% / 1.80%
   * - hold cells, top / block (cell area)
     - 3.48% / 2.58%
     - 3.59% / 2.56%
   * - SLVT, top / block
     - 0.86% / 1.16%
     - 1.12% / 1.84%
   * - spares, top / slice: share, farthest cell
     - 2.41% / 2.30%; 16.82 / 19.31 um
     - 2.54% / 2.32%; 16.98 / 14.70 um
   * - scan chains
     - 961 to 978 flops
     - 961 to 978 flops, shifted through in the routed netlists
   * - pins
     - 1.6's
     - every signal pin of both levels at the plan's place (final DEFs); the top's east M6 pins reach 1 nm past
       the die

The 1.0 GHz figures of the trial build (trial A's layouts, which the run at ``b0f6baf`` built again but did not
sign off): flat setup +29.8 ps, hold +33.0 / +12.8 ps (SS / FF), skew 63.3 / 45.2 ps, insertion 499.4 ps, taps
0.4 ps, clock-pin slew 57.1 ps, spare reach 14.70 um (slice) and 16.92 um (top). The skew misses the grade's
50 ps release target: the descriptor SRAMs sit at 401 ps, 25 ps ahead of the spine by design, and the top's
registers spread from 435 to 465 ps in this tree (41.6 ps at ``480877a``).

Misses of the work after 480877a
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No release run has passed at one commit since ``480877a``: the 1.0 GHz sign-off, both grades' own checks in
  one run, and ``runs/signoff.csv`` for the new layouts are still to do (``make -j2 signoff RECORD=1`` at the
  head of this work). The committed ``runs/signoff.csv`` holds ``480877a``'s figures, so a run without
  ``RECORD=1`` is held to the old layouts.
* The 900 MHz hand-off's GDS read-back fails: the top's outline is 283.425 um wide against a die of 283.424 um.
  The pin plan's M6 pins are 0.069 um long with their centres on half nanometres, the pin placer makes them
  0.070 um, and on the east edge they reach 1 nm past the die. The same plan placed the 1.0 GHz pins at
  ``480877a``, where the read-back passed; why the two differ was not found in this session.
* Flat skew at SS misses the 50 ps release target at 1.0 GHz (63.3 ps) and at 900 MHz (54.5 ps), within the
  specification's 100 ps.
* The crossbar's grouped-units rate, the held-back timeout event and the 32-flow ``timeout_errors`` run are in
  their own records.

The run at 480877a
------------------

Every 1.7 figure here comes from one run on a clean clone of ``480877a`` with the locked limits beside it, unless
a row names another: ``make -j2 signoff RECORD=1`` (5,154 s, the two grades' layouts side by side) and then ``make handoff``.
The sign-off run went through every step but its last, the spare report of the 1.0 GHz levels, which failed
(Misses), so ``make handoff`` ran by itself after it. The 1.6 figures are those of 1.6's own release run (``c0b274c``).

Release 1.7 was first declared at ``3fcc9e7`` on a run of the same kind (5,090 s). Its 1.0 GHz pins were not
1.6's: the pin placer puts each pin by the placement of the logic behind it, and at 1.0 GHz 891 of the top's
1,126 signal pins and 134 of the slice's 276 stood elsewhere on their edges (up to 65.7 and 29.5 um away, 179 of
the top's on the other layer of their edge). ``480877a`` places the 1.0 GHz grade's pins from a pin plan of the
900 MHz grade's (trial 5 below). The 900 MHz grade's scripts did not change, and its figures of both runs are the
same. Where this record gives a 1.0 GHz figure of the first run, it says so.

Sign-off:

* ``rou_slice`` SIGNOFF PASS (28 passed) and ``rou_top`` SIGNOFF OPEN on the completion-throughput goal alone
  (28 passed), as in 1.6.
* ``rou_slice_1g`` SIGNOFF PASS (28 passed).
* ``rou_top_1g`` SIGNOFF OPEN (26 passed) on three pending rows: the completion-throughput goal (855 against 900,
  the 900 MHz grade's cause) and the locked bench's ``resets`` run, which ends by its own watchdog of 150,000
  cycles at 1.0 GHz in ``gatesim`` (synthesized and final netlists) and in ``mutants`` (the RTL as Yosys reads it).
  This misses the release's target, which allowed only the goal to stay open (Misses, below).

``make handoff`` built the 900 MHz views and stopped at their comparison, where one figure failed: the top's SS
view of the ``scan_out`` outputs is 1.08 ps optimistic against the layout (65.09 against 64.01 ps), over the
1.0 ps that the check allows (Misses). The 1.0 GHz hand-off then ran by its own target in the same clone and
passed every read-back and comparison (138 of 144 figures compared, the view within -1.11 to +0.01 ps of the
layout). Both grades' hand-off LEFs have every signal pin at 1.6's place and layer; at 1.0 GHz 226 of the top's
M6 pins are 1 nm longer than 1.6's (0.070 against 0.069 um).

The 1.0 GHz grade against its targets
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Target
     - 1.0 GHz (``480877a``)
   * - sign-off
     - slice PASS; top PASS or OPEN on the completion goal alone
     - slice PASS; top OPEN on the goal and on the bench's ``resets`` watchdog (miss)
   * - flat setup, SS, func
     - at least 0 ps (aim +10 ps)
     - +31.5 ps
   * - flat hold, SS / FF, func and shift
     - at least +5 ps
     - +36.3 / +13.7 ps
   * - skew over every flop and SRAM clock pin, SS
     - at most 50 ps
     - 41.6 ps (425.7 to 467.3 ps)
   * - insertion delay, SS
     - at most 595 ps
     - 507.1 ps
   * - H-tree tap spread, SS and FF
     - at most 2.0 ps
     - 0.7 / 0.4 ps
   * - spine against the slices, SS
     - a stage of room each way
     - +3.0 ps, 1 stage of 28.6 ps (-25.5 with one more, +31.6 with one less)
   * - clock-pin slew, SS
     - at most 60 ps
     - 57.4 ps; the top's worst 55.9 ps
   * - standard-cell power at full load, TT
     - at most 65.0 mW
     - 64.092 mW
   * - idle power, TT
     - at most 10% of full load
     - 3.07% (1.969 mW)
   * - static drop, top / slice / both
     - 2% / 1% / 3%
     - 1.713% / 0.184% / 1.90%
   * - SLVT cells, top / slice / block
     - at most 28%
     - 1.31% / 2.45% / 2.10%
   * - hold cells, top / block (cell area)
     - at most 4.0% / 3.0%
     - 3.54% / 2.67%
   * - outline, pin plan, ports, layers
     - as 1.6
     - die areas 80,503.8 and 12,541.1 um2; every signal pin of both levels' hand-off LEFs at 1.6's place and layer; 226 of the top's M6 pins are 1 nm longer (0.070 against 0.069 um)
   * - spares
     - full count, about 2%, every logic cell within 20 um
     - 70 / 36 islands, 2.38% / 2.30%, farthest cell **26.26 / 21.05 um (miss)** (top / slice)
   * - scan chains
     - 36 within 10%
     - 961 to 978 flops, shifted through in the routed netlists
   * - reset checks, equivalence
     - pass
     - the reset check on the routed netlists passes; sign-off's ``equiv`` and ``rtl`` pass at both levels
   * - coverage and mutants
     - at their bars, every survivor named
     - coverage 99.88% lines and 99.76% branches (top), 99.65% and 99.32% (slice); slice mutants 29 of 30 and
       18 of 20 (survivors 3, 93 and 109, named in ``runs/mutant_survivors.rst``); the top's draw is not judged
       at 1.0 GHz (the watchdog above)

The 1.0 GHz grade against the 900 MHz grade
-------------------------------------------

Both columns of 1.7 are the release run's; 1.6 is 1.6's release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6, 900 MHz
     - 1.7, 900 MHz
     - 1.7, 1.0 GHz
   * - sign-off setup SS / TT / FF, slice (func)
     - +84.2 / +235.6 / +299.6
     - +84.2 / +235.6 / +299.6
     - +68.8 / +206.8 / +258.7
   * - sign-off setup SS / TT / FF, top (func)
     - +76.1 / +197.0 / +265.9
     - +97.9 / +223.8 / +284.6
     - +53.5 / +166.9 / +228.6
   * - sign-off hold SS / TT / FF, slice (func; shift at FF)
     - +33.5 / +20.4 / +12.8; +12.8
     - +33.5 / +20.4 / +12.8; +12.8
     - +31.7 / +23.7 / +13.6; +13.6
   * - sign-off hold SS / TT / FF, top (func; shift at FF)
     - +34.8 / +23.8 / +14.0; +13.4
     - +37.7 / +26.3 / +15.9; +15.9
     - +40.9 / +23.7 / +15.5; +15.5
   * - flat setup SS; hold SS / FF
     - +68.9; +34.0 / +12.9
     - +31.4; +34.0 / +12.9
     - +31.5; +36.3 / +13.7
   * - skew SS func / FF; insertion SS
     - 43.8 / 33.6; 529.8 ps
     - 47.0 / 36.6; 520.0 ps
     - 41.6 / 31.3; 507.1 ps
   * - tap spread; clock-pin slew SS
     - 1.6; 64.5 ps
     - 1.2; 57.1 ps
     - 0.7; 57.4 ps
   * - full load TT; idle TT
     - 56.888 mW; 2.82%
     - 57.936 mW; 2.98%
     - 64.092 mW; 3.07%
   * - static drop top / slice / both
     - 1.946 / 0.169 / 2.12%
     - 1.616 / 0.169 / 1.78%
     - 1.713 / 0.184 / 1.90%
   * - hold cells top / block
     - 3.08% / 2.45%
     - 3.48% / 2.58%
     - 3.54% / 2.67%
   * - SLVT top / block
     - 0.80% / 1.15%
     - 0.86% / 1.16%
     - 1.31% / 2.10%
   * - lockup latch half-cycle paths, top sign-off SS
     - +76.1 ps (the top's worst)
     - +137.5 ps
     - +96.2 ps
   * - hold cells on ``test_mode`` / ``scan_en``
     - 16 / 61
     - 0 / 0
     - 0 / 0

The 900 MHz slice is 1.6's: its scripts did not change, its figures are the same to the last digit, and its
hand-off netlist, DEF, LEF and Liberty views are byte for byte 1.6's. The top
changed at both grades (grid, tree, latches, routed stage), and its 900 MHz figures move with it: sign-off setup
+76.1 to +97.9 ps, since the lockup latches no longer hold the worst path; flat setup +68.9 to +31.4 ps, on the
reset-gated ready path into ``cmp1_ready``, whose launching register (``u_reset_ctrl.u_core.released``) the tree
builder clocks 505 ps after the edge through four single-fanout BUFx4f stages, while flat timing counts the port's
budget from the mean arrival over both levels (the top alone reads the path +71.7 ps); power +1.048 mW, almost all
in clock buffers (19.726 against 18.769 mW) from the leaves aimed at 50 ps; hold cells 3.08 to 3.48% of the
top, most of the growth on the spine's scan hops (1,711 cells, 1,575 in 1.6) and into the descriptor SRAMs (279
against 118). 1.6's own targets of +50 ps of flat setup and 57.4 mW are therefore not kept at 900 MHz in 1.7;
sign-off and the specification's limits are.

Item 1's classes, before and after
----------------------------------

Flat timing at SS in func, worst slack of each class of ``runs/speed_grade_1g.rst`` (1.6's layouts at 1.0 GHz)
against the first declaration's 1.0 GHz build at ``3fcc9e7`` (``scripts/path_classes.py`` on the flat path list, every
endpoint under +100 ps; a class with no endpoint under +100 ps is shown as such). The release build at
``480877a``, with the pins fixed, reads +31.5 ps of flat setup; its classes were not listed again:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.6 at 1.0 GHz
     - 1.7, 1.0 GHz (``3fcc9e7``)
   * - order list and release scanner
     - -42.1 ps, 228 endpoints
     - +84.2 ps
   * - tag allocation and dispatch
     - -39.4 ps, 8
     - +76.4 ps
   * - head timeout
     - -36.1 ps, 88
     - +89.2 ps
   * - SRAM inputs, link
     - -33.2 ps, 32
     - over +100 ps
   * - merge counter (intake to the M1 count check; merge-word read to M2)
     - -32.0 ps, 20
     - +92.8 ps (the merge-word read, 28% SRAM delay)
   * - SRAM read, link
     - -20.7 ps, 116
     - over +100 ps flat (+93.8 ps in the slice's sign-off)
   * - register block
     - -14.5 ps, 4
     - +61.0 ps
   * - slice clock gate enable
     - -12.7 ps, 4
     - over +100 ps
   * - crossbar and its ready
     - -5.5 ps, 1
     - +72.0 ps
   * - release merge
     - +9.6 ps
     - +60.1 ps
   * - completion ports (``cmpN_ready``)
     - over 0 ps
     - +43.8 ps, the worst of the block
   * - segment-head lockup latches (top sign-off)
     - +20.6 ps
     - +136.2 ps

Every path that starts or ends at an SRAM is an estimate, since the SRAMs have typical views only (review row
W3). Flat timing's SRAM table of the release build gives the SRAM-launched and SRAM-captured paths apart.

Power by kind, leakage and drop
-------------------------------

From ``make idle-power`` of each grade (``build/idle_power/power_split.txt`` and ``build/1g/idle_power/``), in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - 900 MHz, idle / full TT
     - 1.0 GHz, idle / full TT
   * - H-tree buffers (9)
     - 0.091 / 0.091
     - 0.100 / 0.100
   * - other clock buffers and inverters
     - 1.036 / 19.726 (2,006)
     - 1.152 / 21.375 (1,963)
   * - clock gates (4,112)
     - 0.033 / 3.544
     - 0.040 / 3.839
   * - register clock pins (35,169)
     - 0.499 / 19.882
     - 0.554 / 22.065
   * - other standard cells
     - 0.070 / 14.694
     - 0.123 / 16.713
   * - standard cells
     - 1.728 / 57.936
     - 1.969 / 64.092
   * - SRAMs (estimate, typical-only models)
     - 13.810 / 140.004
     - 14.885 / 155.068

Standard-cell leakage at TT, summed from sign-off's power run of each level on the workload
(``power/instances.tsv``, the top's cells once and the slice's four times), in mW: at 1.0 GHz RVT 0.021, LVT
0.022 and SLVT 0.093, 0.136 in all (top 0.024, slices 0.113); at 900 MHz RVT 0.022, LVT 0.022 and SLVT 0.038,
0.081 in all. The 1.0 GHz slice's SLVT cells (2.45% of its cells, against 1.30% at 900 MHz) were all chosen by setup repair.

The top's drop at 1.0 GHz reads 1.713% with the M8 straps over the slices at 0.4 um every 0.675 um (2.08% on
1.6's grid in trial 1). ``runs/rou_top_1g_drop.png`` is the drop map of VDD from the release run's sign-off
(``scripts/drop_map.py`` on ``build/1g/signoff/rou_top/ir/VDD.voltage.csv``, the worst drop in each 2 um square,
blue at 0 to red at 2%): the four hot points are the slices' supply terminals, where sign-off draws each slice's
51.0 mW, and the spine stays under a third of the share.

Top standard cells by source
----------------------------

From ``make reports``, without fill, decap and unused spares:

.. list-table::
   :header-rows: 1

   * - Source
     - 1.6, 900 MHz
     - 1.7, 900 MHz
     - 1.7, 1.0 GHz
   * - synthesized logic
     - 35,620 / 6,788.4 um2
     - 35,557 / 6,781.3
     - 36,483 / 6,810.7
   * - timing repair
     - 6,213 / 428.2
     - 6,309 / 433.0
     - 7,367 / 487.4
   * - hold cells
     - 3,893 / 251.7
     - 4,466 / 287.6
     - 4,439 / 296.0
   * - clock tree
     - 2,436 / 600.6
     - 2,722 / 648.4
     - 2,775 / 653.4

The top's hold cells by class at 1.0 GHz (``top-hold-classes``, cells and um2): inside the spine 373 (21.9), port to spine 2,356 (168.8), port to tap 4 (0.3), register to SRAM 13 (0.8), scan shift, inside the spine 1,664 (102.1), scan shift, port to spine 18 (1.3), tap to spine 11 (0.9). No hold cell stands on
``test_mode`` or ``scan_en`` at either grade (16 and 61 in 1.6).

How the release got there
-------------------------

Each trial below is a build of the changed level or levels in the working checkout, in the order made, with flat
timing (SS setup, FF hold, SS skew over every flop and SRAM clock pin) and, where the row says so, sign-off's
power and drop checks or the power check at TT. The 1.0 GHz slice was built once, from the grade's constraints
with 1.6's slice scripts, and every 1.0 GHz top trial stands on it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trial
     - What changed, and why
     - What it gave
   * - 1. both grades on the grade's constraints, with the items of 1.6 (``391be2e`` to ``e45c420``)
     - Synthesis and repair at 1,000 ps (item 1's fix for every failing class); the top's clock leaves at 50 ps
       of slew; the segment-head lockup latches moved to their slices' ``scan_out`` pins; the routed func hold
       repair with the test pins held.
     - 1.0 GHz: flat setup +39.4 ps, hold +12.0 ps, skew 56.3 ps (register skew 52.4), clock-pin slew 57.0 ps;
       the slice alone passes every check but its record (setup +85.4 ps, drop 0.199%, 51.0 mW). The top's
       drop read 2.08% once the top took each slice at its own run's power. 900 MHz: flat setup +36.0 ps on
       ``cmp6_ready``, skew 50.9 ps. Only 26 of the 32 segment-head latches moved (22 at 1.0 GHz): placement
       had put buffers between the others and their slice pins, and one latch stayed 104 um away.
   * - 1a. M8 over the slices at 0.4 um every 0.675 um (trial build of the 1.0 GHz top)
     - Twice the via stacks on each slice's M5 pins, where the drop map of 1.6 put the whole excess.
     - Drop 1.727% (2.08% before); routed with no violation, sign-off's ``drc``, ``routing`` and ``grid``
       pass; M6's capacity over the die 1,336,542 against 1,402,105.
   * - 1b. late leaves sped up (not taken)
     - The latest registers of the top (crossbar feeds and port registers, 30 to 47 ps after the mean) sit
       behind BUFx4f and BUFx6f stages: each such stage of a register later than the mean by 20 ps made
       BUFx12f on the routed top.
     - 15 buffers resized; the latest register went from 481.6 to 486.1 ps, since the larger cells load the
       stages above them, and the late registers that remained had no such stage. Dropped.
   * - 2. grid of 1a at both grades, tree skew limit 20 ps, latches moved with their buffers (``9cf0941``)
     - 1a's grid; the tree builder's skew limit from 30 to 20 ps, since its 30 ps came out at 50 to 56 ps once
       routed; the latch move follows buffers back to the pin.
     - All 32 latches moved (16 and 15 buffers with them). 1.0 GHz: skew 49.9 ps, flat setup +8.3 ps, hold
       +8.0 ps, but the routed top's flow read -6.0 ps. 900 MHz: skew 47.0 ps, flat setup +31.0 ps.
   * - 3. a last setup round on the routed top (``9cf0941``)
     - Power recovery read the hold cells at their places before legalization, and the worst path lost up to
       75 ps once the changed nets were routed: paths under 70 ps are sized once more on a new extraction, hold
       is padded again, and their nets routed again.
     - 1.0 GHz: the flow's worst setup -6.0 to +51.0 ps (71 cells resized); flat setup +43.8 ps, hold
       +12.0 ps, skew 49.9 ps, tap spread 1.0 ps, slew 57.0 ps; 65.957 mW at TT. 900 MHz: +68.2 to +71.7 ps in
       the flow, flat +31.4 ps on the reset-gated ready path of ``cmp1_ready``.
   * - 4. the top's leaves at 55 ps of slew (not taken)
     - The 1.0 GHz full load was 0.96 mW over 65.0 mW, with 2.2 mW more in clock buffers than 1.6 scaled to
       1.0 GHz; the top's tree at 50 ps had 1,008 buffers against 680 in 1.6.
     - 65.917 mW (0.04 mW less), skew 53.6 ps, the top's worst clock pin 56.5 ps. Reverted to 50 ps; the first
       declaration (``3fcc9e7``) built trial 3's scripts.
   * - 5. the 1.0 GHz pins from the 900 MHz grade's pin plan (``480877a``)
     - The first declaration's 1.0 GHz pins were not 1.6's (above). Each level's pins are written from the 900 MHz
       grade's hand-off LEF into ``flow/LEVEL/pin_plan.txt`` (``scripts/pin_plan.py``) and fixed there at the
       1.0 GHz grade before the IO placer runs (``flow/common/pin_plan.tcl``).
     - Every pin of both levels on the plan. In a build of the working checkout: flat setup +31.5 ps, hold
       +13.7 ps, skew 41.6 ps, insertion 507.1 ps, tap spread 0.7 ps. This is the release commit.

Misses and open items
---------------------

- The top at 1.0 GHz is SIGNOFF OPEN on two more rows than its target allows (``signoff/pending``). The locked
  bench's ``resets`` run stops at a fixed watchdog of 150,000 core cycles. ``cfg_clk`` stays at 10 ns, so at
  1.0 GHz each register access costs more core cycles, and on the netlists and on the RTL as Yosys reads it an
  access takes 10 ``cfg_clk`` steps (80 ns) against 9 on the RTL as written: the run ends at 137,983 cycles on the
  RTL and needs 164,303 on the final netlist, which a copy of the bench with only the watchdog raised showed
  (not committed). ``gatesim`` therefore fails ``test=resets`` on both netlists from every start, and ``mutants``
  cannot judge its draw at this grade. The bench is locked and is not changed for this grade, so both rows stay.
- The spare report of the 1.0 GHz levels fails its reach: one logic cell of the slice stands 21.05 um from its
  nearest island (``rebuffer3068`` at the slice's east edge, by the pins) and one of the top 26.26 um
  (``rebuffer7715`` at the west end of the horizontal arm), against 20 um. With the pins fixed from the plan, repair
  put these buffers by the pins, outside the islands' reach; the islands themselves are at full count
  (2.38% and 2.30%). The 900 MHz levels pass (16.82 and 19.31 um), and so did the first
  declaration's 1.0 GHz build (16.76 and 16.88 um). No attempt was made in this release.
- Full-load power at 1.0 GHz is 64.092 mW against 65.0 mW. The first declaration's build read 65.957 mW
  (1.5% over) with 2,319 clock buffers in the block; with the pins fixed the block has 1,963, and trial 4
  (the top's leaves at 55 ps) had read 65.917 mW.
- At 900 MHz, the hand-off comparison finds the top's SS view 1.08 ps optimistic on the ``scan_out`` outputs
  (layout 64.01 ps, view 65.09 ps), over the check's 1.0 ps; every other figure of both grades passes.
- At 900 MHz, 1.6's own targets of +50 ps of flat setup and 57.4 mW are no longer met (+31.4 ps and 57.936 mW),
  for the causes above; sign-off and the specification's limits are.
- The completion throughput stays 846 at 900 MHz and 855 at 1.0 GHz against 900, as in 1.6.

CI
--

``.ci/run`` on a clean clone of ``480877a`` (an empty HOME, beside the release run) passed its 20 steps in 718 s (758 s at ``3fcc9e7``):
the three lanes of 1.6 and a fourth that places both 1.0 GHz levels and runs sign-off's checks before routing on
them (``make early-1g``).

Pictures
--------

``runs/rou_top_1g_routed.png`` is the routed 1.0 GHz top, ``runs/rou_slice_1g_routed.png`` the routed 1.0 GHz
slice with its spare islands drawn, and ``runs/rou_top_1g_drop.png`` the top's drop map at 1.0 GHz. The 900 MHz
top's pictures (``rou_top_routed.png``, ``rou_top_structure.png``, ``rou_top_htree.png``, ``rou_top_spares.png``)
are replaced by the release run's.

.. image:: rou_top_1g_routed.png

.. image:: rou_top_1g_drop.png
