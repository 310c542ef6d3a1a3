Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. They worked concrete cases through it and
reported only faults they could show. A second review of the plan added four
cases (S1 to S4). The fixes below are part of the specification, and each row
names the testbench run (``+test=``), the model run or the flow check that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The slice's root clock gate opened only for incoming valids. Flops with a
       synchronous reset stayed unreset, a completion left in M1 after a
       burst waited for unrelated traffic, a full slice with ``srel`` stalled
       stayed asleep, and the gate's test enable was left open in shift.
     - serious
     - Input registers on the ungated clock, and the enable terms of the
       specification (pipeline, scanner, outputs, reset and ``test_mode``).
       Each gate's test enable is ``scan_en``, and gated banks have their
       reset in the enable.
     - ``resets`` from a random start state, ``latency`` with inputs stopped
       after the last completion, ``stalls`` with ``rel_ready`` low for 1,000
       cycles, and the scan shift simulation
   * - 2
     - The tag was due a fixed time after acceptance, but the registered
       ``disp_ready`` could not know the next slice, so a dispatch for a full
       slice was accepted with no parent to give.
     - serious
     - Allocation at acceptance, the tag exactly two cycles later, and
       ``disp_ready`` only while every slice has two free parents and two
       create credits. A full slice stops all dispatch, as specified.
     - ``directed`` (dispatch into a full slice among others, completion in
       the cycle of its tag), tag timing checked in all runs
   * - 3
     - One queue per completion port blocked at its head, so an idle slice
       starved behind a busy one. Saturating uniform traffic reached 0.82
       completions per slice per cycle (735 M/s).
     - serious
     - A queue per port and slice, with an arbiter per slice that sees all
       completions waiting for it.
     - ``workload`` (``FIGURE completion_mpps``, goal 900)
   * - 4
     - With appends always first on the single-port link SRAM, a pop could wait
       while its parent was freed, handed out again and relinked, so the flow followed
       another flow's list.
     - serious
     - ``link[P]`` is read before the release leaves the slice, appends and pops
       alternate, creates wait in a credited create queue, and allocation is
       set as a create arrives.
     - ``directed`` (one hot flow among short flows), ``make model``
   * - 5
     - Three scanner races: a done event missed a head being loaded, a reread
       met the write-back of its word and got the old word, and the tail check ran
       before an append to the same flow.
     - serious
     - Done events compared with current and loading heads, a same-cycle done
       bypass, rereads through the M2 and M3 bypass, and the tail decided when
       the link data arrives.
     - ``directed`` (one case each), ``make model``
   * - 6
     - The handle was written in M0, before M1 found a repeated unit, so a
       dropped duplicate replaced a good handle.
     - serious
     - The handle is written in M2 and only for an accepted completion, and the
       release reads it at least one edge later.
     - ``errors`` (repeated units with new handles before and during the
       release)
   * - 7
     - With valid and ready registered on both sides of the slice boundary, the
       slice had sent up to three more releases when the top's queue filled.
     - serious
     - Credit flow control on ``cin``, ``new`` and ``srel``, with the sender
       starting from the receiver's depth.
     - ``stalls`` (each parent released once, ``PARENTS_IN_USE`` back to 0)
   * - 8
     - With a toggle handshake on the register port, a write during a core
       reset was acknowledged but not done, the last access repeated after a
       core reset, and a cfg reset alone made the core see a phantom access.
     - serious
     - A four-phase level handshake, accesses held until the core runs, and
       the outcome of each case given in the Port and register interface,
       Resets.
     - ``resets`` (each reset at minimum length in each cycle of an access)
   * - 9
     - One lost unit blocked its flow, then its slice, then all dispatch, with
       no way out but a core reset.
     - serious
     - A head timeout from ``HEAD_TIMEOUT`` that releases with status 4'hF and
       raises cause 5.
     - ``errors`` (lost unit with other flows running)
   * - 10
     - The dispatched unit count reached nothing, so the first completion's
       count decided when a parent was done.
     - serious
     - ``new_count`` is kept per parent, and each completion is checked
       against it.
     - ``errors`` (wrong count)
   * - 11
     - The 36 chains shift together, but the top's four chains would hold about
       1,180 flops against 475 in a slice chain.
     - serious
     - All 36 chains balanced to within 10% of their mean, with top segments
       and lockup latches between clock branches. The segments follow the
       slice chains rather than precede them, so that a top flop drives every
       ``scan_out`` port within its output budget.
     - ``scripts/check_plan.py`` (chain report, 36 chains within 1% at the
       first placement), the scan shift simulation (not written yet)
   * - 12
     - A registered ready stays high for the rest of the cycle in which a reset
       pin falls, so logic going into reset took a transfer. No minimum reset
       length was given.
     - serious
     - Ready and acknowledge gated by the asynchronously asserted reset,
       synchronized resets stretched to 16 cycles, and minimum pin lengths
       derived.
     - ``resets`` (a reset in each cycle of a transfer, at minimum length)
   * - 13
     - Under a ``rel_ready`` stall a descriptor read landed with nowhere to go
       after its parent was freed, and a read behind a full write buffer got the
       old descriptor.
     - serious
     - A read starts only when its data has a register to land in, the parent
       is freed after capture, and a row match forwards from the write buffer.
     - ``stalls`` (stalls with immediate tag reuse)
   * - 14
     - One slice needs two link SRAM accesses per packet on a single-port
       256x32, so it sustains only 450 Mpkt/s.
     - serious
     - None. The kit's only 256x32 is single-port. The block reaches
       900 Mpkt/s when flows spread over two or more slices, and the limit is
       stated.
     - ``one_slice`` (``FIGURE one_slice_mpps``)
   * - 15
     - The plan's outline of 255 um left the top at 37% against its 52%, and its
       arms added up to 244 um.
     - minor
     - The die is derived from the slices and arms, and the top's utilization
       is taken over the cross.
     - ``scripts/check_plan.py``
   * - 16
     - ``test_mode`` switched under running clocks can glitch the cfg domain,
       and ``func`` after shift starts from scan data.
     - minor
     - ``test_mode`` changes only in reset, and both resets follow a shift.
     - none, a usage rule of the specification
   * - 17
     - A tag handed out again at once lets a late duplicate join the new packet.
     - minor
     - A rotating pick, and the specification states what can't be detected
       after reuse.
     - ``directed`` (tag reuse)
   * - 18
     - The merge word was given as 28 bits, but it needs 29 with a three-bit
       remaining count.
     - minor
     - Corrected.
     - none needed
   * - S1
     - Flow F holds only A. A's pop reads ``link[A]`` and, in the next cycle,
       the append of B writes ``link[A]`` and moves the tail, while the pop
       still sees A as the tail and empties F. B is left out of the list and not released.
     - serious
     - When the popped parent was the tail at R0, a parent appended to its flow
       up to the decision cycle becomes the new head and the link data is
       ignored.
     - ``directed`` (append in each cycle around the pop), ``make model``
   * - S2
     - The slice clock stopped while the top returned a release credit, with
       ``new_credit`` still high, and while a head waited for a lost unit in an
       otherwise idle slice, so credits were lost or counted many times and the
       timeout did not fire.
     - serious
     - A received credit, any credit output high and a captured timeout tick
       with a non-empty flow enable the gate, and the credit and tick are
       captured on the ungated clock.
     - ``directed`` (credits returned to an idle slice), ``errors`` (lost unit
       in an idle slice), ``idle``
   * - S3
     - Merge-word rereads shared a bank port with completions. With four-unit
       parents and deep reordering, a slice lost about one cycle in sixteen
       (847 M completions/s).
     - serious
     - Two merge words per 64-bit row, all 256 in each merge SRAM, copy A read
       by completions and copy B by the scanner.
     - ``workload`` (``FIGURE completion_mpps`` with four-unit parents)
   * - S4
     - A head timed out with no unit took a stale merge word and released
       another parent's handles, and a last unit already past M0 at the
       timeout marked the next parent done.
     - serious
     - On timeout new units are refused, M0 to M3 drain, a completed parent is
       released normally, and a fresh parent uses its initial word.
     - ``errors`` (timeout with no unit, timeout with the last unit in flight),
       ``directed``

