Megapode-RMP verification
=========================

The block is verified at the top level by one self-checking testbench, ``rmp_tb``, which drives ``rmp_top`` through
its ports only. The partitions are tested where they stand (``dut.u_chan0`` to ``dut.u_chan3``), and every one of
them receives traffic, copies and table writes in some run. The bench is written from Megapode-RMP interface alone,
and ``tb/README.rst`` tells you how to build and run it.

Testbench
---------

Two ingress senders keep the credit rule of Megapode-RMP interface, section Ingress flow control. A third source
can queue single requests on either port at a fixed spacing, with or without one cycle of random jitter. Four
scheduler models grant command credits, return them after a programmable delay, report copy commands (with or
without ``crd_fail``) and can withhold or pause their pulses. They can also hold back every copy report, only the
reports of copy-writes, or the report of one address until the bench releases it, and can space copy reports a
fixed number of cycles apart. An APB master runs the register accesses one at a time, and a mirror of the
registers and tables follows every write.

The reference model (``model/rmp_model.sv``) computes, for each request, the range hit, channel and channel-local
line, and then the whole 64-bit command: sub-channel, rank after the spare substitution, hashed bank group and bank,
row after the row remap, column, tag, priority and the device remap fields. It keeps every configuration data beat
with the cycles at which its APB transfer started and completed, so that a command can be checked against each
table state it may have seen.

Checks on every command
-----------------------

Each request carries a unique tag, and the scoreboard matches each command to its request by that tag.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Fields
     - All 64 bits equal the model's command. The tables may be those after any prefix of the configuration beats
       to that partition that lies between the last beat completed before the request was taken and the last beat
       started before the command.
   * - Channel
     - The command appears on the decoded channel.
   * - Exactly once
     - Every request that is taken gives one command, unless it is an opcode error, a decode error or an ingress
       overflow, which give none. At the end of each run every request has its command.
   * - Order
     - The commands of one port to one line keep the order in which the port sent the requests.
   * - Command credits
     - The bench keeps the partition's count cycle by cycle from ``sch{k}_ready``, the grant and the command at
       the ports. A grant in the cycle of a command at 64 is counted, so the count stays at 64. A
       command may use a grant given in the cycle before it, and no command may leave with the count at zero.
   * - Ready levels
     - ``ing{p}_ready`` and ``sch{k}_ready`` stay low in reset and until software sets the enable.
       ``sch{k}_ready`` is high from the completion of the write that sets ``CHAN_CTRL.enable`` until a write
       clears it or ``rst_n`` asserts, whatever other register of the partition is written.
   * - Ingress credits
     - No credit pulse while ready is low, a pulse in each of the 8 cycles after ready rises, and never more
       credits than 8 plus the requests taken since ready rose. Each sender holds 8 credits again when its traffic
       has drained.
   * - Copies
     - Copy-reads appear in walk order from line 0 of region 0, on the source rank, each with a tracker entry that
       is not in use and with at most ``COPY_ENTRIES`` (48) copies outstanding. A copy-write follows the report of
       its copy-read, on the spare rank of the same line, with the same entry and with the poison flag when the
       copy-read failed. In ``+test=migration``, ``+test=starved`` and ``+test=reset_clk``, while a copy-write is
       owed, the next one appears within 40 cycles of its copy-read's report or of the previous copy-write, except
       across a pause of the scheduler's credits. A copy-write that is still missing after that time is flagged
       too, whether or not it comes later. This follows from the slot that a waiting copy-write takes after 4
       cycles (Megapode-RMP plan, section Pipeline and latency). While a walk is paused, no copy-read reaches the
       pointer that ``MIG_STATUS`` showed after the write that set ``MIG_CTRL.pause`` (line 0 of the region when the
       walk was paused before it entered WALK).
   * - Migration route
     - A request to the migrating channel and rank goes to the source rank only if its command comes before the
       copy-read of its line. It goes to the spare rank only after the scheduler reported the copy-write of its line,
       so a line of a region above ``MIG_LAST`` always goes to the source rank. Once software has seen ``FINISHED``
       every line of regions 0 to ``MIG_LAST`` goes to the spare rank, and after the write that clears
       ``MIG_CTRL.enable`` every new request goes to the source rank. From the start of that write any request may
       go to the source rank, and none goes to the spare rank on a copy-write reported after the write completed.
   * - Range writes
     - In ``+test=open_writes`` (and ``+test=range_write``) the model keeps every range register write with the
       cycles at which its APB transfer started and completed. A command must equal the model's command under one
       range state between the last write completed before its request was taken and the last started before the
       command. One port's requests to one line keep their order, and the range states that explain one port's
       commands, in the order the port sent the requests, never go back.
   * - STATUS
     - After each drain, ``STATUS[6:1]`` equals the events the bench caused since it last cleared them.

Runs
----

