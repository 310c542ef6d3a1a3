Mutant survivors
================

The sign-off run of release commit 3bedeac left seven mutants alive: 3, 11 and 19 of the slice's whole set, 93
and 109 of its control set, and 28 (whole set) and 108 (control set) of the top. The mutants are drawn in the
netlist that Yosys reads from the RTL and flattens, so in a mutant run only the ports of the mutated level and
the kit's cells inside it keep their names. A check can therefore see a slice mutant only at the ports of
``rou_slice`` or at its clock gate cell, and a top mutant only at the ports of ``rou_top``, where the testbench
already looks.

We added ``tb/rou_slice_assertions.sv``. It binds a checker into every ``rou_slice`` that keeps a small model of
the slice from its ports (creates, create credits, releases, error events and ``tmo_tick``), and a counter into
the kit's gate cell that counts the edges of each slice's root gate (``u_clock_gate``). Its checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule (specification)
   * - ``create_append_alternates``, ``create_append_waits``
     - the oldest create is appended by its second cycle at the head of the create queue, because appends and
       pops alternate on the link port (Order lists and release scanner)
   * - ``release_in_flow_order``
     - a slice releases only the head of a flow (Ordering)
   * - ``timeout_after_four_ticks``
     - a cause 5 error names a parent that saw four ticks while it was head, since a tick at age 3 times it out
       (Head timeout)
   * - ``quiet_clock_stopped``
     - with every parent released and no transfer or credit at the slice's ports for 8 cycles, the root gate
       stays closed (Clocks and clock gating)

The tick count is exact: over the eleven runs the timed-out heads of the original RTL saw 4 ticks at the least,
and the oldest create waited one cycle at the most.

Survivors
---------

Each mutation was applied by hand to a copy of the RTL outside the repository and run through the eleven bench
runs in Verilator with the new file. The flow of mutants 93 and 109 (39 and 23) was read from the position of the
mutated register in the netlist's ``flow_busy`` vector. The column "ports" says whether any slice or top output
changed in the eleven runs, compared cycle by cycle with the unmutated netlist.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Ports
     - Outcome
   * - 3, ``held_valid`` inverted in ``outputs_busy``
     - the root gate stays enabled while the error buffer is empty, so a slice clock never stops
     - no valid output changes
     - caught by ``quiet_clock_stopped`` in all eleven runs, at edge 53 (37 in ``resets`` and ``random_2``)
   * - 19, ``port_next_free`` always 1
     - a pop can be picked while an append waits behind the pop in R0, so appends wait as long as pops keep
       coming
     - yes
     - caught by ``create_append_alternates`` in 8 of 11 runs (not ``idle``, ``latency``, ``errors``)
   * - 11, ``timeout_error`` stuck at 1 in the write of ``held_parent``
     - any completion error, or a held event, overwrites the held timeout's parent
     - no
     - stays: the held event is wrong only if a second completion error follows the one that met the timeout.
       In the eleven runs the buffer fills once (``timeout_meets_error``) and empties the next cycle, so
       ``held_parent`` is overwritten once and never read.
   * - 93 and 109, ``flow_busy`` of flow 39 and 23 cleared in R1
     - in R1 of a pop the timeout engine may take the flow, if its head expired and then completed before the
       engine came to it, and time out the new head at once
     - no
     - stay: in no run and no flow is a flow expired and not ready in R1 of its pop. At the ports it would be a
       timeout of a head that saw no tick, which ``timeout_after_four_ticks`` reports.
   * - 28, core reset of ``u_cfg_target`` lost
     - the register port's core half keeps its state through a core reset alone
     - no
     - stays: the cfg half withdraws its request at the first ``cfg_clk`` edge of the reset and holds off for 18
       ``cfg_clk`` cycles after it, long after the core half is back, so no outcome that the interface fixes
       changes. It can only be seen inside the top, which the top's mutant netlist does not keep.
   * - 108, bit 0 of flow 7's age in ``u_slice0`` inverted when it holds
     - the age toggles on every slice clock edge between ticks, so a busy slice can time flow 7 out on its second
       or third tick
     - yes, in ``errors``
     - caught in the RTL by ``timeout_after_four_ticks`` (``errors``, parent 157 after 3 ticks). It stays in the
       top's sign-off: there the slices are flattened into ``rou_top``, and at its ports the release came 202
       cycles after dispatch with a period of 64, which lies inside the 3 to 4 periods that the interface
       allows, because the head became head 34 cycles before its first tick.