Branch clock gates of the top (release 1.1)
-------------------------------------------

The change that gates each of the top's register groups at its branch root was
reviewed the same way, by one reviewer with the specification and the change
alone. The reviewer ran the gated top in lockstep with the ungated RTL of
release 1.0 over the eleven bench runs (no difference at any port, slice port,
signal between groups or readable register) and removed each of the 62 enable
terms in turn. Rows G1 to G3 are the findings, and the rows after them the cases
that were worked and found correct.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The registers' gate opened on the completion pulses, combinational from
       the eight completion ports at both ends of the horizontal arm, at a gate
       clocked ahead of its 640 registers. On the first layout its enable was
       the worst setup endpoint (-45.8 ps after the tree), and a missed enable
       would lose a completion count.
     - serious
     - The completion pulses are registered on the ungated clock and the gate
       opens from that register.
     - top sign-off slack; ``make branch-gates`` (register reads after traffic)
   * - G2
     - The specification still said that the register banks are gated by
       synthesis and did not list the branch gates or their enables.
     - minor
     - Clocks and clock gating lists the 24 gates, their enables and what stays
       ungated.
     - document review
   * - G3
     - The locked bench fails on only 32 of the 62 single-term removals, and
       assertions that restate the enables cannot find a term left out of both.
     - minor
     - A lockstep bench compares the design with a copy whose branch gates are
       held open, from a stimulus that stops every group and wakes it by each
       kind of event; each term must be seen holding its gate open alone or
       stand on a listed exception.
     - ``make branch-gates`` and ``branch-gates-bad`` in CI
   * - G4
     - Safety: can a register of a stopped group move? Worked for each of the
       eight group kinds, including pulses that must clear, arbiter pointers,
       status copies and the error cause and parent, which are read only with
       an error.
     - no fault
     - Every state bit that the group's own clock moves is a term of its enable.
     - bound checks in ``make bench``; ``make branch-gates``
   * - G5
     - Waking: a completion, a dispatch, a register write or read, each
       returned credit, a timeout tick, an error and a core reset arriving at a
       stopped group.
     - no fault
     - Each event is a term or is taken on the ungated clock; a read captures
       registers that hold their value while stopped.
     - ``make branch-gates``; ``resets``, ``directed``, ``errors``
   * - G6
     - Deadlock: a gate closing while its group still has work that only its
       own clock can advance, also with ``rel_ready`` held low.
     - no fault
     - The stored state of every group is in its enable.
     - ``stalls``; ``make branch-gates``
   * - G7
     - Test: scan shift with every functional enable low, and ``test_mode``.
     - no fault
     - Test enable on ``scan_en``; ``test_mode`` in every enable.
     - ``make scan-shift`` with every branch gate's enable held at 0

Clock balance of every sink (release 1.2)
-----------------------------------------

