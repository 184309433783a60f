Copy tracker survivors of run ci-22a
====================================

Run ci-22a (RTL of commit ``209c1e0``, the release 2.1 repairs) left seven mutant survivors, six of them in the copy
tracker. Two of them weaken the repair that takes a copy report only once its command has left the partition, and
a new step of ``+test=errors`` now catches both. The other four cannot be caught from the ports, and one old
survivor was not worked on.

These runs were made, all at the 1.2 GHz grade's period:

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - tb22k-alt
     - ``+test=errors`` on one scratch copy of the RTL (in the build folder, not committed), with each change
       selected at run time by a plusarg and applied in all four partitions, and without any change
   * - tb22k-ctl
     - the twelve runs on the same copy with each of the four changes of the control survivors
   * - tb22k-probe
     - the twelve runs on the copy with no change and a counter in each tracker (below)
   * - tb22k-noread
     - ``+test=errors`` on the same copy with a bench copy whose new step sends no read (not committed)
   * - sim22k, sim22k-4s
     - ``make sim`` and ``make sim-four-state`` (the simulator capped at 4 threads) on the RTL, with the bench of
       commit ``7af2ce9``
   * - sim22k-2, sim22k-2-4s
     - the same with the final bench, whose step also prints the read and its cycle
   * - mut22-chan, mut22-top
     - ``signoff run signoff/LEVEL.toml --only mutants -j 4`` with the bench of commit ``7af2ce9``
   * - mut22-bench
     - ``signoff run signoff/rmp_top_1200.toml --only bench -j 4`` with the final bench

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 11, partition
     - ``sent_valid`` of the tracker stuck at 1: the entry named by tag bits 5:0 of the command held on
       ``sch_cmd`` is marked as sent in every cycle, valid or not, copy command or not
     - Killed by the new step
   * - 31, partition
     - The waiting flag of entry 40 set in every cycle out of reset (the mux after its clear stuck at 1)
     - Killed by the new step
   * - 107, partition
     - Entry 5 stays in READ after its copy-read report until its copy-write grant (no WRITE_WAIT)
     - Not reachable from the ports (below)
   * - 96 and 110, top
     - The same for entries 13 and 19 of ``u_chan1`` (the reset term and the report term of the WRITE_WAIT
       assignment)
     - Not reachable from the ports
   * - 29, top
     - Entry 30 of ``u_chan3``: a copy-write grant in the cycle of the entry's write report wins over it
     - Not reachable from the ports. This is survivor 28 of run ci-21a.
   * - 17, top
     - Reset value of channel 0's registered request-bus credit inverted
     - Not worked on here (run record Mutant survivors, the long walk and the pause mutants)

The entry numbers come from the draws' mutated netlists, where each change sits in the logic of one entry.

Reports for a reused entry
--------------------------

The step for reports on copy commands in the command buffer reports entries 0 to 7 only. Survivor 31 lies in entry
40, whose flag mattered nowhere else. A flag that is never cleared in any entry (copy "31all") already fails the
step, because entries 0 to 3 had finished copies in the step before. Survivor 11 marks whatever entry the held
command names. Since the mutant passed, the command held on ``sch_cmd`` when the reports of that step came named none
of entries 0 to 7.

The new step follows it in ``+test=errors``, on channel 1 with the other 47 entries waiting for held reports. Entry
40 is given its copy-read report with the channel closed, and its copy-write is let out. Port 0 then sends a read
whose tag bits 5:0 are 40, and the channel is closed behind it. Entry 40's write report frees it, and the walker
gives it the next line, whose copy-read waits in the closed buffer (``MIG_STATE`` shows 48 outstanding). A copy-read
report for entry 40 follows, and the channel is opened with the real report held. Megapode-RMP interface, section
Scheduler flow control, makes the entry wait only from the cycle after its command is on ``sch_cmd_valid``, so the
report must be ignored and no copy-write may follow.

Run tb22k-alt with the final bench, survivor 31 (the same first two lines with survivor 11)::

   ERROR 24829000 cycle 29771: copy-write of entry 40 before its copy-read was reported: op 3 sub 0 rank 7 bg 6 bank 0 row 00000 col 02 tag 00028 pri 0 dev 0/0/0
   ERROR 24984000 cycle 29956: channel 1 sent 1 copy-writes with the copy-read report of reused entry 40 held: a report for an entry whose new copy-read was still in the command buffer was taken

Copy 31all fails at cycle 27843 in the older step (``copy-write of entry 0 before its copy-read was reported``).
On the RTL, and on the copy with no change::

   errors: report for reused tracker entry 40 with its copy-read in channel 1's command buffer at cycle 28907
   errors: channel 1 read 001e8 sent at cycle 29292, last command before the channel closes
   errors: channel 1 ignored the report for reused entry 40, 1 copy-read and 0 copy-writes sent after it

