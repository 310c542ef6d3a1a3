Protocol models
===============

The ordering protocol of Ganderet-ROU is checked by two small Murphi models
before the slice RTL is written. The first follows a parent packet as
messages between the dispatcher, the top (allocator, descriptors, release
merge), one slice and the threads. The second runs one slice cycle by cycle,
with its merge pipeline, its tables, the create queue and the single link
SRAM port. Both are checked with rumur, which explores every reachable state.

``make model`` runs them outside CI. It installs rumur from Debian if it is
missing, generates each verifier, compiles it with ``-O2 -mcx16``, runs it
with a limit of 300 s and fails on any error, counterexample or time-out.
``make model-faults`` plants each known fault listed below into a copy of the
model and fails unless every one of them ends in a counterexample. Outputs go
to ``build/model/``.

Both models check the same four things:

* ownership: a tag is held by at most one packet, and the top frees it only
  after the packet has left the slice;
* data: a release carries the handles of its own units, the first copy that
  reached the slice, and zero for units past the count or missing after a
  timeout;
* order: within a flow, parents are released in dispatch order;
* progress: every packet is released exactly once, none is lost, and no state
  is a deadlock.

A message or input that the receiving state does not expect is an error, and
so is any use of an SRAM value that the macro would return as unknown.

Parent life cycle model
-----------------------

``model/rou_parent.m`` has one slice with 3 parents, 2 flows, packets of one
or two units and 3 packets in all, so that the third dispatch can reuse a tag.
Parents and flows are symmetric (scalarsets). Every step takes one message
off a channel.

.. list-table::
   :header-rows: 1

   * - step
     - receiver
     - action
   * - dispatch
     - top
     - accepted only while two parents are free and a create credit is held;
       allocates any free parent, writes the descriptor, sends the create and
       returns the tag
   * - create
     - slice
     - sets the parent state on arrival and waits one slot to append; the
       create credit returns when the append is done
   * - complete
     - slice
     - merges a unit in any order; a repeated unit is dropped, and a unit for
       a free or timing-out parent is dropped as cause 1
   * - timeout
     - slice
     - marks a head that is not done (once per run)
   * - release request
     - slice
     - sends the head when it is done or timing out, with a release credit,
       and frees the parent in the slice
   * - release
     - top
     - reads the descriptor, frees the tag, returns the credit and sends the
       release, which the checker compares with the packet

The threads send each unit once, at any time after the tag, and one duplicate
in the whole run. A late unit may still arrive after its packet was released.

The model leaves out the crossbar's queues and credits (the bag of
completions reorders them freely), the merge pipeline, the link SRAM and the
order list's links (a list is kept as an array), the head's age counter, the
register port, error counting, status and length.

Slice pipeline model
--------------------

``model/rou_slice_pipe.m`` fires one rule per ``core_clk`` edge. The rule's
parameters are the inputs at that edge: a create from the top, a completion
into M0, a head timeout and whether the top takes the head of its release
queue. Every register is read before the edge and written after it, and the
SRAMs return the data stored before the edge.

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - create arrival
     - allocated, fresh, count set and done, timing-out cleared; the entry
       joins the create queue
   * - M0
     - allocated, fresh, count and timing-out looked up; copy A read
   * - M1
     - word from M2, then M3, then the initial word if fresh, then copy A;
       checks, decrement, arrival bit
   * - M2
     - both copies and the unit handle written for an accepted completion;
       fresh cleared; done bit set when the remaining count reaches zero
   * - M3
     - holds the word written at the last edge
   * - append
     - to an empty flow loads head and tail without the port; to a
       non-empty flow writes ``link[tail]`` and loads the tail
   * - R0
     - round-robin pick of a ready flow with a release credit; reads
       ``link[head]``, both unit-result rows and copy B of the head
   * - R1
     - merge word through the M2 and M3 bypass, or the initial word if
       fresh; new head; release registered; parent state cleared

