Migration ordering models
=========================

The ordering of rank migration is checked before the RTL exists by two Murphi models, run with the Rumur model
checker. ``model/murphi/migrate_messages.m`` describes the messages between the walker, the bitmap with its word
buffer, the copy engine of the partition and the scheduler. ``model/murphi/migrate_pipeline.m`` describes stages T4
to T6 of the top clock by clock. Both check the same properties, and both follow Megapode-RMP interface, sections
Migration, Ordering and Completion bus format, with the rules chosen below where that text is silent. The pipeline
model also checks the pause of release 1.2 and the ``QUIET`` flag (see Pausing a walk).

You run both models with ``make model``, which calls ``model/murphi/run.sh``. The script generates C with
``rumur``, compiles it and runs three verifiers: the message model, the pipeline model, and the pipeline model with
the pause (``pipeline_pause``). Each runs under a time limit (``MODEL_TIME_LIMIT``, 300 s by default) with
``MODEL_THREADS`` threads (8 by default), and the script exits non-zero when a run fails, cannot be built or times
out. The outputs and logs are placed in ``build/model/``. ``run.sh NAME`` runs one broken variant instead (see
Broken variants).

Properties
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Failure message
   * - Ownership: where a new lookup would send each line holds the newest write of it, a line sent to the spare
       rank has no copy and no source command pending, and a held line has its copy outstanding
     - invariant
     - ``one valid copy of each line``
   * - Data: every read returns the newest write of its line
     - assertion at the scheduler
     - ``read returns stale data``
   * - Order: no older request of the same port to the same line is still in flight when a request runs
     - assertion at the scheduler
     - ``order of one port to one line``
   * - Deadlock: from every state, a state with empty hold queues can be reached, and so can the end of the walk
       with all traffic drained
     - Rumur liveness
     - ``every held request is released``, ``walk finishes with the traffic drained``
   * - Visibility (pipeline): a lookup of a line whose completion has arrived sees the line as migrated
     - assertion at T5
     - ``completed copy not visible to the lookup``
   * - Quiet (pipeline): in WALK with no copy outstanding, no copy waits for T6, holds a tracker entry or has a
       completion on its way to the top
     - invariant
     - ``no copy in flight when none is outstanding``
   * - Paused walk (pipeline, pause run): under a pause that is never cleared, a state with no copy outstanding and
       all traffic drained can be reached from every state
     - Rumur liveness
     - ``paused walk goes quiet with the traffic drained``
   * - Unexpected messages: a completion for a line not in flight, a report for a tracker entry that is not waiting
       for it, a copy request with no free tracker entry, a region move with copies outstanding, hold queue or word
       buffer overflow
     - error rules and assertions
     - as named

Data is modelled by one flag for each rank and line that says whether the rank holds the newest write, and one flag
for each copy in flight. A write sets its rank's flag and clears the other rank's flag and the flag of every copy of
the line in flight. A copy-read loads the copy's flag from the source rank, and the copy-write stores it in the spare
rank. A poisoned copy carries the flag like a good one, because poison is reported data, not stale data.

The scheduler holds one queue for each address (rank and line) and runs the head of any queue, so it keeps the
order of commands to one address and may reorder everything else. Reports, completions and scheduler steps are
separate rules, so they can happen in any cycle and with any delay.

Message model
-------------

The walker, lookups, replays, the word buffer write-back, the channel queue, the copy tracker and the scheduler are
separate rules that fire in any order. A lookup is atomic. The walker passes through CLEAR, WALK, DRAIN, DONE and
FINISHED, and the region move of DONE is a message that the bitmap takes before the walker leaves CLEAR. A copy-read
can fail, and the failed copy still ends in a completion of kind 1 that sets the migrated bit.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Ports
     - 2, symmetric
   * - Regions, lines of a region
     - 2, 2
   * - Bitmap
     - 1 word of 2 bits
   * - Copies outstanding, tracker entries
     - 2
   * - Hold queue, word buffer
     - 2 entries each
   * - Requests
     - 2 in all, up to 2 from one port, read or write, to any line of the rank

Pipeline model
--------------

One rule is one clock cycle of the top. In each cycle each port can offer a new request, and the next completion can
arrive. Each port has a lane of two registers (T4, T5) and a T6 register. At T4 a lookup reads its bank, port 0
winning a bank conflict on a different word, and the word buffer takes the bank first when it holds 2 entries. At T5
the lookup ORs the word buffer and the completion of this cycle into the word it read, and decides from the walker's
state, region and pointer of this cycle. At T6 the channel queue is written (port 0, port 1, then a waiting copy). The
hold queue head replays ahead of a new request on a completion for its word, after a bank conflict, or on the time-out.
The word buffer writes back its oldest entry in every bank that no lookup reads.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Ports
     - 2
   * - Regions, lines of a region
     - 2, 4
   * - Bitmap
     - 2 banks of 2 words of 1 bit (bank is bit 0 of the line index, word bit 1)
   * - Copies outstanding, tracker entries
     - 2
   * - Hold queue, word buffer
     - 2 entries each
   * - Time-out
     - 1 cycle instead of 64
   * - Requests
     - 2 in all, up to 2 from one port, port 0 writes and port 1 reads, to any line of the rank
   * - CLEAR
     - 1 cycle instead of 256

