Timeout events held back past the reuse of their tag
====================================================

The bound slice assertion ``timeout_after_four_ticks`` stopped legal traffic. A head that times out is released
with ``srel_info[19]`` set and its parent is freed when the descriptor is read, so its tag can be dispatched
again at once. Its cause 5 event waits in the error output's one-entry buffer while the slice reports a
completion error in every cycle, and can come out after the tag's new holder has been created and appended. The
old assertion judged the event by the tick count and release state of ``err_parent`` when the event appeared,
and the new holder's append had cleared them, so it reported "timed out parent 0 ... after 0 ticks at the head
of its flow, at least 4 needed". The release, the counters, ``LAST_ERROR`` and ``PARENTS_IN_USE`` were right.

The corrected ``tb/rou_slice_assertions.sv`` comes from the testbench lock unchanged. It captures the tick count
at the release that carries the timeout flag and judges the event by that count. We read the other bound and
bench-side checks for the same fault, a held-back event judged against the current holder of a parent number,
and found none. The reference model judges completions, releases and hand-outs against the holder at the time
of each event.

The extra bench's new ``timeout_reuse`` run builds the case at slice 1. ``HEAD_TIMEOUT`` is 600, 255 single-unit
parents get no units, ports 2 and 6 present a completion with unit index 2 and count 1 (cause 3) in every cycle
for 300 cycles from just before the heads expire, and 120 more parents are dispatched to the slice's last flow
so that the freed tags are handed out again. The run checks that every parent without units is released once
with the flag, that the counters read 300 of cause 3 and 255 of cause 5, ``LAST_ERROR``, and that
``PARENTS_IN_USE`` reads 0 in every slice at the end. A probe on the slice's ports counts the cause 5 events that
come out after the parent's next holder was appended, and the run fails if there are none. The extra bench now
binds the slice assertions and the branch gate checks, as ``make bench`` does.

================================================ =================================================
Run                                              Result
================================================ =================================================
``make bench-extra``, six runs, 900 MHz          PASS, ``timeout_reuse`` with 4 events after an append
``timeout_reuse`` at 1.0 GHz                     PASS, 4 events
``timeout_reuse`` in the four-state simulator    PASS, 4 events
``timeout_reuse`` at 32 flows, both periods      PASS, 4 events (a copy of the RTL with the define changed)
``make bench-extra-old-assertion``               PASS: the run fails on ``timeout_after_four_ticks``
``make bench``, all twelve runs                  PASS
slice mutants (sign-off, ``--only mutants``)     28 of 30 and 18 of 20 caught, survivors 3, 19, 93, 109 as before
================================================ =================================================

The old check stays in ``tests/cases/slice_assertions`` as a patch, and CI runs
``bench-extra-old-assertion``, which passes only while the run still fails on it.

What was seen and left
----------------------

* The locked reference model allows a timed-out head a fixed 4P + 80 cycles (or 12 after the slice's previous
  timed release), and does not know that the slice starts no timeout release while a cause 5 event waits behind
  completion errors. A 1,200-cycle burst of cause 3 gave "parent 3 timed out late, at edge 3938, head since edge
  393, period 600", so the run's burst stops at 300 cycles.
* The model places the timeout's event in ``LAST_ERROR`` no later than the release on ``rel_*``. A held-back
  event can come after that and after later completion errors, so after a long burst on one port it could
  predict the wrong ``LAST_ERROR``. No run has shown it, and the counters are not affected.
* At 32 flows per slice the existing ``timeout_errors`` run fails ("six errors in a row keep LAST_ERROR from start
  -15") with the bench as it was before this change too. Its flows 90 + slice and 100 + slice lie beyond 32
  flows per slice. The run was not changed, and 128 flows, the built size, passes.
