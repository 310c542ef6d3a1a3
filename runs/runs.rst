Runs
====

One row per run that decided something. Slack is at the SS corner with ideal clocks, after detailed placement.
Overflow and DRC are empty until the first routed run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice sizing
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 4,252 at 64 flows, 5,334 at 128 (cells and SRAMs)
     - sizing.rst
   * - slice placement 1
     - slice
     - placement
     - +21.2
     - 0
     - +7.8
     -
     -
     - 6,190 of 10,675 (58%)
     - slice_placement.rst
   * - slice placement 2
     - slice
     - placement
     - +11.8
     - 0
     - +8.0
     -
     -
     - 6,373 of 11,589 (55.0%)
     - slice_placement.rst
   * - top placement 1
     - top
     - placement
     - -3,153
     - -262,504
     - +14.8
     -
     -
     -
     - top_placement.rst
   * - top placement 2
     - top
     - placement
     - -93.5
     - -744
     - +33.4
     -
     -
     - 13,604 of 26,694 (51.0%)
     - top_placement.rst
   * - top placement 3
     - top
     - placement
     - +52.5
     - 0
     - +37.6
     -
     -
     - 13,604 of 26,694 (51.0%)
     - top_placement.rst
   * - slice route 1
     - slice
     - GDS
     - +42.3
     - 0
     - +6.1 (FF)
     - 1 edge over derated capacity
     - 0 router, 0 judged deck markers
     - 57.4% after routing
     - slice_route.rst
   * - slice sign-off
     - slice
     - sign-off
     - +42.3
     - 0
     - +6.1 (FF)
     -
     - 0
     - 4,557 cells (57.4%)
     - slice_signoff.rst
   * - mutants 1
     - top
     - RTL
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - mutants 2
     - top
     - RTL
     -
     -
     -
     -
     -
     - 29 of 30, 19 of 20 caught
     - mutants.rst
   * - top placement 4 (routed slice's views)
     - top
     - placement
     - +48.2
     - 0
     - +26.8
     -
     -
     - 51.0% over the cross
     - top_route.rst
   * - top route 1
     - top
     - GDS
     - +31.2 (flat)
     - 0
     - -37.5 (FF shift, flat)
     - 0 after detailed route
     - 0 router
     -
     - top_route.rst
   * - top sign-off 1
     - top
     - sign-off
     - met
     - 0
     - met
     -
     - 616 M6.W.2, 122 V7.M7.EN.1
     - drop 6.1%
     - top_route.rst
   * - top sign-off 2
     - top
     - sign-off
     - +64.6
     - 0
     - +12.9 (FF)
     -
     - 0 judged
     - drop 4.53%
     - top_route.rst
   * - top sign-off 3 to 5
     - top
     - sign-off
     - +42.9
     - 0
     - +13.6 (FF)
     -
     - 0 judged
     - drop 2.65%, 2.05%, then 1.955% (SIGNOFF OPEN, goal only)
     - top_signoff.rst
   * - crossbar third attempt
     - top
     - bench
     -
     -
     -
     -
     -
     - least slice 846 kept (ready counting its own cycle's pops: same 40-seed mean, not taken)
     - crossbar_third_attempt.rst
   * - top without crosstalk cures
     - top
     - sign-off timing
     - +31.2 (flat)
     - 0
     - +5.5 (FF, flat)
     - 0 after detailed route
     - 0 router
     - 8,779.6 cells (was 9,406.9)
     - top_crosstalk_repair.rst
   * - release attempt at fbed337
     - both
     - sign-off
     - +46.9 (top)
     - 0
     - +5.4 (top, FF)
     -
     - 0 judged
     - scan shift trace failed on clock inverters (fixed in cdd3beb)
     - top_signoff.rst
   * - release run at 3bedeac
     - both
     - sign-off and hand-off
     - +46.9 (top), +31.2 (flat)
     - 0
     - +5.4 (top, FF), +5.5 (flat)
     -
     - 0 judged
     - slice PASS, top OPEN on the goal only; hand-off compare over its bound on dispatch setup
     - top_signoff.rst, handoff.rst
   * - mutant survivors
     - both
     - RTL
     -
     -
     -
     -
     -
     - slice 29 of 30 and 18 of 20 with the slice checks in the sign-off bench, which fails its design rule
     - mutant_survivors.rst
   * - idle split of 1.0 and branch gates
     - top
     - routed, several layouts
     - +31.2 (flat)
     -
     - +10.0 (flat, FF)
     - 0
     - 0
     - top 8,649.4 of cells
     - idle_clock_branches.rst
   * - release 1.1
     - both
     - sign-off, hand-off
     - +31.2 (flat), +77.1 (top)
     - 0
     - +10.0 (flat), +15.5 (top)
     - 0
     - 0
     - top 8,649.4 of cells
     - release_1_1.rst
   * - SRAM clocks and hold cells of 1.1
     - both
     - routed (1.1 release layouts)
     - +31.2 (flat)
     -
     - +10.0 (flat, FF)
     -
     -
     - skew over every sink 324.9 ps (SS); 4,828 of 7,699 top hold cells on scan shift paths
     - sram_clocks.rst
   * - clock balance of every sink, six top layouts
     - both
     - routed, flat timing
     - +36.2 (flat)
     -
     - +9.7 (flat, FF)
     - 0
     -
     - skew over every sink 41.8 to 91.0 ps (SS); top hold cells 4,434 to 5,761
     - release_1_2.rst
   * - release 1.2
     - both
     - sign-off, hand-off
     - +36.2 (flat), +43.9 (top)
     - 0
     - +9.7 (flat), +12.3 (top)
     - 0
     - 0
     - top 8,332.2 of cells; skew over every sink 54.0 ps (SS)
     - release_1_2.rst
   * - status ECO on the routed 1.2 levels
     - both
     - routed (ECO stage), sign-off
     - +44.4 (slice and top sign-off), +35.5 (flat)
     - 0
     - +9.6 (slice), +10.4 (top), +9.7 (flat)
     - 0
     - 0
     - slice 12 cells added, 5 removed; top 319 added, 48 removed; none moved
     - release_1_3.rst
   * - release 1.3
     - both
     - sign-off, hand-off
     - +35.5 (flat), +44.4 (top)
     - 0
     - +9.7 (flat), +10.4 (top)
     - 0
     - 0
     - top 8,364.6 of cells; skew over every sink 54.1 ps (SS)
     - release_1_3.rst
   * - spare islands, first builds (46/90, then 34/62 islands, ten-cell rule)
     - both
     - routed, flat timing, spare report
     - +10.2 to +59.7 (flat)
     - 0
     - +11.6 (flat, FF)
     - 0
     - 0
     - the 34/62 build left the ends of the top's horizontal arm 59.4 um from an island
     - release_1_4.rst
   * - top sign-off with spares, first
     - top
     - sign-off
     - +66.8 (top)
     - 0
     - +14.7 (top)
     - 0
     - 0
     - electrical failed on rel_ready without a port buffer; an SDC bound matched no path
     - release_1_4.rst
   * - power attempts (power recovery, BUFx6f leaf buffers, 5 ps hold margin), and builds without spares
     - both
     - routed, idle power
     - +33.2, +54.0, +57.4 (flat)
     - 0
     - +11.5, +10.6, +10.4 (flat, FF)
     - 0
     - 0
     - full load TT 60.518, 60.154 and 60.539 mW; 59.446 and 60.296 mW without spares
     - release_1_4.rst
   * - release 1.4
     - both
     - sign-off, hand-off
     - +59.7 (flat), +66.8 (top)
     - 0
     - +10.5 (flat, shift), +14.7 (top)
     - 0
     - 0
     - top 8,610.9 of cells with 201.1 of spares; skew over every sink 47.4 ps (SS)
     - release_1_4.rst
   * - metal-only ECO, first top (every touched net routed again whole)
     - top
     - ECO, frozen check
     - 
     - 
     - 
     - 0
     - 0
     - frozen layers failed on V5, M6, V6 and M7 (four nets that ran on M6 and M7 came back lower)
     - release_1_5.rst
   * - metal-only ECO, branches and valid bit as last_valid & ~last_cleared
     - both
     - ECO, sign-off without the benches, flat timing
     - +59.7 (flat), +77.3 (slice), +66.8 (top)
     - 0
     - +11.6 (flat, FF)
     - 0
     - 0
     - slice parasitics failed on three branched nets, whose old segments the router had drawn again (overlaps)
     - release_1_5.rst
   * - first sign-off of both ECO'd levels with the benches
     - both
     - sign-off
     - +77.3 (slice), +66.8 (top)
     - 0
     - +10.9 (slice), +14.7 (top)
     - 0
     - 0
     - slice SIGNOFF PASS; top mutants could not build the extra bench, whose probes name the hierarchy
     - release_1_5.rst
   * - release 1.5, first clean-clone run (``47a50fd``)
     - both
     - sign-off, own checks
     - +59.7 (flat), +77.3 (slice), +66.8 (top)
     - 0
     - +11.6 (flat), +10.9 (slice), +14.7 (top)
     - 0
     - 0
     - stopped at flat timing's bad cases: the cut and renamed slice SPEF took port nets, which the ECO'd SPEF lists first
     - release_1_5.rst
   * - release 1.5 (``0df70cf``)
     - both
     - ECO, sign-off, own checks, hand-off
     - +59.7 (flat), +77.3 (slice), +66.8 (top)
     - 0
     - +11.6 (flat), +10.9 (slice), +14.7 (top)
     - 0
     - 0
     - 12 / 23 spares used, 0 cells added, moved, removed or resized; frozen passing at both levels
     - release_1_5.rst
   * - release 1.6 trial 1: held trunk, SRAMs on the tree, 1.5's tree settings (``fe54c33``)
     - both
     - GDS, flat timing, power
     - +43.0 (flat)
     - 0
     - +10.8 (flat)
     - 0
     - 0
     - tap spread 0.2 ps; skew 64.7 ps; 61.379 mW
     - release_1_6.rst
   * - release 1.6 trials 2 to 7: hold at its cause, planned trees, recovery at the top
     - both
     - GDS, flat timing, power
     - +28.0 to +83.3 (flat)
     - 0
     - -35.6 to +10.8 (flat)
     - 0
     - 0
     - hold cells 3.53 to 3.54%; 57.456 to 57.696 mW; leaves at 70 ps and 50 um clusters not taken
     - release_1_6.rst
   * - release 1.6 trial 8: slice recovery (``4084365``, clean clone)
     - both
     - GDS, flat timing, power
     - +49.4 (flat)
     - 0
     - +12.9 (flat)
     - 0
     - 0
     - 56.888 mW; skew 48.7 ps
     - release_1_6.rst
   * - release 1.6, first run (``612dc54``, rest at ``23a4030``)
     - both
     - sign-off, own checks, hand-off
     - +53.2 (flat), +84.2 (slice), +52.9 (top)
     - 0
     - +12.9 (flat), +12.8 (slice), +13.3 (top)
     - 0
     - 0
     - slice PASS, top OPEN (goal); 56.898 mW; tap spread 1.6 ps; hold cells 3.10% / 2.45%
     - release_1_6.rst
   * - release 1.6 trial 10: setup repair on the routed top to 70 ps (on the first run's build)
     - top
     - routed stage, sign-off timing
     - +57.4 (top)
     - 0
     - +15.7 (top)
     - 0
     - 0
     - latch paths +74 ps and more; the hold repair took ``rel_ready`` to +57.4 ps
     - release_1_6.rst
   * - release 1.6 (``c0b274c``, clean clone)
     - both
     - sign-off, own checks, hand-off
     - +68.9 (flat), +84.2 (slice), +76.1 (top)
     - 0
     - +12.9 (flat), +12.8 (slice), +13.4 (top)
     - 0
     - 0
     - slice PASS, top OPEN (goal); 56.888 mW; tap spread 1.6 ps; hold cells 3.08% / 2.45%
     - release_1_6.rst
   * - 1.0 GHz trial 1 (1.6's layouts timed at 1.0 GHz)
     - both
     - flat timing, sign-off timing
     - -42.1 (flat), -26.8 (slice), -11.6 (top)
     - -7,160.7 (flat)
     - +12.9 (flat)
     - 0
     - 0
     - 501 failing endpoints, all cell delay; drop estimated 2.16%
     - speed_grade_1g.rst
   * - 1.0 GHz trials 1 to 4 (working checkout)
     - both grades
     - routed, flat timing, power and drop
     - +39.4, +8.3, +43.8, +56.5 (flat, 1.0 GHz)
     - 0
     - +12.0, +8.0, +12.0, +12.0
     - 0
     - 0
     - skew 56.3, 49.9, 49.9, 53.6 ps; drop 2.08 then 1.73%; 65.957 and 65.917 mW
     - release_1_7.rst
   * - release 1.7, first declaration (``3fcc9e7``, clean clone, both grades)
     - both grades
     - sign-off, own checks, hand-off
     - 900 MHz: +31.4 (flat), +84.2 (slice), +97.9 (top); 1.0 GHz: +43.8, +85.4, +59.3
     - 0
     - 900 MHz: +12.9, +12.8, +15.9; 1.0 GHz: +12.0, +11.9, +15.6
     - 0
     - 0
     - 900 MHz slice PASS, top OPEN (goal); 1.0 GHz slice PASS, top OPEN (goal, bench watchdog); 57.936 and
       65.957 mW
     - release_1_7.rst
   * - release 1.7 (``480877a``, clean clone, both grades, 1.0 GHz pins from the plan)
     - both grades
     - sign-off, own checks but the 1.0 GHz spare report, hand-off
     - 900 MHz: +31.4 (flat), +84.2 (slice), +97.9 (top); 1.0 GHz: +31.5, +68.8, +53.5
     - 0
     - 900 MHz: +12.9, +12.8, +15.9; 1.0 GHz: +13.7, +13.6, +15.5
     - 0
     - 0
     - as ``3fcc9e7`` at 900 MHz; 1.0 GHz 64.092 mW, skew 41.6 ps, spare reach 26.26 / 21.05 um (miss)
     - release_1_7.rst

   * - crossbar with a parent's four units on four ports at once
     - top (crossbar unit testbench)
     - bench
     -
     -
     -
     -
     -
     - 0.936 per slice and cycle, least slice 791 to 829 M/s (uniform: 0.967, 845 to 867), seeds 1 to 8
     - crossbar_grouped_units.rst
   * - timeout events held back past the reuse of their tag
     - slice (assertions), top (extra bench)
     - bench, mutants
     -
     -
     -
     -
     -
     - ``timeout_reuse`` passes, fails on the old check; mutants 28 of 30, 18 of 20 (as before)
     - timeout_reuse.rst
   * - after ``480877a``: trials A to F (islands' cover step, scan_in crossing, chain head, pin plan at 900 MHz)
     - both grades
     - routing, flat timing, top sign-off slack
     - 900 MHz: +20.6 (A), +70.9 (C, E), 0.0 (D, latch borrowing), +57.5 (F) flat; 1.0 GHz +29.8 (A, E, F)
     -
     - +12.9 (900 MHz), +12.8 (1.0 GHz) at FF
     - 0
     -
     - spare reach 14.70 / 17.09 um (900 MHz), 14.70 / 16.92 um (1.0 GHz); skew 54.5 and 63.3 ps (F)
     - release_1_7.rst
   * - release run at ``b0f6baf`` (clean clone), 900 MHz top again at ``93196b7``
     - both grades built, 900 MHz signed off
     - sign-off (900 MHz), hand-off
     - +57.5 (flat, 900 MHz)
     - 0
     - +12.9 (flat, FF)
     - 0
     - 0
     - 900 MHz slice PASS; top failed ``crossings`` on a stale entry, run again at ``93196b7``; hand-off GDS 1 nm past the die
     - release_1_7.rst