The change that puts every SRAM clock at its level's register latency, feeds
the spine's delay chain from the trunk and groups each scan chain by branch
gate was reviewed by one reviewer with the specification and the change alone.
The reviewer read the flow scripts and their logs, and ran read-only timing
sessions of the rebuilt block and of its global-route database. Rows C1 to C6
are the findings and the rows after them the cases that were worked and found
correct.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The balances kept their chains, the SRAMs' buffers and the feed net from
       repair, and a later balance had to reconnect them: a spine chain that
       lost its last stage on global routes, or ended empty after the tree (as
       in 1.1), would have stopped the flow.
     - serious
     - Each balance frees what it may reconnect and keeps it again at its end.
     - the release run, whose spine balance takes out a stage on global routes
       with the SRAM chain below it
   * - C2
     - Fed from the trunk, the spine's tree no longer shares the centre buffer
       with the taps, so every path between a slice and the spine loses about
       12 ps of reconvergence credit at SS and 8.5 ps at FF; the tap-to-spine
       hold cells grew.
     - minor
     - The bar feed was built and measured: one stage of 34 ps was left, the
       spine came out 24 ps early once extracted, and the skew over every sink
       rose to 65.6 ps. The trunk feed stays, and the loss is in the
       specification (Clock tree).
     - release 1.2 record (spine feed); hold classes
   * - C3
     - The descriptor SRAMs' chain of ``BUFx4f`` stages scaled unlike the tree:
       the SRAMs were 20 ps early at FF and their buffers saw 108 ps of slew.
     - minor
     - ``BUFx12f`` stages at both levels. The SRAMs then met the registers'
       mean at both corners but took 1,269 hold cells on their inputs, so they
       are clocked one stage (25 ps at SS) ahead, within 10 ps of the earliest
       register.
     - ``make flat-timing`` SRAM table at FF; hold classes
   * - C4
     - The specification still described the bar feed and the nearest-leaf
       SRAM feed, and said that a chain takes a lockup latch between clock
       branches, where the stitch adds one at a change of clock root.
     - minor
     - Clock tree and Modes and scan rewritten; integration notes and this
       table follow the change.
     - document review
   * - C5
     - New chain stages were named from the system clock, so two builds of one
       commit differed in names.
     - minor
     - Stages are named by stage of the flow and round.
     - the release run: its DEF and SPEF of both levels are byte for byte
       those of the working build
   * - C6
     - The structure picture left out the SRAM chain, the cell count would put
       stages added on global routes under routing repair, the slice's summary
       line named every bank alike, and the scan groups mixed the two clock
       roots under one key.
     - minor
     - All four mended.
     - the pictures and cell counts of the release run
   * - C7
     - Slice SRAM gating: a buffer moved one level up must stay below the
       slice's root gate.
     - no fault
     - A move crosses only buffers and stops at the gate.
     - SRAM table (one gate on every slice SRAM's path)
   * - C8
     - Descriptor SRAM gating: the SRAMs stay on the ungated clock and gate
       their accesses by their own enables.
     - no fault
     - Unchanged.
     - ``make bench``
   * - C9
     - Balance loops: insertion and removal at the chain's head, a dead band of
       half a stage, the SRAM balance after the spine's on global routes.
     - no fault
     - Both converge in two or three rounds.
     - the ``spine:`` and ``sram:`` lines of the flow logs
   * - C10
     - Descriptor SRAM reads and writes on the new clock, at SS and FF.
     - no fault
     - All meet setup and hold; the port-to-spine hold cells grew from 1,637
       to 2,578 without a cause found in the review.
     - SRAM table; release 1.2 record (hold classes)
   * - C11
     - Scan order: chain members, lengths and the lockup rule.
     - no fault
     - Unchanged; shift hold is met at both corners.
     - ``make check-plan``, ``make scan-shift``
   * - C12
     - Idle power with the chain's cells on the ungated clock.
     - no fault
     - 3.63% of full load at TT, 5.55% at SS on the reviewed build.
     - ``make idle-power``

Register behaviour at the limits (enable, counter wrap, error priority, unmapped
addresses and accesses during reset) was left open by the review and is settled
in the Port and register interface. The findings of the protocol models are
recorded in the Protocol models document.

Reserved status bit and timeout flag (release 1.3)
--------------------------------------------------

The change of release 1.3, which reserves completion bit 17 as error cause 6,
flags a timed-out release in ``rel_info[19]`` and adds ``ERR_STATUS_COUNT``,
was reviewed by one reviewer who had no part in it, with the requirements, the
Port and register interface and the RTL patch. The review was done by reading.
The patch was traced through the slice's merge, release, error and timeout
logic, the completion path from the ports into the slice and the registers, and
nothing was simulated. Rows E1 to E3 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The change came as an RTL patch alone, so the ECO's bench would have
       checked 1.3 against the model of 1.2. The 1.2 testbench sets bit 17 on
       about one completion in sixteen. A one-unit parent whose unit carries
       status 4'h8 is then dropped as cause 6 and released only by its head
       timeout, while the model expects a normal release with that status. The
       model also expected 4'hF on every timed-out release, the counter checks
       left out 0x0028, the register map test listed 0x0028 as unmapped, and
       the registers' gate check did not see the new cause's event count.
     - serious
     - A testbench patch beside the RTL patch. The generator sends bit 17 only
       on purpose, and the model drops such a unit as cause 6, below causes 1
       to 4, and expects the timeout flag and the merged status on every
       release. The counter and gate checks take in cause 6, 0x0028 leaves the
       unmapped list, and the ``status`` run is added. The slice assertions
       check that every timeout error belongs to a release with
       ``srel_info[19]`` set and that ``err_cause`` is 1 to 6.
     - ``status`` (all its cases), and every run on the patched model
   * - E2
     - The interface said that every counter counts an event within three
       ``core_clk`` edges of its transfer, and that a live read includes every
       event transferred before ``cfg_req`` rose. An error is counted at the
       ninth edge at the earliest and later while its slice is busy, and a head
       timeout has no transfer. Eight bit-17 completions for one slice taken at
       edge a are counted at edges a + 9 to a + 16, while a read of 0x0028
       whose ``cfg_req`` rises just after a returns the count of about edge
       a + 12 at the latest, so at least four of them are missing. This was
       already so for causes 1 to 5 in 1.2.
     - serious
     - The RTL is right and the text was wrong, so the text is corrected. The
       three-edge rule now covers the dispatch, completion and release
       counters, and the Port and register interface, Requests that meet,
       Registers, gives when an error is counted and what a live read of an
       error counter includes.
     - ``status``, ``status_count_live``, also ``reserved_traffic`` and the
       ``random`` runs
   * - E3
     - A completion error and a head timeout in one slice and cycle. The
       interface said that the timeout's event follows one cycle later, but
       with completion errors in consecutive cycles it waits for the first
       cycle without one. ``LAST_ERROR`` can then end with the timeout although
       a completion error came later. Already so in 1.2, and easier to reach
       with cause 6.
     - minor
     - The row is reworded. No outcome is wrong and no event is lost.
     - ``errors``, ``timeout_meets_error`` (one error per trial), and from
       release 1.4 the extra bench's ``timeout_errors`` run (bursts of six
       errors in consecutive cycles around the timeout).

