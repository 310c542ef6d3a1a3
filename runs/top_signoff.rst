Top sign-off
============

Release 1.2 run
---------------

The release run of 1.2 took a clean clone of the release commit 2ad9f65, with the locked limits beside it,
through ``make signoff`` (41 min 56 s). The top gave SIGNOFF OPEN, open only on the completion-throughput goal
(846 against 900), and its figures equal the committed record (34 of 34). Top figures, with the slices timed by
their views: setup +43.9 ps (SS, ``u_slice1/scan_out[2]`` to the lockup latch ``scan_lockup_33``), hold +12.3 ps
(FF, ``u_control.u_regs.error_count[1][0]`` to the scan input of ``error_count[1][1]``, +30.3 ps at SS), the
same in ``shift``; port skew 19.7 ps of 55.6 at SS, clock slew 26.5 ps of 60; static drop 1.955% on VDD
(13.7 mV) and 1.924% on VSS; 0 router violations and the deck check passed on its 258 rules; coverage 99.879% of
lines and 99.754% of branches; 28 of 30 mutants and 19 of 20 control mutants caught (survivors 11, 28 and 106,
as in 1.1); power 225.1 mW at TT with the slices' own runs. The lock check passed (3 of 3). Against 1.1 the
worst setup moved from the enable of port 7's branch gate (+77.1 ps) to a slice's scan output into a lockup latch
of the top, and the worst hold fell from +15.5 to +12.3 ps. The excerpt leaves out the four checks that do not
apply, which the last line names.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  bench        15 of 15 items passed, 120 s
    PASS  crossings    7 of 7 items passed, 124 s
    PASS  macros       11 of 11 items passed, 127 s
    PASS  parasitics   3 of 3 items passed, 203 s
    PASS  electrical   13 of 13 items passed, 203 s
    PASS  slack        39 of 39 items passed, 210 s
    PASS  corners      11 of 11 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  rtl          6 of 6 items passed, 518 s
    PASS  routing      6 of 6 items passed, 539 s
    PASS  lvs          7 of 7 items passed, 622 s
    PASS  power        4 of 4 items passed, 628 s
    PASS  gatesim      22 of 22 items passed, 631 s
    PASS  ir           2 of 2 items passed, 788 s
    PASS  exceptions   3 of 3 items passed, 984 s
    PASS  clocks       13 of 13 items passed, 984 s
    PASS  constrained  19 of 19 items passed, 985 s
    PASS  sdc          23 of 23 items passed, 986 s
    PASS  drc          3 of 3 items passed, 1247 s
    PASS  mutants      4 of 4 items passed, 1256 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF OPEN rou_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 run
---------------