The first two lines below come from the slice's sign-off mutant runs of the next section, the third from the
hand-mutated RTL.

::

    %Error: rou_slice_assertions.sv:263: ... quiet_clock_stopped: slice rou_tb.dut.u_slice0 clock ran at edge 53
        after 8 quiet edges with no parent held
    %Error: rou_slice_assertions.sv:172: ... create_append_alternates: slice rou_tb.dut.u_slice0 appended parent 16
        in cycle 809, 2 cycles after it reached the head of the create queue
    %Error: rou_slice_assertions.sv:217: ... timeout_after_four_ticks: slice rou_tb.dut.u_slice0 timed out parent 157
        at edge 13447 after 3 ticks at the head of its flow, at least 4 needed

In the four-state simulator the same mutants fail ``idle`` (3) and ``one_slice`` (19) with seed 1. Mutant 108
fails ``errors`` there only with seed 3, because the toggling age meets a tick at age 3 only for some traffic.

Sign-off bench
--------------

With the file added to the sign-off bench in ``design.json`` and ``designs/rou_slice.json``, ``signoff run
--only design,bench,mutants`` gave (slice shown):

::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            tb/rou_slice_assertions.sv:271 bind ICGx1_ASAP7_75t_R, tb/rou_slice_assertions.sv:275 bind rou_slice
    PASS  mutants      2 of 2 items passed, 200 s

.. list-table::
   :header-rows: 1

   * - Level and set
     - Release run (3bedeac)
     - Checks in the sign-off bench
   * - slice, all
     - 27 of 30 (survivors 3, 11, 19)
     - 29 of 30 (survivor 11)
   * - slice, control
     - 18 of 20 (93, 109)
     - 18 of 20 (93, 109)
   * - top, all
     - 29 of 30 (28)
     - 29 of 30 (28)
   * - top, control
     - 19 of 20 (108)
     - 19 of 20 (108)

The sign-off bench may not bind into the design, so the file stays out of it, like the crossbar monitor, and
runs in ``make bench`` and ``make bench-four-state``. The sign-off figures therefore remain those of the release
run. With the file out, ``design`` and ``bench`` pass on both levels, and both make targets pass all eleven runs
with it in.

Release 1.1
-----------