The reviewer traced seven further cases through the patched RTL and found them
correct, each covered by a case of the ``status`` run: cause 6 beside causes 1
to 4 (``reserved_with_lower_causes``), cause 6 in several slices at one edge
(``reserved_same_cycle``), a parent's last unit dropped as cause 6
(``reserved_last_unit``), a timed-out parent whose arrived units had status 0
(``timeout_status_zero``), a complete parent whose units OR to 7
(``complete_status_seven``), a read of ``ERR_STATUS_COUNT`` while it counts
(``status_count_live``) and a core reset among cause 6 events
(``reset_with_reserved``). The merge drain and the merge bypass with a dropped
unit were also found correct, and the Port and register interface says which
cases cover them. Two questions could not be settled by reading and are left to
the ECO's sign-off: the setup slack of the new path from the merge word read to
the error cause in M1, and the balance of the top's scan chains with the 35 new
flops.

Spare cells (release 1.4)
-------------------------

The spare-cell plan of release 1.4 (specification, Spare cells) was reviewed by
one reviewer who had no part in it, with the requirements, the specification
and the plan, by reading alone. The reviewer also took cell sizes, leakage, pin
capacitance and SDFHx1 timing from the kit's LEF and Liberty to recompute the
figures, and read no flow script, RTL or layout. Rows R1 to R7 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At the top a spare flop took the branch gate of the nearest gated
       register, so its place, not its function, chose its clock. A new
       register-block flop (1.3 added 35) taken from an island whose nearest
       register is in dispatch is clocked only while dispatch is busy, and
       moving its clock breaks the ECO's frozen clock tree. About 5 islands
       would have had the register block's gate.
     - serious
     - Islands placed for a named unit take that unit's gate, and the islands
       where change is likeliest are shared in turn among the named units.
       The specification states that a spare flop serves only its own gate's
       group, that a fix elsewhere ORs its load condition into the gate's
       enable, and that a change of 1.3's size stays an all-layer ECO.
     - ``make spares``: spare flops by gate from the placed record, with a
       floor for the register block's gate. Release 1.5's ECO took both of
       its flops from an island under the register block's gate (``make
       eco-spares``).
   * - R2
     - Spares are told from logic by name. The first ECO that uses a spare
       flop puts it on a chain and would fail the layout check, and a used
       spare buffer would drop out of the hold-buffer share.
     - minor
     - The layout check takes a spare flop whose output has a load as used,
       to be on a chain. The figures and the spare report still go by name,
       which holds for this release, where no spare is used. The metal-only
       ECO must count used spares by their loads.
     - Layout check in CI (unused spare flops off the chains). From release
       1.5, ``make eco-spares`` and the final figures tell used spares by
       their loads, on the two used spare flops and 33 used gates of 1.5.
   * - R3
     - A metal-only ECO can't add hold cells to the new shift hop from a spare
       flop to its chain neighbour, which tolerates about 20 ps of late capture
       clock at FF, against up to 50 ps of spread inside the slice.
     - minor
     - The neighbour is a flop on the spare's own leaf clock net or within
       10 ps of its arrival at FF, and the island's buffers serve as a hold
       delay where needed.
     - The ECO's sign-off hold in ``shift``, flat timing's paths from the
       used spare flops, and the scan shift simulation of release 1.5.
   * - R4
     - The plan did not say how a used spare clock gate joins scan. With its SE
       still tied low, its flops get no clock in shift and drop out of their
       chains, and a gate clocked from a leaf makes its flops late.
     - minor
     - The specification has the ECO take its CLK from a tree level above the
       leaves, move SE to the scan enable and put the group's reset and
       ``test_mode`` into its enable.
     - Not yet run: release 1.5 used no spare clock gate.
   * - R5
     - No SRAM channel width was given. A channel narrower than an island with
       its halos (9.45 um in the slice, 9.99 um at the top) holding logic
       would leave that logic far from any island, or stop the island stage.
     - minor
     - Every grid cell with logic takes an island, placed up to 16 um away
       where its own point has no room, and the stage prints every point that
       it leaves out. The slice's channels are 12 um (Floorplan). The distance
       bound is checked on both placed levels in CI.
     - ``make spares-placed`` in CI, ``make spares`` on the routed levels.
   * - R6
     - The islands where change is likeliest were ranked by one score over all
       named units, so one dense unit could take them all and two could stand
       side by side.
     - minor
     - The named units take turns, each its own best point. Points half a
       step apart may both take islands, since denser islands are the aim
       there.
     - ``spares.txt`` of each level lists every island with its gate.
   * - R7
     - The Clock tree section said that clock nets above the registers run on
       M6 and M7 in a paragraph on the slice, which routes on M1 to M5.
     - minor
     - The sentence now speaks of the top's spine tree, and slice clock nets
       stay on M1 to M5.
     - Sign-off's routing layers of the slice.

The reviewer worked nine further cases and found that they hold: spare flops as
sinks against the skew and insertion targets (under 2% of the sinks, no added
tree level), the hold fixer, resizer and legalizer meeting spares (dont_touch
and FIRM, tied inputs and open outputs leave them nothing to act on), scan
stitching before the islands exist, equivalence, LVS and structure with open
outputs and 27 to 29 tied inputs on a tie cell, leakage and static drop
(negligible), the spine's arms (the outer columns move about 4 um inward), reach
through M2 to M4 to the M1 pins, the four slice copies sharing one master, and
the island areas, shares and grid figures, which recompute exactly. Two
questions could not be settled by reading: the routing congestion at the
islands, and whether an RVT spare is fast enough for a fix in the merge
pipeline's critical loop.

Metal-only ECO (release 1.5)
----------------------------

