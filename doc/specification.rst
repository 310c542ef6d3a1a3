Ganderet-ROU specification
==========================

Ganderet-ROU puts parent packets back into flow order after their work units
have finished out of order on the NPU's threads. The dispatcher hands the block
a parent (flow, unit count, 128-bit descriptor) and gets a 10-bit tag back. The
threads return one completion per unit, carrying that tag. When all units of
the oldest parent of a flow has completed, the block releases that parent, with
its descriptor and unit results, to the queue manager. The NPU carries two of
these blocks, one per half of its thread array.

The block is built in ASAP7 at 900 MHz (period 1.111 ns). It is four copies of
one hardened slice around a top level, which holds the crossbar, tag
allocation, descriptors and release merge. What is seen at the ports and
registers is specified in the Port and register interface.

Levels and parameters
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
   * - top
     - ``rou_top``
     - one
     - four ``fakeram_256x128`` (descriptors)
   * - slice partition
     - ``rou_slice``
     - ``u_slice0`` to ``u_slice3``
     - two ``fakeregfile_128x64`` (merge words), four ``fakeregfile_128x64``
       (unit results), one ``fakeram7_256x32`` (links)

That is 32 SRAMs in all. The clocks are ``core_clk`` and ``cfg_clk``, the modes
are ``func`` and ``shift``, and the corners are the kit's SS (setup and hold),
FF (hold) and TT (power and IR drop).

The size parameter is ``FLOWS_PER_SLICE``, the number of ordering flows per
slice. It may be 32, 64 or 128, and must be a power of two because the flow fold
produces a flow index of ``FLOW_BITS`` bits. The plan had 64. The first slice
synthesis gave 18,084 cells at 64 flows and 27,316 at 128 against the planned
26,000 a slice, so the build sets 128, the value nearest the plan (see the run
record on sizing). Both ``rou_top`` and ``rou_slice`` take the value from the build
configuration header, and the top instantiates the slice without overriding it.
Throughput does not depend on it.

.. list-table::
   :header-rows: 1

   * - Name
     - Value at 128 flows
     - Definition
   * - ``FLOW_BITS``
     - 7
     - ``$clog2(FLOWS_PER_SLICE)``
   * - ``ORDER_BITS``
     - 9
     - ``FLOW_BITS + 2``, the width of the ordering flow
   * - ``CIN_DEPTH``
     - 8
     - slice intake queue
   * - ``NEW_DEPTH``
     - 8
     - slice create queue
   * - ``SREL_DEPTH``
     - 4
     - top release queue, one per slice
   * - parents per slice
     - 256
     - 8-bit parent, tag = {slice[1:0], parent[7:0]}

Data flow
---------

Dispatch and tag allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top registers the dispatch word and folds its 14-bit flow identifier by XOR
into an ordering flow of ``ORDER_BITS`` bits, as the Port and register interface
gives it. The two low bits of the ordering flow select the slice and the rest is
the flow index within the slice (``new_flow``). Identifiers that fold to one
ordering flow share one order list, so they are released in their common
dispatch order.

Each slice has a 256-bit free map at the top. The allocator picks a free parent
of the owning slice in the cycle the dispatch is accepted, rotating through the
map so that a freed tag is reused as late as possible. How the pick is built
(for example, a prefetch of two free tags per slice filled by a scanner) is up
to the RTL, as long as one dispatch per cycle can go into one slice while it has
many free parents.

Because ``disp_ready`` is registered, it can't know which slice the next
dispatch will need. It is therefore high only while the block is enabled, not in
reset, and each slice could take the next dispatch. A slice can take it when it
has at least two free parents the allocator can hand out and at least two create
credits. We ask for two rather than one because the cycle in which
``disp_ready`` is computed may itself accept a dispatch into that slice. The create credits make sure that a
create is sent to its slice in the cycle after acceptance, so it always reaches
the slice ahead of any completion for the new tag. The price is that one full
slice, or one slice whose create queue is backed up, stops dispatch for all
four.

The top writes the descriptor into bank ``tag[1:0]`` at row ``tag[9:2]`` of the
four single-port descriptor SRAMs, sends the create (``new_*``) to the slice and
returns the tag exactly two cycles after acceptance. A release read takes the
bank's port in any cycle it needs it, so the allocator prefers a parent whose
bank is not being read in the write cycle. A one-entry write buffer per bank
covers the rest. A release read that meets a full buffer on its own bank waits
one cycle while the buffer drains, and a read whose row matches the buffer takes
the buffer's data.

Crossbar
~~~~~~~~

Each completion port has an input register and a store of eight entries: one
head register for each slice, read directly by that slice's arbiter, and a
body of four entries shared by all slices and kept in arrival order. A head
that is empty or taken refills in the same cycle from the oldest body entry for
its slice, or straight from the input register, so a completion waiting for a
busy slice does not block one for an idle slice, and order is kept per port
and slice. ``cmpN_ready`` is registered, and it falls only while the store could
not take the input register's completion, whatever its slice. Each slice has an
8-to-1 round-robin arbiter over the eight heads that hold completions for it.
The arbiter moves one completion per cycle while the slice has intake credit,
and a register at the centre of the spine drives ``cin_*``. A completion thus takes a fixed number of cycles from
its port register to the slice when it does not wait. Completions to one parent
may be reordered here, which the merge does not depend on.

Merge pipeline
~~~~~~~~~~~~~~

This is the slice's hardest unit. It takes one completion per cycle without
stalling, including for back-to-back completions to one parent.

Each merge word needs 29 bits, so two fit in a 64-bit row. Each of the two
128x64 merge SRAMs holds all 256 words, word ``p`` at row ``p[7:1]`` in half
``p[0]``. Each write goes to both with the half's mask. Copy A is read only by
the completion pipeline and copy B only by the release scanner, so a scanner
read takes no cycle from completions.

.. list-table:: Merge word (one 32-bit half)
   :header-rows: 1

   * - Bits
     - Field
     - Initial value
   * - [2:0]
     - remaining units
     - the unit count
   * - [4:3]
     - count minus one
     - from the create
   * - [8:5]
     - arrival mask, one bit per unit
     - 0
   * - [12:9]
     - merged status (OR), [12] always 0 since release 1.3
     - 0
   * - [28:13]
     - total length in bytes (sum)
     - 0
   * - [31:29]
     - unused, written as 0
     -

Per-parent flops hold allocated, fresh, done, timing-out and the dispatched
count minus one. A create sets allocated, fresh and the count and clears done
in the cycle it arrives, before it waits in the create queue.

.. list-table:: Merge stages
   :header-rows: 1

   * - Stage
     - Work
   * - M0
     - Takes the completion from the intake queue, looks up the parent's
       allocated, fresh, count and timing-out bits and starts the copy-A read.
       From release 1.5 it also forms the malformed flag for M1.
   * - M1
     - Read data arrives 218 ps after the edge (240 ps with the 10% derate on
       the typical-only view). The word is taken, in this order, from M2 when it
       holds the same parent, from M3 when M3 holds it, the initial word when fresh
       is set, or the SRAM half. M1 checks the completion, decrements the
       remaining count, sets the unit's arrival bit, ORs the status and adds the
       length.
   * - M2
     - For an accepted completion, writes the word back to both copies and the
       handle into unit-result SRAM {parent[7], unit[1]} at row parent[6:0],
       half unit[0]. Clears fresh. When remaining reaches zero, sets done and
       raises the done event with the merged fields.
   * - M3
     - Holds the last written word, because a read that meets a write to the
       same row on one edge returns undefined data.

The M1 path is the timing-critical loop of the design, because the bypass,
the checks, the decrement and the 16-bit length add all follow the 218 ps read
in one cycle. The bypass select is known at the edge (the parent compares with
M2 and M3 and the fresh bit are made in M0), so only a 4-to-1 select, the add
and the checks sit behind the read data.

A completion is dropped when its parent is free or timing out, its count differs
from the dispatched count, its unit index is past the count, its unit has
already arrived or it is malformed. A malformed completion has its reserved
status bit set (completion bit 17, ``cin_data[15]``) or a unit length of zero
(``cin_data[29:16]``). A dropped completion changes no merge word and no
handle. It raises an error event on ``err_*`` with the first cause that
applies, in the order given in the Port and register interface, Errors. The
slice sends at most one error event per cycle and loses none. A completion
error and a timeout in the same cycle are queued in a small error queue, and
the slice holds off the timeout if that queue could overflow.

The malformed check (cause 6) is the last in that order. Release 1.3 brought it
for the reserved bit, which M1 takes from bit 3 of its status register. Release
1.5 adds the zero length without adding logic to M1. M0 forms the malformed
flag, ``m0_data[15] | (m0_data[29:16] == 0)``, from its own register's outputs,
and M1 keeps the flag in place of the reserved bit (``m1_status[3]``). The check
in M1 thus reads one register, as since release 1.3, so the accept signal behind
the read and the merge itself are as 1.4 built them, while M0 has a whole
cycle for the zero test. The flag is ORed into bit 3 of the merged status too,
which does no harm, because a malformed unit is never accepted. Bit 12 of the
merge word therefore stays 0, and the release sends the timeout flag in that
place.

Unit results
~~~~~~~~~~~~

The four 128x64 unit-result SRAMs hold one 32-bit handle per unit. Unit u of
parent p is kept in SRAM {p[7], u[1]} at row p[6:0], in half u[0], written with
a mask. A parent's four handles are thus two rows in two SRAMs. The handle is written in M2 and only for an accepted completion, so a
repeated unit cannot overwrite a good handle. A release reads the parent's two
rows at least one edge after the last handle write.

Order lists and release scanner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each flow has head and tail registers, a non-empty bit and a two-bit age. The
links sit in the single-port 256x32 SRAM, ``link[p]`` holding the parent after
``p`` in its flow.

A create waits in the create queue (``NEW_DEPTH`` entries) to append its parent.
An append to an empty flow sets head and tail to the parent without an SRAM
write. An append to a non-empty flow writes ``link[tail] = parent`` and moves
the tail. The link SRAM takes one access per cycle, and when both an append and
a pop wait, they alternate. The create queue holds ``new_credit`` back while it
is full.

When a done event arrives, the scanner compares its parent with the head of each
flow and with any head being loaded by a pop, and sets the done bit in that
cycle. A flow is ready when it is non-empty, its head is done (with a bypass from
a done event of the same cycle) and it is not already being popped. Ready flows
are served round-robin, with at most one pop started per cycle when the link port
is free. The pick over all flows is organised in two levels (groups of eight flows) to
meet the period.

.. list-table:: Pop of head H
   :header-rows: 1

   * - Cycle
     - Work
   * - R0
     - Reads ``link[H]``, both unit-result rows of H and H's merge word from
       copy B, all in one cycle.
   * - R1
     - The data arrives. The merge word passes the M2 and M3 bypass, or is the
       initial word when fresh is set. The new head is the link data, unless H
       was the tail at R0. Then the new head is the parent appended to this flow
       at or after R0, and the flow becomes empty only if no append reached it
       by this cycle. ``srel_*`` is registered at the end of R1 when a credit is
       in hand, and allocated, done and fresh of H are cleared.

