Integration notes
=================

Ganderet-ROU is one hard block, ``rou_top``, with four instances of the hardened
slice ``rou_slice`` inside it. The NPU places two of them, one per half of the
thread array. Each is 283.424 by 284.040 um, fixed at RTL freeze, and brings
its clock tree from the ``core_clk`` pin.

Changes in release 1.7
----------------------

Release 1.7 offers the block in two speed grades, ``rou_top`` at 900 MHz and ``rou_top_1g`` at 1.0 GHz. Both
have the same RTL, ports, registers, outline, layers and edges; their port budgets differ (Pins and budgets,
below). Each grade has its own hand-off views, under ``build/handoff`` (900 MHz) and ``build/1g/handoff``
(1.0 GHz). What the chip sees:

* Both grades have 1.6's pins at the same places and layers: the 1.0 GHz grade fixes them from the 900 MHz
  grade's pin plan. At 1.0 GHz, 226 of the top's M6 pins are 1 nm longer (0.070 against 0.069 um).
* The clock, at SS: insertion delay 520.0 ps (900 MHz) and 507.1 ps (1.0 GHz), skew over every flop and SRAM
  clock pin 47.0 and 41.6 ps, clock-pin slew at most 57.4 ps.
* Full-load standard-cell power at TT: 57.936 mW at 900 MHz and 64.092 mW at 1.0 GHz (Power, below).
* The top's static drop reads 1.616% of its 2% share at 900 MHz and 1.713% at 1.0 GHz, the slice's 0.169% and
  0.199%; the top's M8 straps over the slices are denser (0.4 um every 0.675 um).
* The minimum ``core_rst_n`` low time is 8 ``core_clk`` cycles at both grades: 8.9 ns at 900 MHz, 8.0 ns at
  1.0 GHz.
* A new base at 900 MHz: every mask of the top changes; the slice's netlist, DEF, LEF and Liberty views are
  byte for byte 1.6's.

Changes in release 1.6
----------------------

Release 1.6 has the function of release 1.5 in its RTL and is rebuilt from RTL
to GDS. No port, pin, outline, budget, register or mode changes, and the
hand-off views have the same names. What the chip sees:

* The block's clock: insertion delay 529.8 ps at SS (567.6 in 1.5), skew over
  every flop and SRAM clock pin 43.8 ps at SS; the slices' own mean latency is
  279.5 ps at SS (the slice's view gives it per corner).
* Full-load standard-cell power 56.888 mW at TT (Power, below).
* The top's static drop reads 1.946% of its 2% share, the slice's 0.169%.
* A new base: every mask of both levels changes, so a chip that took 1.5's
  masks takes all of 1.6's.
* Release 1.6 is ``c0b274c``. Its first declaration, ``23a4030``, is withdrawn:
  the top's routed stage now repairs setup before hold, so the top's GDS,
  netlist, SPEF and views differ from that hand-off; the slice's are the same.

Spares for the next fix: each slice keeps its 36 islands (864 spares and 72 tie
cells, 2.30% of its cells; every logic cell within 19.31 um of an island) and the
top its 70 (1,610 spares and 140 tie cells, 2.43%; within 17.07 um), placed by
the plan at full count, with the register block's gate holding six islands'
flops (12 spare flops). The flow's spare record of each level
(``spares.txt`` in the level's flow reports) lists every spare cell with its
island, place and, for a flop, its clock gate; ``make spares`` checks it against
the routed layout, and ``runs/rou_slice_spares.png`` and ``rou_top_spares.png``
draw the islands of the release 1.6 run. A metal-only fix uses
the ECO stage of release 1.5 (specification, Release 1.5 as a metal-only ECO),
whose scripts the project keeps.

Changes in release 1.5
----------------------

Release 1.5 changes the function by metal and vias alone, on the spare cells of
release 1.4. No cell, port, pin, outline, budget or clock changes, and the
hand-off views have the same names. The chip sees these changes
(Port and register interface, Changes in release 1.5):

* A completion whose unit length ``cmpN_data[31:18]`` is zero is dropped and
  counted as error cause 6, which now means a malformed completion (bit 17 set
  or a zero length). The threads must send a length of 1 or more.
* ``CTRL[1]`` is ``ERROR_HOLD``. While it is 1, ``LAST_ERROR`` keeps the first
  error after its valid bit was last cleared. Software that writes ``CTRL``
  with every bit set now sets it too.
* A write to ``LAST_ERROR`` (0x0024) with bit 31 set clears its valid bit.

After a core reset, ``CTRL`` is 0, so software writes ``ERROR_HOLD`` again with
``enable``. The base layers of 1.5 are those of 1.4, so a chip that has taken
1.4's base masks needs only the changed metal and via masks of the block (M1
to M4 and V1 to V3 of the slice, M1 to M5 and V1 to V4 of the top; the run
record of release 1.5 gives them). The spares that the fix used are ordinary
cells in the 1.5 netlists and keep their ``spare_`` names; the record lists
them, and those left over are the islands of 1.4 less 12 cells in each slice
and 23 at the top.

Changes in release 1.4
----------------------

Release 1.4 is the same function as release 1.3, built again from RTL to GDS
with spare cells in both levels. No port, pin, outline, budget or register
changes, and the hand-off views have the same names.

Each level carries islands of unused cells, so that a later fix can change
metal and vias alone (specification, Spare cells). Every slice has 36 islands
and the top 70, each of 24 spare cells and two tie cells in two rows, about
5.5 um wide. They stand on a grid over each level's standard-cell area, one in
every grid cell that holds logic, with more in the slice's merge and release
logic and at the top's register block, tag allocation and release merge, so
that every logic cell lies within 20 um of an island. Their names start with
``spare_``.

For the chip, the spares are cells like any other in the netlist, the GDS and
the views. Their inputs are tied low and their outputs are open, so they switch
nothing, and the spare flops, which are clocked under a gate of their level,
see a clock only while that gate is open. They must stay in place. A fix that
uses them takes the spare of each kind it needs from the nearest island, cuts
its inputs from the tie net, connects them and its output by new wires, and
puts a used spare flop on a scan chain beside a neighbour. Every cell keeps its
place, so the chip's base layers need no new masks for it, and the fix's
sign-off holds the base layers to this release's. A metal-only fix of the slice changes all four slices, since they
are copies of one master. The hand-off netlists keep the spares, and a chip
netlist flow must not remove cells with open outputs from the block.

Changes in release 1.3
----------------------

Release 1.3 changes what the completion and release ports carry and adds one
register. No port, pin, outline or clock changes.

* Bit 17 of every ``cmpN_data`` must be driven 0, and a unit's status is
  ``cmpN_data[16:14]``. A completion with bit 17 set is dropped and counted as
  error cause 6.
* ``rel_info[19]`` is the timeout flag, set only on a release made by a head
  timeout, and ``rel_info[18:16]`` is the merged status of the arrived units.
* The new register ``ERR_STATUS_COUNT`` at 0x0028 counts those dropped
  completions.

A thread cluster that drives bit 17 high, or leaves it undriven, loses
completions, and their parents then wait for the head timeout. The full rules
are in the Port and register interface (Completion word, Release word and
summary, Errors).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and pin
   * - ``core_clk``
     - 900 MHz (``rou_top``) or 1.0 GHz (``rou_top_1g``) in ``func``, 100 MHz
       in ``shift``
     - chip clock spine, pin on M7 at the exact middle of the south edge
   * - ``cfg_clk``
     - 100 MHz
     - asynchronous to ``core_clk``, south edge

The ``core_clk`` pin is a 0.032 by 0.070 um shape on M7 at x = 141.712 um on
the south edge. The H-tree's root buffer (``htree_root``, a BUFx16f) sits right
behind it, and the tree runs north on M7 to the centre of the spine, east and
west on M6, and down to one tap at each slice clock pin. The spine's own
registers hang on a tree from the centre, fed through a delay chain from the
trunk and balanced to the slices' internal latency, and the descriptor SRAMs on
a chain of their own set 25 ps ahead of it (specification, Clock tree). Setup uncertainty is 33 ps and
hold uncertainty 8 ps.

Each slice gates its tree at its root, and since release 1.1 each of the top's
own register groups has a clock gate at the root of its branch of the spine's
tree. With traffic stopped these gates close, and what still toggles is the
H-tree, the spine's tree above the branch gates, the slices' trees above their
root gates, and the few registers that stay on the ungated clock (specification,
Clocks and clock gating). The Power section below gives what that costs.

What the chip must deliver
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block was timed with the pin driven by a ``BUFx4f_ASAP7_75t_R``, which the
constraints give every input, ``core_clk`` included. They set no input
transition and no clock latency, so the model driver starts from an ideal edge
and every figure below counts from that edge. This gives a rising slew at the
pin of 14.8 ps at SS and 7.6 ps at FF, and the driver's own delay (4.5 ps at
SS, 2.3 ps at FF) is part of each arrival. A slower edge from the spine delays
the root buffer and so every arrival in the block by about the same amount,
which leaves skew and tap spread as they are but eats into the 42.6 ps left
on insertion delay. The chip must then time the block flat with its own edge.