The plan of the release 1.5 ECO (specification, Release 1.5 as a metal-only
ECO, and the interface's Changes in release 1.5) was reviewed by one reviewer
who had no part in it, with the requirements, the specification and the plan,
by reading alone. The reviewer took cell timing and sizes from the kit's
Liberty and LEF and wire figures from the platform's RC settings, and read no
RTL, flow script, netlist or layout. Rows U1 to U8 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - Used spares keep their names, so the ECO'd top's ERROR_HOLD and
       ``last_cleared`` are flops named ``spare_NNN_flop_K``. A proof that
       pairs registers by name is left with two unmatched registers on each
       side, and both drive outputs.
     - serious
     - The equivalence job of the ECO compares with registers free, paired by
       function rather than by name, and sign-off's checks follow renamed
       registers. The proof must still name both flops, and the run record
       gives how each check paired them.
     - ``make eco-equiv`` (top) and sign-off's ``equiv`` and ``rtl`` on the
       ECO'd top; the bad case against 1.4's RTL, which must fail.
   * - U2
     - The merge pipeline's text said that the change adds one gate to the
       accept signal behind the read, while the ECO section said that no new
       gate lies in the merge loop.
     - minor
     - Reworded: M1 reads one register for the check, as since 1.3, and the
       accept path is as 1.4 built it.
     - Sign-off slack of the ECO'd slice, and the flat timing run.
   * - U3
     - The zero test's inputs were named as both M0's register and the
       intake flops. Taken from a register other than the one M1 captures
       from, a zero-length unit's flag would be captured with the unit ahead
       of it.
     - minor
     - The specification names the intake's ``completion_data`` register,
       which is M0's, and the cone's binding names its flops' QN pins.
     - ``make eco-equiv`` (slice), and the extra bench's ``malformed`` run on
       back-to-back units.
   * - U4
     - ``clear_last`` was described as decoded from the captured address and
       write data with no strobe. Built that way it would stay 1 until the
       next access, set ``last_cleared`` again after the next load and break
       the hold of the first error.
     - minor
     - The specification gives ``clear_last`` with ``access_write``, the
       one-cycle strobe of a captured write.
     - Extra bench, ``error_hold`` run, ``hold_keeps_first``; ``make
       eco-equiv``.
   * - U5
     - The plan gave no budget for the new logic in front of the enables of
       LAST_ERROR's clock gates, which are clocked ahead of their flops. With
       the 16-bit address decode rebuilt from spares and 50 um hops, the
       reviewer's estimate missed by 320 ps at SS.
     - minor
     - The cone takes the 1.4 netlist's decodes of the address bytes and of
       the write to CTRL, and the spares nearest to them.
     - Flat timing of the ECO'd design, whose report gives the worst path
       through the used spares at each corner and mode; sign-off slack.
   * - U6
     - A net that loses a pin is routed again whole. If one runs on a held
       layer, the stage stops, and the plan had no fallback.
     - minor
     - The stage checks every such net before routing. The top's change was
       built so that no cut net runs on M6 or above (the valid bit as
       ``last_valid & ~last_cleared``), and the nets that only gain a pin get
       a branch from their old wires.
     - The ECO stage's check, and ``[frozen]`` ``layers`` at both levels.
   * - U7
     - The spare plan calls OA22x2 the select in front of a spare flop, but
       the top's mix has none, and the reason given for leaving AND2 out of
       the slice's cone did not follow from the island mix.
     - minor
     - The top's selects come from the gates it has (the run record lists
       them). The slice's cone leaves AND2 out because synthesis with it
       used twelve AND2 gates, which at two an island take six islands,
       against four without it. OA22 or AO22 for the top's mix is left to the
       next spare revision.
     - The ECO stage's list of used spares; ``make eco-spares``.
   * - U8
     - Bit 1 of CTRL was reserved in 1.4, so software that writes CTRL with
       every bit set now turns ERROR_HOLD on, and LAST_ERROR then keeps its
       first error.
     - minor
     - The interface's Changes in release 1.5 says so.
     - Extra bench, ``error_hold`` run, ``hold_readback``.

The reviewer worked these further cases and found that they hold: the
malformed path from the intake register to ``m1_status[3]`` at SS, with RVT
spares, 40 um hops and the hold buffer (at least 112 ps of slack); the new scan
hop's hold at FF in shift on one leaf net (about 21 ps of margin after 8 ps of
uncertainty), and the chain's polarity with two spares in it; the clocking of
every changed register under the branch gate; every zero-length case of the
interface; every meeting of ERROR_HOLD, a clear and an error event; the four
slice copies; the frozen table; and the island figures, which recompute
exactly. Whether the locked bench's random lengths can be zero was left to the
bench.

Power and area recovery (release 1.6)
-------------------------------------