Each run is named by its plusargs. All runs take ``+period_ns``, and the clk period is 0.83333 ns unless it is
given.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - What it checks beyond the checks on every command
   * - ``+test=workload``
     - Random traffic on both ports at full rate over a 4-way range, balanced over the four channels, with
       schedulers that return each credit one or two cycles after its command. No migration. It measures taken
       requests per cycle over 8,000 cycles after 500 cycles of warm-up.
     - ``FIGURE requests_per_cycle``. The window's start and end times are printed as ``workload_start_ns`` and
       ``workload_end_ns`` for the power activity.
   * - ``+test=latency``
     - Single requests 24 cycles apart, six rounds of each port to each channel. Then pairs from both ports in one
       cycle to one channel, to different lines and to one line. Last, 12 table writes to all four partitions at
       once while each port sends a request every cycle, port 0 to channels 0 and 1 in turn and port 1 to
       channels 2 and 3.
     - Every contention-free request takes exactly 12 cycles from the edge that takes it to the edge at which the
       scheduler samples its command (``FIGURE latency_cycles`` is the largest, ``FIGURE latency_spread_cycles``
       the largest less the smallest). In each pair port 0's command comes first and port 1's one cycle later.
       Every request sent beside the table writes also takes exactly 12 cycles.
   * - ``+test=migration``
     - A walk of rank 2 of channel 1 with ``MIG_LAST`` = 1 (two regions of 32,768 lines). Ahead of it a short walk
       with every copy report held finishes the copy of line 1 while line 0 waits for its copy-read report, and port
       0 sends a write to line 0. Then line 0's copy-read is reported, line 2 finishes and port 0 sends a read of
       line 0 while line 0's copy-write report is held, and the short walk is aborted. The walk itself starts by
       holding the copy-write reports of lines in the two bitmap words of the walker's window, one in each bank,
       releases them in pairs in consecutive cycles, one for each word, and sends four lines still in flight in the
       second word of each pair, from port 0 and port 1 in turn. Then it runs under traffic from both ports near the pointer,
       elsewhere in the rank and on the other channels. It places copy-write reports from 10 cycles before to 10
       cycles after the edge that takes a request to the same line (with both ports' traffic stopped while the
       copy is held, because the walker waits for it at the next group boundary), sends 300 pairs from both ports
       into one bitmap bank (different words, then one word), holds every copy report until the walker stops,
       streams into the active region while each region ends, and fails a copy-read and a copy-write in each
       region. It reads ``MIG_STATUS`` during the walk. Before region 0 ends, each port parks a request on each of
       two lines whose copy-write reports are held, and ``RANGE_CTRL[1].valid`` is cleared, range 1 is moved to
       channel 3 and rank 4, the copies are released and the range is restored. The copy-write reports of the last
       4 lines of region 0 are held and ``MIG_CTRL.pause`` is set in DRAIN, and cleared at line 0 of region 1. At
       the end of region 1 the report of line 32,767 is held, and ``pause`` is set by a write timed into the DONE
       cycle (``+done_offset``). After ``FINISHED`` it clears the enable.
     - The write and the read of line 0 are held until line 0's copy-write report and then reach the spare rank in
       order, and the read returns the write's data (the scheduler model follows the data of line 0 on both ranks).
       The lines in flight are held until their own copy-write report. The walker stops at exactly 48 outstanding
       copies, so every tracker entry is used. ``MIG_STATUS`` shows a pointer at or ahead of the copy-reads seen.
       65,536 copies complete, ``MIG_FAILS`` = 4, ``STATUS.COPY_FAIL`` and ``STATUS.MIG_DONE`` are set, the walker
       returns to IDLE. The parked requests stay parked across the range writes and reach channel 1 on the spare
       rank with their first decode. ``STATUS.DECODE_ERR`` comes only from new requests sent while range 1 is
       cleared, and new requests after the move reach channel 3. With ``pause`` set in DRAIN, ``MIG_STATE`` reads
       DRAIN with the 4 held copies and ``QUIET`` 0. Once they complete, the walker reads WALK at line 0 of region 1
       with ``QUIET`` 1, no copy outstanding and ``STATUS.MIG_DONE`` clear, and no copy command appears for 1,500
       cycles of traffic. Clearing the pause gives 300 copy-reads of region 1 within 5,000 cycles. The pause
       written in DONE of region 1 leaves FINISHED with ``MIG_DONE`` set. In FINISHED, requests to regions above 1
       go to the source rank.
   * - ``+test=reset_clk``
     - ``rst_n`` alone during traffic, with an APB write to ``IRQ_EN`` in flight. Then, on each channel in turn, a
       walk of rank 1 in these steps: every copy report held until the walker stops (every copy-read of this
       first fill fails), copy-read reports released 9 cycles apart while port 1 sends single requests to that
       channel 2 or 3 cycles apart, a line in flight parked in each of the 8 hold queue slots of one port in turn
       (port 0 on channel 0, port 1 on channel 1) while that port sends single requests to the other channels,
       completions released one every 12 cycles while both ports look up lines of the word in flight, about 900
       cycles in which the channel's scheduler grants every second cycle and both ports flood the channel, with
       two table writes, and every report held again. Then ``rst_n`` with
       48 copies in flight, an ingress request in the first cycle after release, a row remap write on all four
       partitions in the first ``pclk`` cycle, and a walk of the same channel with every report held.
     - The APB write completes, and ``IRQ_EN`` holds the value that the timing of its ``apb_pready`` gives
       (Megapode-RMP interface, section Resets). The walker stops at
       exactly 48 outstanding copies in each of the three fills, with no tracker entry used twice. Every single
       request beside the copy-writes takes exactly 12 cycles. Behind a parked head, at most 3 of the port's single
       requests in each window of 160 cycles take longer, because the head replays only on its 64-cycle time-out.
       With the channel flooded, the copy-write bound holds and each table write completes within 400 cycles.
       After ``rst_n`` the request is not taken, the table write completes only after the table clear (256 cycles)
       and then takes effect, ``STATUS.RESET`` and ``apb_irq`` are set, the walker is IDLE, ``MIG_FAILS`` is 0, no
       command leaves while the block is closed, and every channel takes commands again after software opens it.
   * - ``+test=reset_apb``
     - ``presetn`` alone during a configuration data beat and during traffic, then during idle, then from 1 to 6
       ``pclk`` cycles into beats to a partition whose scheduler withholds credits, and during a beat that follows a
       ``rst_n``. Under traffic and a walk, ``MIG_CTRL`` writes and ``MIG_LAST`` reads cut by ``presetn`` entering
       the slave from one ``pclk`` edge before the ``psel`` sample to one after ``apb_pready``, and ``enable``
       written in ABORT with channel 3 and rank 2 while 4 copies of channel 1 are held. Then ``MIG_LAST`` reads and
       ``MIG_CTRL`` writes (while walking and while paused) cut by ``rst_n`` of 8 and 30 cycles, the entry stepped
       one ``clk`` cycle at a time across the access, and four accesses whose ``psel`` rises during a 24-cycle
       ``rst_n`` or just after an 8-cycle one, each placed so that the acknowledge falls just before or just after
       a ``pclk`` edge.
     - Both resets act at the third rising edge of their clock after the pin. An access cut by ``presetn`` takes
       effect once if the slave sampled its ``psel`` before it entered reset and not at all otherwise, and gives
       ``apb_pready`` only before that entry, while commands keep flowing. In ABORT the walker keeps the held copies
       outstanding, sends no copy-read on channel 3, and starts the new walk from line 0 once they complete. An
       access cut by ``rst_n`` took effect before the reset exactly when ``pclk`` sampled its acknowledge before the
       entry, and is then not run again. Any other access takes effect once after the reset (one walk starts,
       paused if ``pause`` was written), and its ``apb_pready`` comes at the third ``pclk`` edge after an
       acknowledge 32 cycles plus the access's own cycles after the exit edge. Every step prints its outcome.
   * - ``+test=starved``
     - Channel 2 takes 65% of the traffic from both ports at full rate while its scheduler grants at most one credit
       every two cycles and pauses for 450 cycles (400 ns) in every 3,000. A walk of rank 3 of channel 2 runs, and
       row and device remap writes arrive every 200 cycles, during the pauses too. After 24,000 cycles each port
       writes 3 of 12 lines of region 1, which lies above ``MIG_LAST`` = 0, the scheduler returns to full rate and
       the walk finishes. In FINISHED all 12 lines are read.
     - In every 3,000-cycle window channel 2 takes a command, a copy completes and each port takes a request. Each
       table write completes within 3,000 cycles and takes effect. All 32,768 copies complete. The writes to region
       1 reach the source rank, and so do the reads in FINISHED: each returns its write's data or the source's old
       data (the scheduler model follows the data of those lines).
   * - ``+test=decode``
     - The ranges of the plan's aliasing example (two 4-way ranges at 0 and at 4 TB on one channel set) with 2-way,
       1-way and ``ways`` = 3 ranges, an overlapping pair, a disabled range and holes. Then eight configurations
       with every way code and granularity, overlaps and random channel maps.
     - The model against hand-worked answers, including line 0x800010 for 4 TB + 0x1000. The first and last line of
       each range and the lines just outside. Opcode and decode errors give no command, set their ``STATUS`` bits
       and return their credits.
   * - ``+test=tables``
     - Traffic over a pool of lines on all four channels while row remap entries are written in each way, in every
       pair of ways at once, with another tag and with the valid bit clear, and device remap entries for both
       sub-channels. Then, on all four partitions at once, an entry at set 0 and at each set with one index bit
       set, in every way and each with its own tag, and device remap entries for bank groups 0 to 7 of rank 0,
       each line sent to every channel three times. It writes
       ``SPARE_ROW_BASE``, unused register indexes and a beat to all four partitions at once, disables channel 1 for
       800 cycles, and runs a short walk of channel 3 to show ``SPARE_RANK``. During the walk it disables channel 3
       while copy reports are pending and writes ``MIG_CTRL`` again with another channel and rank. It aborts the
       walk with the ports closed, and aborts a second walk during its bitmap clear. Last, ``rst_n`` and the lines
       of set 0 and the one-bit sets again.
     - The lowest matching way wins, the row is ``{SPARE_ROW_BASE, replacement}``, no command leaves a disabled
       channel, and the requests held behind it all complete. Copy reports are taken while ``sch3_ready`` is low.
       The second ``MIG_CTRL`` write does not move the walk. The walker returns to IDLE after each abort. After
       ``rst_n`` every line misses both tables, because the clear empties every set, set 0 included.
   * - ``+test=errors``
     - Fills each port's ingress queue behind a disabled channel and sends one request with no credit. Grants while
       ``sch2_ready`` is low, and 90 grants to channel 3 before any command. Unmapped addresses, among them each
       address bit from 7 up alone and on top of a register's address, and read-only addresses.
       Interrupt enables and clears.
     - ``STATUS.ING_OVERFLOW`` of each port, no command for the dropped request. No command on the grants given
       while ``sch_ready`` was low, and exactly 64 commands on the 90 grants. ``pslverr`` on the unmapped addresses,
       read-only registers unchanged, ``apb_irq`` following ``STATUS & IRQ_EN``. Then channel 0's pool is filled
       to 64, one grant lands in the cycle of a lone request's command and every further grant is withheld: exactly
       64 commands follow. Last, on each channel in turn, a walk whose 48 tracker entries wait for their copy-read
       reports, with the channel closed and its command buffer full, gets reports with identifiers 48 to 63, each
       copy-read report repeated while its copy-write waits for a slot, a copy-read report repeated after its
       copy-write was sent, and a repeated copy-write report. The repeats and the identifiers of 48 and more are
       ignored: 48 copy-writes in report order with the right poison flags, ``MIG_STATE`` keeps 48 copies
       outstanding and ``MIG_FAILS`` reads 0. A copy-read report repeated after its copy-write was sent is taken as
       that entry's write report, as the interface's rule makes it, and the write report after it is ignored. Last,
       a walk of rank 1 of channel 1 starts with the channel closed and every report held. Entries 0 to 3, whose
       copy-reads wait in the command buffer, each get a copy-read report, and the channel is opened until the
       tracker is full. Then, with the channel closed again, the copy-reads of entries 4 to 7 are reported, each
       gets a copy-write report while its copy-write waits in the buffer, and port 0 sends a read of line 4. These 8
       reports are ignored: no copy-write is sent before its copy-read report, ``MIG_STATUS`` keeps the pointer at
       48, and the read of line 4 is held until the real copy-write reports after the channel opens, and then goes
       to the spare rank. Then entry 40 finishes its copy while the other 47 entries wait for held reports. Port 0
       sends a read whose tag bits 5:0 are 40 after entry 40's copy-write, the channel is closed behind it, and the
       write report lets the walker give entry 40 the next line, whose copy-read waits in the closed buffer
       (``MIG_STATE`` shows 48 outstanding). A copy-read report for entry 40 then is ignored: after the channel
       opens, the copy-read leaves and no copy-write follows while its real report is held.
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random ranges, scheduler rates and copy delays, and 40 random actions: row and device remap writes to random
       partition masks, port disables, channel disables, walks of random length and aborts.
     - The checks on every command.
   * - ``+test=open_writes``
     - Two halves with ``rst_n`` between, which also run alone as ``+test=range_write`` and ``+test=abort_open``.
       Range writes: both ports send at full rate, three quarters into the 128 MB span of range 0 (4-way) and the
       rest into range 1 (2-way, higher index), which lies behind range 0 over the same addresses and more. Six
       rounds, each rewrites ``RANGE_CTRL[0]`` alone with other ways, granularity and channel map and back, then
       moves range 0 by the software rule (valid cleared, base, limit and local base changed, valid set with
       another control) and back, 20 to 220 cycles between writes. Channels 1 and 3 grant every second cycle with
       delays up to 8 cycles. Aborts: a walk of rank 1 of channel 2 under traffic, with the copy-write reports of
       4 lines ahead of the pointer held and a request from each port parked on each line, is aborted with the
       ports open and both ports streaming into the region; the held reports are released after the abort (one
       copy-write failed). Then a new walk of the same rank with 200 requests to lines that the aborted walk copied,
       held at the end of the region by the copy-write reports of its last 4 lines and aborted in DRAIN with both
       ports streaming into the end of the region. Last, a walk aborted in CLEAR with both ports at full rate.
     - Every request is checked under the range rule (see Range writes); at least one request in flight across a
       write is decoded with the older state and one with the newer, and none is a decode error. No request to a
       line whose copy-write report is held is sent before the abort, and at least one of them is held (a port
       whose hold queue is full of other traffic may not have taken the rest yet). Every request held at the abort
       has its command within 612 cycles of the write's completion, on the source rank.
       ``MIG_STATE`` shows ABORT with exactly the 4 held copies outstanding, and DRAIN with 4 before the second
       abort; the walker returns to IDLE once they complete. ``MIG_FAILS`` = 1 and ``STATUS.COPY_FAIL`` is set. The
       walk aborted in CLEAR returns to IDLE and sends no copy-read. The range part ends with both ports sending one
       request a cycle for 800 cycles while ``RANGE_CTRL[0]`` is cleared and set twice, with range 1 behind it at
       another local base: every request fits one range state, among the requests that took 12 cycles the states
       never go back in the order of the edges that took them, and both ports' requests taken at one edge saw the
       same state. Requests with an opcode error and a decode error together set ``STATUS`` bits 1 and 2, each fault
       alone sets only its own bit, none gives a command and every credit returns. The abort part ends with a walk
       of one region aborted by a write clearing ``enable`` and setting ``pause``, timed into DONE
       (``+done_offset``): the walker returns to IDLE, ``MIG_CTRL`` reads ``pause`` 1 and ``enable`` 0, and 32,768
       copies completed. The ports cannot tell this from an abort in the last DRAIN cycle, so the run prints whether
       ``MIG_DONE`` was set and the RTL's assertions judge it.
   * - ``+test=pause``
     - The migration pause of release 1.2, in three parts with ``rst_n`` between, which also run alone as
       ``+test=pause_states``, ``+test=pause_resets`` and ``+test=pause_walk``. In the sign-off bench the three
       parts run at the end of ``+test=open_writes``, after its range and abort parts, so that the list keeps the 12
       runs that sign-off allows. States, on rank 1 of channel 2:
       ``pause`` written with ``enable`` clear and then ``enable`` set with it kept, ``enable`` and ``pause`` set by
       one write in IDLE, ``pause`` written in CLEAR, each with traffic into the region, then cleared with
       ``enable`` kept; ``enable`` cleared while paused with 4 copy-writes held and requests parked on their lines
       (``pause`` kept), while paused with none outstanding (``pause`` cleared by the same write), and in a walk
       that is not paused by a write that sets ``pause``; last, a walk started with ``pause`` clear while channel 2
       is disabled and both ports are stalled behind requests to it, so that it cannot inject. Resets, on rank 2 of channel 3: ``presetn`` alone twice
       during a paused walk under full traffic, the first access after it a read of ``MIG_CTRL`` and then a write
       that clears ``pause``; then ``rst_n`` alone while paused, the first access after it a read of ``MIG_CTRL``,
       and a new walk. Walk, rank 2 of channel 1 with ``MIG_LAST`` = 0, both ports at full rate: the copy-writes of
       4 lines of one 64-line group held so that the pointer waits at the last line of the group above, the pause
       set there, the held copies released while paused (one copy-write fails), the pause cleared with other
       channel and rank bits; a pause in a free walk; then the rest of the region with every report of the last 48
       lines but one held, the pause written ``+pause_offset`` cycles (default 9) after its ``psel`` rises and one
       report released at that moment, ``pause`` set in DRAIN and in FINISHED, and ``enable`` cleared in FINISHED
       with ``pause`` kept.
     - ``ID`` reads 0x524D5002. Every ``MIG_STATE`` read (here and in ``wait_mig_state`` of every run) has
       ``QUIET`` equal to ``pause`` written, state WALK and bits 13:8 zero, and no reserved bit set. While paused in
       WALK, ``MIG_STATUS`` keeps the pointer read after the write, no copy-read reaches it, and once ``QUIET``
       reads 1 no copy command at all appears on the channel for 1,000 to 3,000 cycles of full traffic; reads with
       held copies outstanding show ``QUIET`` 0, and the held copies complete, wake their requests and count in
       ``MIG_FAILS`` while paused. Every request drains while the walk stays paused. A walk paused before WALK
       passes CLEAR and shows WALK with ``QUIET`` 1, pointer 0 and no copy-read from its first read in WALK, and
       every request goes to the source rank. The walk that cannot inject reads WALK with no copy outstanding and
       ``QUIET`` 0. Clearing ``pause`` makes the walk go on from the pointer on the
       original channel. ``enable`` cleared while paused gives ABORT with the held copies outstanding and ``QUIET``
       0, every parked request has its command within 612 cycles, and IDLE follows; ``MIG_CTRL`` keeps the written
       ``pause``. After ``presetn`` ``pause`` still reads 1 and the walk stays paused; after ``rst_n``
       ``MIG_CTRL``, ``MIG_STATE``, ``MIG_STATUS`` and ``MIG_FAILS`` read 0 and the next walk is not paused. The
       pointer waits at line 32,767 with 48 copies outstanding; whichever of the two outcomes the write near the
       last injection gives, the walker ends DRAIN with ``pause`` set, stays in FINISHED with ``pause`` set while
       the lines of region 0 go to the spare rank and those above it to the source rank, 32,768 copies complete with
       ``MIG_FAILS`` = 1, and clearing ``enable`` in FINISHED gives IDLE at the next read.