The port budgets of the block count from the mean clock arrival at its
registers. In flat timing that mean lies 484.4 ps after the ideal edge at SS
and 276.4 ps at FF. The top's own registers alone, as the top's sign-off in the
same run measures them, give 486.0 and 281.1 ps. The spine should therefore
treat the pin as a clock sink with that insertion delay at each corner. For
example, if the chip clocks the registers that exchange data with the block at
time T, the edge should reach the pin at T - 484.4 ps at SS and T - 276.4 ps at
FF. An offset of d either way is skew between the chip and the block, which the
block's budgets do not contain beyond the uncertainty above. It comes out of
the chip's side of the budgets. A late pin takes d of hold from the chip's
paths into the block and d of setup from those out of it, and an early pin does
the reverse. Note that the block's latency at FF is 0.57 of that at SS, so a
chip tree that scales differently between corners leaves an offset at one of
them.

What the block's tree adds
~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals are midway between the early and late arrival with the 5% derates,
except insertion delay, which is the latest late arrival.

.. list-table::
   :header-rows: 1

   * - Figure (ps from the ideal edge)
     - SS
     - FF
     - Limit
   * - H-tree tap arrival at the four slice clock pins
     - 181.1 to 182.4
     - 110.7 to 111.9
     -
   * - tap spread
     - 1.3
     - 1.2
     - 20
   * - register clock arrival, earliest to latest, both levels
     - 460.8 to 507.1
     - 262.9 to 288.1
     -
   * - mean register clock arrival
     - 484.4
     - 276.4
     -
   * - SRAM clock arrival, earliest to latest (56 pins)
     - 453.2 to 491.5
     - 253.8 to 282.0
     -
   * - insertion delay to any flop or SRAM clock pin
     - 552.4
     - 310.7
     - 595
   * - skew across both levels, every flop and SRAM clock pin
     - 54.0
     - 34.3
     - 100
   * - skew across both levels, registers only
     - 46.3
     - 25.3
     -
   * - worst slew at a flop or SRAM clock pin
     - 57.1
     - 29.0
     -

These figures are from ``make flat-timing`` in ``func``, in the release run
(``make signoff`` and ``make handoff`` on a clean clone of commit ``2ad9f65``),
on the files whose checksums the flat-timing record gives. The latest arrival at
SS is a register of a slice's order lists (``u_slice0/u_order_lists.heads[944]``),
and at FF a register of a completion port's queue (``u_crossbar.g_port[6]``).
The earliest sink at both corners is a descriptor SRAM, whose chain is set
25 ps (SS) ahead of the spine's target so that its inputs need less hold delay,
and the earliest register is the reset synchronizer's first stage
(``u_control.u_reset_ctrl.u_core.u_first``). In ``shift`` the figures are those
of ``func``. The TT corner was not timed flat. Releases 1.0 and 1.1 reported the
skew over registers only; over every flop and SRAM clock pin they give 114.5
and 324.9 ps at SS (release notes).

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through synchronizers, so the chip may drive them from any
source. ``core_rst_n`` must stay low for at least 8 ``core_clk`` cycles and
``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. A core reset drops all packets
inside the block, so the dispatcher must treat all tags outstanding at a core
reset as void, and software must write ``CTRL`` (``enable`` and, where it is
used, ``ERROR_HOLD``) and ``HEAD_TIMEOUT`` again. A cfg reset alone leaves traffic running. The full rules are in the Port
and register interface, Resets.