The release run of 1.1 took a clean clone of commit 1fec72c, with the locked limits beside it, through
``make signoff`` (47 min 3 s). The top gave SIGNOFF OPEN, open only on the completion-throughput goal, and its
figures equal the committed record (34 of 34). Top figures: setup +77.1 ps (SS, ``cmp7_valid`` to the enable of
port 7's branch gate), hold +15.5 ps (FF); port skew 22.2 ps of 55.6 at SS, clock slew 35.5 ps of 60; static drop
1.955% on VDD (13.7 mV) and 1.924% on VSS; 0 router violations and the deck check passed on its 258 rules;
coverage 99.879% of lines and 99.754% of branches; 28 of 30 mutants and 19 of 20 control mutants caught
(survivors 11, a dispatch clock-enable term stuck at 1, 28 and 106); power 225.5 mW at TT with the slices' own
runs. The lock check passed (3 of 3).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  bench        15 of 15 items passed, 115 s
    PASS  crossings    7 of 7 items passed, 126 s
    PASS  macros       11 of 11 items passed, 132 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        39 of 39 items passed, 216 s
    PASS  corners      11 of 11 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  routing      6 of 6 items passed, 477 s
    PASS  rtl          6 of 6 items passed, 488 s
    PASS  gatesim      22 of 22 items passed, 598 s
    PASS  lvs          7 of 7 items passed, 643 s
    PASS  power        4 of 4 items passed, 699 s
    PASS  ir           2 of 2 items passed, 968 s
    PASS  exceptions   3 of 3 items passed, 1063 s
    PASS  clocks       13 of 13 items passed, 1063 s
    PASS  constrained  19 of 19 items passed, 1064 s
    PASS  sdc          23 of 23 items passed, 1065 s
    PASS  mutants      4 of 4 items passed, 1340 s
    PASS  drc          3 of 3 items passed, 1399 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF OPEN rou_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 run
---------------

The release run took a clean clone of commit 3bedeac through ``make signoff`` (42 min 48 s on this machine, of
which the top's sign-off run was about 22 min). The slice gave SIGNOFF PASS and the top SIGNOFF OPEN, open only on
the completion-throughput goal that ``signoff/pending`` lists (846 against 900 Mcompletions/s under saturating
uniform traffic). Every other check of both levels passed, and so did every own check that ``make signoff`` runs
after them. The run wrote ``runs/signoff.csv``, which is committed as it came out. Its slice rows equal those of
the earlier slice run, and its top rows are of the top without the router's crosstalk cures
(runs/top_crosstalk_repair.rst).

A first clean-clone run, of commit fbed337, gave the same verdicts and figures but stopped at the scan shift:
the chain trace did not pass the ``CKINVDCx16`` cells that repair had put on some scan paths (on the one from
``scan_in[26]``, for example), and reported two chains and one slice segment unstitched that the simulation had
shifted whole.
Commit cdd3beb made the trace follow clock inverters, and the release run passed it on all 36 chains.

The clone has no locked limits beside it, so the lock check reads N/A there. In the working tree, where they are,
``signoff run --only lock`` passes for both levels (2 of 2 items each). The top's goals are 2 of 3: the frozen
outline (``die_area_um2`` 80,503.8 um2) and the release goal pass.

Top figures of the release run: setup +46.9 ps (SS, ``cmp6_valid`` to a clock gate's enable), hold +5.4 ps (FF,
``release_path[2].u_queue.head[132]`` to a descriptor-buffer scan input, +26.1 ps at SS), the same in ``shift``;
port skew 25.2 ps of 55.6 at SS, clock slew 24.8 ps of 60; static drop 1.955% on VDD (13.7 mV) and 1.924% on
VSS; 0 router violations, and the deck check passed on its 258 rules (the marker file lists 115,605 markers, such as
GATE.S.1 inside the kit's cells, which that check does not judge); coverage 99.878% of lines and 99.753% of branches; 29 of 30
mutants and 19 of 20 control mutants caught; power 227.7 mW at TT with the slices' own runs.

::

    PASS  placement    4 of 4 items passed, 27 s
    PASS  bench        15 of 15 items passed, 111 s
    PASS  crossings    8 of 8 items passed, 123 s
    PASS  slack        39 of 39 items passed, 225 s
    PASS  corners      11 of 11 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  routing      6 of 6 items passed, 492 s
    PASS  lvs          7 of 7 items passed, 625 s
    PASS  gatesim      22 of 22 items passed, 649 s
    PASS  ir           2 of 2 items passed, 811 s
    PASS  clocks       13 of 13 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 1296 s
    PASS  mutants      4 of 4 items passed, 1303 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_completion_mpps: 846 (at least 900) [open: 846 against 900 (workload, ...
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rou_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna,
        rebuilt, faults, record

The excerpt leaves out the checks that passed with nothing to note (size, structure, grid, design, macros,
parasitics, electrical, coverage, rtl, power, exceptions, constrained, sdc). The full log is
``build/signoff/rou_top`` of the run.

Earlier runs
------------

The top of commit dd16be6, with the router's crosstalk cures, gave the same verdict in its fifth whole run.
Four earlier whole runs led here, each on a layout of its own (runs/top_route.rst):

.. list-table::
   :header-rows: 1

   * - Run
     - Failed
     - Fix
   * - 1
     - crossings (no entries for the register port), slew on a scan enable branch (354 ps against 320), drop
       6.1%, drc (upright M6 pads and V7 enclosure in the M5 to M8 stacks), record
     - crossing entries, slew repair in the ECO, five-row stacks, bumps at 30 um and M9 at 5.4 um
   * - 2
     - drop 4.53%, record
     - the slices' own M8 straps at 5.4 um
   * - 3
     - drop 2.65% / 2.96%
     - the slices' M8 alternating every 1.35 um
   * - 4
     - drop 2.05% / 2.02%
     - feed points every 2 um along each pad
   * - 5
     - none (goal open)
     -

Figures of run 5: setup +42.9 ps (SS), hold +13.6 ps (FF), both modes; clock latency 487 ps and skew 71.4 ps
at the top's own registers, clock slew 29.8 ps, port skew 25.0 ps; static drop 1.955% (13.7 mV); 0 router
violations and no judged deck marker; coverage 99.6% of lines and 99.3% of branches; 29 of 30 mutants and 19 of
20 control mutants caught; power 228.2 mW with the slices' own runs. The top's slack times the slices by their
views, so the flat figures of ``make flat-timing`` stand beside it (runs/flat_timing.rst). With the slice's
0.150%, the drop of both levels is 2.10% (``make final-figures``, limit 3%).

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  bench        15 of 15 items passed, 92 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  macros       11 of 11 items passed, 111 s
    PASS  crossings    8 of 8 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  electrical   13 of 13 items passed, 232 s
    PASS  slack        39 of 39 items passed, 236 s
    PASS  corners      11 of 11 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  rtl          6 of 6 items passed, 437 s
    PASS  routing      6 of 6 items passed, 601 s
    PASS  power        4 of 4 items passed, 619 s
    PASS  gatesim      22 of 22 items passed, 639 s
    PASS  lvs          7 of 7 items passed, 649 s
    PASS  ir           2 of 2 items passed, 823 s
    PASS  exceptions   3 of 3 items passed, 1157 s
    PASS  clocks       13 of 13 items passed, 1157 s
    PASS  constrained  19 of 19 items passed, 1158 s
    PASS  sdc          23 of 23 items passed, 1159 s
    PASS  mutants      4 of 4 items passed, 1293 s
    PASS  drc          3 of 3 items passed, 1339 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rou_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
