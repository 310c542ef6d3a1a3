Port and register interface
===========================

This is what the dispatcher, the thread clusters, the queue manager and the
register master see of Ganderet-ROU. All transfers on the data ports are timed
by ``core_clk``, and the register port by ``cfg_clk``. A parent is dispatched and
gets a tag, its units come back as completions carrying that tag, and the parent
is released once all its units have arrived and all earlier parents of its flow
has been released.

Changes in release 1.6
----------------------

None at the ports or registers. Release 1.6 has the function of release 1.5
(below) in its RTL, where 1.5 made it by an ECO on 1.4's layout.

Changes in release 1.5
----------------------

Release 1.5 adds one check to the completions and a way to keep the first error
in ``LAST_ERROR``. It makes these changes:

* A completion whose unit length ``cmpN_data[31:18]`` is zero is dropped as
  error cause 6, because the queue manager can't take a zero-length buffer.
  Cause 6 now means a malformed completion, one with the reserved bit 17 set
  or a unit length of zero. ``ERR_STATUS_COUNT`` counts both kinds, and
  ``LAST_ERROR`` can carry either.
* ``CTRL[1]`` is a new read-write bit, ``ERROR_HOLD``, which is 0 after a core
  reset. While it is 1 and the valid bit of ``LAST_ERROR`` is set, an error
  event leaves ``LAST_ERROR`` as it is, and the error counters still count it.
  Software that sets ``ERROR_HOLD`` and then clears the valid bit finds the
  first error event after the clear.
* ``LAST_ERROR[31]``, the valid bit, is cleared by a write to 0x0024 with data
  bit 31 set. Release 1.4 ignored every write to 0x0024.

With ``ERROR_HOLD`` at 0 every error event loads ``LAST_ERROR`` as in release
1.4. Note that bit 1 of ``CTRL`` was reserved in release 1.4, where a write of
1 to it had no effect. Software that writes ``CTRL`` with every bit set (for
example 0xFFFFFFFF to turn the block on) now also sets ``ERROR_HOLD``, so
``LAST_ERROR`` then keeps its first error until the valid bit is cleared. No
port, pin, outline or clock changes. The tables below give release 1.5.

Changes in release 1.3
----------------------

Release 1.3 changes what the block does with the status of a completion. In
release 1.2 a unit's status was ``cmpN_data[17:14]``, and ``rel_info[19:16]``
carried the OR of the arrived units' status, or 4'hF after a head timeout. A
normal release could carry 4'hF as well, so the queue manager could not tell a
complete parent from a timed-out one. Release 1.3 makes these changes:

* A unit's status is ``cmpN_data[16:14]``. Bit 17 is reserved and must be 0, and
  a completion with it set is dropped as error cause 6.
* ``rel_info[19]`` is set on a timed-out release and on no other, and
  ``rel_info[18:16]`` is the OR of the arrived units' status on every release.
* ``ERR_STATUS_COUNT`` at 0x0028 counts cause 6, and ``LAST_ERROR`` can carry it.

No port, pin, outline or clock changes. The release notes keep the behaviour
of 1.2.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 6 10 54

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - south
     -
     - core clock, 900 MHz or 1.0 GHz by speed grade, at the exact middle of the edge
   * - ``cfg_clk``
     - 1
     - in
     - south
     -
     - 100 MHz register clock, asynchronous to ``core_clk``. It may stop
       while ``cfg_req`` and ``cfg_ack`` are low.
   * - ``core_rst_n``
     - 1
     - in
     - south
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - 1
     - in
     - south
     - async
     - register port reset, active low
   * - ``disp_valid``
     - 1
     - in
     - south
     - core
     - dispatch word present
   * - ``disp_ready``
     - 1
     - out
     - south
     - core
     - dispatch can be taken (registered)
   * - ``disp_data``
     - 144
     - in
     - south
     - core
     - dispatch word
   * - ``disp_tag_valid``
     - 1
     - out
     - south
     - core
     - tag present, one cycle per accepted dispatch
   * - ``disp_tag``
     - 10
     - out
     - south
     - core
     - tag of the parent, {slice, parent}
   * - ``cmpN_valid``
     - 1
     - in
     - west (N = 0 to 3), east (N = 4 to 7)
     - core
     - completion word present on port N
   * - ``cmpN_ready``
     - 1
     - out
     - as ``cmpN_valid``
     - core
     - port N can take a completion (registered)
   * - ``cmpN_data``
     - 64
     - in
     - as ``cmpN_valid``
     - core
     - completion word
   * - ``rel_valid``
     - 1
     - out
     - north
     - core
     - release present (registered)
   * - ``rel_ready``
     - 1
     - in
     - north
     - core
     - queue manager takes the release
   * - ``rel_data``
     - 256
     - out
     - north
     - core
     - release word
   * - ``rel_info``
     - 22
     - out
     - north
     - core
     - release summary
   * - ``cfg_req``
     - 1
     - in
     - south
     - cfg
     - register request
   * - ``cfg_ack``
     - 1
     - out
     - south
     - cfg
     - register acknowledge
   * - ``cfg_write``
     - 1
     - in
     - south
     - cfg
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - 16
     - in
     - south
     - cfg
     - byte address
   * - ``cfg_wdata``
     - 32
     - in
     - south
     - cfg
     - write data
   * - ``cfg_rdata``
     - 32
     - out
     - south
     - cfg
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - 1
     - in
     - south
     - core
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - 1
     - in
     - south
     - static
     - test mode, 0 in ``func``
   * - ``scan_in``
     - 36
     - in
     - south
     - core
     - scan chain inputs
   * - ``scan_out``
     - 36
     - out
     - south
     - core
     - scan chain outputs