Pausing a walk
--------------

From release 1.2, ``MIG_CTRL.pause`` stops the pointer steps of the walker in WALK, so that it injects no copy
(Megapode-RMP interface, section Migration, Pausing a walk). Copies already stepped, lookups, holds and replays go
on as in WALK. For the models the pause is a stall of WALK of any length, so a model covers it only if
it can withhold the injection in any WALK cycle.

The message model already can. Its rule ``walker injects copy`` is guarded by ``walker = WALK & outstanding <
COPIES`` alone, and Rumur fires the enabled rules in any order without fairness, so the walker can wait for any
number of steps while every other rule fires. Its checks therefore cover a walk that pauses and resumes, and it was
not changed. It has no check of ``QUIET``.

The pipeline model could not. Its clock rule set ``advance := walker = WALK & !inject_valid & outstanding <
COPIES``, and none of the rule's parameters (the two port inputs and the completion delivery) entered it. A WALK
cycle with a free copy slot and no copy waiting for T6 always advanced the pointer, so the walker stalled only with
both copies outstanding or while its copy waited for a T6 cycle with at most one request. A WALK state with no copy
outstanding and the pointer above 0, where a paused walk would read ``QUIET`` as 1, was never reached.

The pipeline model now has the pause in three parts:

- The clock rule has a parameter ``paused``, offered in WALK only, and a paused cycle withholds the advance and
  nothing else. Every sequence of paused and running cycles is explored. This is more than the RTL allows, because
  a write of ``MIG_CTRL`` takes several cycles.
- The rule ``pause kept from now on`` sets ``pause_kept`` in any WALK state, and every later cycle is paused. It
  stands for a pause that software never clears. Without it, every liveness check could be met by a path that
  clears the pause.
- The constant ``PAUSE`` is 0 in the source, which leaves the pipeline model as it was. ``run.sh`` sets it to 1 in
  a build copy for the run ``pipeline_pause``.

A kept pause never finishes the walk, and counting it as good would let every WALK state meet the property by
setting it. ``walk finishes with the traffic drained`` is therefore checked in the plain run only and holds by
definition in the pause run. The pause run checks the rest:

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows for the pause
   * - Ownership, data, order and visibility
     - Requests are steered against the held pointer without error, while paused and after the pause is cleared.
   * - ``every held request is released``
     - The hold queues can empty under a kept pause, so no held request waits for the end of the pause.
   * - ``paused walk goes quiet with the traffic drained``
     - Under a kept pause, the copies in flight finish and ``QUIET`` is reached.
   * - ``no copy in flight when none is outstanding``
     - ``QUIET`` never reads 1 while a copy waits for T6, is in the partition or has a completion on its way.

``QUIET`` is not a signal of the model. The invariant is stated for every WALK state with no copy outstanding,
paused or not, and so covers every state in which ``QUIET`` reads 1. As in the specification, it says nothing about
the word buffer. The invariant is also checked in the plain run, where such states last only until the next clock.

What the models leave out
-------------------------

These limits were set to keep each model under five minutes. Larger trial runs did not end in time. The message
model with regions of 4 lines and 3 requests had explored 12 million states after 344 s on 3 threads, and the
pipeline model with both ports reading and writing and a time-out of 2 cycles had explored 1.6 million states after
188 s on 2 threads. Both were stopped.

- No model has more than 2 requests, so neither can fill a hold queue of 2 behind a request in the lane. The
  admission rule is therefore not checked (see Rules chosen for the specification).
- The pipeline model has no bitmap word with 2 bits, so two completions are never merged into one buffer entry. The
  message model merges them but has no banks.
- The message model has regions of 2 lines, so the walker never waits for a free copy slot.
- Stages T1 to T3 are left out. A new request and a replay both enter at T4, so the window between a replay leaving
  the hold queue and reaching T5 is one cycle instead of four.
- The channel queue, request bus and partition input queue are merged into the per-address scheduler queues in the
  pipeline model. This allows more orders than the RTL, never fewer.
- The word buffer write-back is an atomic OR into the word. The 256 by 64 SRAM has no bit mask, so the RTL needs a
  read before the write, and the entry must stay in the buffer and be ORed into lookups until its write is done.
  That sequence is not modelled.
