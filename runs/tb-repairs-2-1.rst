Bench steps for the release 2.1 repairs (runs tb26-old, tb26-fix)
=================================================================

Release 2.1 repairs three faults of the RTL: the word buffer's write-back merged the idle completion bus as a
completion of line 0, the copy tracker took a report for an entry whose command still sat in the command buffer,
and FINISHED sent every line of the migrating rank to the spare rank. Each repair has a bench step of its own,
inside one of the twelve sign-off runs. Each step fails on the RTL before the repairs (commit ``cfbd011``) and
passes on the repaired RTL (commit ``c752a3a``).

These runs were made, all at the 1.2 GHz grade's period:

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - RTL
     - Result
   * - tb26-old
     - this bench, ``tb/run.sh``
     - before the repairs
     - 8 of 12 pass. ``+test=migration``, ``+test=errors``, ``+test=starved`` and ``+test=open_writes`` fail.
   * - tb26-fix
     - this bench, ``tb/run.sh``
     - repaired
     - 12 of 12 pass.
   * - tb26-fix-base
     - the bench of ``cfbd011``, ``tb/run.sh``
     - repaired
     - 10 of 12 pass. ``+test=migration`` and ``+test=open_writes`` fail on the old FINISHED rule (below).
   * - tb26-fix-4s, tb26-fix-base-4s
     - ``make sim-four-state`` with the simulator capped at 4 threads, this bench and that of ``cfbd011``
     - repaired
     - 12 of 12, and 10 of 12 with the same two failures.
   * - tb26-pair
     - both benches, from the binaries of tb26-fix and tb26-fix-base, one run after the other for each run
     - repaired
     - as tb26-fix and tb26-fix-base, for the times only
   * - tb26-single1 to tb26-single3
     - this bench before its last edits, which changed comments only, ``+test=migration``, ``+test=errors`` and
       ``+test=starved``
     - repaired, with one of the three repairs taken back
     - Only the runs that check the fault put back fail (below).
   * - tb26-single2a
     - this bench without input B of the copy report step (a scratch copy), ``+test=errors``
     - as tb26-single2
     - fails (below)

Line 0 held against its bitmap word (``+test=migration``)
---------------------------------------------------------