Modes
-----

In ``func``, ``scan_en`` and ``test_mode`` are held at 0. In ``shift`` both are
1, ``core_clk`` runs at 10 ns and the ``cfg_clk`` domain is clocked from
``core_clk``. ``test_mode`` may change only while both resets are asserted, and
both resets must be asserted after a shift before ``func`` starts. The block has
36 scan chains (``scan_in[35:0]``, ``scan_out[35:0]``), which shift together and
are balanced to within 10% of their mean length.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Budget outside the block, 900 MHz
     - Budget outside the block, 1.0 GHz
   * - south
     - clocks, resets, dispatch and tag, register port, test
     - 445 ps for dispatch and tag, 4 ns on ``cfg_clk`` for the register
       port, 4 ns in ``shift`` for test
     - 400 ps for dispatch and tag, 4 ns on ``cfg_clk`` for the register
       port, 4 ns in ``shift`` for test
   * - west
     - completion ports 0 to 3
     - 555 ps
     - 500 ps
   * - east
     - completion ports 4 to 7
     - 555 ps
     - 500 ps
   * - north
     - release
     - 500 ps
     - 450 ps

The 1.0 GHz grade keeps each budget's share of the period, so a chip that uses
it must deliver 45 to 55 ps more of each cycle at the block's pins than at
900 MHz: the wire to a far thread cluster does not get shorter.

Pins lie within the span of the spine's arms on each edge. The completion pins
are on M4 and M6, and the south and north pins on M5 and M7. Inside the block,
signals route on M1 to M7. M8 and M9 carry the block's power mesh, which is fed
from the bump array over the block. The block was analysed with a 9 by 9 array
of 16 um bumps at a 30 um pitch, centred on the die, VDD and VSS alternating
like a checkerboard on the M9 straps; a chip whose bumps over the block are
sparser must check the drop again. The block's static IR drop budget is 3% per
rail, of which the top level takes 2% and each slice 1%.

Slice port budgets
------------------

Every slice port is registered on both sides of the slice edge, so a path
across it runs from a flop in one level to a flop in the other within one
cycle. At 900 MHz the period of 1,111 ps less the 33 ps setup uncertainty
leaves 1,078 ps (967 ps at 1.0 GHz, where the top's side takes 540 ps and the
slice 427 ps). The top's side takes 600 ps for its own flop, the wire along the spine with one
or two repeaters, and the offset between the spine's tree and the slice's. The
slice keeps the other 478 ps for the short wire from its pin to its register.
The longest wire is about 175 um, from the dispatch logic at the south end of
the spine to the create pins of a north slice, or from the release pins of a
south slice to the release merge at the north end. On M4 that is about 60 ps
before buffering, so both sides have room. A minimum of 0 ps leaves hold to the
top, which repairs hold on the crossbar and release paths in any case. Budgets
count from the mean clock arrival at the slice's registers, with a
``BUFx4f_ASAP7_75t_R`` driving each input and 10 fF on each output. The
mirrored slices show the same pins to the spine, and the north and south
slices trade wire lengths to the two ends, so one set of budgets holds in all
four orientations (specification, Slice ports and budgets).