A flow is ready when it is not empty, not being popped, and its head is done,
or is timing out with no completion of it in M0 to M2. When an append and a
pop both need the link port they take turns.

The sizes are 2 parents (both in merge row 0, so that a write and a read of
two parents meet in one row), 2 flows, packets of one or two units, 3 packets
in all, a create queue of 1 and a release queue of 2 at the top. The top may
hold back its release queue for one cycle at a time. A release must follow
within 8 cycles of becoming possible, which is how the model finds a
deadlock or a lost parent. Both at once ran past the limit, so ``make model``
runs the model twice: once with one duplicate unit and no timeout, and once
with one timeout and no duplicate.

It leaves out the completion intake queue and its credits (a completion
enters M0 directly), the head's age counter (any waiting head may time out),
status and length (they are merged like the arrival mask), error events and
their counters, the top's descriptor banks and write buffers, and the clock
gate. Units with a wrong count or past the count are not sent, because they
take the same drop path as a repeated unit. The rows of a released parent are
made unknown, so any later use of stale data shows up as a read of an
undefined value.

Decisions for the specification
-------------------------------

Writing the models forced the following choices. Each is a rule that the
specification must state and the RTL must follow.

#. ``disp_ready`` is high only while every slice holds a create credit as well
   as two free parents. Otherwise a create can wait at the top while its tag
   goes out, and its first unit reaches the slice before the create and is
   dropped as a free parent (finding 1).
#. A create sets its parent's state in the slice a few cycles after
   acceptance, and the first unit behind the returned tag needs longer than
   that to reach M0. The models rely on this margin.
#. A late unit is assumed to reach its slice before its tag is reused. A
   unit that arrives later joins the new packet if its count matches and its
   index has not yet arrived, and the new packet's own unit is then dropped
   as repeated. This is not detected (finding 2).
#. The pick of a ready flow uses the done bits as registered, so a done
   event makes its flow ready one cycle later. The R0 reads of unit results
   and copy B are then at least one edge after the last write of that parent.
#. A pop starts only with a release credit in hand, and takes it in R0.
#. An append to an empty flow uses no link port, so it may go in the same
   cycle as another flow's R0.
#. The turn between append and pop changes only in a cycle in which both need
   the port.
#. Whether the head was the tail is sampled in R0. If it was, and an append to
   the same flow is made in R1, the appended parent becomes the head and the
   link data is ignored (second-review case 1). An append cannot be made in
   R0, because R0 holds the port.
#. A timed-out head is popped only when M0 to M2 hold no completion of it. If
   it became done while draining it is released normally, with no error.
#. A timed-out parent that received no unit is released from the initial
   word, since its merge word was never written (second-review case 4).
#. The merge SRAMs must return the stored data in the half of a row that is
   not written when the other half is written on the same edge. The
   behavioural model in ``models/`` returns X for the whole row, which puts X
   into the merge word whenever parents p and p xor 1 are read and written on
   one edge. No register holds the other half, so a bypass cannot cover it.
   The behavioural model should make only the written bits unknown (finding
   3).

Runs
----

Measured with two threads on the team's machine.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``rou_parent``
     - 697,208
     - 3,217,741
     - 17 s
     - no error
   * - ``rou_slice_pipe``, duplicates
     - 1,096,437
     - 2,642,797
     - 103 s
     - no error
   * - ``rou_slice_pipe``, timeout
     - 1,620,009
     - 3,938,873
     - 145 s
     - no error

Counterexamples and directed tests
----------------------------------

Three findings came out of the runs and the reading that the models needed.
Each becomes a directed test in the testbench (``+test=directed``).

Finding 1, a unit ahead of its create (``rou_parent``, fault 1). Packet 0 takes
the only create credit. Packet 1 is accepted, its create waits at the top for
the credit, and its tag goes back. Its first unit reaches the slice, finds the
parent free and is dropped as cause 1, so packet 1 can only leave by the
timeout. The test fills one slice's create queue by dispatching at one per
cycle to one hot flow while another flow's releases hold the link port, sends
each packet's first completion in the cycle after its tag, and expects no
error event and every packet released normally.