The release carries zero handles for units that are not in the arrival mask and
for units past the count. ``link[H]`` is read before the release leaves the
slice, so a parent is never freed before its successor is known. This is what
keeps a reused parent from redirecting its old flow.

Head timeout
~~~~~~~~~~~~

A lost unit would otherwise block its flow, then fill its slice, then stop all
dispatch. The top therefore sends ``tmo_tick`` to all slices once per
``HEAD_TIMEOUT`` core cycles, and never while the register is 0 (its reset
value). A flow's age returns to 0 when its head changes or the flow becomes
non-empty, and it advances on each tick while the head is not done. A tick at
age 3 times the head out, so a timeout falls between 3 and 4 tick periods after
the parent became head.

When head H times out, the slice marks it timing-out, so that M0 drops new units
of H as completions to a free parent. It waits until M0 to M3 hold no completion
of H and then pops H. If H is done by then, it is released normally. Otherwise it
is released with the timeout flag (``srel_info[19]``, the word not complete at
R1) set, the merged status and length sum of the units that did arrive and zero
handles for its missing units, using the initial word when fresh is still set,
and the slice raises error cause 5 for H. Release 1.2 sent status 4'hF in place
of the flag and the merged status. The drain is what keeps a unit that was
past M0 at the timeout from marking the next parent done.

Release merge
~~~~~~~~~~~~~

Each slice's release requests enter a queue of ``SREL_DEPTH`` entries at the
top, which returns an ``srel_credit`` pulse for each entry it frees. A 4-to-1
round-robin merge picks a queue head whose descriptor bank can be read in this
cycle and whose data will have a register to land in. The descriptor read takes
one cycle, and the data lands in the ``rel_*`` output register, or in a
two-entry skid while ``rel_ready`` holds the output. No read is started without a
place for its data, so a stall loses no descriptor. The parent is freed in
its slice's map once its descriptor has been captured.

Slice ports and budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Direction (slice)
   * - clock and reset
     - ``core_clk``, ``core_rst_n`` (active low, synchronous, synchronized and
       pipelined one stage by the top)
     - in
   * - completion intake
     - ``cin_valid``, ``cin_data[61:0]``, ``cin_credit``
     - in, in, out
   * - parent create
     - ``new_valid``, ``new_parent[7:0]``, ``new_flow[FLOW_BITS-1:0]``,
       ``new_count[1:0]``, ``new_credit``
     - in, in, in, in, out
   * - release request
     - ``srel_valid``, ``srel_parent[7:0]``, ``srel_handles[127:0]``,
       ``srel_info[21:0]``, ``srel_credit``
     - out, out, out, out, in
   * - errors
     - ``err_valid``, ``err_cause[2:0]``, ``err_parent[7:0]``
     - out
   * - head timeout
     - ``tmo_tick``
     - in
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out

``cin_data`` is the completion word without the slice bits, so the top drives
``{cmp[63:10], cmp[7:0]}``: parent [7:0], unit [9:8], count minus one [11:10],
status [14:12], the reserved status bit [15], length [29:16] and handle
[61:30]. The top passes a malformed completion on like any other, and the
slice drops it. ``srel_info`` has the layout of ``rel_info``. ``scan_out`` is
tied to 0 in the RTL, and the chains are stitched after synthesis.

All slice outputs come straight from flops, and all inputs are captured in a
flop on the ungated clock first. Flow control across the boundary therefore uses
credits. The receiver returns a one-cycle credit pulse for each entry it frees,
and the sender starts from the receiver's depth after reset and sends only with
a credit in hand. ``err_*`` has no flow control, because the top takes one event
per slice per cycle.

A queue sustains one transfer per cycle when its depth covers the credit round
trip. That trip is the sender's output register, the receiver's input register,
the entry's release with its credit register, and the sender's credit input
register, about four cycles. ``CIN_DEPTH`` of 8 covers it with room.
``SREL_DEPTH`` of 4 is enough, because the release merge takes one release per
cycle from all four queues together.

The create queue is the tight one. ``disp_ready`` needs two create credits in
each slice, so a burst of dispatches into one slice lowers it before the
slice's credits run out, and it then stops dispatch for all four slices. For
dispatch to run at one per cycle with flows spread at random, the create queue
needs the credit round trip plus about two entries. With a depth of 4 and a
round trip of four cycles we estimate that about one dispatch cycle in twenty
would be lost, which would hold ``release_mpps`` near 850, so ``NEW_DEPTH`` is 8,
which loses none in the same estimate. In the ``workload`` run's steady window
dispatch is accepted in every cycle and no slice is short of create credits or
parents (Throughput).

The port budgets are set against the mean clock arrival at the slice's
registers. One set serves all four orientations, because the mirrored slices
present the same pins to the spine and the budget is set by the longest wire of
any of them (see Floorplan, Pins).

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - input delay, max and min
     - 600 ps, 0 ps
   * - output delay, max and min
     - 600 ps, 0 ps
   * - driving cell, load
     - ``BUFx4f_ASAP7_75t_R``, 10 fF

The period less the 33 ps setup uncertainty leaves 1,078 ps from flop to flop
across the boundary. The top's side gets 600 ps of it, for its flop's
clock-to-output, the wire with one or two repeaters, and the clock offset
between the spine's tree and the slice. The longest wire is about 175 um, from
the dispatch logic at the south end of the spine to a north slice's create pins,
or from a south slice's release pins to the release merge. The slice's side gets
the remaining 478 ps, for the short wire from the pin to its input register and
the setup time. As an estimate, 175 um of M4 with the flow's layer figures is
about 3.6 kOhm and 33 fF, some 60 ps of wire delay before buffering, so both
sides have ample room. The minimum of 0 ps puts
the hold margin on the top's side, where the hold repair of the crossbar and
release paths is done in any case.

Latency
-------

The release latency limit is 16 cycles, for a completion that finishes its flow's
head parent without contention, counted as in the Port and register interface,
Latency and rates. The table lists the edges from the one that captures the
completion in its port's input register to the one that makes ``rel_valid``
high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register reached
     - Level
   * - 0
     - completion port input register
     - top
   * - 1
     - head register of the slice in the port's shared store
     - top
   * - 2
     - ``cin_*`` output register, after the slice's arbiter
     - top
   * - 3
     - slice input register, which is M0: copy-A read address to the SRAM
     - slice
   * - 4
     - M1, read data follows this edge
     - slice
   * - 5
     - M2, write-back and done event
     - slice
   * - 6
     - done bit and flow ready
     - slice
   * - 7
     - pick register
     - slice
   * - 8
     - R0, link, unit-result and copy-B reads taken by the SRAMs
     - slice
   * - 9
     - R1 done, ``srel_*`` output register
     - slice
   * - 10
     - head of the top release queue
     - top
   * - 11
     - merge selection register, descriptor read taken by the SRAM
     - top
   * - 12
     - descriptor data captured
     - top
   * - 13
     - ``rel_*`` output register (the skid when stalled)
     - top

The descriptor lands straight in the output register when it is free, and in the
skid only when ``rel_ready`` holds the output. The testbench sees
``rel_valid`` at the edge after edge 13, so it measures 14 cycles. That leaves two
cycles, which the floorplan may spend on wire along this path (for example, a
register on the ``srel`` wires between the south slices and the release merge).

Throughput
----------

Each slice takes one completion per cycle. The merge pipeline never stalls,
scanner reads use a separate copy of the merge words, and the intake queue covers
its credit round trip. With four slices that is 3,600 M completions/s at most,
and the eight completion ports together can offer more, which ``cmpN_ready``
holds off.

The crossbar does not quite give each slice one completion per cycle under
saturating uniform traffic. Saturating uniform traffic means that every port
offers a completion in every cycle, for a slice drawn uniformly and
independently of the other ports, which is what the ``workload`` run sends. A
port must take its completions in order and can't refuse one by its slice, so
the number of completions held for one slice across the crossbar is a random
walk without drift, and the slice idles when it reaches
zero. With T entries held in all, that happens in about 3/(T+3) of the cycles.
Per-slice queues of depth 2 (T of about 40) gave 0.937 per cycle for the least
slice, the shared stores (T of 72) give 0.965, and 899.5 M/s would need some
5,400 entries. The slice itself takes a completion in every cycle in which one
waits for it, and traffic that gives each port its own slice reaches 900. The
``workload`` run's ``completion_mpps`` is therefore a listed miss (846).

Traffic that sends the units of one parent together on several ports gets less.
When all four units of each parent arrive at once on four ports, the crossbar's
unit testbench (``+parent_units=4``) measures about 0.94 completions per slice
and cycle (0.919 to 0.949) and 791 to 829 M/s for the least slice, over windows
of 6,000 cycles at seeds 1 to 8. The same runs with uniform traffic give 0.957
to 0.974 and 845 to 867 M/s.

The least slice's figure comes from a window of 3,000 cycles, in which the walk
moves slowly, so it depends on the seed more than on small changes to the
crossbar. Over seeds 1 to 40 of the ``workload`` run it lies between 813 and
872 (mean 852). The four slices together take 0.968 completions per slice and
cycle, in the ``workload`` run and in the crossbar's unit testbench alike. In
about half of a slice's idle cycles its next completion waits at the pins of a
port whose input register is already leaving, held only because the registered
``cmpN_ready`` left out the pop that made room a cycle earlier. Letting
``cmpN_ready`` count the pops of its own cycle removes more than half of these idle
cycles but raises the mean rate by only 0.1% (to 0.969 per cycle) and leaves the
mean of ``completion_mpps`` over the 40 seeds unchanged, because the walk itself
is unchanged. The design therefore keeps the ready that leaves the pops out,
which also keeps the pops off the path to the ready register.