- Copy-write failures, abort (clearing ``MIG_CTRL.enable``), other channels and ranks, credits and table writes are
  not modelled. In the pipeline model no copy fails.
- Both models walk every region of the rank, so no region lies above ``MIG_LAST`` and every line goes to the spare
  rank in FINISHED.
- Rumur liveness asks that a good state can be reached, not that it is reached under fair scheduling. A port starved
  by endless bank conflicts is not found (see below).
- The end of the walk is not checked in the pause run (see Pausing a walk). A state reached through a pause that is
  later cleared is checked for released holds, but not for a finished walk.
- The specification lets the walker step only in a cycle whose copy can enter T6 in the next cycle. The pipeline
  model steps whenever a copy slot is free and lets the copy wait at T6, which allows more orders than the RTL. A
  step that the RTL declines is a withheld step, which the pause run contains and the plain run does not. This
  follows from the model's rules and is not a separate check.
- The pause of the pipeline model changes at a clock edge and acts in that cycle. The one-cycle latency of a
  ``MIG_CTRL`` write, the read of ``MIG_STATE`` and the resets are not modelled, and neither is abort. The message
  model has no pause flag.

Rules chosen for the specification
----------------------------------

The specification should state each of these rules. The models use them, and the broken variants show what fails
without them.

#. The walker's state, region and pointer used for a decision are those of the T5 cycle. T4 only reads the bitmap.
   A request whose T4 sees DONE of region R and whose T5 sees CLEAR of region R + 1 must go to the spare rank, not
   to the source rank as pointer 0 would say.
#. The pointer advances in the cycle in which T5 compares against it, and the copy of the old pointer's line is
   written at T6 in a later cycle, after the requests compared in that cycle. Within one T6 cycle the order is
   port 0, port 1, then the copy.
#. The word buffer is emptied at DONE. Its entries belong to the old region, and a completion arrives one cycle
   before DONE at the latest, so the buffer always holds entries then.
#. A line counts as parked for a port while a request of that port to it is in the hold queue or is replaying
   between T2 and T5. A later request of the port to that line parks behind it.
#. A port has at most one replay in flight. A replay that is held again returns to the head of its hold queue.
#. A port admits a request at T1 only if its hold queue has room for every request of that port between T1 and T5
   together with the one it admits. The rule as written (room for those between T2 and T5) lets the queue overflow
   by one: with one free entry and one request at T5 that will be held, a third request is admitted, and it parks
   into a full queue when it is held as well.
#. Only lookups to the active region in WALK or DRAIN read the bitmap, so only these can lose a bank conflict or
   yield to the buffer write. A lookup that lost and that T5 does not need (for example because the state is now
   DONE) is decided without parking.
#. A completion wakes every hold queue entry whose bitmap word it names, and the wake is kept until the entry
   replays from the head. The time-out counts from the last try of the head, and from the time an entry becomes
   head. Without the time-out a request parked behind a parked line after the completion came is never replayed.
#. A failed copy (kind 1) sets the migrated bit and counts as done for the outstanding count like a good copy.
#. A copy whose pointer step was taken before the pause is still written at T6 during the pause. The pointer passes
   a line before its copy is written (rule 2), so holding that write as well would hold every request to the line
   until the pause is cleared.
#. An outstanding copy is retired when its completion reaches the top, not when the scheduler reports the
   copy-write. Retiring it at the report lets ``QUIET`` read 1 while completions are still on their way.

Results
-------

The three runs below were made by one call of ``make model`` on this machine with Rumur 2025.02.02, 8 threads and
the 300 s limit, after the pause was added. The call took 5 min 46 s. The broken variants were run after it by
``run.sh NAME`` with the same settings.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``migrate_messages``
     - 449,171
     - 1,588,505
     - 11 s
     - No error found
   * - ``migrate_pipeline``
     - 1,086,929
     - 3,725,317
     - 143 s
     - No error found
   * - ``migrate_pipeline``, pause run
     - 2,319,724
     - 9,580,056
     - 165 s
     - No error found

The plain pipeline run explores the same states and fires the same rules as before the pause was added, so the
pause changes nothing there. Most of its time (116 of 143 s) is the liveness pass, which runs on one thread. The
pause run spends 72 of its 165 s in the state search, which uses every thread. An earlier call of ``make model`` on
the same models with 4 threads took 174 s for the plain run and 270 s for the pause run, too close to the limit on
a shared machine, so the default is now 8 threads. Run times on this machine vary with its load.

Broken variants
---------------

``run.sh NAME`` applies an edit with ``sed`` to a copy of the
model in ``build/model/`` and runs it. The variants are not kept as files. A variant of the pause run is applied to
its copy with ``PAUSE`` set. The number of states at an error differs from one run to the next, because the threads
share the search.