Review cases
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - R1, both ports into one bitmap bank during a walk
     - ``+test=migration`` (pairs into one bank, different words and one word)
   * - R2, completion one cycle before each of T2 to T6 of a request to its line
     - ``+test=migration``. The bench cannot see the completion bus, so it sweeps the copy-write report from 10
       cycles before to 10 cycles after the edge that takes the request, in region 0 and again in region 1.
   * - R3, resets alone and accesses in the first cycle after release
     - ``+test=reset_clk``, ``+test=reset_apb``
   * - R4, saturated, credit-starved channel during a walk and table writes
     - ``+test=starved``
   * - R5, granted against used credits on all four channels after reset
     - ``+test=reset_clk``
   * - R6, walk across a region boundary with traffic to both regions
     - ``+test=migration``
   * - R7, two ranges on one channel at aliasing addresses
     - ``+test=decode``
   * - R8 and R9
     - Not bench cases.
   * - V1, a range write during traffic to the range
     - ``+test=open_writes`` (``+test=range_write``)
   * - V2, an abort with the ports open and requests to the region being migrated, in WALK and in DRAIN
     - ``+test=open_writes`` (``+test=abort_open``)
   * - End of a region: no request to a migrated line misrouted or hung
     - ``+test=migration`` (streaming into the active region while each region ends)
   * - A failed copy has a defined outcome
     - ``+test=migration``
   * - The walk starts at line 0
     - Every run with a walk (the first copy-read must be line 0 of region 0)
   * - Ingress credits not granted twice after a reset or re-enable
     - ``+test=reset_clk``, ``+test=tables``, ``+test=random``
   * - Table writes not lost while the scheduler withholds credits
     - ``+test=starved``
   * - Reset assertion is synchronous
     - ``+test=reset_apb`` (a beat is never done twice), ``+test=reset_clk`` (ports stay closed)

