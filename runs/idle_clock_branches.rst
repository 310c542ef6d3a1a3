Idle power by unit and clock branch
===================================

Release 1.0 met the specification's idle-power limit with 0.56 points to spare at TT (14.44%) and missed it
at SS (15.68%, reported only). Before changing anything we split the idle window's standard-cell power of the
routed 1.0 block by unit and by kind, at TT and SS, and listed the clock nets that still toggle with traffic
stopped and why.

How it was measured
-------------------

The inputs are those of the release run's idle-power check, ``make idle-power`` in the clean clone of commit
``3bedeac``: the final netlists and SPEFs of both levels (``rou_top.v`` sha1 ``38087ad9eaf1``, ``rou_slice.v``
sha1 ``a06a3bc4ef8e``) and the activity files of the bench's idle and workload windows. ``scripts/idle_units.tcl``
reports the power of every leaf instance in one window at one corner, with the enable and clock activity of
every clock gate. ``scripts/idle_units.py`` walks the clock network of both netlists from ``core_clk``, so that
every clock buffer and gate is charged to the register group below it and every register knows the gate above
it, and adds up the instances by unit and kind. ``make -f tools/power.mk idle-units`` runs both on the last
idle-power run; for 1.0 we ran the same two scripts on the release clone's files. The figures add up to the
check's own totals (8.865 mW idle and 61.408 mW full load at TT, 7.691 and 49.045 mW at SS).

Idle power of release 1.0 by unit
---------------------------------

=========================================== ========= ========= ========= =========
unit, mW                                    idle TT   idle SS   full TT   full SS
=========================================== ========= ========= ========= =========
spine tree above the clock gates            4.582     3.543     4.582     3.543
tag allocation (free maps)                  1.350     1.074     1.379     1.092
four slices                                 1.171     1.477     38.824    31.086
registers and counters                      0.678     0.537     0.712     0.563
completion port stores (queues)             0.365     0.325     2.118     1.696
release queues                              0.184     0.167     1.047     0.844
slice feeds                                 0.120     0.097     1.035     0.814
release merge                               0.085     0.078     2.988     2.352
H-tree                                      0.083     0.065     0.083     0.065
dispatch                                    0.053     0.045     1.257     0.987
completion port registers                   0.048     0.043     1.111     0.875
descriptor write buffers                    0.041     0.038     0.357     0.287
timeout tick                                0.037     0.030     0.037     0.030
reset synchronizers, register port          0.036     0.030     0.036     0.030
scan lockup latches, slice reset pipeline   0.018     0.017     0.021     0.019
logic without a unit name                   0.015     0.126     5.823     4.762
**standard cells**                          **8.865** **7.691** **61.408** **49.045**
=========================================== ========= ========= ========= =========

By kind, 4.58 mW of the idle figure at TT is in the 320 buffers of the top's tree above its clock gates, 1.33 mW
in the clock pins of the free maps' registers, 0.68 mW in those of the counters, 0.55 mW in the clock pins of
the 1,704 synthesized gates of the top (0.24 mW of it in the queues' gates), and 1.17 mW in the slices.

Why each clock net toggles
--------------------------

No gate was held open. Every one of the top's 1,704 clock gates had its enable low for the whole idle window
(mean duty 0.000 in every group), and so did the four slices' root gates. What toggled was everything above
the gates:

- Registers on the ungated clock. 2,217 of the top's registers had no gate between them and the root: 1,172 in
  the four free maps, 594 in the registers and counters, 112 in the completion queues, 92 in the slice feeds,
  32 in the release queues, 28 each in dispatch and the reset synchronizers, 60 in the register port
  handshake, 33 in the timeout tick and the rest in small groups. Synthesis infers a gate only for at least
  four registers under one enable. The counters add their event every cycle and the status copies follow the
  slices every cycle, so they have no enable. The free map's bits have a synchronous set outside their enable,
  and the queues' valid bits, age bits and credit counts are rewritten every cycle. Only the reset
  synchronizers, the register port's handshake and the slice reset pipeline must run with traffic stopped; the
  others hold their value but are clocked.
- Tree buffers above the gates. The top's tree had to reach 1,704 gate clock pins and those 2,217 registers
  spread over both arms, so 320 of its buffers sat above every gate: 51 reached the free maps alone, 20 the
  counters alone, 13 the queues alone, and 217 fed several groups.
- Gate clock pins. A synthesized gate of about six registers is clocked on its input whether it opens or not,
  and 1,704 of them cost 0.55 mW.
- Slices. Each slice stops its tree at its root gate as planned. What still runs is the 20 buffers above that
  gate (0.68 mW for four slices), the 93 input registers per slice on the ungated clock (0.42 mW), the gate
  itself and the H-tree.

The cause is therefore the structure of the top's tree, not an enable: the top had no gate at the root of any
register group, so its whole tree ran, and two groups had no gate at all.

Fix
---

Each of the top's own register groups got a branch gate in the RTL: each completion port with its queues, each
slice feed, each release queue, the release merge, each tag allocator, the descriptor write buffers, dispatch,
and the registers and counters (24 gates, ``rou_clock_gate`` with its test enable on ``scan_en``). Each enable is
the reset, ``test_mode``, the events that enter the group and the state the group must still move, and the
specification (Clocks, resets and modes) lists the terms. What stays on the ungated clock is the reset
synchronizers, the register port handshake, the timeout tick (its count runs whenever a timeout is set), the
slice reset pipeline, the completion event register, the lockup latches and the descriptor SRAMs' clock pins.

Four layouts failed on the way, each for a cause of its own:

- The tree builder may not size the kit's clock gates in this platform, so it put a buffer under every gate:
  2,692 buffers and 441 to 473 ps from the port. The spine came out 34 ps later than the slices with all its
  delay stages gone, and the hook failed when it lost the net that it finds the SRAM clocks by. Moving the
  branch gates to the centre or to their registers' centroid by hand gave no better tree (406 to 427 ps and
  413 to 438 ps in trials from the same placement). With the plain ICGs allowed to the tree builder (the DC
  variants stay barred) the tree has 858 buffers against 2,114 in 1.0 and 398 to 430 ps from the port.