.. list-table::
   :header-rows: 1

   * - Variant
     - Model
     - Edit
     - Failing check
     - States
   * - ``no-buffer-or``
     - pipeline
     - T5 does not OR the word buffer into the word read
     - ``completed copy not visible to the lookup``
     - 497
   * - ``early-inject``
     - pipeline
     - the copy is written in the cycle the pointer advances, ahead of the requests compared with the old pointer
     - ``one valid copy of each line``
     - 4,744
   * - ``stale-read``
     - pipeline
     - ``early-inject`` with the ownership invariant and the order assertion removed
     - ``read returns stale data``
     - 42,651
   * - ``replay-not-parked``
     - pipeline
     - a replay in flight does not count as parked
     - ``order of one port to one line``
     - 30,302
   * - ``keep-buffer``
     - pipeline
     - DONE keeps the word buffer
     - ``one valid copy of each line``
     - 14,467
   * - ``early-done``
     - pipeline
     - DRAIN ends without waiting for outstanding copies
     - ``one valid copy of each line``
     - 22,790
   * - ``no-timeout``
     - pipeline
     - the head replays only when woken
     - both liveness properties
     - 929,595
   * - ``literal-admission``
     - pipeline
     - admission as the specification words it
     - none (passes, 1,086,929 states), because 2 requests cannot fill the hold queue
     - 1,086,929
   * - ``early-retire``
     - pipeline
     - an outstanding copy is retired when the scheduler runs its copy-write, not when its completion arrives
     - ``no copy in flight when none is outstanding``
     - 1,443
   * - ``pause-stops-copy``
     - pipeline, pause run
     - a copy waiting for T6 is not written while the cycle is paused
     - ``every held request is released``, ``paused walk goes quiet with the traffic drained``
     - 2,289,412
   * - ``pointer-slip``
     - message
     - a line one below the pointer goes to the source rank
     - ``one valid copy of each line``
     - 10,652
   * - ``stale-copy``
     - message
     - ``pointer-slip`` with the ownership invariant and the order assertion removed
     - ``read returns stale data``
     - 123,890
   * - ``overtake``
     - message
     - a new request does not park behind a parked request to its line
     - ``order of one port to one line``
     - 59,332
   * - ``failed-not-set``
     - message
     - a failed copy does not set the migrated bit
     - ``one valid copy of each line``
     - 6,534
   * - ``stop-after-walk``
     - message
     - the hold queue stops replaying in FINISHED
     - both liveness properties
     - 449,171
   * - ``double-report``
     - message
     - the partition keeps a write report after using it
     - ``report for a tracker entry not waiting for it``
     - 1,396

The ``literal-admission`` variant is a listed miss: the models are too small to reach the overflow, which was
found by reasoning only. The ``early-done`` variant fails the ownership invariant before its late completion reaches
the top, so the error rule for a completion that is not in flight was not seen to fire in the pipeline model. In the
message model the error rules for a copy request with no free entry and for a region move with copies outstanding
were not seen to fire either. The ``pause-stops-copy`` variant needs a full liveness pass to fail, and it took
263 s of the 300 s limit. With 4 threads it timed out at 300 s, and it failed both properties in 315 s with the
limit raised to 1,500 s. No variant checks that the pause withholds the step at all. In the model that is the one
line that sets ``advance``, and a model that ignored the pause would pass every check.

Counterexamples
---------------

The ``replay-not-parked`` variant, that is the specification's parking rule read as covering the hold queue only,
lets a later request overtake an earlier one of the same port to the same line. The testbench reproduces it as
follows, with the RTL's T2 to T5 path (cycle n is the cycle in which the first request is at T5).

#. Start a migration of the rank, and let the walker issue the copy of line 0 of region 0 so that the pointer is 1
   and the copy is outstanding.
#. Send read A from port 1 to line 0 so that it is at T5 in cycle n. Its bit is clear below the pointer, so A parks.
#. Send read C from port 1 to line 0 in the next cycle, so that C is at T5 in cycle n + 4.
#. Let the scheduler report the copy-read and copy-write so that the completion of line 0 arrives at the top in
   cycle n + 2.
#. The completion wakes A, which leaves the hold queue in cycle n + 3 and is at T5 in cycle n + 6.
#. C is at T5 in cycle n + 4, sees the bit set through the word buffer, and is sent to the spare rank. A follows two
   cycles later.

The expected outcome is that C parks behind A because A is replaying, and that the scheduler receives A before C.
In the model the same sequence takes 6 cycles: C at T4 while A is held at T5 (cycle 2), A replays on the time-out
(cycle 3), the completion arrives while C is at T5 (cycle 4), and A reaches T5 one cycle later.