Input: ahead of the run's own walk, a walk of rank 2 of channel 1 holds every copy report and fills the tracker.
The copy of line 1 finishes while line 0 waits for its copy-read report, and port 0 sends a write to line 0. Then
line 0's copy-read is reported and its copy-write sent with its report held, line 2 finishes, and port 0 sends a
read of line 0. Last, line 0's copy-write report is released and the walk is aborted. The scheduler model follows
the data of line 0 on both ranks. Megapode-RMP interface, section Migration (WALK row) and section Ordering ("A
request and a copy of its line"), hold both requests until that report and then send them to the spare rank.

Run tb26-old: the write and then the read went to the spare rank at once, before line 0's copy-read and copy-write
reports, and the read found the old data that the copy-write had put over the write::

   ERROR 3333000 cycle 3996: tag 00001 line 100000000 sent to spare rank before its copy completed
   ERROR 3447000 cycle 4133: migration, line 0: write 00001 sent at cycle 3996 with the copy-read of line 0 unreported: a line below the pointer whose bit is clear must be held
   ERROR 3606000 cycle 4323: migration, line 0: the read after the copy returned the old data of address 000000004, expected the data of write 00001

Run tb26-fix: ``migration: line 0 released 16 and 21 cycles after its copy-write report, the read with the write's
data``. With only this repair taken back (tb26-single1), the step's six errors are the only ones of the run, so the
rest of the bench does not see the fault.

Reports for commands in the command buffer (``+test=errors``)
-------------------------------------------------------------

Input: a walk of rank 1 of channel 1 starts with ``CHAN_CTRL.enable`` clear and every report held. Entries 0 to 3,
whose copy-reads wait in the command buffer, each get a copy-read report (input B), and the channel is opened until
48 copy-reads have left. The channel is closed again, the copy-reads of entries 4 to 7 are reported so that their
copy-writes fill the buffer, each of those entries gets a copy-write report (input A), port 0 sends a read of line
4, and the channel is opened with the reports still held. An entry waits for its report only from the cycle after
its command is on ``sch_cmd_valid``, so all 8 reports must be ignored.

Run tb26-old took both kinds of report::

   ERROR 23221000 cycle 27843: copy-write of entry 0 before its copy-read was reported: op 3 sub 0 rank 7 bg 0 bank 0 row 00000 col 00 tag 00000 pri 0 dev 0/0/0
   ERROR 23345000 cycle 27991: channel 1 sent 4 copy-writes with every copy-read report held: a report for an entry whose copy-read was still in the command buffer was taken
   ERROR 23709000 cycle 28428: channel 1: MIG_STATUS pointer 52 after copy-write reports for entries in the command buffer, expected 48: the walker took a completion
   ERROR 23892000 cycle 28647: copy-read reuses tracker entry 4 still in flight
   ERROR 24043000 cycle 28828: channel 1: request 001b0 to line 4 sent at cycle 28651, before the report of its copy-write: a report for an entry whose copy-write was still in the command buffer was taken

Run tb26-fix: ``channel 1 open, 48 copy-reads and 0 copy-writes sent with every report held`` and ``request to line
4 released 16 cycles after the copy-write reports``. With only this repair taken back (tb26-single2) the run fails
on the same lines, and ``+test=migration`` and ``+test=starved`` pass. Input A alone (run tb26-single2a) fails at
cycle 28428 with the pointer at 52, so each input finds the fault by itself.

Lines above ``MIG_LAST`` in FINISHED (``+test=starved``)
--------------------------------------------------------

Input: the run's walk of rank 3 of channel 2 has ``MIG_LAST`` = 0. After its 24,000 starved cycles, the ports write
6 of 12 lines of region 1, spread over the region, and the background traffic is kept off those lines. In
FINISHED all 12 are read. Megapode-RMP interface, section Migration, sends regions above the active one to the
source rank, and the region stays at ``MIG_LAST`` in FINISHED.

Run tb26-old: the writes reached the source rank during the walk, but all 12 reads in FINISHED went to the spare
rank. Before them, the background traffic of the run had already been sent there::

   ERROR 84696000 cycle 101554: tag 06ec7 line 18000800d of a region above MIG_LAST sent to spare rank
   ERROR 85180000 cycle 102134: starved: read 06f7a of line 1800087fe in FINISHED returned the old data of address 3f800083c, expected the data of write 01878 from the source rank: regions above MIG_LAST stay on the source rank
   starved: 0 of 12 reads of region 1 in FINISHED returned the source rank's data

Run tb26-fix: ``starved: 12 of 12 reads of region 1 in FINISHED returned the source rank's data``. With the new
scoreboard rule, ``+test=migration`` (regions above 1 after its walk, first error at cycle 180773 in tb26-old) and
``+test=open_writes`` (the traffic of its FINISHED step, cycle 312926 in tb26-old) also fail on this fault. With
only this repair taken back (tb26-single3), ``+test=migration`` and ``+test=starved`` fail and ``+test=errors``
passes.

Reference checks
----------------

One reference check changed. The scoreboard used to expect the spare rank for lines above ``MIG_LAST`` once the
bench had seen FINISHED, and flagged the source rank then (``sent to source rank after the walk finished``). It now
flags every line above ``MIG_LAST`` sent to the spare rank, in any state, and takes the source rank for them at any
time. That is why the bench of ``cfbd011`` fails on the repaired RTL in run tb26-fix-base::

   ERROR 149255000 cycle 178962: tag 0e476 line 100039176 sent to source rank after the walk finished

The copy report checks needed no change. The scoreboard keeps each entry's state from the commands at the ports, so
a report for an entry whose copy-read it has not seen, or whose copy-write it has not seen, is already a report for
an entry that waits for none. The repeated reports of the step before (``stray_reports``) arrive while the
copy-write waits before its slot, or after it was sent, where both RTLs behave alike, and the step passes unchanged
on both. The migration ordering models (``make model``) walk every region up to their last, so no region lies above
``MIG_LAST`` in them and their FINISHED rule already agrees with the repair. They were not changed and not run.

Times
-----

The new steps add 1,319 cycles to ``+test=migration``, 2,602 to ``+test=errors`` and 204 to ``+test=starved``,
about 0.15 s in all. The wall times below come from ``tb/run.sh`` (runs tb26-fix-base and tb26-fix, about two
minutes apart) and from run tb26-pair, at load averages of 4 to 8 on 15 cores. Their spread between the two
readings of one bench (up to 0.9 s on ``+test=starved``) is larger than the steps' cost.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - tb26-fix-base (s)
     - tb26-fix (s)
     - tb26-pair, before and after (s)
   * - ``+test=workload``
     - 11,061
     - 11,061
     - 0.4
     - 0.4
     - 0.4, 0.4
   * - ``+test=latency``
     - 5,293
     - 5,293
     - 0.2
     - 0.2
     - 0.3, 0.2
   * - ``+test=migration``
     - 184,496
     - 185,815
     - 6.6 (fails)
     - 6.8
     - 6.6 (fails), 6.7
   * - ``+test=reset_clk``
     - 39,082
     - 39,082
     - 1.3
     - 1.4
     - 1.7, 1.8
   * - ``+test=reset_apb``
     - 48,847
     - 48,847
     - 1.6
     - 1.9
     - 1.6, 1.7
   * - ``+test=starved``
     - 102,044
     - 102,248
     - 3.6
     - 4.6
     - 3.7, 3.4
   * - ``+test=decode``
     - 35,929
     - 35,929
     - 1.1
     - 1.2
     - 1.7, 1.2
   * - ``+test=tables``
     - 61,169
     - 61,169
     - 2.1
     - 2.5
     - 2.2, 2.1
   * - ``+test=errors``
     - 26,840
     - 29,442
     - 0.8
     - 0.9
     - 0.8, 0.9
   * - ``+test=random +seed=1``
     - 32,140
     - 32,140
     - 1.1
     - 1.2
     - 1.4, 1.5
   * - ``+test=random +seed=2``
     - 32,344
     - 32,344
     - 1.1
     - 1.1
     - 1.3, 1.2
   * - ``+test=open_writes``
     - 316,840
     - 316,840
     - 11.0 (fails)
     - 10.9
     - 12.3 (fails), 11.3
   * - All twelve
     -
     -
     - 31
     - 33
     - 34.0, 32.4

In the four-state simulator the twelve runs took 12 s with either bench (runs tb26-fix-base-4s and tb26-fix-4s,
each run 0 to 3 s in whole seconds).

Not run
-------

- Sign-off's bench check (``signoff run --only bench``), so its time against the 40 s guide was not measured for
  this bench.
- The 1.125 GHz part's period (``make sim PERIOD_NS=0.88889``), ``make sim-long`` and ``make model``.
- The three faults in region 1 and above. The line 0 step walks region 0 only, and the copy report step runs on
  channel 1 only.
- The sign-off mutant draws on this bench.

Open points
-----------

- From the ports, the repaired RTL's passes cannot show that the reports of the copy report step really met
  commands in the command buffer, because the bench does not see the buffer. Only the failures of the RTL before the
  repair show that the inputs reach that state. A change of the buffer's depth or of the T9 admission rule could
  leave the step passing without reaching it.
- The data checks rest on the scheduler model, which applies each command's data in the order of the commands at
  the port. Megapode-RMP interface says only that the scheduler keeps the order of commands to one address.
- Megapode-RMP verification still states the old FINISHED rule outside its table of runs (the Migration route row
  of the checks on every command, and the case of regions above ``MIG_LAST`` in "Where the specification leaves a
  choice"), and still lists a repeated report while the copy-write sits in the command buffer as a choice and as
  not covered. Its Testbench section does not mention the data the scheduler models follow. These sentences were
  not changed here.