The table gives each port's budget and the worst flat slack of the paths
through it over ``u_slice0`` (R0), ``u_slice1`` (MY), ``u_slice2`` (MX) and
``u_slice3`` (R180), with the instance where it occurs. Setup is at SS and hold
at FF, both in ``func``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Budget max / min (ps)
     - Top's end of the wire
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - ``core_clk``
     - in
     - none (clock)
     - H-tree tap (see Clocks)
     - no path
     - no path
   * - ``core_rst_n``
     - in
     - 600 / 0
     - the slice's reset register in the top
     - +537.0 ``u_slice1``
     - +69.9 ``u_slice2``
   * - ``cin_valid``
     - in
     - 600 / 0
     - the slice's crossbar feed, spine centre
     - +557.5 ``u_slice3``
     - +92.3 ``u_slice1``
   * - ``cin_data[61:0]``
     - in
     - 600 / 0
     - the slice's crossbar feed, spine centre
     - +471.9 ``u_slice1``
     - +61.8 ``u_slice2``
   * - ``cin_credit``
     - out
     - 600 / 0
     - the slice's crossbar feed, spine centre
     - +347.2 ``u_slice2``
     - +84.7 ``u_slice1``
   * - ``new_valid``
     - in
     - 600 / 0
     - dispatch, south end (longest to the north slices)
     - +360.8 ``u_slice3``
     - +99.4 ``u_slice0``
   * - ``new_parent[7:0]``
     - in
     - 600 / 0
     - dispatch, south end
     - +417.3 ``u_slice2``
     - +80.2 ``u_slice1``
   * - ``new_flow[6:0]``
     - in
     - 600 / 0
     - dispatch, south end
     - +479.6 ``u_slice2``
     - +73.6 ``u_slice1``
   * - ``new_count[1:0]``
     - in
     - 600 / 0
     - dispatch, south end
     - +509.9 ``u_slice2``
     - +81.1 ``u_slice0``
   * - ``new_credit``
     - out
     - 600 / 0
     - dispatch, south end
     - +223.9 ``u_slice3``
     - +68.1 ``u_slice1``
   * - ``srel_valid``
     - out
     - 600 / 0
     - release queue and merge, north end (longest from the south slices)
     - +261.4 ``u_slice0``
     - +94.1 ``u_slice2``
   * - ``srel_parent[7:0]``
     - out
     - 600 / 0
     - release queue and merge, north end
     - +373.8 ``u_slice3``
     - +37.8 ``u_slice2``
   * - ``srel_handles[127:0]``
     - out
     - 600 / 0
     - release queue and merge, north end
     - +339.3 ``u_slice0``
     - +44.1 ``u_slice2``
   * - ``srel_info[21:0]``
     - out
     - 600 / 0
     - release queue and merge, north end
     - +386.1 ``u_slice3``
     - +43.0 ``u_slice2``
   * - ``srel_credit``
     - in
     - 600 / 0
     - release queue and merge, north end
     - +472.7 ``u_slice1``
     - +80.9 ``u_slice3``
   * - ``err_valid``
     - out
     - 600 / 0
     - error registers of the control block, south end
     - +215.7 ``u_slice3``
     - +53.4 ``u_slice1``
   * - ``err_cause[2:0]``
     - out
     - 600 / 0
     - error registers of the control block, south end
     - +575.0 ``u_slice2``
     - +85.6 ``u_slice3``
   * - ``err_parent[7:0]``
     - out
     - 600 / 0
     - error registers of the control block, south end
     - +564.3 ``u_slice2``
     - +79.3 ``u_slice3``
   * - ``tmo_tick``
     - in
     - 600 / 0
     - timeout tick of the control block, one for all four
     - +403.2 ``u_slice2``
     - +92.7 ``u_slice1``
   * - ``scan_en``
     - in
     - 600 / 0
     - ``scan_en`` pin, south edge
     - no path (0 in ``func``)
     - no path (0 in ``func``)
   * - ``test_mode``
     - in
     - 600 / 0
     - ``test_mode`` pin, south edge
     - no path (0 in ``func``)
     - no path (0 in ``func``)
   * - ``scan_in[7:0]``
     - in
     - 600 / 0
     - the top's ``scan_in`` pins, south edge
     - +120.0 ``u_slice3``
     - +27.8 ``u_slice1``
   * - ``scan_out[7:0]``
     - out
     - 600 / 0
     - lockup latch of the top's chain
     - +45.8 ``u_slice1``
     - +55.9 ``u_slice0``