Note that the copy-write of entry 40 also names entry 40 in its tag bits 5:0. Run tb22k-noread, without the read,
fails on survivors 11 and 31 with the same lines at the same cycles and passes with no change, so the read is not
what catches survivor 11 here. It keeps the step on the case that the survivor's note describes, an ordinary
command held on ``sch_cmd``, should the copy-write's tag change.

READ to WRITE_WAIT and the write report's priority
--------------------------------------------------

Survivors 107, 96 and 110 keep an entry in READ from its copy-read report to its copy-write grant. The repeated
copy-read reports of ``+test=errors`` caught this change before release 2.1. Since the repair, a report counts only
while the entry's waiting flag is set. The copy-read report clears the flag, and only a copy command of that entry
on ``sch_cmd_valid`` sets it again. No such command can leave in that window: the copy-read has already left, and
the copy-write leaves only after its grant, which takes READ and WRITE_WAIT alike to WRITE. Every report in the
window is therefore ignored in both states, and no output differs. Survivor 29 needs the write report and the grant
of entry 30 in one cycle. A grant needs the entry's copy-write offered, which happens once for each copy before its
write report can count, so the two never meet.

Neither survivor is missed because a run is cut short. Run tb22k-probe counted, in every tracker, the cycles between
a copy-read report and the copy-write grant, the reports in them and the cycles with the waiting flag set. Entries
5, 13 and 19 were in that window in nine of the twelve runs, up to 138,046 cycles in one run (entry 5 of
``u_chan2`` in ``+test=open_writes``). Entries 13 and 19 of ``u_chan1`` spent 136,066 and 134,866 cycles there in
``+test=migration``. In ``+test=errors`` every entry of every channel took one report in that window, and in all
twelve runs the waiting flag was never set there. No cycle had a write report and a grant of
entry 30 together. Run tb22k-ctl passed all twelve runs with each of the four changes (each run 0.2 to 11.9 s).

These four need proofs. The environment of ``make mutant-proofs-open`` (``tests/mutants/copy_engine_env.sv``) was
written before the repair and leaves the tracker's ``sent_valid`` and ``sent_entry`` unconnected. It would have to
drive a sent command only for an entry with an unsent copy command before it can serve. No proof was run.

Sign-off draws
--------------

Runs ci-22a and mut22 use the default seed and the same RTL. The final bench differs from that of the draws only
by the printed line of the read.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
     - Time
   * - ``rmp_chan``
     - ci-22a
     - 28 of 30 (1 proved, 1 set aside)
     - 19 of 20
     - 11, 31, 107
     - 437 s
   * - ``rmp_chan``
     - mut22-chan
     - 30 of 30 (1 proved, 1 set aside)
     - 19 of 20
     - 107
     - 340 s
   * - ``rmp_top``
     - ci-22a
     - 28 of 30 (1 set aside)
     - 18 of 20 (1 proved)
     - 17, 29, 96, 110
     - 617 s
   * - ``rmp_top``
     - mut22-top
     - 28 of 30 (1 set aside)
     - 18 of 20 (1 proved)
     - 17, 29, 96, 110
     - 625 s

In mut22-chan, survivors 11 and 31 are caught by ``+test=errors``. The top's draw is unchanged, as expected,
because its four survivors are the ones that the ports cannot reach.

Times
-----

.. list-table::
   :header-rows: 1

   * - Run
     - ``+test=errors`` cycles
     - ``+test=errors`` time
     - All twelve runs
   * - tb26-fix (bench before this step)
     - 29,442
     - 0.9 s
     - 33 s
   * - sim22k
     - 30,557
     - 1.5 s
     - 37 s
   * - sim22k-4s
     - 31,576
     - 1 s
     - 13 s
   * - sim22k-2
     - 30,557
     - 1.0 s
     - 32 s
   * - sim22k-2-4s
     - 31,576
     - 0 s
     - 12 s
   * - mut22-bench (sum of the runs' own wall times)
     - 30,557
     - 0.8 s
     - 31.7 s

The step adds 1,115 cycles. The wall times were read at load averages of 4 to 9, with the sign-off release run on
the machine, so their spread is larger than the step's cost. Sign-off's bench check of run ci-22a summed 50.7 s for
the bench before this step. All twelve runs passed in every run of the table, with the figures unchanged
(``requests_per_cycle`` 2.000, ``latency_cycles`` 12, ``latency_spread_cycles`` 0).

Not run
-------

- A whole sign-off run, and sign-off's bench check of the partition.
- The 1.125 GHz part's period, ``make sim-long``, ``make model`` and the mutant proofs.
- Draws with other seeds. The new step covers entry 40 alone for a flag that is always set, so a draw that puts
  such a flag in another entry of 8 to 47 would survive.

Open points
-----------

- Survivors 107, 96, 110 and 29 have no proof, and the proof environment must be brought up to the repaired
  tracker before one can run.
- Survivor 17 stays open as before.
- The section Mutants that survive of Megapode-RMP verification still describes run ci-21a.