Where the specification leaves a choice
---------------------------------------

The bench accepts either outcome in these cases.

- A table write and the requests in flight when it is written (see Checks on every command).
- A request in flight during a range write may be decoded with the range registers before or after it, within the
  rule of Range writes.
- A request in flight during an abort may go to the source rank from the start of the write, and to the spare rank
  until the write completes if its copy completed before that.
- A ``MIG_CTRL`` write that sets ``pause`` near the last injection of a region (``+test=pause_walk``) may land before
  it, and the walk then pauses at line 32,767, or in its cycle or after it, and the line is injected and the walker
  enters DRAIN. The bench cannot see in which ``clk`` cycle the write takes effect, nor the injection. The RTL's
  assertions check the cycle in which every ``MIG_CTRL`` write is loaded (see Results).
- An abort timed into DONE (``+test=open_writes``) shows at the ports only as ``MIG_DONE`` clear or set, which an
  abort in the last DRAIN cycle or after DONE also gives. The assertions judge DONE itself.

The bench also takes these readings, which a different design could dispute.

- A copy completion that reaches the top in the first cycle with ``MIG_CTRL.enable`` clear is still merged into the
  bitmap, because the walker is still in WALK or DRAIN in that cycle. Its only effect at the ports is that a request
  to that line whose T4 cycle came before the write, and whose copy-write was reported, goes to the spare rank, which
  Migration allows. The sentence "No completion is merged into the bitmap once the abort has taken effect" is read
  as starting at ABORT.