The release run of 1.1 (clean clone of commit 1fec72c) draws the top's mutants again over the RTL with branch
clock gates. It caught 28 of 30 and 19 of 20. Mutant 28 (the register port's core reset) and the age bit of one
flow (now number 106) survive as above. The new survivor, 11, holds ``count != 0`` at 1 in dispatch's
``slice_quiet_ok``, a term of the dispatch branch gate's enable. It can only open the gate in cycles in which
``disp_ready`` would not change, so no port and no register differs; it costs power alone. The proof that would
set it aside did not decide within its time, so it counts as a survivor. The slice's draw is unchanged (27 of 30,
18 of 20, with 3, 11, 19, 93 and 109 surviving in sign-off's bench).

Release 1.2
-----------

The release run of 1.2 (clean clone of the release commit 2ad9f65) changed the layouts of both levels and not
their RTL, and sign-off drew the same mutants as in 1.1 at both levels, each with the same verdict. The top caught
28 of 30 and 19 of 20, with 11 and 28 of the whole set and 106 of the control set surviving (18 was again proved
equivalent). The slice caught 27 of 30 and 18 of 20, with 3, 11, 19, 93 and 109 surviving. These are 1.1's
survivors, so the draw asks for no new test.

Release 1.3
-----------

The release run of 1.3 (clean clone of the release commit 088f244) drew the mutants over the patched RTL. The
slice caught 27 of 30 and 18 of 20 with the same survivors as 1.2 (3, 11, 19, 93 and 109). The top caught 28 of
30 and 18 of 20. Its survivors are 12 (1.2's 11, the dispatch enable term, renumbered), 28 (as before), and two
on the age of flow 7's head in ``u_slice0``: 106 inverts the condition under which the age counts, and 107
inverts bit 0 of the held age, so the age toggles on every clock between ticks (1.0's 108). Every mutant inside
the changed logic (the release status, cause 6 in M1, the new counter) was caught.

Both age mutants are of the kind above that only the slice's bound checks see. By hand, on the patched RTL in all
four slices, ``make eco-bench`` with the condition of flow 7's age inverted failed ``errors`` at
``timeout_after_four_ticks``::

    rou_tb.dut.u_slice3 timed out parent 213 at edge 6855 after 1 ticks at the head of its flow, at least 4 needed

and with bit 0 of flow 7's age inverted at the incrementer it failed ``errors`` at ``timeout_every_flow``
(parents 1558 to 1560 not released). With the held age's bit 0 of flow 7 toggling between ticks, the form of 107
itself, it failed ``errors`` at ``timeout_after_four_ticks`` as well::

    rou_tb.dut.u_slice1 timed out parent 119 at edge 13380 after 2 ticks at the head of its flow, at least 4 needed

In sign-off's bench, which may not bind into the design, both stay.

Release 1.4
-----------

Release 1.4 runs the same draw on the same RTL, now in ``rtl/``, with the extra bench of directed cases beside
the locked one (release 1.4 sign-off runs of both levels). The top keeps 28 of 30 and 18 of 20, with the same
survivors 12, 28, 106 and 107. The slice reads 28 of 30 and 18 of 20 with the extra bench, and 27 of 30 by the
locked bench alone, which is what binds at a release: mutant 11 (``timeout_error`` stuck at 1 in the slice's
error output) survives the locked bench and not the two together, so one of the extra bench's runs catches it
(which one was not looked up). The slice's other survivors stay 3, 19, 93 and 109.

Release 1.6
-----------

Release 1.6 draws over the RTL with 1.5's function (clean clone of ``612dc54``, sign-off of both levels, each
mutant's verdict and the run that caught it in ``build/signoff/LEVEL/mutants/mutants.csv``). Every survivor of
the draw at both levels is named here:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Level and mutant
     - Change
     - Test, or why it stays
   * - top 12 (whole)
     - ``count != 0`` stuck at 1 in dispatch's ``slice_quiet_ok``
     - Stays: it only keeps a branch gate open longer, which no port shows (release 1.3 above).
   * - top 28 (whole)
     - ``core_reset_n`` stuck at 1 in ``core_port_reset_n``
     - Stays: the register port's core reset, as since 1.0.
   * - top 16 (whole), by the locked bench alone
     - bit 2 of the address constant inverted in ``clear_last`` (``LAST_ERROR``'s clear)
     - Caught by the extra bench's ``error_hold`` run, which writes 0x0024; the locked bench never writes
       ``LAST_ERROR``, so by it alone the top reads 27 of 30.
   * - top 106, 107 (control)
     - the age of flow 7's head in a slice
     - Caught by the slice's bound checks in ``make bench``; sign-off's bench may not bind into the design
       (release 1.3 above).
   * - slice 3, 19 (whole), 93, 109 (control)
     - as in 1.0 to 1.5
     - Caught by the slice's bound checks in ``make bench`` (first sections above).
   * - slice 11 (whole), by the locked bench alone
     - ``timeout_error`` stuck at 1 in the error output
     - Caught by the extra bench's ``malformed`` run, which is the run that release 1.4 did not look up.

Not checked
-----------

No gate-level run was made with the file. The synthesized and final netlists that sign-off simulates are
flattened down to the cells' logic, so they hold no gate cell to count, and the quiet-slice check prints a note
and does not run there. Where gate cells exist but none is a slice's root gate, it fails.