Every port meets setup and hold at all four instances. In setup the create,
error and tick ports are tightest at a north slice, as the longest wires in the
derivation predict. The release request follows the wire on three of its five
ports (``srel_valid``, ``srel_handles`` and ``srel_credit`` are tightest at a
south slice), while ``srel_parent`` and ``srel_info`` are tightest at
``u_slice3`` with more than 370 ps to spare. The smallest functional margins are
+215.7 ps of setup on ``err_valid`` at ``u_slice3`` and +37.8 ps of hold on
``srel_parent`` at ``u_slice2``. ``scan_in`` and ``scan_out`` are timed in
``func`` although they carry no function there. ``scan_in`` ends at the scan
inputs of the slice's first scan flops and ``scan_out`` at the top's lockup
latches. Each slice chain starts at a ``scan_in`` pin of the top, so the
``scan_in`` margin (+120.0 ps at ``u_slice3``) is what the top pin's 445 ps
budget and the wire from the south edge to a north slice leave. The smallest
setup margin of the table, +45.8 ps on ``scan_out`` at ``u_slice1``, ends at a
lockup latch that opens on the falling edge, so that path has half a period. In
the top's sign-off the worst of these paths (``u_slice1/scan_out[2]``) also
carries five hold buffers, 158 ps at SS. The smallest hold margin is +27.8 ps on
``scan_in`` at ``u_slice1``. In ``shift`` these ports are timed at 10 ns, where
the whole block passes setup and hold. The figures come from ``make
flat-timing`` in the release run (``make signoff`` and ``make handoff`` on a
clean clone of commit ``2ad9f65``), on ``rou_top.v`` sha256 ``47a969d2``,
``rou_top.spef`` ``ff7d19d0``, ``rou_slice.v`` ``2387cf0e`` and
``rou_slice.spef`` ``21cf3941``. The target writes each instance's figure to
``build/flat_timing/slice_ports.txt``.

Release 1.1 had +139.4 ps of setup on ``scan_out`` at ``u_slice3`` and +22.0 ps
of hold on ``scan_in`` at ``u_slice0`` at worst, and +227.7 ps of setup on
``new_credit`` as its smallest functional margin. Release 1.2 laid out the slice
again with its SRAM clocks rebalanced, and rebuilt the top's tree and hold
repair, so the differences from 1.1 lie on both sides of each path.

Throughput to plan for
----------------------

The block makes one release per cycle (900 Mpkt/s at 900 MHz, 1,000 Mpkt/s at 1.0 GHz) when flows spread over
two or more slices, and takes one completion per slice per cycle. One slice alone is limited to half that, so traffic whose flow identifiers all fold into one slice
runs at half rate. One full slice stops all dispatch until it releases parents.

Power
-----

The tables give the power of the whole block, top and four slices, at 900 MHz
in ``func`` (1.0 GHz for the row of that grade). Idle is the bench's idle test, 2,500 cycles with traffic stopped,
and full load 3,000 cycles of its sustained workload. The activity of each
comes from a simulation of the routed netlists, and the power is reported with
both levels' extracted parasitics. Every release is measured on its own
layout, in the idle-power check of its release run, a clean clone of the
commit named below with ``make signoff`` and ``make handoff``.

.. list-table:: Standard-cell power by release
   :header-rows: 1

   * - Release (commit of its run)
     - Idle, TT (mW)
     - Full load, TT (mW)
     - Idle share, TT
     - Idle, SS (mW)
     - Full load, SS (mW)
     - Idle share, SS
   * - 1.2 (``2ad9f65``)
     - 2.170
     - 59.203
     - 3.67%
     - 2.481
     - 47.403
     - 5.23%
   * - 1.3 (``088f244``)
     - 2.171
     - 59.116
     - 3.67%
     - 2.488
     - 47.337
     - 5.26%
   * - 1.4 (``db63cd4``)
     - 2.078
     - 60.387
     - 3.44%
     - not recorded
     - not recorded
     - 5.22%
   * - 1.5 (``0df70cf``)
     - 2.079
     - 60.417
     - 3.44%
     - 2.532
     - 48.518
     - 5.22%
   * - 1.6 (``c0b274c``)
     - 1.603
     - 56.888
     - 2.82%
     - 2.006
     - 45.728
     - 4.39%
   * - 1.7, 900 MHz (``480877a``)
     - 1.728
     - 57.936
     - 2.98%
     - 2.113
     - 46.557
     - 4.54%
   * - 1.7, 1.0 GHz (``480877a``)
     - 1.969
     - 64.092
     - 3.07%
     - 2.646
     - 51.812
     - 5.11%