- The random channel maps of ``+test=decode`` and ``+test=random`` may give two ways of a range one channel, which
  the software rules of Address decode forbid. The model squeezes such lines to one local line as the design does,
  so the runs still judge every command.
- A copy-write carries the tracker entry of its copy-read.
- Both remaps apply to copy commands, with the source rank for the copy-read and the spare rank for the copy-write.
- The first access after ``presetn`` starts its setup phase in the second ``pclk`` cycle after the pin rises, so the
  slave samples it in its first cycle out of reset.
- A copy-write or a table write takes the address-map slot ahead of a waiting request only once it has waited 4
  cycles (Megapode-RMP plan, section Pipeline and latency). Single requests 2 or 3 cycles apart therefore leave it a
  free slot in time, and are never delayed by it.
- The head of a hold queue replays only on the three events listed in Megapode-RMP interface, section Migration.
  With no completion and no bank conflict it replays once in each 64-cycle time-out, and each replay takes its
  port's slot at T1 for one cycle.
- The read data of an access to an unmapped address is not checked, because the specification gives none.

Results
-------

Release 2.1 as released (run rel10, record Release 2.1): all twelve runs pass in sign-off's bench check of every
configuration, on the RTL and on both netlists, from random and all-ones starts. The simulator's own time for the
twelve runs was 35.1 s at the top and 29.3 s at the partition. Coverage is 997 of 997 lines and 450 of 451 branches
at the top, 356 of 356 and 154 of 155 at the partition. The mutant draws caught 28 of 30 and 18 of 20 at the top, 28
of 30 and 19 of 20 at the partition (see Mutants that survive). The steps for the three repairs of release 2.1
(Megapode-RMP design review, X1 to X3) each fail on the RTL before the repairs and pass after them (run record Bench
steps for the release 2.1 repairs): line 0 held while another line of its group completes (``+test=migration``),
reports for tracker entries whose commands wait in a closed channel's buffer (``+test=errors``), and region 1 read
back in FINISHED after a walk of region 0 (``+test=starved``).

Release 2.1: all twelve runs pass on the RTL with the APB crossing's hold-off in Verilator (``tb/run.sh``, 54 s at a
load average near 10, run bench-21a) and in the project's four-state simulator (``make sim-four-state``, 70 s). Sign-off's
bench check timed them at 58 s at the top and 56 s at the partition (run ci-21a, both levels side by side on 14
cores), over its 40 s guide. The twelve runs spend most of their time in the design itself: every clock edge
re-evaluates about 560 gated-clock triggers, and an idle bench costs 34 us per cycle, about 26 s over the runs. The
scoreboard's clocked process used to build 15 queues at every edge, because the simulator constructs the locals of
all inlined functions there. It now uses shared lists and keeps copies in flight by tracker entry, and the test
ports are tied to constants, which cut the instructions of release 2.0's runs from 93.1e9 to 83.0e9 with unchanged
logs and figures. The new steps then added about 120,000 cycles.