Finding 2, a late unit after tag reuse (``rou_parent``, fault 2). Packet 0
times out with unit 0 missing and is released. Its tag is reused for packet
1 with the same count. The late unit 0 of packet 0 arrives and is merged into
packet 1, whose release then carries the stale handle. The test times out a
parent, forces its tag to be reused, sends the late unit and checks the
outcome that the specification states (stale handle released, packet 1's own
unit dropped as cause 4).

Finding 3, neighbour rows in the merge SRAM (``rou_slice_pipe``, fault 7).
A completion of parent 1 is in M2 writing row 0 while the second unit of
parent 0 is in M0 reading row 0. With the whole row unknown, parent 0's merge
word in M1 is undefined. The test sends completions to parents 2k and 2k+1
two cycles apart and checks that no merge word or release carries X.

The planted faults below show that each check can fail. Each trace is the
one that rumur reported.

.. list-table::
   :header-rows: 1

   * - model, fault
     - planted fault
     - error and trace
     - directed test
   * - parent 1
     - ``disp_ready`` without the create credit
     - unit of a live packet dropped as a free parent (finding 1)
     - create queue full with completions right behind their tags
   * - parent 2
     - late unit allowed after its tag is reused
     - release before its last unit (finding 2)
     - late unit after tag reuse
   * - parent 3
     - release request sent without a credit
     - release request with no room at the top: the head of a flow times
       out and is sent, the next parent completes, and it is sent before the
       top has taken the first
     - ``rel_ready`` held low with every slice's releases pending
   * - pipe 2
     - stated tail check: tail register in the decision cycle
       (second-review case 1)
     - release out of flow order: A is popped alone in flow 0, B's append lands in A's R1, the flow is marked empty and B is never head, so C, created later on A's reused parent, leaves ahead of B
     - a flow holding only A, A's last unit, and B's create arriving so that
       its append lands in A's R1
   * - pipe 3
     - timeout pops without draining M0 to M2 (second-review case 4b)
     - read of an undefined unit result: the head times out while its last unit is in M1, and R0 reads the unit-result row on the edge that M2 writes it
     - head with one unit missing, that unit sent in the cycle of the timeout
   * - pipe 4
     - R1 ignores the fresh bit (second-review case 4a)
     - read of an undefined merge word: a head times out with no unit received and R1 takes copy B of a parent whose row holds no word of its own
     - head timed out with no unit received, on a parent that held an earlier
       packet
   * - pipe 5
     - pick uses the done event of the same cycle
     - read of an undefined unit result: a single-unit parent is picked in its M2 cycle and R0 reads its handle on the edge that writes it
     - a single-unit head completing with no other traffic, release checked
       for its handle
   * - pipe 6
     - late unit allowed after its tag is reused
     - release before its last unit: as finding 2, on the cycle level
     - as finding 2
   * - pipe 7
     - same-row read and write return X for the whole row
     - read of an undefined merge word (finding 3)
     - as finding 3
   * - pipe 8
     - handle written in M0 before the repeat check (first review, case 6)
     - release carries a wrong handle: a repeated unit with a new handle replaces the accepted one
     - repeated unit with a new handle while the parent waits to be released

The first link port of the plan, on which appends always win, gives no
counterexample (1,097,149 states, 99 s). Its failure in the first review
needed the link to be read after the release had left the slice, which the
plan has since changed. With appends first a pop only waits, and because the
model makes a bounded number of creates, the pop always gets the port in the
end. Starvation under endless creates would need a fairness check, which the
model does not make, so the alternation is kept and the directed test for it
(one hot flow at one create per cycle with short flows that complete at once)
stays in the test plan.

During development the models also stopped on faults of their own, which
were fixed in the models and need no test: a timeout before the tag had been
returned, a unit still in the crossbar when its tag was reused (now covered
by the reuse assumption), and the check of a timed-out release that had left
the slice but not yet the top.