The specification limits the standard-cell idle power to 15% of full load at
TT and at SS, and the release's aim at TT is 10%. Every release above stays far
inside both. The run record of 1.4 gives its SS figure as a share only.

The next table splits the power of release 1.5 by part.
The clock network is the H-tree, the clock buffers and gates of the spine and
the slices with the clock nets they drive, and the power that registers draw at
their clock pins. The ``core_clk`` input net up to the H-tree's root buffer is
not included.

.. list-table:: Power of release 1.5 by part (mW)
   :header-rows: 1

   * - Part
     - Idle, TT
     - Full load, TT
     - Idle, SS
     - Full load, SS
   * - clock network
     - 1.982
     - 44.857
     - 1.700
     - 35.395
   * - other standard cells
     - 0.097
     - 15.560
     - 0.832
     - 13.122
   * - standard cells
     - 2.079
     - 60.417
     - 2.532
     - 48.518
   * - of them spare cells (5,494)
     - 0.001
     - 0.481
     - 0.008
     - 0.388
   * - SRAMs (32), estimate
     - 13.810
     - 139.973
     - 13.810
     - 139.972
   * - whole block, estimate
     - 15.889
     - 200.390
     - 16.342
     - 188.490

Release 1.6 rebuilds both levels from RTL with planned clock trees, the
descriptor SRAMs on a level of their own and hold and power recovered on the
routed layouts. Its clock network draws 1.533 mW idle and 42.279 mW at full load
at TT (1.360 and 33.510 mW at SS), of which 18.769 mW in 1,720 clock buffers
(21.659 mW in 3,460 in 1.5), and its other standard cells 0.071 and 14.609 mW;
the spare cells draw 0.472 mW at full load and the SRAMs' estimate is 140.002
mW. The run record of release 1.6 gives the split by kind at both corners and
the clock tree by level and kind.

The kit's SRAM models are typical only, so the SRAM figures are estimates and
the SS sessions read the same models. The whole-block figures include them and
are estimates too. They are not the fixed SRAM figures that the drop analysis
takes (specification, Power). Of the 2.079 mW idle at TT in 1.5, 1.982 mW is
still the clock network, mostly in the clock buffers and inverters other than
the H-tree (1.374 mW) and at the register clock pins (0.495 mW).

Release 1.2 had 2.091 mW of its idle and 44.203 mW of its full load at TT in
the clock network, and its whole block read 15.980 and 199.210 mW (estimates).
Release 1.3 changed the function by an ECO on 1.2's layout and lowered full
load by 0.087 mW. Release 1.4 rebuilt 1.3's function from RTL with spare cells,
which drew 0.473 mW of its full load at TT, and full load rose by 1.271 mW.
That misses 1.3's figure plus what the spares add, and the miss stays listed
as open. Release 1.5, a metal-only ECO on 1.4's spares, adds 0.030 mW, of which
0.008 mW is in the spare cells.

Release 1.1 gave 2.042 mW idle against 60.757 mW full load at TT (3.36%) and
4.90% at SS. Release 1.0, without the branch gates, gave 8.865 mW idle against
61.410 mW full load at TT (14.44%) and 15.68% at SS.

The 1.5 figures come from ``make eco-idle-power`` in the release run of
``0df70cf``, on ``rou_top.v`` sha1 ``94c1efda``, ``rou_top.spef``
``e94a69a9``, ``rou_slice.v`` ``3639e27b`` and ``rou_slice.spef``
``c3312d5a``. The 1.2 figures came from ``make idle-power`` in the release run
of ``2ad9f65``, on ``rou_top.v`` sha256 ``47a969d2``, ``rou_top.spef``
``ff7d19d0``, ``rou_slice.v`` ``2387cf0e`` and ``rou_slice.spef``
``21cf3941``. The figures of 1.3 and 1.4 are those of their run records. Each
run's ``power_split.txt`` in its idle-power folder holds the table with the
clock network split into its parts.

Hand-off views
--------------