``+test=reset_apb`` and ``+test=reset_clk`` failed on the RTL of release 2.0: after an ``rst_n`` of 8 or 12 cycles
an access whose acknowledge ``pclk`` had sampled ran a second time in the fresh block (first error
``reset_clk: 00c reads 0000007e after a write across rst_n, expected 00000000``). The crossing now holds off requests
for 32 cycles after the reset (Megapode-RMP design review, W1). ``+test=reset_apb`` times 40 accesses that wait out
``rst_n``, each at the ``pclk`` edge that the hold-off gives. The access time (2 ``clk`` cycles) cannot be seen at the
ports at the specified periods, so the run measures it with ``clk`` slowed to 10.746 ns for three accesses. Copies
of the crossing with a hold-off of 16, 31, 33 and 48 cycles fail the run, and a copy without it fails its 8-cycle
steps.

Eleven modules check their own state with the assertions below. A check runs only after an edge with ``rst_n``
low, because the registers hold no known value before it and ``rst_n`` falls two ``clk`` edges after the reset pin of
its level, so the checks also hold from a random start. Synthesis leaves them out, and the netlists of both levels
are the same with and without them (run assert-21g). Each fired on an altered copy of the RTL (run record Release 2.1
state-bound assertions).

.. list-table::
   :header-rows: 1

   * - Module
     - Checks
   * - ``chan_addr_map``
     - A granted request has an opcode of at most ``OP_COPY``, and the tag of a copy is the low 15 bits of its line.
   * - ``chan_cmd_out``
     - The command buffer holds at most 4 and takes no command while full unless one leaves, and at most 64 credits
       are counted.
   * - ``chan_completion``
     - No clear or configuration completion arrives while one of its kind waits.
   * - ``chan_config``
     - No data beat arrives while one waits to be written.
   * - ``chan_copy_engine``
     - A copy-read takes an idle tracker entry, the copy-write queue holds at most 48, and a copy-write is granted
       only while offered.
   * - ``chan_ingress``
     - The input queue holds at most 8, at most 8 credits are owed, and the head is granted only while valid.
   * - ``top_bitmap``
     - No completion finds the word buffer full outside a clear.
   * - ``top_chanq``
     - A channel queue holds at most 16, and a second write comes only with a first.
   * - ``top_dispatch``
     - At most two writes go to one channel queue in a cycle.
   * - ``top_hold``
     - A hold queue holds at most 8, and takes no request while full unless its head leaves.
   * - ``top_walker``
     - At most 48 copies are outstanding.

The walker and the register block carry assertions that the ports cannot replace. DONE with ``enable`` clear goes
to ABORT without ``MIG_DONE``. ``pause`` has no effect in DONE and stops the pointer in WALK. A ``MIG_CTRL`` write is
loaded at the edge that ends its access cycle and at no other. A write that takes effect in DONE raises ``MIG_DONE``
only with ``enable`` set on region ``MIG_LAST``. Each assertion failed on an altered copy of the RTL. A sweep of
``+done_offset`` from 0 to 32 at 833.33 ps put the write after DONE up to 21, in DONE at 22 and in DRAIN from 23 on,
and 22 is the default. With these steps the sign-off coverage of ``rmp_top`` reaches 904 of 904 lines and 400 of
401 branches (run ci-21a), and the abort from DONE is reached. The branch missed at both levels is the hold of an
aged table write that is not granted (``rtl/chan_addr_map.sv`` line 128), which needs an aged copy-write to take the
address-map slot in the same cycle. No run makes that coincidence.

The new steps were seen to fail on these altered copies of the RTL, one change at a time:

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - First complaint
   * - APB crossing without the hold-off, or with 16, 31, 33 or 48 cycles
     - ``+test=reset_apb``
     - ``apb_pready`` time after the reset, or a write whose acknowledge was sampled standing after an 8-cycle
       ``rst_n``
   * - Grant in the cycle of a command at 64 dropped
     - ``+test=errors``
     - 63 commands sent, expected 64
   * - A new copy takes the highest idle tracker entry
     - ``+test=errors``
     - line 0 has no copy-read waiting in tracker entry 0
   * - READ to WRITE_WAIT move lost, one entry or all
     - ``+test=errors``
     - 49 copy-writes for 48 copies
   * - Channel and rank of ``MIG_CTRL`` taken in ABORT
     - ``+test=reset_apb``
     - the new walk never starts
   * - ABORT left as soon as ``enable`` is written
     - ``+test=reset_apb``
     - ``MIG_STATE`` not ABORT with 4 outstanding, copy-reads on channel 3
   * - DONE with ``enable`` clear goes to IDLE, or raises ``MIG_DONE``
     - ``+test=open_writes``
     - walker assertion
   * - ``MIG_CTRL`` loaded one cycle late
     - ``+test=migration``
     - both load assertions
   * - Injection ignores ``pause`` outside region 0
     - ``+test=migration``
     - walker assertion, then a copy-read of region 1 while paused
   * - Replays dropped while their range is invalid
     - ``+test=migration``
     - parked requests without a command
   * - Decode error masked by an opcode error
     - ``+test=open_writes``
     - ``STATUS`` after a request with both faults
   * - Port 1's decode sees ``RANGE_CTRL`` one cycle late
     - ``+test=open_writes``
     - requests of both ports taken at one edge saw different range states

Release 2.0 and before:

All twelve runs pass against the RTL with the walker's two-group window and the 2-entry word buffer in Verilator
(``tb/run.sh``). Together they took 29 to 34 s on a machine with 15 cores at load averages from 3 to 20, after
a build of about 50 s on four cores. The first eleven also passed in the project's simulator from ``build/tb/files.f``
on the RTL with the 4-entry buffer; ``+test=open_writes`` and the 2-entry buffer have not been run there. The
figures below come from the runs named, in Verilator.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``requests_per_cycle``
     - 2.000
     - ``+test=workload``
   * - ``latency_cycles``
     - 12
     - ``+test=latency``
   * - ``latency_spread_cycles``
     - 0
     - ``+test=latency``