The top releases one parent per cycle (900 Mpkt/s). Dispatch writes and release
reads share the descriptor banks, but with four banks, one read per cycle and
the write buffers, neither loses a cycle. The ``workload`` run measures the
release rate under two kinds of traffic (Verilator, seed 1, RTL of commit
``dfc110a``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Traffic
     - Measured
   * - ``release_mpps``
     - burst out of a full block: every slice holds about 255 completed
       parents, taken while the queue manager stalled, and ``rel_ready`` then
       stays high
     - 900 (1,020 releases in 1,020 cycles)
   * - ``steady_release_mpps``
     - sustained parents of four units, a dispatch offered in every cycle and
       spread evenly over the slices, completions on all eight ports, and
       ``rel_ready`` always high, over 3,000 cycles
     - 872

The burst tests the release path alone, and it gives one release per cycle. The
steady figure is set by the completions. A parent of four units is released
only after its slice has taken four completions, so the block can release at
most a quarter of the completions that the four slices take together. In the
steady window the slices took 11,619 completions (0.968 per slice and cycle, the
crossbar's limit above) and the block released 2,905 parents, which is 872
Mpkt/s. Dispatch was accepted in all 3,000 cycles, no slice was short of
parents or create credits, and the parents in use grew by about 95. Steady
traffic of four-unit parents would reach 900 Mpkt/s only with one completion
per slice and cycle.

One slice alone is slower. A create to a non-empty flow writes the link SRAM and
each pop reads it, and the only 256x32 in the kit is single-port. One slice
whose flows hold several parents each therefore sustains half a packet per cycle
(450 Mpkt/s). The block reaches 900 Mpkt/s when flows spread over at least two
slices, which the flow fold gives for ordinary traffic. This limit is stated in
the Port and register interface and measured by the ``one_slice`` run.

The ``workload`` run prints ``FIGURE release_mpps`` and
``FIGURE steady_release_mpps`` (releases per cycle times 900, over a window with
releases waiting) and ``FIGURE completion_mpps`` (the least slice's completions
per cycle times 900, over a window with completions waiting). The goals of
``release_mpps`` and ``completion_mpps`` are 900. The testbench's crossbar monitor
(``tb/rou_crossbar_stats.sv``) prints the idle cycles of each slice by where its
next completion waits, and the dispatch stalls by cause, over the same window.
It reads the crossbar's internal signals, so it runs in ``make bench`` but not in
sign-off.

Clocks, resets and modes
------------------------

Clocks and clock gating
~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` runs at 900 MHz and ``cfg_clk`` at 100 MHz, asynchronous to it. The
only crossing is the register port, a four-phase level handshake whose request
and acknowledge each pass a two-flop synchronizer, with address and data held
stable while the request is high. The counters and configuration registers live
in the ``core_clk`` domain.

Each slice gates its clock at its root with one clock gate, whose test enable is
``scan_en``. The input registers (``cin``, ``new``, ``srel_credit``,
``tmo_tick`` and the reset) stay on the ungated clock, so that a stopped slice
costs only its share of the H-tree, the gate and those registers. The gate is
enabled while any of these holds:

* a valid in the input registers, the intake queue or M0 to M3,
* a ready flow, a pop in progress or a non-empty create queue,
* a release or error waiting, or any output valid or credit high,
* a received ``srel_credit``,
* a captured ``tmo_tick`` while any flow is non-empty,
* the slice's reset, or ``test_mode``.

The credit and tick terms matter when a slice has gone quiet. Without them a
credit returned by the top would be lost, ``new_credit`` could stay high for many
cycles and count many times, and a head waiting for a lost unit would not age.

The top gates each of its own register groups at the root of its branch, with
one clock gate a group and the test enable on ``scan_en``, so that the spine's
tree below the gate stops with the group. Each enable holds the group's reset,
``test_mode``, the events that enter the group and the state that the group must
still move. A branch gate is clocked earlier than its registers by the tree
below it, so an enable path has less time than a register's. Only the completion
ports and dispatch take a port of the block into their enable, their own valid,
next to the port. The registers that count completions take them on the ungated
clock rather than from the eight ports across the spine.

.. list-table::
   :header-rows: 1

   * - Group (gates)
     - Enable, besides the reset and ``test_mode``
   * - completion port with its queues (8)
     - ``cmpN_valid``, a word in the port register, ``cmpN_ready`` low, a word
       in a queue head or the shared body
   * - slice feed (4)
     - a queue head waiting for the slice, ``cin_credit``, a credit being
       counted, the ``cin`` output register full
   * - release queue (4)
     - ``srel_valid``, the head register full, entries stored, ``srel_credit``
       high
   * - release merge (1)
     - a queue head waiting, a request selected or in flight, ``rel_valid``,
       the skid used, a free or accept pulse high
   * - tag allocator (4)
     - a take, a take one cycle old, a free, a search or snapshot pending, the
       tag queue not full, the window empty
   * - descriptor write buffers and read registers (1)
     - a descriptor write or read, a full write buffer, a read in its data
       cycle
   * - dispatch (1)
     - ``disp_valid``, a dispatch in the pipeline, a create or tag valid,
       ``new_credit`` or a credit being counted, ``disp_ready`` about to change
   * - registers and counters (1)
     - a register write, a dispatch, release or error event arriving, an
       event being counted, a status copy that differs from its source

The reset synchronizers, the register port's handshake, the timeout tick, the
slice reset pipeline, the completion event register, the lockup latches and the
descriptor SRAMs' clock pins stay on the ungated clock, 138 registers in all.
Within each group synthesis gates the register banks, and a bank with a
synchronous reset has the reset in its gate's enable. SRAM clocks are gated by the
SRAMs' enables. Clock gates, the test clock mux and synchronizers sit behind
wrapper modules.

Resets
~~~~~~

``core_rst_n`` and ``cfg_rst_n`` are active low and asserted asynchronously.
Each is released through a synchronizer in its own domain, built from the kit's
resettable flop (``DFFASRHQNx1``, not on a scan chain), and then stretched by a
counter to 16 cycles of its own clock. All other registers use a synchronous
reset, because the kit's scan flops have no reset pin. The top pipelines the
synchronized core reset one stage into each slice.

``disp_ready``, ``cmpN_ready`` and ``cfg_ack`` are ANDed with the synchronizer's
asynchronously asserted output, so no port accepts a transfer from the moment a
reset pin falls until the stretched reset has ended. The slices leave reset one
cycle after the top, which is safe because the top's first transfer to a slice
comes at least three cycles after the top leaves reset (through the port
register, a queue and the centre register).

The minimum pin lengths follow from what each reset must clear.

* The pin itself only has to clear the two synchronizer flops, which takes far
  less than a cycle. Everything that needs clock edges is cleared while the
  stretched reset is held, which lasts the 2 synchronizer cycles and 16 stretch
  cycles after the pin rises, a cycle longer in the slices.
* The slowest part that must see the core reset is the cfg side of the
  register port, which withdraws its request to the core and sees the reset
  through two ``cfg_clk`` flops. The internal core reset
  must therefore last more than two ``cfg_clk`` periods plus settling. With a
  pin of N core cycles it lasts (N + 18) x 1.111 ns. We specify N = 8, which
  gives 28.9 ns against 20 ns, almost a full ``cfg_clk`` period of margin.
* The cfg reset lasts at least (N + 18) x 10 ns inside, far longer than the core
  side needs to see it. We specify N = 4 ``cfg_clk`` cycles (40 ns) so that at
  least three ``cfg_clk`` edges see the pin low.

What each reset does alone, and the outcome of an access that meets a
reset, are given in the Port and register interface, Resets.

Modes and scan
~~~~~~~~~~~~~~

``func`` holds ``scan_en`` and ``test_mode`` at 0. ``shift`` holds both at 1 and
runs ``core_clk`` at 10 ns. In ``test_mode`` a clock mux feeds the ``cfg_clk``
domain from ``core_clk``, so that the whole block shifts on one clock.
``test_mode`` changes only while both resets are asserted, to avoid a glitch on
the cfg clock, and both resets are asserted after shift, so that ``func`` never
starts from scan data.

Scan uses the kit's scan flops (``SDFH``, which have only QN). There are 8
chains per slice and 4 at the top, and all 36 shift together from the top's
``scan_in`` and ``scan_out``, so all 36 are balanced to within 10% of their
common mean. The top has far more flops than four chains of that mean can hold,
so its extra flops are stitched as short segments after the 32 slice chains.
Each ``scan_in`` port feeds its slice chain directly, and the segment runs from
the slice's ``scan_out`` pin to the top's ``scan_out`` port. The plan put the
segments ahead of the slice chains, but then a slice's last flop drove a
``scan_out`` port on the far edge of the die, which missed the 445 ps output
budget in ``func`` by up to 93 ps at placement (the slice's scan path alone took
331 ps). With the segments behind, a top flop drives each port. In the first
placement (FLOWS_PER_SLICE of 128) a slice chain holds 708 or 709 flops, each
segment 253 and each top chain 968 or 969, so all 36 chains lie within 1% of
their mean of 962. A chain that passes from one clock
root to another (``core_clk`` and the test clock mux's output) gets a lockup
latch (``DLLx1``), and so does the start of every segment. At the top each chain takes
the flops of one branch gate in a row, since a shift path between flops under
different branch gates shares only the tree above the gates and needs more
hold delay (release 1.1 put 4,353 hold cells on such paths).

A chain takes its flops of the test clock mux's domain first, since the
register port sits at the south end, but a top chain starts with one
``core_clk`` flop ahead of them, so that ``scan_in`` reaches only ``core_clk``
logic. In ``func`` a port path into the mux's domain would be a crossing, whose
1 ns bound counts the port's input delay (its budget and the reference
register's clock latency) as data delay, and the kit's scan flops time SI
whatever SE holds, so the hold cells that ``shift`` needs on that wire would
fail ``func`` setup.

Floorplan
---------

Outline
~~~~~~~

The outline is square. The slices sit in the four quadrants, mirrored so that
their ports and clock pins face a central cross-shaped spine that holds the top's
logic and descriptor SRAMs. We derive the sizes from the estimates of the
requirements, at 0.145 um2 per cell, and the first synthesis replaces them before
the outline is fixed at RTL freeze.

The slice holds 26,000 cells (3,770 um2) and 2,036 um2 of SRAM (six 128x64 at
8.36 x 33.6 um and one 256x32 at 8.36 x 42 um). At 54% that is

   A_slice = (3,770 + 2,036) / 0.54 = 10,753 um2.

The top holds 16,000 cells (2,320 um2) and four 256x128 SRAMs of 16.72 x 84 um
(5,618 um2). The top's utilization is taken over the cross, so at 52% the cross
needs

   A_cross = (2,320 + 5,618) / 0.52 = 15,265 um2.

The die of side D holds four slices and the cross, so

   D = sqrt(4 A_slice + A_cross) = sqrt(43,011 + 15,265) = 241.4 um.

The vertical arm must hold two descriptor SRAMs side by side (33.4 um) with a
channel between them for their pins and the logic that serves them, so we make it
a_v = 48 um. Then the slice width is w = (D - a_v) / 2 = 96.7 um, its height is
h = A_slice / w = 111.2 um and the horizontal arm is a_h = D - 2h = 19.0 um. The
slices sit on the die edge, well within the 12 um limit on channels to the edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - die
     - 242 x 242 um
   * - slice
     - 97 x 111.5 um, at 53.7%
   * - vertical arm (width)
     - 48 um
   * - horizontal arm (height)
     - 19 um
   * - top over the cross
     - 15,302 um2, at 51.9%

The rounded figures are snapped to the row height (0.27 um) and the site width
by the floorplan script.

Synthesis replaces the top's estimate of 16,000 cells. At the release 1.1 RTL it
makes 38,166 standard cells for the top, and 24,597 for each slice at
FLOWS_PER_SLICE of 128, so the block holds 136,554 cells after synthesis against
the first estimate of 120,000, 14% more. Release 1.2 keeps that RTL, and with the
slice's new timing views the top synthesizes to 37,498 cells. Placement then adds port buffers, taps,
the clock trees, repair and hold buffers (see the release notes for the placed
counts). The top's planned size is made of these parts, as
``scripts/synth_units.py`` counts them in the synthesized netlist (logic goes with
the unit whose registers it mostly feeds, so the split of the logic is an
estimate):

.. list-table::
   :header-rows: 1

   * - Part of the top
     - Registers
     - Clock gates
     - Logic
     - Cells
   * - completion port stores (per-slice queues of 8 ports)
     - 4,144
     - 704
     - 7,780
     - 12,628
   * - tag allocation (four 256-bit free maps, windows, tag queues)
     - 1,416
     - 60
     - 5,590
     - 7,066
   * - release queues (4 x 4 entries of 158 bits)
     - 2,560
     - 436
     - 2,038
     - 5,034
   * - release merge with its skid
     - 1,178
     - 198
     - 2,386
     - 3,762
   * - registers and counters
     - 640
     - 16
     - 1,660
     - 2,316
   * - slice feeds
     - 340
     - 48
     - 1,615
     - 2,003
   * - completion port registers, dispatch, descriptor write buffers
     - 1,469
     - 251
     - 944
     - 2,664
   * - register port, timeout tick, resets
     - 238
     - 21
     - 734
     - 993
   * - logic that feeds only ports or slices
     - 0
     - 0
     - 1,700
     - 1,700
   * - **top**
     - **11,985**
     - **1,734**
     - **24,447**
     - **38,166**

The plan's 16,000 left out that the crossbar's port stores and the release queues
are flip-flop stores of 62 and 158 bits a word. They hold 6,704 registers between
them, and their select logic is as large again.

The first synthesis and placement replace the outline's estimates (see the run records
on sizing and placement). The slice places 6,373 um2 of cells, taps, port
buffers and SRAMs at FLOWS_PER_SLICE of 128, and the top 13,604 um2 on the
cross, 2.4 times the top's estimate because of the crossbar's port stores and
the release queues. The arms grow to hold the top at its utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - First placement
   * - die
     - 283.4 x 284.0 um
   * - slice (die of the block)
     - 103.68 x 120.96 um, core 99.36 x 116.64 um, 55.0% after placement
   * - vertical arm (width)
     - 68 um
   * - horizontal arm (height)
     - 34 um
   * - channel between a slice and the die edge
     - 4 um
   * - top over the cross
     - 26,694 um2, 51.0% after placement

RTL freeze fixes this outline: a die of 283.424 x 284.040 um, the slice block
of 103.68 x 120.96 um at (3.984, 3.984), (175.752, 3.984), (3.984, 159.096) and
(175.752, 159.096) um in the orientations below, the vertical arm from x =
107.664 to 175.752 um and the horizontal arm from y = 124.944 to 159.096 um. The
pin plan below is fixed with it.

Slices and macros
~~~~~~~~~~~~~~~~~

The slice is hardened once, drawn as ``u_slice0`` in the south-west quadrant, and
placed four times.

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Orientation
   * - ``u_slice0``
     - south-west
     - R0
   * - ``u_slice1``
     - south-east
     - MY
   * - ``u_slice2``
     - north-west
     - MX
   * - ``u_slice3``
     - north-east
     - R180

Inside the slice as drawn, the seven SRAMs stand in one row along the south
edge, away from the two pin edges. Their pins are all on one side edge, so they
stand in pairs whose pin edges face a shared channel: unit-result banks 0 and 1,
banks 2 and 3, and the two merge-word copies, which share every write. The link
SRAM comes last, its pins towards the open core. The merge
copies sit nearest the M1 logic, since the 218 ps read feeds the slice's
critical loop.

The vertical arm holds the dispatch logic and the register port at its south end,
the four descriptor SRAMs in pairs just south and just north of the horizontal
arm, and the release merge at its north end. The kit draws the SRAMs with all
signal pins on the west edge, so the west SRAM of each pair is placed MY and the
east one R0. Their pins then face each other across the arm's centre line, where
the bank logic sits.

Which bank sits at which position is left to the floorplan. Each SRAM, at both
levels, keeps standard cells out of a 2 um halo around it. The horizontal arm
holds the completion port registers at both ends and the crossbar at the centre.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Die edge
     - Ports
     - Pins
     - Span
   * - south
     - clocks, resets, dispatch, register port, test
     - 318
     - vertical arm, ``core_clk`` at the exact middle
   * - west
     - completion ports 0 to 3
     - 264
     - horizontal arm
   * - east
     - completion ports 4 to 7
     - 264
     - horizontal arm
   * - north
     - release
     - 280
     - vertical arm

The completion edges are the tightest. 264 pins in the 34 um of the arm use
both horizontal pin layers (M4 at 0.048 um and M6 at 0.064 um). The south and
north pins go on M5 and M7 across the 68 um of the arm, with ``core_clk`` on M7
at x = 141.712 um.

The slice's signal pins are on the two edges that face the spine, in the half of
each edge nearest the spine's centre. As drawn, ``core_clk`` is in the middle of the north edge and ``cin_*`` fill
the north edge towards the north-east corner. The east edge carries, from south
to north, the reset, ``tmo_tick``, ``test_mode`` and scan pins, then ``new_*``,
``err_*`` and ``srel_*``. The
mirrored placements then put the pins of all four slices at the same distance from the
crossbar. The north and south slices trade distances to the dispatch logic and
the release merge, so the longest wire is the same whichever slice it serves,
and one set of budgets covers all four. A slice has 276 pins at 128 flows.

Layers
~~~~~~

Slices route on M1 to M5, with their power straps on M5 and their pins on M4 and
M5. The top routes signals on M1 to M7, over the slices on M6 and M7 only, and
the H-tree on M6 and M7. M8 and M9 carry the top's power mesh.

Clock tree
----------

``core_clk`` enters at the middle of the south edge. The top's H-tree runs on M7
up the vertical arm to the centre, splits east and west on M6 along the
horizontal arm, and drops to the four slice clock pins, each in the middle of the
slice edge that faces the horizontal arm. The trunk and both branches are
symmetric, so the four taps see the same wire (about 203 um from the port) and
the same buffers. Their arrivals must lie within 20 ps of each other, and the
H-tree script reports them at each corner.

The spine's own registers and SRAMs hang on a tree from the H-tree's centre,
balanced to the mean latency of the slices' internal trees. The crossbar and
release paths then see little skew, although they still cross between a tap and
the spine's tree, which makes them hold-critical under OCV at both corners.
Every SRAM is clocked at the mean latency of the registers of its level, so
that the skew over every flop and SRAM clock pin stays within the target.

The layout builds the clock in four steps. The tree builder first makes the
spine's tree from the ``core_clk`` port, with the slices' and the descriptor
SRAMs' clock pins taken off, so that the clock gates are balanced into it. It
sizes the clock gates in this step only (the platform otherwise bars them), so
that each branch gate drives the tree of its group without a buffer under it. The
H-tree script then places its buffers: a root at the port, a buffer at the
centre that drives the bar, one at each end of the bar, and a tap two or three
rows inside the arm from each slice clock pin. The spine tree's root moves to
the centre, fed through a chain of buffers from the trunk, just ahead of the
centre buffer. The chain's length is set at the slow corner so that the mean
clock arrival at the spine's registers equals the mean tap arrival plus the
slices' own mean latency, which the slice's views give per corner. It is set
once on placement estimates and again on global routes, which add about 30 ps
to the spine's tree. Fed from the trunk, the chain keeps stages at its target
(four in release 1.2), so that the balance can add or take out a stage either
way. Fed from the bar, as in 1.1, the spine ended late with none left, or in
1.2 with one stage of 34 ps that left it 24 ps early once extracted. The trunk
feed costs the paths between the slices and the spine the centre buffer's
reconvergence credit, about 12 ps at SS and 8.5 ps at FF.

Release 1.6 changes three things here (Release 1.6): the H-tree's wires are
held through routing, the descriptor SRAMs get a tree level of their own in
place of the chain below, and the trees are built from smaller buffers.

The four descriptor SRAMs, whose clock pins all lie next to the centre, hang
from a second chain of ``BUFx12f`` stages that starts on the spine tree's root
net and ends in one ``BUFx12f`` beside each clock pin. Its length is set in the
same way, after the spine's chain on placement estimates and again on global
routes, to the same target less 25 ps at SS (scaled by the slices' latency at
FF). The SRAMs' inputs need about 50 ps of hold at every corner, and this
advance, which puts them within 10 ps of the earliest register, takes about two
thirds of the hold cells off the paths into them. Inside the slice each SRAM's buffer
first takes the net above the nearest leaf of the slice's tree, below the
slice's root gate. It then moves one tree level up while it is late, or gets
``BUFx12f`` stages while it is early, until it meets the slice's mean register
arrival at the slow corner. At the top, the spine's clock nets above the
registers are routed on M6 and M7, while every clock net inside a slice stays on
M1 to M5.

.. list-table::
   :header-rows: 1

   * - Clock target
     - Limit
     - Planned split (estimate)
   * - insertion delay, port to any flop or SRAM clock pin
     - 595 ps
     - H-tree to tap 250 ps, slice tree with its root gate 320 ps, margin
       25 ps
   * - skew across both levels, over every flop and SRAM clock pin that
       ``core_clk`` reaches (the pins of the insertion-delay target, each at
       its arrival midway between early and late, register files' read and
       write clocks both counted)
     - 100 ps
     - tap spread 20 ps, inside a slice 50 ps, spine tree against slices 30 ps,
       each SRAM within 10 ps of its level's register spread
   * - tap arrivals
     - within 20 ps
     -

Power
-----

The top's power mesh on M8 and M9 is fed from a bump array and reaches each
slice's M5 straps through via stacks. M9 carries 1.6 um straps of VDD and VSS
at a 5.4 um pitch, and M8 1.6 um straps at 10.8 um over the spine; each M8
crossing with an M5 strap takes a via stack through the M6 and M7 tracks, which
the spine needs for its own routing. Over the slices M8 has 0.8 um straps, VDD
and VSS alternating every 1.35 um, so that every point of a slice's thin M5
pins lies within 1.35 um of a via stack. The bump array is 9 by 9
at a 30 um pitch, centred on the die, with VDD and VSS alternating like a
checkerboard; each bump is a 16 um pad on M9 that feeds the straps of its net
under it. The drop analysis takes these pads as the only sources
(``scripts/bump_plan.py`` writes their points into the top's sign-off
configuration). Inside the slice the M5 straps cross the
SRAMs' M4 power pins. The static IR drop limit of 3% per rail is shared between
the levels, because their drops add: 1% (7 mV at 0.7 V) inside a slice and 2%
(14 mV) at the top.

For IR analysis the SRAMs are taken at 1.5 mW per 256x32, 2.0 mW per 128x64 and
3.0 mW per 256x128. That is 13.5 mW per slice and 12 mW at the top, 66 mW in all
(94 mA at 0.7 V). The standard-cell power comes from the ``workload`` run's
activity on the final netlist.

With traffic stopped, the clock network is most of what still switches. The slice
root gates and the top's branch gates close, so idle power is mainly the slices'
trees above their root gates and their input registers, the spine's tree above
its branch gates, the H-tree and the few ungated registers of the top. The idle
limit is 15% of full load at TT and at SS, from the ``idle`` and ``workload``
runs, and release 1.1 aims at 10% at TT.

Spare cells
-----------

Release 1.3 changed the function by an ECO whose new cells went onto fill
sites, so it changed every layer of both levels. From release 1.4 on, both
levels carry islands of unused cells, so that a later fix can be a metal-only
ECO. Such an ECO keeps the base layers, which its sign-off configuration checks
with ``base_layers`` in the ``[frozen]`` table (the same cells in the same
places, fill too). The four slices are copies of one master, so a metal-only
change of the slice changes all four, and the slice's islands serve all four.
Each slice island is therefore paid for four times.

Island mix
~~~~~~~~~~

Every island of a level holds the same cells. The mix takes the cells that
synthesis uses most at that level and the cells that the change of release 1.3
needed. The table gives the spares per island, each cell's use in the 1.2
synthesis netlists and the cells that 1.3 added. A blank means that the cell is
not among the most used, or not among the groups named for 1.3, which added 12
cells to the slice and 319 to the top. The top's 35 flops are the new cause-6
counter and its event register.

==================== ======= ======= ======== ======== ======= =======
Cell                 Slice   Top     Slice    Top      Slice   Top
                     spares  spares  use 1.2  use 1.2  1.3     1.3
==================== ======= ======= ======== ======== ======= =======
SDFHx1 (DFFHQNx1)    2       2       5,657    11,970           35
ICGx1                1       1       593      1,734
INVx1                4       4       4,075    8,066    1       66
BUFx2                2       2
NAND2x1              2       2                                 16
NOR2x1               2       2       702                       8
AND2x2               2       2       672                       49
OR2x2                1       0                         1       8
AND3x1               0       1                750              16
AND4x1               0       1                                 20
AO21x1               2       0       2,057    1,234
OA21x2               1       0       1,019
OAI21x1              0       1                                 9
OA211x2              0       1                                 13
AO32x1               1       0       1,496    894
AO221x1              1       1       1,034    921
OA22x2               1       0
OA222x2              0       1                876              11
XOR2x2               1       1       614
TIEHIx1              1       1
OA332x1              0       0       1,307    2,390
OA331x1              0       0                2,328
AO331x1              0       0                         1
AND5x1               0       0                         1
TIELOx1 (island tie) 2       2                         8
==================== ======= ======= ======== ======== ======= =======

Synthesis maps registers to DFFHQNx1, which the flow swaps for the scan flop
SDFHx1, so the spare flop is SDFHx1. Two flops an island give the top 140,
four times what 1.3 needed there, though spread over its gates (Spare flops
and scan). Two-input gates, the buffer (for a long new net or a hold
delay) and XOR2x2 (for counters) fit most changes. OA22x2 with an inverter on
one input is a 2-to-1 select, which a register with an enable needs in front of
a spare flop. Complex cells such as OA332x1 and OA331x1 are left out although
synthesis uses them a lot, because a change rarely fits them. A function that
no spare has is built from two or three spares, as 1.3's AO331x1 and AND5x1
would have been. A constant 0 is taken from the island's tie net, as 1.3's eight
tie-low cells would have been, and TIEHIx1 gives a constant 1.

An island is 24 spares in the slice and 23 at the top, with two TIELOx1 tie
cells. We computed its area from the cell sizes in the kit's LEF, 2.901 um2 in
the slice and 2.873 um2 at the top. Its cells stand in two rows of nearly equal
width, each row with its tie cell first and then the widest cells, so an island
is 0.54 um high and about 5.4 um wide.

Where islands stand
~~~~~~~~~~~~~~~~~~~

The islands are made at the end of global placement, after the scan chains are
stitched. The level's core is cut into as many columns and rows as a pitch of at
most 22 um (slice) or 25 um (top) needs, spread evenly, which gives a 5 by 6 grid
of 19.9 by 19.4 um in the slice and a 12 by 12 grid of 23.6 um at the top. The
middle of each grid cell takes an island when any logic cell lies in that cell.
The cells over the slices at the top take none, and neither does a cell that
SRAMs and their halos fill, where global placement has put no logic.

Logic placed after this stage can still land where the grid put no island.
Repair and port buffers do, above all beside fixed pins at the edge of the core.
An island moved off its point also leaves the far corner of its cell further
away. So the stage then takes points 1 um apart along every second row, on the
free spans that the islands may use (below), and adds an island at the point
furthest from every island centre until each point lies within ``SPARE_REACH``
of one. That is 19 um, 1 um under the bound, to cover the spacing of the points.
The grid keeps the islands even, and the added ones close its gaps, one or a
few in each level. The stage prints how many it added.

The rest of the level's count goes where a change is likeliest. Each point of
the half-step lattice that has ten logic cells near it is scored by the flops of
the named units within half a step, and the best points not yet taken get the
remaining islands. The named units are those that release 1.3 changed and those
with the most control logic, in the slice the merge pipeline and the release
path, at the top the register block, tag allocation and the release merge.

Each island is then placed on the nearest two rows that share a free span wide
enough for it. The stage finds the spans by query of the rows, the fixed cells
(SRAMs and taps), the islands already placed and the hard blockages. The middle
of the two rows must lie within 8 um of the point, and the island's start within
16 um of it counted along x plus y. Where nothing fits, the stage doubles both
and prints the island, so that a point at the edge of an arm moves inward. A
point that still has no place is printed and left out, and the added islands
cover its area. The stage stops with an error when the grid or the added islands
would need more than the level's count.

====================== ======================= ==============================
Setting                Slice                   Top
====================== ======================= ==============================
``SPARE_ISLANDS``      36                      70
``SPARE_PITCH``        22 um                   25 um
``SPARE_SEARCH``       8 um                    8 um
``SPARE_REACH``        19 um                   19 um
``SPARE_HOT``          ``u_merge.*``           ``u_control.u_regs.*``
                       ``u_release.*``         ``allocation*``
                                               ``u_release_merge.*``
``SPARE_CLOCK_GATE``   ``u_clock_gate.u_icg``  ``*u_branch_gate.u_icg``
====================== ======================= ==============================

Every logic cell must have an island within 20 um of it, measured in a straight
line to the island's centre. A cell inside a grid cell with an island is at most
half the cell's diagonal from its middle, 13.9 um in the slice and 16.7 um at
the top, so an island that stays within about 3 um of its point keeps the bound
at the top, and one within 6 um in the slice. Islands moved further can exceed
it, so the project's spare report measures the largest distance on each placed
and routed level and fails above 20 um. It also gives the distance along x plus
y, which is up to 1.4 times larger, for information.

Area
~~~~

The number of islands is set to about 2% of each level's standard-cell area in
the routed layouts of release 1.3 (4,617 um2 in the slice and 8,432 um2 at the
top, without taps, fill, decap and SRAMs). The islands go inside the outline
frozen at RTL freeze, so they raise utilization.

=========================================== ================ ================
Figure                                      Slice            Top
=========================================== ================ ================
islands                                     36               70
spare cells (of them flops)                 864 (72)         1,610 (140)
area of one island                          2.901 um2        2.873 um2
area of the islands                         104.5 um2        201.1 um2
standard-cell area, routed 1.3 layout       4,617 um2        8,432 um2
planned share of the islands                2.3%             2.4%
=========================================== ================ ================

The top's share is higher because its arms are narrow against the pitch, so the
grid alone takes about 60 of its islands. The stage lists every spare with its
place, and a flop's gate, in ``spares.txt`` among the level's reports. The
project's spare report gives each level's share and utilization with and
without spares, and the release record gives the measured figures.

Tie-off and protection
~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare, except a flop's clock, is tied low to the tie net of
its row (``spare_NNN_low_0`` or ``spare_NNN_low_1``), which that row's TIELOx1
drives. Every output is left open. The cells are placed FIRM, so legalization
moves the logic around them and never moves them. The tie cells, the tie nets
and every spare but the flops are dont_touch from the moment they are made, so
that repair, resizing and the hold fixer neither use, move nor remove them. The
flops get dont_touch just after the clock tree is built, because the tree
builder stops on a dont_touch sink.

A spare is named ``spare_NNN_KIND_K`` after its island, its kind in the mix and
its copy in the island (``spare_017_nand2_1``, ``spare_017_tie_0``). The
``[frozen]`` table of sign-off, the project's scripts and the cell-origin table
tell spares from logic by this name. The size figures count them apart. The
hold-buffer and SLVT shares are given without them, since 816 RVT cells in
each slice that are not hold buffers would dilute both, and utilization is
given with and without them.

Spare flops and scan
~~~~~~~~~~~~~~~~~~~~

Each spare flop is clocked by a clock gate of its level, in the slice the root
gate and at the top a branch gate. An island placed for a named unit takes the
gate of that unit's nearest register, and a grid island the gate of the nearest
gated register of any unit. Its CLK is connected before the clock tree is built,
so the tree builder balances it as a sink like any other. The spare flops thus
count in the skew over every flop, in insertion delay and in idle power. They
cost leakage, and clock power only while their gate is open, which it is not
when the block is idle. An unclocked spare flop would cost only leakage, but the
ECO that used it would have to add a sink to the clock tree and re-time it.

A spare flop can therefore serve only registers of its own gate's group. A new
register elsewhere, or one whose load condition the gate's enable does not
hold, needs that condition ORed into the gate's enable with spare gates, which
the ECO's equivalence proof checks because it proves clock gates as enables. No
spare flop serves the slice's input registers on the ungated clock or the
``cfg_clk`` registers of the top. The spare report lists the spare flops of
each gate. A change of release 1.3's size, 35 new flops in the register block,
is more than the islands hold under one gate, and stays an all-layer ECO.

The spare clock gate is left unclocked, its CLK tied low like its other inputs,
because a new gated group needs a clock connection of its own in any case. The
ECO that uses it takes CLK from the tree level above the leaves, so that the
group's flops arrive near their level's mean, moves its SE from the tie to the
scan enable, and puts the group's reset and ``test_mode`` into its enable like
every other gate's. Without the scan enable, the group's flops would get no
clock in shift and drop out of their chains.

Every spare flop stays off the scan chains, with D, SI and SE tied low. The
layout check fails an unused spare flop that is on a chain or has one of these
pins off its island's tie, and takes a spare flop whose output drives a load as
a used one, which must be on a chain. An ECO that uses a spare flop puts it on a
chain by metal, next to a flop on the spare's own leaf clock net, or one within
10 ps of its arrival at FF. It cuts that neighbour's SI net, routes the net that
drove it to the spare's SI and the spare's QN to the neighbour's SI, and moves
the spare's SE from the tie to the scan enable. The new hop from the spare to the
neighbour gets no hold cell in a metal-only change, and at FF it tolerates only
about 20 ps of late capture clock, hence the choice of neighbour. The island's
two buffers can serve as a hold delay where that is not enough. SDFH has only
QN, so the chain's polarity after that point inverts, which the scan shift check
reads from the netlist. The chain grows by one flop, well within the 10%
balance.

Using a spare in a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each gate of a fix we take a spare of the kind needed from the nearest
island that still has one, and a flop from an island under the right gate. The
ECO cuts the spare's inputs from the tie net and connects them to the fix's
signals, cuts the nets that the fix replaces at their loads, and routes the
spare's output to those loads. A used spare flop also joins a chain as above.
Only metal and vias change. The ECO's ``[frozen]`` table keeps ``base_layers``,
so no cell is added, moved or removed and the fill stays as it is, and it keeps
the clock tree unless the fix uses a spare clock gate. Used spares keep their
names, since ``base_layers`` compares cells, so the ECO's own figures must tell
used spares from unused ones by their loads. A slice fix is made once on the
slice master and holds for all four copies.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - frequency
     - 900 MHz at SS, 0.63 V, 100 C, 5% OCV, flat across both levels with
       extracted parasitics
   * - hold
     - met at SS and FF
   * - uncertainty
     - setup 33 ps, hold 8 ps
   * - insertion delay
     - 595 ps or less
   * - skew across both levels, every flop and SRAM clock pin
     - 100 ps or less
   * - H-tree tap arrivals
     - within 20 ps of each other
   * - hold buffers
     - under 10% of cell area
   * - SLVT cells
     - at most 28% of cells
   * - standard-cell idle power
     - at most 15% of full load
   * - static IR drop
     - 3% per rail (1% slice, 2% top)
   * - release latency
     - at most 16 cycles
   * - release rate
     - 900 Mpkt/s
   * - completion rate
     - 900 M completions/s per slice
   * - scan chains
     - 36, within 10% of their mean
   * - starting utilization
     - 54% slice, 52% top over the cross

Verification plan
-----------------

The reference model in SystemVerilog is written from this specification and the
Port and register interface. The self-checking testbench of ``rou_top`` runs the
four slices as RTL, checks each release and register read against the model,
and ends a passing run with ``BENCH PASS``. It runs in Verilator and in the
simulator, with a watchdog, and sign-off appends ``+period_ns=1.111``.

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - What it checks
   * - ``workload``
     - all 8 ports and 4 slices busy, ``FIGURE release_mpps``,
       ``FIGURE steady_release_mpps``, ``FIGURE completion_mpps`` and
       ``FIGURE cycles``, activity for power
   * - ``idle``
     - traffic stopped with clocks running, activity for idle power
   * - ``latency``
     - ``FIGURE release_latency_cycles`` (at most 16), with inputs stopped the
       cycle after a head's last completion
   * - ``one_slice``
     - one slice loaded alone, ``FIGURE one_slice_mpps`` (450 expected)
   * - ``resets``
     - each reset alone in mid-traffic and both together, at minimum length,
       from a random start state, in each cycle of a register access, with an
       access in the first cycle after each reset ends
   * - ``errors``
     - repeated unit, wrong count, free parent, unit past the count, lost unit
       and timeout
   * - ``stalls``
     - long and random ``rel_ready`` stalls with tag reuse, each parent
       released once and ``PARENTS_IN_USE`` back to 0
   * - ``directed``
     - one case for each serious finding of the Design review and each
       counterexample of the protocol models
   * - ``random``
     - random traffic with ``+seed=N``
   * - ``status``
     - (release 1.3) ``ERR_STATUS_COUNT`` after reset and after writes,
       cause 6 alone and back to back with good units of its parent, beside
       causes 1 to 4, in several slices at one edge and on a parent's last
       unit, timed-out parents with status 0, complete parents whose units OR
       to 7, live reads of ``ERR_STATUS_COUNT`` while four slices count, core
       resets among cause 6 events, and random traffic with bit 17

The sign-off bench of release 1.2 runs each of the first eight once and
``random`` with seeds 1, 2 and 3, eleven runs in all. Release 1.3's testbench
patch adds ``status``, twelve runs in all, and its model checks the timeout
flag and the merged status on every release of every run. Its generator sets
bit 17 on half of the count, range and repeat errors it injects. The ``random``
runs, the ``resets`` run and the ``directed`` case
``counter_write_under_traffic`` also send some units with bit 17 and then again
with it clear.

``make bench`` also compiles ``tb/rou_slice_assertions.sv``, which is bound
into every slice and judges it from its own ports. It checks that the oldest
create is appended by its second cycle at the head of the create queue (appends
and pops alternate), that releases leave in flow order, that a head timed out
with cause 5 has seen four ticks of ``tmo_tick`` as head, and that a slice with
every parent released and no transfer or credit at its ports for 8 cycles keeps
its root clock gate closed. Release 1.3 adds two checks: every timeout error
belongs to a release with ``srel_info[19]`` set, and every error cause is 1 to
6. Like the crossbar monitor it binds into the design, which the sign-off bench
does not allow, so it runs in ``make bench`` and ``make bench-four-state``
only.

From release 1.4 the testbench of release 1.3 is the locked one, and an extra
bench outside it, ``rou_extra_tb``, adds directed cases for three outcomes that
1.3 reached only in random runs. ``merge_drain`` sends bit-17 units among good
units of their parent, back to back, so that they meet the M1 bypass from M2,
M3, the initial word and the SRAM. ``repeat_behind`` sends a unit again on the
next edge, with bit 17 on either copy, and expects cause 4 for a bit-17 repeat
and cause 6 for a bit-17 first copy. ``timeout_errors`` runs error bursts in
consecutive cycles from one slice around its head timeout and checks every
counter, ``LAST_ERROR`` and the timed-out release's summary. Sign-off reads it
as an extra bench for coverage and mutants, and ``make bench-extra`` runs it
in CI.

Release 1.5 adds two runs to the extra bench, by a patch beside its RTL patch.
``malformed`` sends units of length zero alone, as a parent's last unit, as a
repeat, with bit 17 set, beside causes 1 to 3, in a timing-out head's drain
and several at one edge. ``error_hold`` reads ``CTRL`` back, clears
``LAST_ERROR`` by writes with bit 31 set and clear, and sends error events with
``ERROR_HOLD`` set and clear, in the cycle of a clear and in the cycle of a
write of ``ERROR_HOLD``. The Port and register interface names each case in
Requests that meet.

The two Murphi models of the Protocol models document check the parent life
cycle and the slice pipeline cycle by cycle, and ``make model`` runs them. What
they find, and what their writer had to decide, is recorded there and taken into
this document.

``signoff run`` covers both levels. The project's own scripts cover flat timing
across the hierarchy, insertion delay, skew, tap arrivals, hold-buffer area, SLVT
share, idle power, utilization, the scan chains, a scan shift simulation through
every chain and a four-state simulation in which no control output is unknown
after reset. ``scripts/check_plan.py`` holds the placed design and the flow's
settings to this floorplan (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers). ``scripts/spare_report.py`` holds each level's
spare islands to the plan of Spare cells, on the placed level in CI and on the
routed one in ``make signoff``, where it also checks that no spare moved or
changed between placement and the final layout.

Release 1.3 as an ECO
---------------------

Release 1.2 is frozen, and release 1.3 changes its function by an ECO on 1.2's
routed databases. The RTL and scripts of 1.2 stay as they are, so ``make`` still
rebuilds 1.2's databases from the same checkout. The RTL change is a patch in
``eco/``, and ``make eco-sources`` applies it to a copy of the RTL, testbench and
models in ``build/eco/src``. The testbench change is a second patch beside it.

The patch changes three modules, so both levels take an ECO. In the slice it
adds the reserved-bit check to M1 and the timeout flag to the release's R1, and
at the top it adds ``ERR_STATUS_COUNT`` to the registers. It adds no flop to the
slice and 35 to the top (the new counter and its count of events per cycle),
clocked through the register group's existing gate. No port, pin or outline
changes, so the floorplan, the pin plan and the slice port budgets above hold
as they are, and the one ECO'd slice is placed four times as before.

The ECO is a script on the routed slice and top databases of 1.2, run as
stages of the flow after routing. The new logic comes from synthesis of the
patched RTL. New and changed cells go into free sites beside their fan-in, and
only the nets they touch are routed again, so the rest of each layout stays as
1.2 has it. Each ECO'd level has its own sign-off configuration with the same
limits as 1.2's and a ``[frozen]`` table, which names what must still match the
1.2 database. The run record of release 1.3 gives how the stage finds the new
logic, places it and routes it, and the ECO's figures.

Release 1.5 as a metal-only ECO
-------------------------------

Release 1.6 puts this change into the RTL and rebuilds both levels (Release
1.6); this section gives the logic as the ECO made it, which the RTL keeps.

Release 1.4 is frozen, and release 1.5 changes its function (Port and register
interface, Changes in release 1.5) by an ECO on 1.4's routed databases that
uses only 1.4's spare cells. The RTL, the testbench and the flow of 1.4 stay as
they are, so ``make`` still rebuilds 1.4's databases. ``make eco-sources``
applies ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/extra_bench.patch`` to a
copy in ``build/eco/src``. The patch changes the merge pipeline of the slice
and the register block of the top. It adds no port, pin or clock, so the
floorplan, the pin plan and the slice port budgets hold, and the one ECO'd
slice is placed four times as before.

Slice
~~~~~

A zero test of ``m1_length`` in M1 would put 14 more inputs into the accept
signal, behind the 218 ps read, in the merge loop. The check is therefore made
one stage early. The M1 register ``m1_status[3]`` holds the reserved bit, which
M1 already tests for cause 6, and it now takes the malformed flag, which M0
forms from the intake register's outputs (Merge pipeline). M0 has a whole
cycle for it. The M1 accept path, with the counter read and its decrement, is
untouched, so no new gate lies in the merge loop, and the cause-6 check and bit
3 of the merged status read the same register as before.

The M0 register is the intake's ``completion_data`` register, whose flops give
their bits inverted on QN, so the zero test is an AND of the QN outputs of the
14 flops that hold ``m0_data[29:16]``. An OR with the reserved bit (the net that
the intake's inverter drives from ``m0_data[15]``) follows, and its output
replaces that net at the hold buffer in front of the D pin of ``m1_status[3]``.
That takes about a dozen spare gates. The change is made once
on the slice master and holds for all four copies.

Top
~~~

The whole change of the top lies in the register block (``u_control.u_regs``),
one of the units that Spare cells names for extra islands. Every register it
touches is clocked under the block's branch gate
(``u_control.u_regs.u_branch_gate``), whose enable already holds every write
(``access_write``) and every error event. The branch gate is thus open in every
cycle that changes these registers, and it stays as it is.

``LAST_ERROR``'s flops are clocked by three clock gates that synthesis inferred
for them, two for the tag bits and one for the valid and cause bits, all with
the enable "core reset or any error event". Their CLK pins stay where the clock
tree put them, and only their enable net changes. The patch names three
signals, which the table below uses:

* ``clear_last``, ``access_write & (access_address == 0x0024) &
  access_write_data[31]``, where ``access_write`` is the one-cycle strobe of a
  captured write,
* ``held``, which is ``error_hold & valid_bit & ~clear_last``,
* ``load_last``, which is any error event and not ``held``.

The valid bit that software reads is ``valid_bit = last_valid &
~last_cleared``. ``last_valid`` keeps its 1.4 meaning, an error taken since
reset, and a new register ``last_cleared`` records a clear since the last
error taken. A clear alone therefore changes only ``last_cleared``, and the
three inferred gates never have to open for it. Had the clear gone into
``last_valid`` itself, the gate of the valid and cause bits would have to open
for a clear alone, and the cause bits' D nets would have to be cut to keep
their values. Those nets run on M6 at the top, and routing them again would
change a held layer.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Register
     - Join point
     - Change
   * - ``ERROR_HOLD`` (``CTRL[1]``)
     - a spare SDFHx1 from an island whose flops hang on the register
       block's branch gate, so its clock needs no change
     - D is ``rst_n & (write_ctrl ? access_write_data[1] : error_hold)``
   * - ``last_cleared`` (new)
     - a second spare SDFHx1 under the same gate
     - D is ``rst_n & ~load_last & (clear_last | last_cleared)``
   * - ``LAST_ERROR`` tag, cause and ``last_valid``
     - enables of the three inferred gates, which lose the old enable net
     - enable is core reset or ``load_last``
   * - ``LAST_ERROR`` read data bit 31
     - the input of ``last_valid`` to the product term that selects address
       0x0024 in the read data's logic
     - ``valid_bit`` in place of ``last_valid``
   * - ``CTRL`` read data bit 1
     - the D pin of the read data register's bit 1
     - ``error_hold`` ORed in for address 0

The top takes about 20 spare gates and two spare flops.

Each used spare flop joins a scan chain by metal, as Spare flops and scan
gives, next to a flop on its own leaf clock net. The neighbour's SI net is cut,
the net that drove it goes to the spare's SI, the spare's QN goes to the
neighbour's SI, and the spare's SE moves from the tie to the neighbour's scan
enable net. When both spare flops come from one island they join the same
chain one after the other, which grows by two flops, and its polarity inverts
after each spare (SDFH has only QN), which the scan shift check reads from the
netlist. The new hops get no hold cell. Sign-off checks their hold at FF in
``shift``, and the ECO stage takes a neighbour whose SI net runs on no held
layer, because that net is routed again.

Binding gates to spares
~~~~~~~~~~~~~~~~~~~~~~~

Each level's changed logic is written as a small cone. Its inputs are existing
nets of the 1.4 database, each named by a pin that carries it, and its outputs
are the nets that replace old ones at named load pins. The ECO stage then works
in these steps:

1. Synthesis maps the cone with only the spare kinds of that level's mix
   allowed. In the slice, AND2 is left out too, because an island holds two and
   a tree of them would draw on six islands.
2. Spare flops are taken from the islands of the named gate nearest to the
   middle of the cone's fixed ends. Each gate is then placed at the mean of the
   nets it touches, and the gate nearest to a free spare of its kind is bound
   first, until every gate has a spare.
3. The spare's inputs are cut from the island's tie net and connected to the
   cone's nets, and each replaced net is cut at its loads, which the cone's
   output then drives.
4. Only the touched nets are routed: the cone's nets, the tie nets of the used
   spares, the nets cut at their loads and the scan nets of the new hops.

No cell is added, moved, removed or resized, and no fill changes. The ECO stage
lists the spares that it used, and so does the run record of release 1.5.

Layers and sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch routes only on the lower layers. Every clock and power wire of both
levels stays as 1.4 has it.

.. list-table::
   :header-rows: 1

   * - Layers
     - Slice
     - Top
   * - routed again by the patch
     - M1 to M4
     - M1 to M5
   * - held as in 1.4
     - M5
     - M6 to M9

To keep the router from moving neighbours and clock trunks, the patch is routed
in a scratch session in which every net that is not touched is held as fixed
wiring, shape for shape. A touched net that lost a pin is routed again whole,
so the stage stops if such a net runs on a held layer. A touched net that only
gained pins, such as a register output that now also feeds a spare, keeps
every wire it had and gets a branch from its nearest old segment on a layer
that the patch may use to each new pin. The new routes are spliced into the
patched layout, and the splice checks that every other net, every cell and
every supply wire is line for line as 1.4 has it.

Each ECO'd level has its own sign-off configuration,
``signoff/rou_slice_eco.toml`` and ``signoff/rou_top_eco.toml``, with the same
limits as 1.4's. Its
``[frozen]`` table starts at 1.4's final layout and keeps ``ports``,
``clock_tree``, ``base_layers``, ``pins``, ``pin_order`` and ``outline``, with
the held layers of the table above under ``layers``.

Verification
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Expected
   * - equivalence of each ECO'd netlist with the patched RTL
     - proved equal, with the clock gates proved as enables
   * - equivalence of each ECO'd netlist with 1.4's RTL
     - shown unequal, so the change is in the netlist
   * - scan shift through all 36 chains of the ECO'd netlists
     - every chain passes, the grown chain included
   * - four-state reset simulation of the ECO'd netlists
     - no control output unknown after reset
   * - the testbench of release 1.5 on the ECO'd netlists
     - passes
   * - sign-off of each level with its ECO configuration
     - slice SIGNOFF PASS, top SIGNOFF OPEN on the completion-throughput goal
       alone
   * - the figures of release 1.4
     - every one held, the H-tree tap spread within 0.5 ps of 1.4's

The run record of release 1.5 gives the spares used at each level, the slack
of the changed paths, the hold of the new scan hop and the tap spread.

Release 1.6: the function in the RTL, and power and area recovery
-----------------------------------------------------------------

Release 1.6 keeps the function of release 1.5 and rebuilds both levels from RTL
to GDS. The changes of the 1.5 ECO are now in ``rtl/``, the testbench's in
``tb/`` (equal to the testbench lock) and the extra bench's malformed and
error_hold cases in ``tests/``. No patch is applied to the sources, and the
tables of the section above describe the logic of the RTL as it now stands.
``LAST_ERROR``'s valid bit stays ``last_valid & ~last_cleared``, with
``last_cleared`` a register of its own, rather than one register for the valid
bit: the two are the same function at the ports, this form is the one that the
1.5 release proved equivalent and ran through its benches, and a merged
register would change the register block again for no gain at the ports. Both
levels are rebuilt with the spare islands re-placed by the plan at full count.
Releases 1.4 and 1.5 build from their own commits (release notes).

The records of 1.1 to 1.5 found four causes of power and area, and this release
fixes each at its cause. The plan below is what the layout scripts do; the run
record of release 1.6 gives the figures of the release run against 1.5.

Held H-tree trunk
~~~~~~~~~~~~~~~~~

In 1.4 the router moved part of the bar and the tap arrivals spread over
10.4 ps, against 1.3 ps in 1.2 and 1.3. In 1.6 the H-tree's eight nets (trunk,
bar, both drops and the four tap nets) are routed alone on the global routes
of the top, with every other signal net set aside and the clock layers held to
M6 and M7, before any other net gets a detailed route. Their shapes are
written to a file. The flow's detailed routing and the routed stage's then hold
them as fixed special wiring, so that the router can neither move nor reroute
them; obstructions one spacing wide stand one spacing off each straight run on
M6 and M7, so that other nets keep at least twice their spacing from the trunk
and bar, as the H-tree's non-default rule asks. After each routing the held
nets become ordinary wiring again, shape for shape, and the stage stops if the
shapes differ. The spine's delay chain hangs from a buffer of the H-tree's own
on the trunk (``htree_spine``), so that no balance changes a pin of a held net.
Target: tap spread at most 2.0 ps at SS and FF in both modes.

The held wires share M6 and M7 with the top's signal routing and sit between
the grid's M8 straps, whose vias to M7 and below are placed before the
H-tree is routed; the H-tree's own router run sees them as obstructions, and
sign-off's drc and routing checks judge the result.

Descriptor SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~

Since 1.2 the four descriptor SRAMs were balanced through an 11-stage BUFx12f
chain behind four spine stages. In 1.6 they get a tree level of their own: one
buffer beside each SRAM's clock pin, all four fed by one stage at their centre,
which hangs on the net of the spine's tree (above the branch gates, so the
SRAMs stay ungated) whose arrival at SS puts the SRAMs nearest their goal, the
spine's target less 25 ps as before. The stage's feed and size (BUFx2 to
BUFx12f) are set from measured arrivals after the tree, on global routes and
again on the routed, extracted database. Each SRAM's path thus has two cells
beyond the tree's ordinary levels. Target: skew over every flop and SRAM clock
pin at most 50 ps at SS.

Planned clock tree
~~~~~~~~~~~~~~~~~~

In 1.5 the clock buffers other than the H-tree were 3,460 BUFx12f and BUFx16f
cells, 21.7 mW of the 60.4 mW at full load, and most of the slice's were leaf
buffers in front of a single clock gate: the platform bars every ICG from the
flow's cell choice, so the tree builder could not size a gate and put a buffer
under each. The tree report of 1.5 (cells, wire and capacitance by depth and
kind) split the buffers' power into about 9.1 mW inside the cells, 9.5 mW of
pin capacitance and 3.1 mW of wire. The plan follows from the design's sinks
and the kit's cells:

* Clusters by clock gate: the slices' 594 gates (514 of them over four
  registers) and the top's 1,741 (mostly over five or six) may be sized by
  the tree builder at both levels, so each gate drives its own registers.
* Leaves aim at 60 ps of slew at SS, about 45 ps at TT, where sign-off's
  clock-pin limit is 60 ps; the registers' clock-pin power is flat from 10 to
  80 ps of slew in the kit's tables, so sharper edges buy nothing.
* Buffers by load: BUFx4f (1.00 fF in, 0.97 fJ a cycle), BUFx6f (1.20 fF,
  1.38 fJ) or BUFx12f (2.34 fF, 2.71 fJ), with BUFx16f at the root, in place of
  BUFx12f everywhere.
* Wire layers stay as they are (M5 estimates, M6 and M7 above the registers at
  the top): the kit's layers from M3 to M7 lie within 0.15 to 0.19 fF/um, worth
  at most 0.3 mW.
* The spine's chain is sized at its head, from BUFx2 to BUFx16f, so that the
  spine lands within a few ps of the slices' latency, and it is balanced again
  on the routed, extracted database.

The run record reports the tree by level and kind (cells, wire, capacitance,
full-load power) for 1.5 and 1.6.

Hold repair at its cause
~~~~~~~~~~~~~~~~~~~~~~~~

In 1.5 the top had 5,432 hold cells (5.28% of its cell area), 3,169 on port
to spine paths and 705 into the descriptor SRAMs, grown while hold was repaired
to 10 ps on placement estimates and global routes. In 1.6 the top's repair
after the tree and on global routes clears misses only, with no margin, and
hold is repaired where its slack is known, on the routed, extracted database,
in func and in shift, to 13 ps: flat timing reads the top's port paths about
7.5 ps worse than the top alone (its ports' reference, the mean clock
arrival, takes in the slices' registers). The kit's HB delay cells, which the
platform bars from the flow's choice, are freed for this repair by name: at a
hold cell's light load an HB1xp67 gives about 1.2 times a BUFx2's delay for 80%
of its area, and an HB4xp67 about three times (the kit's Liberty at SS and FF).
Setup is repaired first on the same database, in func with scan off, to 70 ps
at SS, since before routing it is repaired only to zero and a path that kept
a little slack there is not looked at again; the hold repair then keeps 70 ps
of setup slack at SS on every path, since HB cells slow more from FF to SS
than buffers do. The hold cells whose
paths keep the margin without them are then taken back, group by group of
cells in series, and both modes are repaired once more. Targets: hold cells at
most 4.0% of the top's cell area and 3.0% of the block's, with flat hold at
least +5 ps at SS and FF in both modes. The crossbar and release paths between
a tap and the spine (Clock tree) are part of this repair at FF under OCV.

Power and area recovery
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's recovery on global routes gained nothing and cost 26 ps of setup.
In 1.6 recovery runs on the routed, extracted database of each level: cells on
paths with more setup slack at SS than a margin (95 ps at the top, 60 ps in
the slice, each read in func with scan off) are downsized or moved to a higher
threshold voltage, hold is repaired again after it, and the changed nets are
routed again. The slice's setup is first repaired to 50 ps after the tree, so
that its paths keep the block's flat setup target. The run record gives the
top's placed standard cells by source (synthesized logic, timing repair,
hold cells, clock tree, spares, taps and ties) for 1.5 and 1.6.

Targets of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - standard-cell power at full load, TT
     - at most 57.4 mW (5% below 1.5's 60.417 mW)
   * - tap spread, SS and FF, both modes
     - at most 2.0 ps
   * - hold cells
     - at most 4.0% of the top's cell area, 3.0% of the block's
   * - flat hold, SS and FF, both modes
     - at least +5 ps
   * - flat setup at SS
     - at least +50 ps; each level's sign-off setup no more than 10 ps below
       1.5's (slice +77.3 ps, top +66.8 ps)
   * - insertion delay; skew at SS
     - at most 595 ps; at most 50 ps
   * - descriptor SRAM clock path
     - at most two cells beyond the tree's ordinary levels
   * - idle power at TT
     - at most 10% of full load

Scan chains, coverage, mutants, spares (about 2%, every logic cell within 20
um of an island), the outline and the pin plan hold as in 1.5, and the top's
equivalence is proved directly against the RTL.

Release 1.7: the 1.0 GHz speed grade
------------------------------------

Release 1.7 adds a faster speed grade of the same block: the same RTL, outline,
pin plan, layers and memories, with ``core_clk`` at 1.0 GHz (1,000 ps). It is
signed off as ``rou_slice_1g`` and ``rou_top_1g`` beside the 900 MHz grade
(``rou_slice`` and ``rou_top``), and both grades build from one checkout. The
bench is the same, and it counts events per cycle in units of 900, so its
throughput goals stay at 900 (one per cycle, 1,000 Mpkt/s at this grade).

The grade's period and port budgets stand in ``constraints/grade_1g.sdc``,
which is read ahead of each level's functional SDC; without it the SDC keeps
the 900 MHz figures, so both grades time the same constraints. The grade
builds under ``build/1g`` from a tree of links to the checkout whose
constraints are the two files joined, so synthesis, every repair, the views,
flat timing and the power runs all work at 1,000 ps. Shift is unchanged at
100 MHz.

.. list-table:: Port budgets in func, outside the block or the slice
   :header-rows: 1

   * - Ports
     - 900 MHz
     - 1.0 GHz
   * - ``cmp*``
     - 555 ps
     - 500 ps
   * - ``disp*``
     - 445 ps
     - 400 ps
   * - ``rel*``
     - 500 ps
     - 450 ps
   * - ``scan_*``, ``test_mode``
     - 445 ps
     - 400 ps
   * - ``cfg*`` (``cfg_clk``)
     - 4 ns
     - 4 ns
   * - slice ports, all four orientations
     - 600 ps
     - 540 ps

Each top budget keeps its share of the period. The slice's budget does too
(54%): the top's flop, its channel wire and one repeater took at most 396 ps
of the 600 ps at 900 MHz in flat timing (the slice port table of 1.6, whose
worst slice port kept +204 ps), so 540 ps leaves them room at 1.0 GHz. Every
top port is registered at the boundary: completion inputs land in each port's
input register, dispatch in ``u_dispatch``'s input register, ``rel_ready`` in
the release merge's output stage, and every output leaves a register.

Closing timing at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~

The run record of the speed grade timed release 1.6's layouts at 1.0 GHz.
Only setup at SS in func fails: flat -42.1 ps over 501 endpoints. Each failing
class is a path of cells inside one unit, 93 to 100% of its data delay, and
none is held by wire or by an SRAM's own timing (the link read is 25% SRAM
delay). Release 1.6 was synthesized and repaired against 1,111 ps, so its
paths were never made shorter than that clock needed. The fix at the cause is
therefore synthesis and repair at the grade's period, with the margins of the
900 MHz grade, and no RTL change:

.. list-table::
   :header-rows: 1

   * - Class (flat slack of 1.6 at 1.0 GHz)
     - Fix
   * - order list and release scanner (-42.1 ps), head timeout (-36.1),
       slice clock gate enable (-12.7), link SRAM inputs (-33.2) and read
       (-20.7), merge counter's M1 count check (-32.0)
     - synthesis for 1,000 ps, the slice's setup repaired to 50 ps after the
       tree, recovery on the routed slice only above 60 ps
   * - dispatch ready (-39.4), register block's counters (-14.5), crossbar
       feed (-5.5)
     - synthesis for 1,000 ps, the top's setup repaired to 70 ps on the
       routed, extracted database, its hold repair keeping 70 ps
   * - lockup latches at segment heads (+20.6 ps, half a cycle)
     - each latch placed at its slice's ``scan_out`` pin (below)

The floorplan, SRAM places and pins stay as they are, since no failing path is
a wire. The pin placer puts each pin by the placement of the logic behind it,
so both grades place every pin of both levels from the pin plan, the pins of
release 1.6 (``pin_plan.txt`` of each level, written from the 900 MHz grade's
hand-off LEF), and fix them there. The 1.0 GHz grade's first build, without the
plan, moved 891 of the top's signal pins along their edges, and a change of the
900 MHz placement moves its pins the same way. Repair may use SLVT cells, as in the 900 MHz grade, on paths whose
setup slack is under the repair's margin, and power recovery moves cells back
to a higher threshold on paths with more than its margin, so SLVT cells stand
only where setup needs them. Every setup repair is followed by hold repair at
SS and FF on the same database, which pads any path that a faster cell made too
short. The share is reported by level and by source and must stay under 28% of
each level's cells. Useful skew is not used.

Clock tree, power grid and test at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree keeps its structure, its buffers (RVT, one threshold for the
whole tree, so its OCV is that of one cell kind) and its targets at both
grades: insertion delay at most 595 ps, skew at SS at most 50 ps, H-tree tap
spread at most 2.0 ps. The top's leaves now aim at 50 ps of slew at SS, at
both grades: at 60 ps, 1.6's worst clock pin read 64.5 ps at SS once
extracted, and the release's aim is 60 ps at SS on every flop and SRAM clock
pin. Flat timing fails the SS session over 60 ps.

The static drop grows with power. From 1.6 the top's drop at 1.0 GHz is about
2.16%, over its 2% share, and all of the excess lies in the last microns
between the M8 straps over each slice and the slice's thin M5 supply pins,
where each slice draws its whole current in sign-off's analysis. The grade's
first top, on 1.6's grid, read 2.08% with its slices at 51.0 mW each. Over the
slices the M8 straps are therefore 0.4 um wide, with VDD and VSS alternating
every 0.675 um (0.8 um every 1.35 um before), which puts a via stack at twice
as many points of each slice's M5 pins; a trial read 1.73%. The change stands
at both grades and only over the slices, where the top routes few signals on
M6 and M7 and the H-tree crosses them only on its drops to the slices' clock
pins: M6's capacity over the die falls by 5%, and the trial routed with no
violation.

The spine's tree is built with a skew limit of 20 ps (30 ps before), since
the first builds of both grades read 50.9 and 56.3 ps over every clock pin at
SS once routed, against 43.8 ps in 1.6. The routed top's stage ends with a last
setup round: power recovery reads the hold cells at their places before
legalization, and on the first builds the worst path lost up to 75 ps once the
changed nets were routed, so paths under the routed setup margin are sized
once more on a new extraction, hold is padded again, and their nets are routed
again.

Two items of 1.6 are closed at both grades:

* The routed top's hold repair in func holds ``test_mode`` and ``scan_en`` at 0,
  as sign-off does, so no hold cell goes on a check that neither mode times
  (1.6 put 16 on ``test_mode`` for the register port's clock mux). Shift paths
  keep their repair in shift.
* Each lockup latch at the head of a top segment is moved, after global
  placement, to 1.5 um outside its slice's ``scan_out`` pin, with any buffer
  that timing-driven placement put between the pin and the latch, and
  detailed placement takes it to the nearest legal site. The path from the slice's
  last flop into the latch then carries no top wire, and the latch's path to
  the segment's first flop, which carries the wire instead, has its own half
  cycle. The scan hop's hold at FF in shift is checked by the flat timing's
  FF shift session and by sign-off, and the shift simulation runs every chain.

Targets of release 1.7
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure, 1.0 GHz grade
     - Target
   * - sign-off
     - ``rou_slice_1g`` SIGNOFF PASS; ``rou_top_1g`` PASS, or OPEN on the
       completion throughput alone, as at 900 MHz
   * - flat setup at SS in func
     - at least 0 ps (aim +10 ps)
   * - flat hold, SS and FF, both modes
     - at least +5 ps
   * - skew over every flop and SRAM clock pin at SS; insertion delay
     - at most 50 ps; at most 595 ps
   * - tap spread, SS and FF; clock-pin slew at SS
     - at most 2.0 ps; at most 60 ps
   * - standard-cell power at full load, TT
     - at most 65.0 mW, with idle at most 10% of it
   * - static drop
     - top at most 2%, slice at most 1%, together at most 3%
   * - SLVT cells; hold cells
     - at most 28% of each level's cells; at most 4.0% of the top's cell area
       and 3.0% of the block's

The outline, pin plan, ports and layers are 1.6's (the top's LEF pins equal
1.6's), spares stay at full count, the 36 chains within 10%, and the reset
checks, equivalence, coverage and mutants hold as at 900 MHz. The 900 MHz
grade stays signed off from the same checkout. The top's changes of this
release move its figures, so its records are renewed, and the run record gives
them against 1.6 with their cause.