``make handoff`` writes the views of both routed levels from their databases
into ``build/handoff``, reads each back in the tool that will use it, and
compares every timing view with the routed level it stands for. It needs
``build/`` as ``make signoff`` leaves it and takes about a minute and a half.
``build/handoff/MANIFEST.txt`` gives the checksum of every file and the commit
that wrote them, and ``build/handoff/check/comparison.rst`` the comparison.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/handoff``
     - Read back by
   * - GDS
     - ``gds/rou_top.gds``, with the slices merged in
     - KLayout: one top cell, outline equal to the die, four ``rou_slice``
       instances on their placed boxes, no empty cell but the SRAMs
   * - LEF
     - ``lef/rou_top.lef``, ``lef/rou_slice.lef``
     - the router, on the level's database: class BLOCK, size equal to the die,
       every pin with its layers and shapes
   * - Liberty
     - ``lib/rou_top_{SS,FF,TT}.lib``, ``lib/rou_slice_{SS,FF,TT}.lib``, with
       ``*_latency_*.txt``
     - a wrapper that instantiates the level from its view, under the level's
       ``func`` SDC: worst setup and hold slack per port group and the clock
       latency against the layout at the same corner
   * - netlist
     - ``netlist/rou_top.v``, ``netlist/rou_slice.v``
     - linked from the hand-off files, every instance bound to a library cell
   * - SPEF
     - ``spef/{rou_top,rou_slice}_{SS,FF,TT}.spef``
     - read with no warning in the layout sessions. The kit has one set of
       extraction rules, so each level's three files hold one extraction.
   * - SDC
     - ``sdc/{rou_top,rou_slice}_{func,shift}.sdc``
     - read against the netlist without a warning
   * - databases
     - ``db/{rou_top,rou_slice}.{def,odb}``
     - the router, in the layout and LEF sessions

A view may be at most 1 ps optimistic and 11.1 ps (1% of the period) pessimistic
against its layout, and its clock latency must agree within 1 ps. In releases 1.2
and 1.3 every view keeps to that bound, and 1.3's views, written from the ECO'd
levels, compare with their layouts exactly as 1.2's did. The views are at most 3.25 ps pessimistic (the
top's dispatch inputs, hold at SS) and 0.01 ps optimistic, and every latency
agrees. Each view carries the
mean clock latency of its level's registers, which the file beside it gives:

.. list-table::
   :header-rows: 1

   * - View latency (ps)
     - 1.1 SS / TT / FF
     - 1.2 SS / TT / FF
     - 1.3 SS / TT / FF
   * - ``rou_slice``, ``core_clk``
     - 300.19 / 212.62 / 163.56
     - 300.86 / 212.93 / 163.71
     - 300.91 / 212.97 / 163.74
   * - ``rou_top``, ``core_clk``
     - 484.77 / 353.47 / 278.87
     - 471.98 / 343.85 / 271.29
     - 472.10 / 343.93 / 271.35
   * - ``rou_top``, ``cfg_clk``
     - 269.01 / 193.82 / 151.67
     - 123.04 / 88.18 / 68.74
     - 123.04 / 88.18 / 68.75

The top's ``core_clk`` latency fell by 12.8 ps at SS with the spine's new
balance, and its ``cfg_clk`` latency by 146 ps: the tree builder gave the
register port's domain two buffer levels below the test clock mux, against
seven in 1.1. The chip aims its clocks by these
figures (What the chip must deliver). The Liberty views cover ``func``.
They carry the block's derates in their setup and hold arcs only, so the chip
applies its own derates to the rest. They cannot carry clock reconvergence
credit, so on output ports the chip sees the view up to 38.3 ps pessimistic at
SS (setup of the completion outputs; 45.0 ps in 1.1). The reset pins are bounded in the SDC by
``set_max_delay`` without clock latency, which a Liberty view cannot hold, so
the chip must take that 1 ns bound from the SDC. The SDCs source the sign-off
command's clock helper, so a chip flow needs that file or must place the outside
clock itself, as the wrapper does. The comparison of the views with their
layouts is in the Hand-off views run record.

The H-tree script is ``flow/rou_top/htree.tcl``, and its tap-arrival report is
written at SS and FF by the top's post-tree hook. The slice budgets are the
table above, and the power figures the Power section above.