- The registers' gate opened on the completion pulses, which run from both ends of the horizontal arm to the
  south end, and its enable pin was the worst setup endpoint after the tree (-45.8 ps before repair). The
  repair met it by taking the buffers off three completion ports and ``rel_ready``, which sign-off's
  electrical check fails (``port_buffers: 4 ports meet logic with no buffer or pad between``). The completion
  pulses are now registered on the ungated clock, and the port nets that placement left with one buffer or
  inverter are kept with that cell from the tree on.
- Taking the completion ports' and dispatch's input registers off their gates as well moved ungated sinks to
  the die edges. The tree then set the insertion delay at 582.0 ps on a descriptor SRAM, and later its full
  load rose to 61.83 mW against 61.41 in 1.0 (130 more tree buffers); both were put back.
- Setting the leaf clock gates back to their synthesized size after the tree saved 0.04 mW and broke the tree
  (clock slew 351 ps against 320 at SS, skew 194 ps), so the tree builder's sizes stay.

Finally the spine balance may again remove its last delay stage: on global routes the spine was 40 ps late with
one stage, which set the insertion delay at 584.2 ps on a spine register.

Result on the layout of commit 5d5daa5
--------------------------------------

``make idle-power`` and ``make idle-units`` on the layout built in the working tree from commit ``5d5daa5``
(the release figures are in the release record):

=========================================== ========= ========= ========= =========
unit, mW                                    idle TT   idle SS   full TT   full SS
=========================================== ========= ========= ========= =========
four slices                                 1.171     1.477     38.827    31.089
spine tree above the clock gates            0.665     0.520     0.665     0.520
H-tree                                      0.083     0.065     0.083     0.065
timeout tick                                0.037     0.030     0.037     0.030
reset synchronizers, register port          0.036     0.032     0.036     0.032
slice reset pipeline, lockup latches        0.007     0.006     0.016     0.014
all other top units                         0.031     0.135     15.432    12.273
logic without a unit name                   0.012     0.119     5.665     4.614
**standard cells**                          **2.042** **2.384** **60.761** **48.637**
=========================================== ========= ========= ========= =========

Idle standard-cell power fell from 8.865 to 2.04 mW at TT (14.44% to 3.36% of full load) and from 7.691 to
2.38 mW at SS (15.68% to 4.90%). Full load at TT fell from 61.409 to 60.757 mW. Every branch gate and every
synthesized gate of the top had its enable low for the whole idle window. The slices are unchanged and are now
more than half of the idle figure. The same layout gave flat setup +31.2 ps (SS), hold +10.0 ps (FF), an
insertion delay of 566.9 ps at a slice SRAM and a skew of 49.6 ps, and the top's sign-off slack and electrical
checks passed.

Not checked here
----------------

One seed of the bench's idle and workload windows, no glitch power, and the SRAMs apart and typical-only as
in the idle-power check. The slices' own ungated part (20 buffers and 93 input registers each) was left as it
is, because the slice is signed off unchanged.