The budgets are the delays outside the block, against the mean clock arrival at
the block's port registers. The block comes in two speed grades, which differ
only in the period of ``core_clk`` and in these budgets.

.. list-table::
   :header-rows: 1

   * - Interface
     - 900 MHz grade
     - 1.0 GHz grade
   * - completion ports
     - 555 ps
     - 500 ps
   * - dispatch and tag
     - 445 ps
     - 400 ps
   * - release
     - 500 ps
     - 450 ps
   * - register port
     - 4 ns on ``cfg_clk``
     - 4 ns on ``cfg_clk``
   * - test ports
     - 4 ns in ``shift``
     - 4 ns in ``shift``
   * - resets
     - asynchronous, bounded by a maximum delay
     - asynchronous, bounded by a maximum delay

Words
-----

Dispatch word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``disp_data`` bits
     - Field
   * - [127:0]
     - descriptor, returned unchanged in the release
   * - [141:128]
     - flow identifier
   * - [143:142]
     - unit count minus one (1 to 4 units)

The flow identifier is folded into an ordering flow of ``ORDER_BITS`` =
``$clog2(FLOWS_PER_SLICE) + 2`` bits. It is zero-extended to a multiple of
``ORDER_BITS`` and its ``ORDER_BITS``-wide chunks are XORed together. Bits [1:0]
of the ordering flow are the slice and the upper bits are the flow index within
the slice. At 128 flows per slice the ordering flow is
``id[8:0] ^ {4'b0000, id[13:9]}``. For example, identifier 0x1234 gives
0x034 ^ 0x09 = 0x03D, which is flow 15 of slice 1, and its tags lie in 0x100 to
0x1FF.

Completion word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cmpN_data`` bits
     - Field
   * - [9:0]
     - tag, slice in [9:8] and parent in [7:0]
   * - [11:10]
     - unit index
   * - [13:12]
     - unit count minus one, as dispatched
   * - [16:14]
     - status
   * - [17]
     - reserved, must be 0 (a completion with it set is dropped as cause 6)
   * - [31:18]
     - unit length in bytes, 1 to 16,383 (a completion with 0 is dropped as
       cause 6)
   * - [63:32]
     - buffer handle

Release word and summary
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``rel_data[127:0]``
     - descriptor of the parent
   * - ``rel_data[159:128]``
     - handle of unit 0
   * - ``rel_data[191:160]``
     - handle of unit 1
   * - ``rel_data[223:192]``
     - handle of unit 2
   * - ``rel_data[255:224]``
     - handle of unit 3
   * - ``rel_info[15:0]``
     - total length, the sum of the arrived units' lengths
   * - ``rel_info[18:16]``
     - merged status, the OR of the arrived units' status
   * - ``rel_info[19]``
     - timed out, 1 when the parent was released by a head timeout without
       all its units
   * - ``rel_info[21:20]``
     - unit count minus one, as dispatched

The merged status is formed on every release, timed out or not, so the two
fields are independent. For example, a complete parent whose units OR to 3'h7
gives ``rel_info[19:16]`` = 4'h7, and a timed-out parent whose arrived units all
had status 0, or that received no unit at all, gives 4'h8.

Handles of units past the count, and of units that never arrived before a head
timeout, are zero. The release carries no tag, so the queue manager knows the
parent by its descriptor. Four units of the largest length (16,383 bytes) sum to
65,532, so the total length does not wrap.

Handshakes
----------

Valid and ready
~~~~~~~~~~~~~~~

On the dispatch, completion and release ports a word is transferred at every
rising edge of ``core_clk`` at which valid and ready are both high. ``disp_ready``
and ``cmpN_ready`` are driven from flops and do not depend on the valid of the
same cycle. The block does not need a sender to hold valid until ready, but the
testbench drivers hold valid and data stable until the word is taken.
``rel_valid`` is driven from a flop. Once high, it stays high with ``rel_data``
and ``rel_info`` stable until ``rel_ready`` is sampled high, except when a core
reset begins (see Resets). ``rel_ready`` may stay low for any time.

``disp_ready`` is high only while ``CTRL.enable`` is set, the core is out of
reset and each slice can take a dispatch, that is, has at least two free
parents and two create credits. One full slice therefore stops dispatch for all
four, whatever flow the next dispatch belongs to.

``cmpN_ready`` falls only while port N's store of eight entries is full for the
completion in its input register. Port N may therefore be held off by a busy
slice even when its next completion is for another slice. Under saturating
uniform traffic this holds the least slice to about 0.965 completions per cycle
(see the specification, Throughput).

Tag return
~~~~~~~~~~

A dispatch that is sampled with ``disp_valid && disp_ready`` at edge n returns
its tag with ``disp_tag_valid`` high in the cycle after edge n + 2, so the
dispatcher samples it at edge n + 3. The tag can't be stalled and is one cycle
wide. Dispatches accepted at consecutive edges return their tags at consecutive
edges, in order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Dispatcher samples
   * - n
     - ``disp_valid`` = 1, ``disp_ready`` = 1 (dispatch A taken)
   * - n + 1
     - ``disp_tag_valid`` = 0
   * - n + 2
     - ``disp_tag_valid`` = 0
   * - n + 3
     - ``disp_tag_valid`` = 1, ``disp_tag`` = tag of A

The slice bits of the tag are those of the folded flow. The parent bits are any
free parent of that slice, and a checker must not assume which. A completion
carrying the tag may be presented from the cycle in which ``disp_tag_valid`` is
high onward, and the block has the parent in place by then.

Register handshake
~~~~~~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``cfg_clk``:

1. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable, and holds them until step 3.
2. The block performs the access in the core domain and raises ``cfg_ack``. For a
   read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The master drops ``cfg_req``.
4. The block drops ``cfg_ack``. The next request may rise at the first edge at
   which the master samples ``cfg_ack`` low.

::

   cfg_clk    _/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_
   cfg_req    ___/~~~~~~~~~~~~~~~~~~~~~~~~\____________________
   cfg_addr   ===X  A                     X====================
   cfg_ack    _______________________/~~~~~~~~~~~~~~~~\________
   cfg_rdata  =======================X  D(A)          X========

The request crosses to ``core_clk`` through a two-flop synchronizer and the
acknowledge comes back through another, so ``cfg_ack`` rises no earlier than two
``cfg_clk`` edges after ``cfg_req`` is sampled high. It falls at the first
``cfg_clk`` edge that samples ``cfg_req`` low, and the next request is taken only
once the core side has seen the request fall. A master must not rely on a fixed
count. The access is performed once, at one ``core_clk``
edge, and a read returns the register's value at that edge.

Registers
---------

Addresses are byte addresses of 32-bit registers. An address that is not a
multiple of four is unmapped (0x0002 reads 0, and a write to it changes nothing).
A read of an unmapped address returns 0, and a write to it or to a read-only
register is acknowledged and ignored. ``LAST_ERROR`` is read-only except for
its valid bit, which a write with data bit 31 set clears. Reserved bits read as
0 and ignore writes. All registers are in the ``core_clk`` domain and are
cleared by a core reset. Counters are 32 bits, count up and wrap at 2^32. No
register is cleared by reading.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 10 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``CTRL``
     - RW
     - 0
     - [0] enable. ``disp_ready`` needs it. Completions and releases run
       whatever its value. [1] ``ERROR_HOLD``, keeps the first error in
       ``LAST_ERROR`` while set (release 1.5).
   * - 0x0004
     - ``HEAD_TIMEOUT``
     - RW
     - 0
     - [31:0] tick period in ``core_clk`` cycles, 0 turns the head timeout
       off
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [0] core running, [4:1] bit 1 + s set while the allocator has at
       least two free parents of slice s ready to hand out, which at rest is
       while ``PARENTS_IN_USE_s`` is 254 or less
   * - 0x000C
     - ``CONFIG``
     - RO
     - constant
     - [7:0] ``FLOWS_PER_SLICE`` (0x80 as built), [19:16] number of slices
       (4)
   * - 0x0010
     - ``ERR_FREE_COUNT``
     - RO
     - 0
     - errors of cause 1
   * - 0x0014
     - ``ERR_COUNT_COUNT``
     - RO
     - 0
     - errors of cause 2
   * - 0x0018
     - ``ERR_RANGE_COUNT``
     - RO
     - 0
     - errors of cause 3
   * - 0x001C
     - ``ERR_REPEAT_COUNT``
     - RO
     - 0
     - errors of cause 4
   * - 0x0020
     - ``ERR_TIMEOUT_COUNT``
     - RO
     - 0
     - errors of cause 5
   * - 0x0024
     - ``LAST_ERROR``
     - RO, bit 31 W1C
     - 0
     - [9:0] tag, [14:12] cause (1 to 6), [31] valid, cleared by writing 1
       (release 1.5)
   * - 0x0028
     - ``ERR_STATUS_COUNT``
     - RO
     - 0
     - errors of cause 6
   * - 0x0030 + 4s
     - ``PARENTS_IN_USE_s``
     - RO
     - 0
     - [8:0] parents allocated in slice s (s = 0 to 3), 0 to 256
   * - 0x0040
     - ``DISPATCH_COUNT``
     - RO
     - 0
     - dispatches accepted
   * - 0x0044 + 4n
     - ``COMPLETION_COUNT_n``
     - RO
     - 0
     - completions accepted on port n (n = 0 to 7), including dropped ones
   * - 0x0064
     - ``RELEASE_COUNT``
     - RO
     - 0
     - releases taken on ``rel_*``, including timed-out ones

A parent is in use from the edge its dispatch is accepted until its descriptor
has been read for the release, which may be before the release is taken on
``rel_*``. ``STATUS`` is read as 1 in bit 0 whenever an access is performed at
all, because accesses wait for the core to run. Its other bits are raw state and
may change in any cycle.

A write of ``CTRL`` sets both of its bits, so software that sets
``ERROR_HOLD`` must write ``enable`` in bit 0 with it.

``LAST_ERROR`` takes the error events of the slices and the clears written by
the register master. In the table below an error event stands for the events
of one cycle, of which ``LAST_ERROR`` takes the lowest slice's, and a clear is
a write to 0x0024 with data bit 31 set. The table gives what happens at a
``core_clk`` edge. ``ERROR_HOLD`` is the value before the edge, so a write of
``CTRL`` performed at the same edge as an error event judges that event with
the old value.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Error event
     - Clear
     - ``ERROR_HOLD`` and valid
     - ``LAST_ERROR`` after the edge
   * - no
     - no
     - any
     - unchanged
   * - no
     - yes
     - any
     - valid bit cleared, tag and cause unchanged
   * - yes
     - no
     - not both 1
     - the event's tag and cause, valid set
   * - yes
     - no
     - both 1
     - unchanged, the event is held off
   * - yes
     - yes
     - any
     - the event's tag and cause, valid set

With ``ERROR_HOLD`` at 0, ``LAST_ERROR`` therefore holds the most recent error
event, as in release 1.4. With it at 1, ``LAST_ERROR`` holds the first error
event since its valid bit was last cleared (by a write or a core reset) with
``ERROR_HOLD`` already set. If ``ERROR_HOLD`` is set while the valid bit is
set, ``LAST_ERROR`` keeps the event it already holds. The error counters count
every event either way. A write to 0x0024 with bit 31 clear changes nothing.
Where a row of Requests that meet says which event ``LAST_ERROR`` holds and
does not name ``ERROR_HOLD``, it assumes ``ERROR_HOLD`` at 0.

A dispatch, completion or release counter counts an event within three
``core_clk`` edges of its transfer on the port. The error counters and
``LAST_ERROR`` take an event later, because the completion is checked inside
its slice, and a head timeout has no transfer at all. Their delay, and what a
write or a read does while traffic changes a register, are given in Requests
that meet, Registers.

Ordering
--------

Parents of one ordering flow are released in the order their dispatches were
accepted. There is no ordering between different flows, and the release merge
serves the four slices round-robin. Where two requests can meet on one parent,
flow, memory or register, the outcome is given in Requests that meet.

Errors
------

The block checks each completion, and a completion that fails a check is
dropped. It changes no merge word and no handle, does not count as arrived, is
still counted in ``COMPLETION_COUNT_n``, and is counted in its cause's error
counter. When several causes apply, the lowest number wins. Cause 5 never
applies to a completion, so a malformed completion is reported as cause 6 only
when causes 1 to 4 do not apply.

.. list-table::
   :header-rows: 1

   * - Cause
     - Meaning
   * - 0
     - none
   * - 1
     - completion to a parent that is not allocated, or that is timing out
   * - 2
     - unit count differs from the dispatched count
   * - 3
     - unit index past the dispatched count
   * - 4
     - unit already arrived
   * - 5
     - head timeout (the parent is released, see below)
   * - 6
     - malformed completion: reserved status bit ``cmpN_data[17]`` set (new in
       release 1.3), or unit length ``cmpN_data[31:18]`` zero (new in release
       1.5)

For example, a completion with count 2 to a parent dispatched with count 4 is
cause 2 even if its unit index was already received. A completion of length
zero with bit 17 set is one cause 6 event. No error event is lost from the
counters, however many arrive together.

Head timeout
------------

A parent that stays at the head of its flow without all its units is released
after a timeout, so that one lost unit can't block its flow and then all
dispatch. With ``HEAD_TIMEOUT`` = P (1 to 2^32 - 1) and left unchanged, the
parent is released between 3P and 4P cycles after it became its flow's head,
plus a few cycles of drain. A write to ``HEAD_TIMEOUT`` while heads wait, and
many heads of one slice that time out together, are covered in Requests that
meet. The timeout does not start while the head is complete, so a stall on
``rel_ready`` cannot cause one. After a core reset the timeout is off.

Once the timeout starts, new units of that parent are dropped as cause 1. Units
already inside the merge pipeline are still checked as usual, so a malformed
one, or one that fails another check, is dropped with its own cause and the
others are merged. If they complete the parent, it is released
normally with ``rel_info[19]`` clear and no error. Otherwise it is released with
``rel_info[19]`` set, the OR of the arrived units' status in
``rel_info[18:16]``, zero handles for the missing units, the length sum of the
units that arrived and its dispatched count, and an error of cause 5 carries its
tag. The parent's successor is only released once its units are all in.

A unit that comes after the timed-out release meets a free parent and is dropped
as cause 1, or, if the tag has been reused meanwhile, is handled as a completion
from an earlier holder (see Ordering).

Resets
------

Both resets are asserted asynchronously and released through the block's
synchronizers. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles (8.9 ns at 900 MHz, 8.0 ns at 1.0 GHz)
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (40 ns)

In ``test_mode`` the ``cfg_clk`` domain runs on ``core_clk``, and the cfg reset
is counted in ``core_clk`` cycles. Both may be asserted together, and
``test_mode`` may change only while both are asserted. Both must be asserted
after a scan shift before ``func`` starts.

Core reset alone
~~~~~~~~~~~~~~~~

* From the moment ``core_rst_n`` falls, ``disp_ready``, all ``cmpN_ready`` and
  ``cfg_ack`` are low.
* ``rel_valid`` and ``disp_tag_valid`` are low from the second ``core_clk`` edge
  after the pin falls at the latest. A release still presented before then is
  taken if ``rel_ready`` is sampled high with it, and a tag still presented
  counts as returned. All other releases, and all tags not yet returned, are
  lost.
* All parents are freed and all packets inside the block are dropped. The
  dispatcher must treat all tags outstanding at a core reset as void. All
  registers return to their reset values, so ``CTRL`` (``enable`` and
  ``ERROR_HOLD``) and ``HEAD_TIMEOUT`` must be written again.
* After the pin rises, the block stays in reset for 2 synchronizer cycles and 16
  stretch cycles, and the slices for one cycle more. ``cmpN_ready`` rises a few
  cycles after that, and not less than 18 cycles after the pin rises.
  ``disp_ready`` rises only once ``CTRL.enable`` has been written to 1.
* The register port's cfg side keeps running. An access begun while the core is
  in reset waits without acknowledge and is performed after the reset ends.
  The cfg side sees the core reset through its own synchronizer and stretch
  counter, so no access is acknowledged until 18 ``cfg_clk`` cycles after the
  pin rises.

Register accesses that meet a core reset:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - ``cfg_ack`` already sampled high by the master
     - The access is complete. A write is undone by the reset.
   * - ``cfg_req`` raised during the core reset, or in the first cycle after it
     - Held, then performed once after the reset ends and acknowledged.
   * - ``cfg_req`` high, ``cfg_ack`` not yet sampled high
     - Acknowledged after the reset ends and performed once as the master sees
       it. It was performed either before the reset (then a write is undone by
       it and a read returns the value from before) or after it. Both are
       correct, and the order is free.

No access is acknowledged without being performed, and none is performed twice
unless the reset undid the first.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

* From the moment ``cfg_rst_n`` falls, ``cfg_ack`` is low and the cfg side of
  the register port is cleared.
* An access in progress is either performed completely or not at all in the
  core, with the address and data the master gave, and is not acknowledged.
* Traffic keeps running, and the registers keep their values.
* After the pin rises, the cfg side stays in reset for 2 synchronizer cycles and
  16 stretch cycles. A request raised in that time, including in the first cycle
  after the pin rises, is held and then performed.
* A request held high through a cfg reset is performed after it, even if it was
  also performed before. The master is normally reset with the port and drops
  ``cfg_req``.

Both resets together clear the whole block.

Latency and rates
-----------------

Latency is counted in ``core_clk`` cycles as r - a, where a is the edge at which
``cmpN_valid && cmpN_ready`` is sampled high and r is the first edge at which
``rel_valid`` is sampled high. For a completion that finishes its flow's head
parent, with no other traffic and ``rel_ready`` high, it is at most 16 cycles.

The block takes one completion per slice per cycle and makes one release per
cycle (900 Mpkt/s at 900 MHz, 1,000 Mpkt/s at 1.0 GHz) when flows spread over
two or more slices. One slice alone sustains half a release per cycle when its flows hold several
parents, because its single-port link memory is used once by each create to a
non-empty flow and once by each release. Traffic whose flows all fold into one
slice is therefore limited to half the clock rate (450 or 500 Mpkt/s).

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one parent, flow,
memory, tag or register, or say that the order is free and what a user may
rely on. The last column names the testbench run (``+test=``) and the case
within it, which the run's log marks with a ``DIRECTED`` line. Every case
checks each release and register read against the reference model, so a row's
outcome is checked together with everything else the case does.

Completions and releases
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Outcome
     - Testbench case
   * - Completions to one parent taken at one edge on several ports
     - All are merged, except any that fails a check (for example a
       malformed one), which is dropped as in Errors. The slice takes
       them one per cycle in the order its round-robin arbiter picks, which is
       free. The release is the same in any order, because the status is ORed,
       the length summed and each handle kept by its unit index.
     - ``directed``, ``same_parent_back_to_back``, and ``status``,
       ``complete_status_seven`` (every unit of a parent at one edge), and the
       extra bench's ``repeat_behind`` run, ``reserved_at_one_edge`` (a bit-17
       copy among them).
   * - Completions to one parent at consecutive edges on one port
     - Taken at consecutive edges like any others, and merged as above.
     - ``directed``, ``same_parent_one_port``
   * - Completions for one slice taken at one edge on several ports
     - The slice takes one per cycle, round-robin over the ports. The others
       wait in their ports' stores, and ``cmpN_ready`` falls only when port
       N's store is full.
     - ``directed``, ``reread_saturation``
   * - A completion presented in the cycle in which its tag is returned
     - It is merged. The parent is in place by then, also when the slice's
       create queue is full.
     - ``directed``, ``completion_in_tag_cycle`` and ``create_queue_full``
   * - The last completion of a parent and the parent's release
     - The release carries the last unit's handle, status and length, and
       follows the completion by the latency given in Latency and rates.
     - ``latency``, and ``directed``, ``inputs_stop_after_head``
   * - A completion for a parent that is already done, or being released
     - It is dropped with cause 4 (or 3 or 2) while the parent is allocated
       and with cause 1 once it is free. Either cause can be seen from the edge
       at which the parent's last unit is taken until its release is taken on
       ``rel_*``, however long ``rel_ready`` holds it. The release is not
       changed by it.
     - ``errors``, ``repeated_unit_during_release``
   * - The last unit of a head and the head's timeout
     - A unit that is not malformed and is taken before the timeout starts
       is merged and can complete the parent, which is then released without
       an error. A later one is dropped as cause 1 (see Head timeout).
     - ``errors``, ``timeout_last_unit_in_flight``
   * - A malformed unit of a head (``cmpN_data[17]`` set or unit length
       zero) and the head's timeout
     - A unit already in the merge pipeline when the timeout starts is checked
       like any other unit, so it is dropped as cause 6 and does not count as
       arrived. Unless a good copy behind it in the pipeline completes the
       parent, the parent is released with ``rel_info[19]`` set and raises
       cause 5. The cause 6 event is reported before the timeout's, so
       ``LAST_ERROR`` then holds the timeout. A unit taken after the timeout
       starts is dropped as cause 1, as above.
     - extra bench, ``timeout_errors`` run, ``reserved_in_timeout_drain`` (a
       bit-17 unit of the head, alone or with a good copy behind it, swept
       across the timeout's start), and extra bench, ``malformed`` run,
       ``zero_length_in_timeout_drain``.
   * - A unit with ``cmpN_data[17]`` set right behind or ahead of an accepted
       unit of the same parent
     - The dropped unit changes no merge word, so the unit after it merges
       with the parent's state as the accepted units left it. Right behind an
       accepted unit of the same index it is a repeat (cause 4), and behind one
       of another index it is cause 6.
     - ``status``, ``reserved_alone`` (accepted, dropped and good units of one
       parent back to back on one port), and the extra bench's
       ``repeat_behind`` run (the repeat on the next edge, in both orders).
   * - A create and a pop on one flow
     - The new parent is released after the old one, also when its append
       meets the pop of the flow's only parent. It then becomes the flow's
       head.
     - ``directed``, ``append_around_pop`` and ``done_during_head_load``
   * - Releases of several slices ready in one cycle
     - One per cycle, round-robin over the slices. Their order is free.
     - ``workload`` (release burst)
   * - A dispatch and a release on one descriptor bank in one cycle
     - Both are served and dispatch is never held back. The release read has
       the bank, and the new descriptor waits in the bank's one-entry write
       buffer, which is written in the next cycle without a read. A release
       read waits one cycle for each cycle in which that buffer is full and
       another descriptor for the bank is written, and the merge serves other
       slices meanwhile where it can. Every release carries the descriptor of
       its own dispatch.
     - ``directed``, ``bank_meet``
   * - A tag freed and handed out again
     - A parent goes back into its slice's free map two edges after its
       descriptor has been read for the release. The allocator hands it out
       only when its rotating search comes back to the parent's group, so never
       in the cycle in which it is freed, and a free that meets the search in
       one cycle is kept. No tag is held by two parents. With ``rel_ready``
       low, a tag can come back on ``disp_tag`` before the release that freed
       it is taken on ``rel_*``, so the dispatcher must not tie anything to a
       tag once the parent's last completion has been sent. Up to two releases
       can wait behind a held ``rel_*`` output with their parents already
       freed.
     - ``stalls``, ``tag_reuse_full_slice``, and ``directed``, ``tag_reuse``
   * - A completion from an earlier holder of a tag after the tag was reused
     - It is taken as a unit of the new parent. This can only be seen when it
       repeats a unit (cause 4), is past the new count (cause 3), differs in
       count (cause 2) or is malformed (cause 6). A completion with the same
       count that is not malformed and carries a unit the new parent has not
       yet received can't be detected, and the true unit later counts as
       repeated.
     - ``directed``, ``late_unit_after_reuse``. No case sends a malformed late
       unit, which is dropped like any cause 6 (``status``,
       ``reserved_alone``, and extra bench, ``malformed`` run,
       ``zero_length_alone``).
   * - A core reset and a transfer on a data port in one cycle
     - No transfer is taken from the moment ``core_rst_n`` falls (see Core
       reset alone).
     - ``resets``, ``core_reset_in_access``

Errors and head timeouts
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Outcome
     - Testbench case
   * - Error events of several slices in one cycle
     - Each error counter counts every event of the cycle, and ``LAST_ERROR``
       keeps the lowest slice's event.
     - ``errors``, ``same_cycle_errors``
   * - A completion of unit length zero, with bit 17 clear, that meets no
       other cause
     - It is dropped as cause 6, counted in ``ERR_STATUS_COUNT`` and
       ``COMPLETION_COUNT_n``, and shown in ``LAST_ERROR`` with its tag. It
       changes no merge word or handle and does not count as arrived, so the
       parent is released as if it had not been sent.
     - extra bench, ``malformed`` run, ``zero_length_alone``
   * - A completion of unit length zero with ``cmpN_data[17]`` set
     - It is one cause 6 event, counted once in ``ERR_STATUS_COUNT``.
     - extra bench, ``malformed`` run, ``zero_length_reserved``
   * - A malformed completion (``cmpN_data[17]`` set or unit length zero) that
       also meets cause 1, 2, 3 or 4
     - It is dropped once and reported with the lower cause alone, which its
       own counter and ``LAST_ERROR`` show. ``ERR_STATUS_COUNT`` does not
       count it. For example, a repeated unit with bit 17 set, or of length
       zero, is cause 4.
     - ``status``, ``reserved_with_lower_causes``, and the ``random`` runs,
       which set bit 17 on half of their injected count, range and repeat
       errors, and extra bench, ``malformed`` run, ``zero_length_repeat``
       (cause 4) and ``zero_length_lower_causes`` (causes 1 to 3)
   * - Malformed completions in several slices in one cycle
     - ``ERR_STATUS_COUNT`` counts every one of them, up to four in a cycle,
       and ``LAST_ERROR`` keeps the lowest slice's event, as for the other
       causes. Malformed completions for one slice taken at one edge on
       several ports are checked one per cycle, and each is counted.
     - ``status``, ``reserved_same_cycle`` (two to four slices, alone and
       beside causes 1, 2 and 4), and extra bench, ``malformed`` run,
       ``zero_length_at_one_edge``
   * - The last unit that a parent needs arrives malformed (``cmpN_data[17]``
       set or unit length zero)
     - It is dropped as cause 6 and does not mark its unit as arrived, so the
       parent stays incomplete and holds its flow. A good copy of the unit,
       sent before the head timeout starts, completes the parent normally.
       Otherwise the parent is released by its head timeout with
       ``rel_info[19]`` set and that unit's handle zero, or, with the timeout
       off, it holds its flow until a core reset, like any lost unit.
     - ``status``, ``reserved_last_unit`` (timed out, and sent again in
       time), and extra bench, ``malformed`` run, ``zero_length_last_unit``
   * - A completion error and a head timeout of one slice in one cycle
     - Both are counted and nothing is lost. The timeout's event is reported
       in the first cycle after that one in which the slice has no completion
       error, so with completion errors in consecutive cycles it comes after
       them. ``LAST_ERROR`` then holds the timeout unless an error reported
       later replaces it. The parent is freed by its release, so by the time
       the event is reported its tag can already be handed out again, and
       the event and ``LAST_ERROR`` then name a tag that has a new holder.
       While a timeout's event waits, the slice starts no further timeout
       release, so completion errors in every cycle delay the next timed-out
       head.
     - ``errors``, ``timeout_meets_error``, and extra bench, ``timeout_reuse``
       run (heads of one slice timing out while two ports send it a
       completion error in every cycle and their tags are handed out again)
   * - Heads of one slice that time out on one tick
     - They are released one at a time, lowest flow first, about 6 cycles
       apart when nothing else waits. At 128 flows the last one leaves about
       760 cycles after the first. Other slices are not held up.
     - ``errors``, ``timeout_off_while_expired``
   * - A write to ``HEAD_TIMEOUT`` while heads wait
     - The write restarts the tick, and every flow keeps its age of 0 to 3
       ticks. A head that keeps waiting is released between P and 4P cycles
       after the write, P being the new value, and exactly 4P after it (plus
       the drain) if it had not aged yet. Writes closer together than P
       therefore hold every timeout off.
     - ``errors``, ``timeout_rewrite`` and ``timeout_every_slice``
   * - ``HEAD_TIMEOUT`` written to 0 while timed-out heads wait to be released
     - Ageing stops at once, but a head that has already timed out is still
       released with the timeout.
     - ``errors``, ``timeout_off_while_expired``

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Outcome
     - Testbench case
   * - A read of a dispatch, completion or release counter while traffic
       counts
     - The read returns the counter's value at the edge the access is
       performed. It includes every event whose transfer was made before
       ``cfg_req`` rose and none made after ``cfg_ack`` rose. Other registers
       also return the value of that edge.
     - ``random`` (counter reads beside the traffic). The other registers are
       read only while they are still.
   * - A read of ``ERR_STATUS_COUNT`` (0x0028), or another error counter,
       while it counts
     - The read returns the counter's value at the edge the access is
       performed. A completion's error is counted at the ninth ``core_clk``
       edge after its transfer on the port at the earliest, and later while
       its slice is busy, so one transferred shortly before ``cfg_req`` rose
       may be missing. None transferred after ``cfg_ack`` rose is included.
       Which of those in between are included is free. A read made once the
       traffic has stopped includes every error. ``LAST_ERROR`` takes an
       event one edge before its counter counts it.
     - ``status``, ``status_count_live`` (four slices count in every cycle,
       and each read must lie between the count 96 cycles before ``cfg_req``
       rose and the count at ``cfg_ack``) and ``reserved_traffic``, and the
       ``random`` runs (reads beside the traffic)
   * - A core reset while ``ERR_STATUS_COUNT`` counts
     - The counter and ``LAST_ERROR`` return to 0, like every register.
       Completions inside the block are dropped by the reset without an error
       event, so no event from before the reset is counted after it.
     - ``status``, ``reset_with_reserved``, and ``resets``,
       ``core_reset_in_access`` (bit 17 in the traffic)
   * - A write to a counter or another read-only register in a cycle in which
       traffic updates it
     - The write is acknowledged and ignored, and the events of that cycle are
       counted. No counter is cleared by a read or by a write, so no clear
       can meet an increment. The one bit that a write can clear is the valid
       bit of ``LAST_ERROR``, and its meeting with an error event is given
       below.
     - ``directed``, ``counter_write_under_traffic``
   * - A read of a counter while it wraps
     - Counters wrap from 2^32 - 1 to 0 without a flag, and a read returns the
       value of one edge, so differences are taken modulo 2^32. At one event
       per cycle a counter wraps after 4.77 s. An error counter can count four
       events in a cycle.
     - none, because 2^32 events are out of reach in simulation
   * - A write to ``CTRL.enable`` while dispatches are offered
     - Clearing it takes effect within two ``core_clk`` cycles of the write,
       and ``disp_ready`` is low by the time ``cfg_ack`` rises. Whether a
       dispatch offered within those two cycles is taken is free. Dispatches
       taken before are processed normally.
     - ``random`` (enable cleared and set beside the traffic), and
       ``directed``, ``register_map``
   * - A write of ``CTRL`` and a read of it
     - A read returns ``enable`` and ``ERROR_HOLD`` as last written in bits
       [1:0], and 0 in bits [31:2].
     - extra bench, ``error_hold`` run, ``hold_readback``
   * - A write to ``LAST_ERROR`` with data bit 31 set
     - The write is acknowledged and clears the valid bit at the edge it is
       performed. The tag and cause keep their values, so a read returns them
       with bit 31 clear.
     - extra bench, ``error_hold`` run, ``clear_write_one``
   * - A write to ``LAST_ERROR`` with data bit 31 clear
     - The write is acknowledged and ignored, whatever the other data bits.
     - extra bench, ``error_hold`` run, ``clear_write_zero``
   * - Error events while ``ERROR_HOLD`` is 0
     - Every event loads ``LAST_ERROR`` and sets the valid bit, as in release
       1.4, so it holds the last one. A clear between events only clears the
       valid bit until the next event.
     - extra bench, ``error_hold`` run, ``hold_off_as_before``
   * - Error events while ``ERROR_HOLD`` is 1
     - The first event after the valid bit was cleared is loaded and sets the
       valid bit. Later events are counted by their counters but leave
       ``LAST_ERROR`` as it is, until a clear. The first event after the clear
       is then loaded.
     - extra bench, ``error_hold`` run, ``hold_keeps_first``
   * - A clear of ``LAST_ERROR`` and an error event at one edge
     - The event wins. It is loaded and the valid bit is set, whatever
       ``ERROR_HOLD``. Which of the error events near the access come before
       the clear's edge and which at or after it is free, as for the error
       counters, but every one of them is counted.
     - extra bench, ``error_hold`` run, ``error_in_clear_cycle``
   * - A write of ``ERROR_HOLD`` and an error event at one edge
     - The event is judged with the value from before the write. Setting
       ``ERROR_HOLD`` while the valid bit is set therefore still lets that
       event load, and clearing it still holds that event off. The new value
       judges the events of the following edges.
     - extra bench, ``error_hold`` run, ``hold_written_with_error``
   * - Two register accesses back to back
     - They are performed one at a time, in order, each once. The second
       request may rise at the first edge that samples ``cfg_ack`` low. It is
       held until the core side has seen the first request fall, so it can take
       a few cycles longer. A read after a write returns the written value.
     - ``directed``, ``back_to_back_writes``
   * - A register access and a core reset
     - As the table in Core reset alone gives. An access raised in any cycle
       after the pin rises, including the first one and the cycles around the
       end of the stretched reset, is held and performed once.
     - ``resets``, ``core_reset_in_access``, ``access_during_core_reset``,
       ``access_after_reset`` and ``access_at_reset_end``
   * - A register access and a cfg reset
     - As Register reset alone gives, also when the master holds ``cfg_req``
       high through the reset.
     - ``resets``, ``cfg_reset_in_access``, ``request_through_cfg_reset``,
       ``access_after_reset`` and ``access_at_reset_end``
   * - A register access and both resets
     - The whole block is cleared, and an access raised after the pins rise is
       held and performed once.
     - ``resets``, ``both_resets_in_access``, ``access_after_reset`` and
       ``access_at_reset_end``
