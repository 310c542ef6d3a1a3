Slice sign-off
==============

Release 1.2 run
---------------

In the clean-clone ``make signoff`` of the release commit 2ad9f65, with the locked limits beside it, the slice
gave SIGNOFF PASS with 29 checks passed, the lock check among them (3 of 3). Its layout is new in 1.2, with each
SRAM clock balanced to the slice's mean register arrival, and its RTL is that of 1.1. The record check found all
33 figures equal to ``runs/signoff.csv``. Figures: setup +45.1 ps (SS, ``u_merge.m1_row_hit2`` to
``u_merge.m2_row[28]``), hold +9.6 / +15.6 / +21.2 ps (FF / TT / SS, ``u_order_lists.r0_timeout`` to the scan
input of ``u_order_lists.heads[469]``), port skew 7.3 ps (SS), clock slew 26.8 ps, power 47.9 mW (TT, workload),
static drop 0.173% on VDD (1.21 mV, at the SRAM clock buffer ``sram_clock_buffer_3``) and 0.169% on VSS, 0 router
violations and the deck check passed on its 258 rules, coverage 99.653% of lines and 99.32% of branches. Its
mutants caught 27 of 30 and 18 of 20, with the survivors of 1.1 (3, 11, 19, 93 and 109). Against 1.1 the setup
rose from +42.3 to +45.1 ps, the FF hold from +6.1 to +9.6 ps and the drop from 0.150% to 0.173%. The excerpt
leaves out the five checks that do not apply, which the last line names.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  macros       11 of 11 items passed, 43 s
    PASS  crossings    2 of 2 items passed, 64 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  electrical   13 of 13 items passed, 102 s
    PASS  slack        36 of 36 items passed, 104 s
    PASS  corners      11 of 11 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  bench        14 of 14 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  routing      6 of 6 items passed, 138 s
    PASS  lvs          7 of 7 items passed, 139 s
    PASS  rtl          6 of 6 items passed, 181 s
    PASS  exceptions   3 of 3 items passed, 380 s
    PASS  constrained  19 of 19 items passed, 380 s
    PASS  clocks       10 of 10 items passed, 380 s
    PASS  sdc          20 of 20 items passed, 380 s
    PASS  gatesim      22 of 22 items passed, 407 s
    PASS  drc          3 of 3 items passed, 408 s
    PASS  power        3 of 3 items passed, 457 s
    PASS  mutants      2 of 2 items passed, 464 s
    PASS  ir           2 of 2 items passed, 498 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS rou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 run
---------------

In the clean-clone ``make signoff`` of commit 1fec72c, with the locked limits beside it, the slice gave SIGNOFF
PASS with 29 checks passed, the lock check among them. Its RTL and layout are those of 1.0 (the same final
netlist), and the record check found all 33 figures equal to ``runs/signoff.csv``. Its mutants caught 27 of 30
and 18 of 20, as in 1.0 (survivors 3, 11, 19, 93 and 109; the run record on mutant survivors gives the checks
outside sign-off's bench that kill 3 and 19).

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  macros       11 of 11 items passed, 36 s
    PASS  crossings    2 of 2 items passed, 67 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 106 s
    PASS  slack        36 of 36 items passed, 107 s
    PASS  bench        14 of 14 items passed, 110 s
    PASS  corners      11 of 11 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  lvs          7 of 7 items passed, 138 s
    PASS  routing      6 of 6 items passed, 139 s
    PASS  rtl          6 of 6 items passed, 189 s
    PASS  drc          3 of 3 items passed, 385 s
    PASS  gatesim      22 of 22 items passed, 391 s
    PASS  exceptions   3 of 3 items passed, 398 s
    PASS  constrained  19 of 19 items passed, 399 s
    PASS  clocks       10 of 10 items passed, 399 s
    PASS  sdc          20 of 20 items passed, 399 s
    PASS  mutants      2 of 2 items passed, 455 s
    PASS  power        3 of 3 items passed, 486 s
    PASS  ir           2 of 2 items passed, 525 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS rou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 run
---------------

In the clean-clone ``make signoff`` of commit 3bedeac the slice gave SIGNOFF PASS with 28 checks passed. The goal
on the frozen outline passed (``die_area_um2`` 12,541 of at most 12,541.2 um2), and the record check compared
the run's 33 figures with ``runs/signoff.csv`` and found every one equal. The clone has no locked limits beside
it, so its lock check reads N/A; in the working tree ``signoff run --only lock`` passes (2 of 2 items).

::

    PASS  slack        36 of 36 items passed, 120 s
    PASS  lvs          7 of 7 items passed, 148 s
    PASS  gatesim      22 of 22 items passed, 395 s
    PASS  drc          3 of 3 items passed, 399 s
    PASS  clocks       10 of 10 items passed, 405 s
    PASS  mutants      2 of 2 items passed, 471 s
    PASS  ir           2 of 2 items passed, 486 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS rou_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures of the release run: setup +42.3 ps (SS), hold +6.1 / +16.0 / +21.0 ps (FF / TT / SS), port skew 8.5 ps
(SS), clock slew 26.5 ps, power 47.9 mW (TT, workload), static drop 0.150% (1.05 mV), coverage 99.653% of lines
and 99.32% of branches in the slice's own run, 27 of 30 mutants and 18 of 20 control mutants caught.

First runs
----------

The routed slice (runs/slice_route.rst) went through the whole sign-off run with `signoff run
signoff/rou_slice.toml --record`. The first whole run failed only on four open rows that no longer covered a
failure (coverage, gatesim, power and ir) and on the record, which had no file yet. With those rows gone, the
run passed and wrote runs/signoff.csv. A second run added the specification's SRAM figures (2.0 mW per 128x64,
1.5 mW per 256x32) to the SRAMs' own power for the drop analysis, which raised the drop from 0.140% to 0.150%.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  macros       11 of 11 items passed, 38 s
    PASS  crossings    2 of 2 items passed, 63 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  bench        14 of 14 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  electrical   13 of 13 items passed, 100 s
    PASS  slack        36 of 36 items passed, 102 s
    PASS  corners      11 of 11 items passed, 103 s
    PASS  routing      6 of 6 items passed, 124 s
    PASS  lvs          7 of 7 items passed, 124 s
    PASS  rtl          6 of 6 items passed, 217 s
    PASS  gatesim      22 of 22 items passed, 308 s
    PASS  drc          3 of 3 items passed, 310 s
    PASS  exceptions   3 of 3 items passed, 336 s
    PASS  constrained  19 of 19 items passed, 337 s
    PASS  clocks       10 of 10 items passed, 337 s
    PASS  sdc          20 of 20 items passed, 337 s
    PASS  power        3 of 3 items passed, 355 s
    PASS  mutants      2 of 2 items passed, 373 s
    PASS  ir           2 of 2 items passed, 385 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rou_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================== ==============
figure                   value
======================== ==============
setup slack, SS          +42.3 ps
hold slack, FF / TT / SS +6.1 / +16.0 / +21.0 ps
clock latency (mean)     308 ps
clock skew               34.2 ps
port skew                8.5 ps
power (workload)         47.9 mW, of which SRAMs 40.8 mW
static drop              0.150% (1.05 mV)
line / branch coverage   99.0% / 98.0%
mutants                  90% / 85% (control)
utilisation              57.4%
======================== ==============

The slice is judged here alone. Its latency counts into the block's insertion delay, and its ports are timed
against the top by flat timing (runs/flat_timing.rst).