Release 1.2 (the migration pause): the bench of release 1.2 is release 1.1's with the test patch of the pause ECO
applied to a copy (``make eco-source``). Its 12 sign-off runs, ``+test=open_writes`` ending with the three pause
parts (243,000 cycles), pass against the RTL of release 1.2 in the sign-off configuration of the ECO'd top (``signoff
run signoff/rmp_top_eco.toml --only lock,design,bench``: 16 of 16 items, the runs 42 s in all, which sign-off notes
as over its 40 s guide). ``+test=pause`` and its three parts alone fail on the RTL of release 1.1, which reads
``ID`` as 0x524D5001, ignores bit 6 of ``MIG_CTRL`` and goes on walking while paused. A sign-off draw at the top
(``--only bench,mutants``, with the pause as a thirteenth run in a trial list) caught 28 of 30 and 19 of 20 with the
same three survivors as before; none of its mutants lay in the new logic. Eleven mutants of the new logic made by
hand (``QUIET`` without each of its three terms or with DRAIN for WALK or at bit 6, bit 6 of ``MIG_CTRL`` never
written, not reset or read as 0, ``ID`` 0x524D5003, the injection without the pause or paused only while copies are
outstanding) all fail ``+test=pause``; the first version of the run let the one without the pause term in ``QUIET``
survive, and its last step, a walk that cannot inject with ``pause`` clear, was added for it.

The sign-off mutant check was run on both levels (``--only mutants``), the partition where it stands as
``dut.u_chan0``. The figures of the previous bench come from the RTL before the walker's two-group window, as does
the partition's figure for this bench (the window changed only the top's files), which was taken before the last
change to ``+test=migration`` (bursts to the two words of the window, both ports stopped during the completion
races). The ``rmp_top`` figures of this bench come from the final bench on the RTL with the window. On the RTL
before the window, the bench before that last change caught 28 of 30 and 19 of 20 at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Bar
     - Previous bench
     - This bench
     - With ``+test=open_writes``, 2-entry buffer
   * - ``rmp_top``
     - all modules
     - 26 of 30
     - 25 of 30
     - 27 of 30
     - 28 of 30
   * - ``rmp_top``
     - control logic
     - 14 of 20
     - 16 of 20
     - 19 of 20
     - 19 of 20
   * - ``rmp_chan``
     - all modules
     - 26 of 30
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - ``rmp_chan``
     - control logic
     - 14 of 20
     - 17 of 20
     - 19 of 20
     - 19 of 20

The last column comes from ``--only bench,coverage,mutants`` on each level with all twelve runs (run record
Range writes, open aborts and the word buffer). At the top the three survivors are the request-bus credit's reset value and the two copy
tracker transitions listed below; the word buffer survivor is gone with entries 2 and 3. In this draw the decode
error flag counting replays (``!t3_replay_q`` stuck at 1) was caught in ``+test=open_writes``, where the replays of
the requests held at the abort set ``STATUS.DECODE_ERR``. The partition's two survivors are the copy-write wait
compare and the READ to WRITE_WAIT move, both listed below.

The draw moved a little between the runs, so a few mutants of each list differ. These survivors of the previous
bench are now caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Check
   * - Word buffer entry 2 matched without its mask bit, lane 0 (RTL before the two-group window, with bursts
       to three and four words)
     - ``+test=migration``
     - spare rank before the copy completed (word buffer bursts)
   * - APB address bit 9 stuck at 0
     - ``+test=errors``
     - ``pslverr`` on 0x200 and the other new unmapped addresses
   * - Retry hint of hold queue slot 7 of port 0 always valid
     - ``+test=reset_clk``
     - late single requests behind a parked head in slot 7
   * - Row remap way 3 SRAM address bit 6 stuck at 1, channel 0
     - ``+test=tables``
     - command fields (set sweep on every channel)
   * - Table clear starting at set 1, channel 1
     - ``+test=tables``
     - command fields after ``rst_n``
   * - Table write wait counter never cleared, channel 0
     - ``+test=latency``
     - late single requests beside table writes
   * - Copy-write aging inverted, channel 3, and the partition's aging counter and compare
     - ``+test=reset_clk``
     - late single requests beside copy-writes, copy-write bound with the channel flooded
   * - Partition's row remap way 1 SRAM address bit 5 stuck at 1
     - ``+test=tables``
     - command fields
   * - Partition's ``CHAN_CTRL.enable`` toggled by writes to other register indexes
     - every run
     - ``sch0_ready`` low while the channel is enabled
   * - Partition's poison flag of one tracker entry never loaded
     - ``+test=reset_clk``
     - copy-write fields (every copy-read of the first fill fails)

The bench was seen to fail on altered copies of the RTL, one change at a time:

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - First complaint
   * - Bank hash from row bits 3:2
     - ``+test=workload``
     - command fields
   * - Row remap way priority reversed
     - ``+test=tables``
     - command fields
   * - Device remap sub-channel compare inverted
     - ``+test=tables``
     - command fields
   * - Pointer compare at T5 inverted
     - ``+test=migration``
     - source rank after the copy-read
   * - DONE state sends the region's lines to the source
     - ``+test=migration``
     - source rank after the copy-read
   * - 9 initial ingress credits
     - ``+test=workload``
     - credits above the pool
   * - Command credit limit 65
     - ``+test=errors``
     - command with no credit, 65 commands on 90 grants
   * - Ingress overflow never flagged
     - ``+test=errors``
     - STATUS
   * - Row remap SRAM of way 1 with address bit 5 stuck at 1
     - ``+test=tables``
     - command fields
   * - Waiting copy-write never takes the guaranteed slot
     - ``+test=starved``
     - copy-write bound

With the previous bench three changes went unnoticed: a lost bitmap lookup marked as served (``+test=migration``),
``sch_ready`` removed from the partition's send condition (``+test=errors``), and one tracker entry that never
leaves the copy-read state (``+test=migration``). In each the rest of the logic may cover the change, so they may
change nothing at the ports, but this was not proved. These three were not tried again with this bench.

With the previous bench, over all eleven runs, Verilator's line coverage reached 852 of the RTL's 856 lines and 369
of its 371 branches. The lines not reached were the walker's abort from DRAIN and from DONE. The branches not
reached were the reset synchronizer's ``test_mode`` bypass and one branch of the partition's address-map
arbitration. With this bench the sign-off coverage of ``rmp_top`` (``--only coverage``) reaches 842 of 846 lines
and 364 of 367 branches. It misses the same walker aborts from DRAIN and from DONE, and the reset synchronizer's
``test_mode`` bypass. With ``+test=open_writes`` the top reaches 859 of 861 lines and 370 of 372 branches: the abort
from DRAIN is reached, and only the abort from DONE and the ``test_mode`` bypass are not. The partition reaches 296
of 296 lines and 126 of 127 branches, missing only the ``test_mode`` bypass.