The plan of release 1.6 (specification, Release 1.6: the function in the RTL,
and power and area recovery, with the Clock tree, Power, Spare cells and
Targets sections that it changes) was reviewed by one reviewer who had no part
in it, with the requirements, the specification and the plan, by reading
alone. The reviewer took cell delay, slew, capacitance, energy, hold and setup
figures from the kit's NLDM Liberty (RVT, SS, TT and FF), cell and layer sizes
from its LEF, the platform's list of barred cells and the wire figures of its
RC settings, and read no RTL, flow script, netlist, layout, log or run record.
Rows V1 to V15 are the findings; the team's answer and what covers each row are in the last two columns, whose results are in the run record of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The held H-tree is whatever route the router gives its eight nets on
       the top's global routes, which are made with every net and are most
       crowded at the crossbar under the middle of the bar. Nothing makes the
       two halves of the bar or the four drops mirror images, and the via
       stacks from the M8 straps (1.6 um tall every 10.8 um over the spine, at
       each M5 strap) need not stand symmetric about x = 141.712 um or about
       the bar. With M6 at 11.9 ohm/um and 0.176 fF/um, about 8 um of extra
       wire or four extra V6 and V7 cuts on one half of the bar moves its two
       taps by about 2 ps, the whole target. The shape check finds only
       changes made after the H-tree route, never an uneven H-tree route.
       Capacity is not the problem: a run with its obstructions takes 3 of the
       533 M6 tracks of the horizontal arm and 3 of the 1,063 M7 tracks of the
       vertical arm.
     - serious
     - The H-tree's eight nets are routed alone on a global route of their own, with
       every other signal net set aside and the clock layers held to M6 and M7,
       so the crowding of the top's own global routes does not shape them; the
       grid's via stacks are obstructions to that route at both halves. The plan
       keeps the 2.0 ps target as the check rather than a stop on symmetry
       before routing.
     - Tap spread at SS and FF in both modes, flat timing of the release run; the
       H-tree stage's per-net report of length by layer; sign-off drc and
       routing of the top.
   * - V2
     - Tap arrivals after the routed stage, at SS and FF in both modes. Every
       step after the H-tree route that legalizes cells (hold cells on global
       and detailed routes, downsizing in recovery) may shift a tap, bar-end,
       centre or ``htree_spine`` buffer by a site. The held wire then misses
       its pin and the stage stops. An asymmetry of wire does not shrink at FF,
       because the wire's resistance does not scale with the corner. Both
       modes see the same tree (no mux on the H-tree path), so they fail
       together.
     - moderate
     - The H-tree's buffers are kept (dont_touch) and are not moved by the routed
       stage; a held wire that misses a moved pin stops the stage's extraction
       (seen once when the chain's head stage on the trunk was resized, which
       led to the ``htree_spine`` buffer). The tap report is read on the final
       database.
     - Tap spread of the release run at SS and FF, ``func`` and ``shift``.
   * - V3
     - Descriptor SRAM clocks without the chain. In 1.5 eleven ``BUFx12f``
       stages (about 300 ps at SS) stood between the spine's root net and the
       SRAMs. A register of the spine sits below its branch gate, the buffers
       under it and its bank gate (ICGx2 to ICGx4 take 50 to 55 ps at SS at
       8 fF, a buffer stage about 58 ps at the 60 ps slew target), roughly
       150 to 200 ps below the branch gate's clock pin. Two cells from a net
       above the branch gates give about 90 to 110 ps, so the SRAMs land some
       40 ps earlier than their goal at SS, and, since buffers and gates scale
       alike (0.49 to 0.57 from SS to FF), about 20 ps early at FF. Only the larger stages can
       drive four pins over the centre at 60 ps of slew, so sizing moves the
       arrival by about 10 ps. Early SRAMs set the early edge of the 50 ps skew
       and take setup from the release and dispatch paths into them.
     - serious
     - The SRAMs' stage takes its feed from measured arrivals rather than an estimate:
       after the tree, again on global routes and again on the routed, extracted
       database, the stage moves to the tree net that brings the SRAMs' mean
       arrival nearest the goal and is then sized. The nets that qualify are
       those of the spine's tree above the branch gates.
     - SRAM table and skew of flat timing at SS and FF in the release run; the
       ``sram:`` lines of the flow log.
   * - V4
     - Hold of the crossbar and release paths between a tap and the spine
       under 5% OCV at FF after the take-back. The 7.5 ps by which flat timing
       reads the top's port paths worse is a mean over the block's port
       paths. A crossing path also carries its own boundary register's
       arrival, and flat timing derates the slice's whole tree (about 175 ps
       at FF), which the top alone reads as a fixed arc of the slice's view,
       so one side alone can lose about 9 ps. The take-back leaves every path
       at exactly 13 ps on the top alone, and a path that it judges on the
       old wires of its removed cell is rerouted shorter and faster. A flat
       hold of +5 ps is then missed wherever the offset exceeds 8 ps.
     - serious
     - The routed stage repairs hold to 13 ps, 5 ps more than the 8 ps that left +4.0
       ps flat at FF in a trial, and flat hold is read after the last routing of
       the release run. The take-back keeps no extra allowance for rerouted
       nets; the final repairs in both modes come after it.
     - Flat hold at SS and FF, ``func`` and ``shift``, of the release run; the top's
       hold classes.
   * - V5
     - Spare flops under the new tree. Bank gates now drive their registers
       directly, but a spare flop hangs on the slice's root gate or a top
       branch gate with no bank gate in its path. It comes out early by a
       bank gate's delay (about 50 ps at SS, 27 ps at FF) unless the builder
       pads 72 spares in each slice and 140 at the top with buffers. Early
       spares widen the 50 ps skew, and no register shares their leaf net, so
       the rule for a later ECO (a scan neighbour on the spare's own leaf net
       or within 10 ps at FF) finds no neighbour, while the new hop tolerates
       about 20 ps.
     - moderate
     - Not changed: the spare flops stay clock sinks of the tree builder like any
       register, so it balances them; the spare report gives their places, not
       their arrivals.
     - Skew over every flop at SS in flat timing (spares included); ``make spares``.
   * - V6
     - Static IR drop at the top. Release 1.5 read 1.953% (13.67 mV) against
       2% (14 mV), 0.33 mV of margin, which is 2.4% of the drop. The changed
       cells all lower the current (smaller clock buffers, HB cells with about
       a third of a ``BUFx2``'s leakage, downsizing), but the top is placed
       again from RTL, and the local current at the worst point can move by
       more than 2.4% with placement alone. The plan has no IR step before the
       final layout, and a stronger grid would take more M6 and M7 tracks
       beside the held H-tree.
     - serious
     - No early IR gate was added; the grid is unchanged, and the changed cells lower
       the current. Sign-off's IR check on the final layouts judges it.
     - Sign-off ``ir`` of both levels and the total drop of ``make final-figures``,
       release run.
   * - V7
     - Leaves aim at 60 ps of slew at SS, which is the clock-pin limit at
       sign-off, so routed and extracted leaf nets will exceed it on some
       pins. The bank gates that drive registers directly must meet it too, and
       at SS ICGx1 reaches 60 ps at about 4 fF, ICGx2 at 8 fF and ICGx3 at
       11.5 fF, so a gate over five or six registers needs ICGx2. A
       slower clock edge also raises the ``SDFHx1`` hold requirement by up to
       12 ps at SS and 6 ps at FF (20 to 60 ps of clock slew). The clock to
       QN delay grows by as much, but that cancels only where launch and
       capture see the same slew.
     - serious
     - The aim stays at 60 ps at SS: the tree builder's aim is at the slow corner,
       where sign-off sets no clock-pin limit, and its limit of 60 ps is at TT,
       where the same edges are about a quarter faster. The gates are sized by
       the builder.
     - Sign-off ``clocks`` (clock-pin slew at TT) of both levels; flat timing's clock-
       pin slew report.
   * - V8
     - Power recovery costs the slice's setup. The slice's margin is 60 ps,
       but 1.6 allows the slice's sign-off setup to fall no more than 10 ps
       below 1.5's +77.3 ps, that is to +67.3 ps. The worst 1.5 path has more
       than 60 ps of slack, so its cells may be downsized or moved to a higher
       threshold, and the slice can end near +60 ps.
     - serious
     - The slice's recovery margin stays 60 ps in the flow's own session, whose worst
       slack reads about 15 ps under sign-off's on the same slice (86.6 against
       102.1 ps before recovery). Sign-off's figure is the check.
     - Sign-off setup of the slice in the release run against +67.3 ps; flat setup at
       SS.
   * - V9
     - The plan says that an HB1xp67 gives several times a ``BUFx2``'s delay.
       At a hold cell's light load (20 ps in, 1.44 fF) it gives 39.5 ps
       against 31.4 ps at SS and 20.8 against 17.6 ps at FF, about 1.2 times.
       HB4xp67 gives about 3 times at SS and 2.8 times at FF. Per um2 the gain at FF is 1.5 times for
       HB1xp67 and 2.0 times for HB4xp67, so the hold-cell target rests on the
       larger HB cells. HB cells slow more from FF to SS
       (1.90 to 2.05 times against 1.78), so each ps of hold costs about 15%
       more setup at SS. Their drive is weak: HB1xp67 gives 112 ps of slew at
       5 fF and 217 ps at 10 fF at SS, with 23 fF the limit.
     - moderate
     - The specification's sentence is corrected in the run record by the Liberty's
       figures. The routed stage's hold repair keeps setup slack at SS on every
       path, which a trial showed was needed (one HB cell on the dispatch ready
       path left flat setup at +49.4 ps): 60 ps at first, 70 ps once the top's
       sign-off read +52.9 ps, with a setup repair to 70 ps on the routed
       database ahead of it.
     - Hold-cell share of the top (cells by source) and flat setup of the release run;
       sign-off ``electrical``.
   * - V10
     - The platform bars the HB cells through ``*xp*_ASAP7*``, which also
       bars every fractional cell (INVxp33, INVxp67 and others). Dropping the
       pattern frees all of them for synthesis, repair and the downsizing of
       recovery, which would favour these weak cells. No stock block uses any
       of them, so DRC, which allows no class of error beyond a stock
       block's, has never seen them routed.
     - moderate
     - Done as proposed: HB1xp67 to HB4xp67 (RVT) are freed by name, in the routed
       stage's hold repairs only, and barred again for the power recovery; the
       platform's pattern stays elsewhere.
     - Sign-off ``drc`` and ``lvs`` of the top in the release run; cells by source,
       which counts HB cells as hold cells.
   * - V11
     - Skew at SS at most 50 ps over every flop and SRAM clock pin. The
       specification's own split gives 50 ps inside a slice alone, 30 ps
       between the spine and the slices and 20 ps to the taps. The SRAMs stand
       25 ps ahead of the spine's mean by design, so every register of the
       five trees must arrive within 25 ps after the mean, with the slice's
       spread, the spine's offset (V12) and the taps inside it. The plan gives
       no new split.
     - serious
     - No new split was written; the SRAMs are balanced to their goal on extracted
       wires and the spine to the slices within a few ps, and the skew is read
       over every pin.
     - Flat skew at SS of the release run against 50 ps.
   * - V12
     - The spine's chain is sized at its head, from ``BUFx2`` to ``BUFx16f``,
       to land within a few ps. Driving one chain stage, the sizes differ by
       only 3 to 7 ps at SS (31.4 against 29.0 ps at 1.44 fF, 43.7 against
       36.9 ps at 3 fF), while a stage is 30 to 40 ps, so the spine can stay
       up to half a stage (15 to 20 ps) off. That adds to the hold of the
       crossbar paths (V4) and to the skew (V11).
     - moderate
     - Partly: the head's sizes do span only a few ps; the balance first picks the
       stage count on measured delays and balances again on extracted wires, and
       the residual is reported.
     - ``spine:`` lines of the flow log and flat timing's spine offset, release run.
   * - V13
     - Insertion delay with smaller buffers. At the 60 ps slew target a stage
       costs 57 to 61 ps at SS whichever of ``BUFx4f`` to ``BUFx16f`` it is,
       against about 33 to 42 ps for a ``BUFx12f`` at 3 to 10 fF. The
       planned split has 25 ps of margin, and a slice tree of four buffer
       levels could take about 60 ps more. A longer tree also adds 5% of each
       added ps to the OCV pessimism of every crossing path.
     - moderate
     - Not changed; insertion delay is read on the final layouts.
     - Flat insertion delay at SS of the release run against 595 ps.
   * - V14
     - The routed stage carries the closure. Hold is repaired only to zero on
       global routes, so most hold cells go into routed layouts, and the
       release flow ends with recovery, a hold repair and the routing of the
       changed nets, with no timing after that last routing. The incremental
       router is also the step that failed after a far-missed clock.
     - moderate
     - Flat timing runs on the final databases after the last routing in the release
       run, in both modes at SS and FF; a miss there is a listed miss.
     - Flat timing of the release run.
   * - V15
     - The power target is 3.0 mW below 1.5's 60.417 mW, measured on netlists
       from different sources (the 1.5 ECO netlist and a fresh synthesis of
       1.6). If the bench's activity annotates a different share of the nets,
       the default activity on the rest can move the figure by more than the
       target.
     - moderate
     - Both figures come from the same ``workload`` test at TT on final parasitics
       through the same power check; the check reports how many pins and nets
       its activity annotates and fails a run that annotates too few.
     - ``make idle-power`` of the release run; the 1.5 figure from the 1.5 release run.