Mutants that survive
--------------------

The draws of the release run rel10 (RTL and bench of commit ``23cc21a``, default seed) leave seven survivors, the
same as in run ci-22a. Two were killed by a later bench step, and by the reasoning below four cannot change what the
ports see, which no proof confirms.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Kill or proof
   * - ``rmp_chan``
     - ``sent_valid`` stuck at 1, so the entry named by tag bits 5:0 of whatever ``sch_cmd`` holds counts as sent
       (survivor 11), and one entry's waiting flag never cleared (survivor 31)
     - Killed by the reused-entry step of ``+test=errors`` (run record Copy tracker survivors of run ci-22a):
       the partition's draw then catches 30 of 30. The release run's bench did not have the step.
   * - ``rmp_chan``
     - The read report's step from READ to WRITE_WAIT stuck at 0, so the entry keeps READ until its copy-write grant
       (survivor 107; at the top, survivors 96 and 110 give ``u_chan1``'s entries the same change)
     - Open, not reachable from the ports. A report counts only while the entry waits, the copy-read report ends
       the wait, and only a copy command of that entry on ``sch_cmd_valid`` starts it again. Between the copy-read
       report and the copy-write grant no such command can leave, so the two states take the same reports. No proof
       was made: the proof harness of the copy tracker predates the report flags.
   * - ``rmp_top``
     - ``u_chan3.u_copy_engine``, the write report of one tracker entry stuck at 0 as the condition that returns the
       entry to IDLE (survivor 29)
     - Open. It only takes away the write report's priority over a copy-write grant of the same entry in the same
       cycle, and a grant needs the entry in WRITE_WAIT while a write report needs it in WRITE. Earlier proofs on the
       copy tracker ended undecided after 622 s and 1,085 s (``make mutant-proofs-open``).
   * - ``rmp_top``
     - Reset value of the registered request-bus credit of channel 0 inverted (survivor 17)
     - Open. The extra credit is absorbed when the partition returns its 8, and nothing reaches channel 0 before
       three register writes. Proofs of the whole top ended undecided after up to 1,541 s.

The partition's ``u_addr_map.copy_wait_q[1]`` compare, a survivor of earlier draws, is proved equivalent from reset
(``make mutant-proofs``).

The READ to WRITE_WAIT move of release 2.0's list is killed by the repeated copy reports of ``+test=errors``.
Tracker line bit 21 (region 64 and above) is killed by ``+test=region_walk`` (``make sim-long``, 4.28 million
cycles, 238 s), which is not a sign-off run: entry 38 with the bit stuck at 0 fails it at cycle 4,215,693. The
fourteen altered copies of earlier lists were tried again on this bench (run record Mutant survivors, the long walk and the pause mutants): all are caught,
among them the lost bitmap lookup, ``sch_ready`` out of the send condition and the eleven pause mutants, but for the
tracker entry that keeps READ until its copy-write grant, which only a repeated report catches.

Word buffer overflow
--------------------

A probe, which is not one of the runs, held the copy-write reports of lines 400 + 64w for w = 0 to N - 1 during
``+test=migration``, one line in each of N bitmap words, until all had arrived, and released them in N
consecutive cycles. With N = 5 and 6 every request to those lines was released to the spare rank within 300
cycles. With N = 7, 8, 10 and 16 the RTL's own assertion on the 4-entry word buffer fired, so a completion was
lost. The walker now keeps every outstanding copy within two 64-line groups (Megapode-RMP interface, section
Migration), so completions touch at most two words and the probe's case no longer arises. The word buffer bursts
of ``+test=migration`` cover the two words that remain.

A second probe, also not one of the runs, counted the occupied entries of the 4-entry buffer in every cycle of
``+test=migration``, ``+test=reset_clk``, ``+test=starved``, ``+test=tables`` and ``+test=random`` with seeds 1 to 3.
It never saw more than two entries, never two for one word, and no completion without a free entry. A completion for
a word whose write-back is in flight merges into that word's entry and is written with it, and only the words of the
window's two groups take completions, so no legal case uses entries 2 and 3. The buffer now has 2 entries (design
review V3), and the survivor that sat in entry 2 went with them.

Not covered
-----------

- Mode ``shift`` and the scan chains.
- The cases that the RTL's assertions judge (an abort in DONE, ``pause`` in DONE, the cycle in which a ``MIG_CTRL``
  write is loaded) on the netlist: the assertions run in RTL simulation only, and the ports cannot tell these
  cycles apart. A ``pause`` first set by a write that lands in DONE of a region other than the last is not reached.
  ``+done_offset`` places writes in DONE only at 833.33 ps, and its sweep must be repeated after a change of
  pipeline or crossing latency.
- A repeated report in the three cycles from a copy-write's T9 slot to its arrival in the command buffer, which the
  design ignores (Megapode-RMP interface, section Scheduler flow control). The bench repeats reports while the
  copy-write waits for its slot, while it waits in the command buffer and after it was sent.
- A ``presetn`` while the ``clk`` domain is in reset or in its first 32 cycles out of it, which drops a transfer that
  the ``clk`` side has not yet taken (Megapode-RMP interface, section Resets). No run overlaps the two resets so.
- The cycles in which grants and commands count (Megapode-RMP interface, section Scheduler flow control). The bench
  counts each grant and command in its own port cycle. It lets a command use a grant given in the cycle before it,
  although the design can use a grant at the earliest for a command on ``sch_cmd_valid`` three cycles after the
  grant's cycle. At 64 it keeps only a grant given in the cycle of a command, although the design also keeps one
  given one or two cycles before the command, and no run gives such a grant.
- The 15 rising edges from the edge that samples a copy-write's report to the scheduler's sample of a woken head's
  command (Megapode-RMP interface, section Migration). No run measures them.
- The lowest idle tracker entry of a copy-read (Megapode-RMP interface, section Pipeline and latency) outside the
  steps of ``+test=errors``. Elsewhere the bench checks only that the entry is not in use, because it does not model
  the copy-read's T11 cycle, which the ports do not show once the copy-read has waited in the command buffer.
- The effect of the ``presetn`` beats to a credit-starved partition (``+test=reset_apb``), and a ``MIG_CTRL`` write
  repeated with its own value, which the ports cannot tell from one write.