The reviewer worked these further cases and found that they hold: the
capacity of M6 and M7 beside the held trunk and bar (V1), and the access to the
south pins next to ``core_clk`` on M7, which lie well outside the obstruction;
the buffer figures of the clock plan, which recompute from the TT Liberty
(1.00, 1.20 and 2.34 fF); the layers from M3 to M7 at 0.147 to 0.189 fF/um;
the registers' clock-pin energy, flat from 5 to 320 ps of slew, and their
minimum pulse width at 60 ps of slew (about 69 ps against a half period of
556 ps); the HB1xp67's area, 80% of a ``BUFx2``'s; antennas on the held nets,
for which the kit's technology LEF has no rules; and the idle-power ratio,
which can only rise by about the 5% by which full load falls, from 3.63% at TT
in release 1.2 against 10%. Recovery cannot cost hold, because slower cells on
the data side only add to it. Two questions could not be settled by reading:
where the top's worst IR point lies, and how deep the spine's tree is above
its branch gates, which sets the size of V3.

The 1.0 GHz speed grade (release 1.7)
-------------------------------------

The plan of release 1.7 (specification, Release 1.7: the 1.0 GHz speed grade,
with the sections it relies on), the grade's locked limits and its constraints
were reviewed by one reviewer who had no part in them, with the requirements,
the specification and the plan, by reading alone. The reviewer took cell,
SRAM and layer figures from the kit's NLDM Liberty, technology LEF and RC
settings, and the figures of 1.6 at 1.0 GHz that the plan cites, and read no
RTL, flow script, netlist, layout, log or run record. Rows W1 to W6 are the
findings. The team's answer and what covers each row are in the last two
columns, and the speed grade's run record gives the results.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - The top's drop at 1.0 GHz comes out at 2.08 to 2.16% by the plan's own
       figures (51.0 mW a slice), over its locked 2%, so the grid change that
       the plan makes conditional is certain, and it is not designed. The
       technology LEF wants 0.5 um between M8 wires wider than 0.5 um, so the
       0.8 um straps can only go from 1.35 to 1.30 um of pitch, and narrower,
       denser straps put a via stack through M6 and M7 at twice as many
       points, which takes M6 tracks over the slices.
     - serious
     - Measured and changed. The grade's first top read 2.08% at its slices'
       pins. A trial with 0.4 um straps every 0.675 um over the slices (twice
       the via stacks on each slice's M5 pins) read 1.73%, routed with no
       violation, and took M6's capacity over the die from 1,402,105 to
       1,336,542 tracks and gcells (global-route usage 13.9% to 14.6%). The
       change stands at both grades, over the slices only; the spine and the
       held H-tree keep their grid.
     - Sign-off ``ir`` of both tops in the release run; ``drc`` and
       ``routing``.
   * - W2
     - The top's budgets shrink by share (500, 400, 450 ps), where the
       requirements give outside delays that follow distance. A completion
       path that still takes 555 ps outside fails at chip level by 55 ps
       (45 ps for dispatch, 50 for release).
     - moderate
     - Not changed: the grade's budgets are the specification's limits for
       this grade. The integration notes give each grade's budgets, so that a
       chip using the 1.0 GHz grade closes its own paths to them.
     - Sign-off ``sdc`` against the grade's limits; the integration notes.
   * - W3
     - The SRAM views are typical only, with a 10% derate, while the kit's
       cells slow by about 46% from TT to SS: an SRAM read of 318 ps at SS
       would be 78 ps later than modelled, more than the +10 ps aim.
     - moderate
     - Not changed, as the specification's derate for typical-only views is
       the sign-off's. Every figure on a path that starts or ends at an SRAM
       is an estimate, and the run record gives the SRAM-launched and
       SRAM-captured slacks apart (flat timing's SRAM table).
     - Flat timing's SRAM table of the release run.
   * - W4
     - The new clock-pin slew check (60 ps at SS) meets slice leaves that
       still aim at 60 ps, and an aim of 60 ps read 64.5 ps once extracted at
       the top.
     - moderate
     - Measured before deciding: the worst slice clock pin read 57.0 ps at
       SS in the grade's first build and 57.1 ps at 900 MHz (an SRAM's read
       clock), so the slices keep their aim. Flat timing fails a build over
       60 ps.
     - Flat timing's SS sessions of the release run.
   * - W5
     - Once a latch stands at its slice's ``scan_out`` pin, the slice's
       full-cycle output budget (427 ps inside at 540 ps outside) no longer
       protects the half cycle into the latch, which leaves about 414 ps: a
       slice that used its whole budget would fail by about 13 ps.
     - minor
     - Not changed: the path is timed in func by the top's sign-off and by
       flat timing at each grade, which read it as it stands; the slice's
       ``scan_out`` paths keep at least +60 ps in the slice's own sign-off.
     - Sign-off ``slack`` of each top; flat timing.
   * - W6
     - The grade has no interface, integration or hand-off step, and the
       documents give the 900 MHz clock, the 8.9 ns reset length and the
       900 MHz budgets.
     - minor
     - Done: the interface and the integration notes give both grades'
       clock, budgets, reset lengths, power and drop, and ``make handoff``
       builds the 1.0 GHz views under ``build/1g/handoff``.
     - ``make handoff`` of the release run.

The reviewer worked these further cases and found that they hold, on the
views as given: the SRAMs' clock-to-output (239.8 ps derated) and 50 ps setup
against 1,000 ps less their arrival, with about 690 ps left for logic after a
read; the merge counter's loop at one completion per cycle, whose same-parent
bypass is register to register with about 827 ps; the crossbar's ready, which
depends only on registered store state; the lockup latch's path to its
segment's first flop after the move (about +195 ps); the port budgets against
the registers beside the pins, with 144 ps left to the top's side of the slice
ports; SLVT at 28% of the cells, which would add at most 0.72 mW of leakage at
TT, 3.9% idle against 10%; and one threshold for the clock tree, which keeps
one SS-to-FF ratio on every branch. The questions that reading left open were
the drop's split by layer (W1, settled by the trial), the number of top wires
over the slices (settled by the trial's routing), and whether the moved
latches find a legal place near their pins. On the release build's routed tops
they do: at 900 MHz all 32 stand 1.5 to 4.4 um from their pins, and at 1.0 GHz
the 29 whose input joins the pin directly stand 1.4 to 4.7 um from it (the
other three have hold cells between).
