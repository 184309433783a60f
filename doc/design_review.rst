Design review
=============

The plan was reviewed before design work by reading only the requirements and the plan, in three directions:
ordinary operation, limits and mode changes, and budgets. A second round worked further cases through the plan, and
the design work added its own findings. Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it. Runs are named by their plusargs in the
top-level testbench (see Verification).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - R1
     - Migration active, both lanes at T4 with lines 5 and 133, both in bitmap bank 0 but in different words. A
       single-port bank reads one word, a completion needs a read-modify-write, and T2 to T7 may not stall, so one lane
       gets no bit and may go to the source after its line was migrated.
     - high
     - One lookup per bank per cycle. The loser parks in its port's hold queue and replays. Completions merge into a
       word buffer that every lookup ORs in, and the buffer writes back in free bank cycles.
     - ``test=migration`` (both ports streaming into one bank), pipeline model of migration ordering
   * - R2
     - A completion for line L registers while a request for L is at T3. The read-modify-write takes the edge the
       lookup needs, the request reads a clear bit below the pointer and is held, and the completion event has passed,
       so it waits forever.
     - high
     - Completions are visible from the cycle they arrive (word buffer). Held requests are released by the outcome of a
       new lookup, never by the completion event, and the hold-queue head retries at least every 64 cycles.
     - ``test=migration`` (completion placed one cycle before each of T2 to T6), pipeline model
   * - R3
     - ``rst_n`` alone mid-migration clears the SRAMs and reopens the ports after about 258 cycles, so requests go to
       the source for migrated lines and to failed rows. An APB table write in the first cycle after release reaches a
       set that the clear then erases.
     - high
     - ``rst_n`` is a cold reset of the ``clk`` domain that aborts a migration. The ports and ``sch_ready`` stay low until
       software enables them, ``STATUS.RESET`` raises ``apb_irq``, and table writes wait for each partition's clear-done
       report.
     - ``test=reset_clk``, ``test=reset_apb``
   * - R4
     - Channel 2 migrating while its scheduler returns one credit in two cycles. T8 is never empty, so copy-writes and
       table writes never find a T9 slot, the tracker fills, the walker stops and held requests block a port.
     - high
     - A copy-write or table write that has waited 4 cycles takes the next T9 slot.
     - ``test=starved``
   * - R5
     - The scheduler leaves reset two cycles before the partition's synchronized reset, and its first credit grants hit
       a counter still in reset and are lost.
     - medium
     - ``sch_ready`` output. The scheduler grants credits only after seeing it, and grants while it is low are ignored.
     - ``test=reset_clk`` (granted against used credits on all four channels)
   * - R6
     - The region base moves with no clear, so a write to line 0 of the next region reads a stale set bit and goes to the
       spare rank. Copies still in flight at the boundary set bits of the new region.
     - high
     - At a region's end the walker waits for zero outstanding copies. Base and pointer then move together, and the
       bitmap is cleared while the pointer is 0, so no lookup reads it during the clear.
     - ``test=migration`` (region boundary with traffic to both regions), message model of migration ordering
   * - R7
     - Ranges [0, 2 GB) and [4 TB, 4 TB + 2 GB), both 4-way. Removing the interleave bits alone gives local addresses
       that alias after truncation to 34 bits.
     - medium
     - Each range has a channel-local base added after the interleave bits are removed.
     - ``test=decode``, reference model
   * - R8
     - The top's west end was sized for 1,650 um2 of cells but holds about 5,600 flip-flops, and the partitions were
       below the area that 52% utilization needs.
     - medium
     - The west end is sized from its flip-flop count, and both outlines are set from the first synthesis.
     - First synthesis cell and area report, placement utilization check (see Floorplan)
   * - R9
     - Two mirrored pairs of 42 um SRAMs stacked over one logic column are 84 um high, but only 57.75 um lie south of
       the band.
     - medium
     - The pairs sit side by side, each with its own logic column, all south of the band.
     - Partition floorplan picture and the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - S1
     - Every line of a region is copied and the clear of the bitmap starts while the base still points at the region,
       so a read of line 5 finds a clear bit below the pointer and parks with no copy outstanding. Resetting the pointer
       first sends it to the stale source rank instead.
     - high
     - DONE sends the whole region to the spare rank whatever the bitmap holds. The base and pointer move together, and
       the clear runs at the start of the next region with the pointer at 0, where no lookup reads the bitmap. A request
       keeps the decision made at T4 and T5.
     - ``test=migration`` (region boundary), message model
   * - S2
     - A failing source rank returns an uncorrectable copy-read, which the scheduler interface cannot report. Bad data
       reaches the spare rank as good, and a failure reaching the top has no outcome, so requests to the line park
       forever.
     - high
     - New input ``sch{k}_crd_fail``. A failed copy-read is still followed by a copy-write with the poison flag. The copy
       ends with a completion of kind 1, the top sets the migrated bit, counts it in ``MIG_FAILS`` and sets
       ``STATUS.COPY_FAIL``.
     - ``test=migration`` (failed copy-read and copy-write)
   * - S3
     - A walk that starts at line 100 holds requests to line 5 forever and later reads lines 0 to 99 from a spare rank
       that never received them.
     - high
     - There is no start-line setting. Every region is walked from line 0.
     - ``test=migration``
   * - S4
     - A mesh stop that keeps running through ``rst_n`` keeps its old credits, and the top grants 8 more, so the sender
       holds 13 for an 8-entry queue.
     - high
     - The sender clears its count while ``ready`` is low, and no credit is returned then. ``ready`` rises only with an
       empty ingress queue and is followed by exactly 8 credits.
     - ``test=reset_clk``, ``test=errors``
   * - S5
     - The configuration bus has no backpressure. While the scheduler withholds credits for a refresh, T9 to T11 stop,
       and table writes arriving over APB overwrite or drop waiting ones while software sees every write succeed.
     - high
     - Completion kind 3 answers every data beat. The configuration master sends nothing more to that partition until
       the answer arrives, and holds ``apb_pready`` low meanwhile.
     - ``test=starved``, ``test=tables``
   * - S6
     - A reset synchronizer that asserts asynchronously drives the data inputs of synchronously reset flip-flops, so
       assertion is an untimed crossing and one register can see the reset an edge before another.
     - high
     - Both edges of each reset pass through plain two-stage synchronizers, timed as ordinary synchronous paths. The
       minimum widths are 8 ``clk`` cycles for ``rst_n`` and 4 ``pclk`` cycles for ``presetn``.
     - ``test=reset_apb``, ``test=reset_clk``, crossing check of sign-off

Design work
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - D1
     - The bitmap SRAM has no bit mask, so each write-back of the word buffer is a read and a write of its bank. With
       both ports looking up both banks in every cycle during a migration, no bank is ever free, the buffer fills and
       further completions have nowhere to go.
     - high
     - With 2 or more entries in the buffer its write-back takes priority, and a lookup of that bank parks and replays.
     - ``test=migration`` (both ports streaming into one bank), pipeline model
   * - D2
     - Admission at T1 counted the requests in flight to each channel queue but not the copy that the walker may inject
       in the same cycle, so a full queue could receive a third write.
     - medium
     - The admission rule keeps room for one injection, and an injection waits for a cycle with at most one request for
       the migrating channel at T6.
     - ``test=starved`` (every request taken must give exactly one command), and the assertions of ``top_dispatch``
       (at most two writes for one channel queue in a cycle) and ``top_chanq`` (at most 16 entries, and a second
       write only beside a first)
   * - D3
     - Port 1 read A of a line whose copy is in flight parks, and read C of the same line follows 4 cycles later. The
       completion arrives while A replays, so C finds the bit set at T5 before A gets there and reaches the spare rank
       first, against the order of one port's requests to one line.
     - high
     - A line counts as parked while its port's replay of it is between T2 and T5, because the entry leaves the hold
       queue only when its replay passes T5.
     - Pipeline model of migration ordering (counterexample), ``test=migration``
   * - D4
     - A port with one free hold-queue entry and a request at T5 that will be held admits a third request, which then
       parks into a full queue, because admission counted only T2 to T5.
     - medium
     - Admission counts every request of the port between T1 and T5 plus the one admitted.
     - ``test=migration`` and ``test=starved`` (every request taken must give exactly one command), and the
       assertions of ``top_hold`` (at most 8 entries, and no request parked into a full queue unless its head leaves
       in the same cycle); the models are too small to reach it
   * - D5
     - Port 0 streams new requests into one bitmap bank, and port 1's replays of other words in that bank lose every
       conflict, so port 1 never makes progress.
     - medium
     - The winner of a bank conflict alternates between the ports.
     - ``test=migration`` (both ports streaming into one bank); not reachable in the models, whose liveness check has
       no fairness
   * - D6
     - During a walk the scheduler holds the copy-write reports of lines 400 + 64w for w = 0 to 6, one line in each of
       seven bitmap words, and releases them in seven consecutive cycles. The word buffer frees an entry only by a
       read and a write of its bank, so the fifth report finds all four entries taken and is lost, and requests to
       that line stay parked until the region ends.
     - high
     - Every outstanding copy lies in the pointer's 64-line group or the one below it, and the pointer leaves a group
       only when the group below has no copy outstanding and no entry in the buffer, so at most four entries are ever
       needed (two, one for each word, once merges into a word in write-back are counted; see V3).
     - ``test=migration`` (reports held by address and released together)

Verification findings
---------------------

Cases worked through the specification and the RTL while the bench was extended. None of them found the RTL in
breach of a rule that users would expect.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - V1
     - Software rewrites ``RANGE_CTRL[0]``, or moves range 0 by clearing ``valid``, while both ports send to it at
       full rate. The specification said only that requests reaching T2 after the write see the new value, which no
       port shows, and the bench assumed that ranges never change with requests in flight, so a misroute of a
       request in flight, or a request decoded from a mix of old and new registers, went unchecked.
     - medium
     - The rule is now stated at the ports (Megapode-RMP interface, section Ordering): each request is decoded from
       the ranges of its one T2 cycle, sees every write completed before it was taken and none started after its
       command, and sees every write an earlier request of its port saw. The model keeps every range write, and
       the scoreboard checks every command against the states its request may have seen. The RTL decodes from
       the ranges of the T2 cycle and passes.
     - ``test=open_writes`` (``test=range_write``)
   * - V2
     - ``MIG_CTRL.enable`` cleared in WALK with the ports open, while requests to lines whose copy-write reports
       are held sit in both hold queues, and again in DRAIN. The specification left open what happens to the held
       requests (they wait for a copy that no longer matters), to completions that arrive in ABORT and to the
       bitmap for the next walk.
     - medium
     - Settled (Megapode-RMP interface, section Migration): a held request is released to the source rank at its
       next replay, within 612 cycles of the write's completion; copies in flight finish and count, failed ones
       too, but are not merged; the next walk clears the bitmap and spares no line before its new copy. The RTL
       keeps this and passes.
     - ``test=open_writes`` (``test=abort_open``)
   * - V3
     - The bitmap word buffer had 4 entries. Under the two-group window only the words of the pointer's group and
       the group below take completions, and a completion for a word whose write-back is in flight merges into
       that word's entry, so entries 2 and 3 were never used (a probe over five runs and three random seeds saw at
       most two entries, never two for one word). Their cells served no function, and a mutant in them could
       not be caught.
     - low
     - ``ENTRIES`` = 2 in ``top_bitmap``, with a 1-bit entry index and a 2-bit count.
     - ``test=migration`` (word buffer bursts to both words of the window), every run with a walk
   * - V4
     - The specification says that a request's decision is made in its T5 cycle from the walker's state of that
       cycle. The RTL registers the walk's channel and rank match, the walker's state and the region and pointer
       compares at T4, so a request at T5 in the first cycle after an abort takes effect is still decided as in
       the walk (it may be held or sent to the spare rank). No port shows the difference, because the cycle in
       which an APB write takes effect is not visible.
     - low
     - None in the RTL. The specification now says that the decision uses the walker's state and region of the
       request's T4 cycle and the pointer of its T5 cycle (Megapode-RMP interface, section Migration).
     - Not a bench case; ``test=open_writes`` and ``test=migration`` run across both edges

Closure findings
----------------

Faults found while closing the layout, each with its case as the layout showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - C1
     - Sign-off puts each partition's 25 mW into the middle of each of its M6 supply pins. The die's M7 straps ran at
       10.8 um with no relation to the partitions and crossed those middles up to 5.3 um away, so the current ran
       along 0.288 um of M6 first, and the top dropped 3.08% and 3.13% against its 2%.
     - high
     - Each partition gets M7 pairs of its own at 5.4 um, a pair straddling the middle, and M8 pairs stand at 7.2 um
       (Floorplan, section Power grid).
     - ``ir`` of the top's sign-off; runs top-pg0 to top-pg6
   * - C2
     - With the die's M7 stopped at the west end, the port buffer pockets under the partitions were fed only along
       250 um of M6 in their strip, and their cells dropped 4.6%.
     - high
     - The core keeps M7 over the strip, and the partitions' M7 comes in a second pass of the grid.
     - ``ir`` of the top's sign-off (run top-g2 failed, the release run)
   * - C3
     - The partitions' clock pins were tapped from delays measured on an earlier layout, and after an RTL change
       ``u_chan2``'s registers came 40.5 ps after the top's. Balancing in the tree builder from the views' insertion
       delays put them 47 to 74 ps early once routed, and flat hold failed by 20.6 ps.
     - high
     - A stage after routing balances each partition on the extracted layout with delay buffers ahead of a driver of
       its own (Floorplan, section Clock plan).
     - ``make check-flat-timing``, ``make check-skew``
   * - C4
     - The partition's ``scan_en`` fed its tree straight from the pin with 17 fF, because port buffering skips inputs
       under case analysis, and the top's unrepeated wire reached ``u_chan3`` with 310 ps of slew against 291 ps.
     - medium
     - The partition buffers both test-control inputs at their pins (``flow/rmp_chan/port_buffers.tcl``).
     - ``electrical`` of the top's sign-off
   * - C5
     - The partition's sign-off was fed at the crossings of the top's M7 over ``u_chan0`` only. The other three copies
       met the straps at other points, which no sign-off run judged.
     - low
     - With C1 every copy meets the same straps, and the partition's feed points are theirs.
     - ``ir`` of the partition's sign-off (run chan-g1)
   * - C6
     - The buses to the partitions run unrepeated over the crowded band. In run rel2 two nets to ``u_chan3`` were led
       round over 114 and 125 um of M7 and reached ``cfg_data[3]`` and ``req_data[5]`` with 331 and 321 ps of slew,
       against the 320 ps of the partition's view.
     - medium
     - A stage after the clock balance routes again, 0.16 um wide on M6 and M7, every bus net whose partition pin
       sees more than 290 ps at SS (``flow/rmp_top/bus_repair.tcl``).
     - ``electrical`` of the top's sign-off (release run)
   * - C7
     - The gate-level runs of ``test=open_writes`` follow another trajectory than the RTL's, because the crossings
       from ``pclk`` resolve in other cycles. On it four requests to lines with held copies were still waiting in
       port 1's ingress when the bench looked for them among the held requests, since the port's hold queue was full
       of other traffic, and the bench reported them as not held.
     - low (bench)
     - The bench now fails a request to such a line only if it was sent, and fails if none was held. With the RTL's
       hold of those requests forced off it reports every one of them as sent.
     - ``test=open_writes``, ``gatesim`` of the top's sign-off
   * - C8
     - An inner M5 wire of the rebuilt partition ran on the track next to ``sch_cmd[4]``, and the top, which sees it
       only as an obstruction of the abstract, could reach that pin on no partition without a spacing fault (4
       router violations in run top-g3).
     - medium
     - While it routes, the partition holds one-track obstructions on M5 beside each south pin up to 1.2 um.
     - Router violations of the top (0 in runs top-g4 to rel4)
   * - C9
     - With C8, the partition's connection to four of its south pins leaves straight up the pin's track and ends
       0.047 um above the pin. The top's wire into the pin ends under that stub, inside the M5 end-of-line keep-out:
       32 markers in the top's sign-off of run rel3, none in the router's own check.
     - medium
     - The south pins are 0.3 um deep, so that five M4 tracks and one M6 track can take a via inside each, and while
       the partition routes, an obstruction on the pin's own track from 0.06 um above the pin to 1.2 um bars any
       wire from leaving it upwards.
     - ``routing`` of the top's sign-off (run top-g8, and the release run rel4)


Release 1.2 review
------------------

The migration pause of release 1.2 (Megapode-RMP interface, Migration, Pausing a walk) was reviewed before its RTL
patch by reading only the interface and the plan, and working cases through them. Each fault below was fixed in the
interface before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - P1
     - The pointer steps at T5 and the copy is written at T6 "in a later cycle". A pause that takes effect between the
       two leaves the copy undefined: withheld, a request to that line is held below the pointer until the pause ends
       and ``QUIET`` reads 1 with a copy not sent; sent, ``QUIET`` falls from 1 to 0 with no write.
     - high
     - The step and the injection are one decision, the copy enters T6 in the next cycle and counts as outstanding
       from its step. The pause withholds the step, so ``QUIET`` reads 1 only once every stepped copy has completed,
       and then stays 1 until a ``MIG_CTRL`` write or ``rst_n``.
     - ``test=pause`` (copies held at a group end while paused: ``QUIET`` 0 with 4 outstanding, pointer held, no copy-read at or above it; the write near the last injection, both outcomes)
   * - P2
     - The outcomes of ``rst_n`` and ``presetn`` while paused ignore a ``MIG_CTRL`` write in flight, which Resets lets
       take effect after ``rst_n`` and either take effect or not at ``presetn``.
     - medium
     - Both rows now give the in-flight write's outcome and tell software to read ``MIG_CTRL`` back after
       ``presetn``.
     - ``test=pause`` (``presetn`` twice and ``rst_n`` while paused, each with an access in the first cycle after it). A ``MIG_CTRL`` write in flight at either reset is not tested (Verification, Not covered).
   * - P3
     - The cycle in which a ``MIG_CTRL`` write acts is given as the write's cycle in the abort text and as the next
       cycle in the pause text, so the last pointer step before a pause has two readings.
     - medium
     - The pause text defines the cycle in which a write takes effect (the cycle after the edge that loads it) and
       the last-line row gives the outcome for a step before and after it. Requests around an abort keep their
       release 1.1 rule, which is stated per transfer (before the transfer starts, after ``apb_pready``).
     - ``test=pause`` (``+pause_offset``, see the bench's notes): the ports cannot show the cycle, so the bench accepts either outcome
   * - P4
     - ``enable`` written to 1 during ABORT with another channel: the register table takes channel and rank "when
       enable rises", so ABORT would count the new channel's completions and never end. The migration text takes
       them when the walker leaves IDLE. This was open in release 1.1 too.
     - medium
     - The walker leaves IDLE in any cycle with ``enable`` set and takes channel and rank then, and in ABORT it
       counts the completions of the aborted walk's channel. The register table says so.
     - none: re-enabling during ABORT with another channel is not tested (Verification, Not covered)
   * - P5
     - The resume sentence names "queue room" and "lane", which the interface defines nowhere.
     - low
     - It now names the WALK and T6 rules by their content.
     - none (wording)
   * - P6
     - A pause set in CLEAR acts in the WALK of the same region, not of the next one as the row said.
     - low
     - The row gives CLEAR, DRAIN and DONE, and FINISHED separately.
     - ``test=pause`` (pause set in CLEAR, DRAIN and FINISHED); a pause set in DONE, or in DRAIN ahead of a next region, is not tested
   * - P7
     - ``QUIET`` reads 1 while woken requests may still replay for about 32 cycles, so software may take it to mean
       that no migration traffic is left.
     - low
     - The text says what ``QUIET`` covers (every stepped copy has completed) and what it does not (held and
       in-flight requests, word-buffer write-backs).
     - none (wording)
   * - P8
     - The effects of a failed copy during a pause leave out ``STATUS.COPY_FAIL``.
     - low
     - Added.
     - none (wording)

Release 2.0 review
------------------

The plan of the 1.2 GHz grade (Megapode-RMP plan, Speed grades and Timing at 833.33 ps, and the top's sections of
Megapode-RMP floorplan) was reviewed before its RTL and flow changes, by reading only the requirements, the plan, the
interface and the grade's limits and working cases through them at 833.33 ps, at SS and FF. Rows G1 to G4 were found
on the first outline of the grade, rows H1 to H10 on the plan as written. Each fix below is in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - G1
     - Flat timing counts the top's port budgets from the mean clock arrival of all 21,887 registers, 12,980 of them
       the partitions'. A window of 15 ps either side lets the partitions be 15 ps early at FF, which moves the
       ingress inputs' hold by about 0.59 ps per ps: release 1.1's worst FF hold, +7.0 ps on ``ing0_req[64]`` with the
       partitions 8.4 ps late, falls to about -6.9 ps.
     - high
     - The window at FF is 0 to +15 ps, so that no partition is early at FF (Floorplan, Clock plan), and flat timing
       fails outside it. The baseline's flat FF hold is +8.3 ps (run grade-base).
     - ``make check-flat-timing`` at FF (window and hold)
   * - G2
     - A wide wire rule for every far bus does not fit: about 101 M6 tracks are free in the band over ``u_chan0``, the
       wide rule takes about 3.6 tracks a net, and ``u_chan3``'s 132 turndowns have 25 spare M7 tracks in channel 3.
     - medium
     - No bus net gets a wide rule. The baseline measured the forward buses at 125 ps at most, and the return buses
       of the far partitions, up to 271 ps, are repeated once in an island (Floorplan, Bus plan).
     - ``make check-flat-timing`` (bus transitions at SS against 256 ps, bus slacks)
   * - G3
     - A grade's configuration that reads the 1.125 GHz design description runs the bench and the power workload at
       888.89 ps, 6.7% off its constraints, so power and drop are stated at the wrong clock.
     - medium
     - Each grade has its own design description with its own period (``designs/*_1200.json``).
     - sign-off ``power`` and ``ir`` of ``rmp_chan_1200`` and ``rmp_top_1200``
   * - G4
     - Six ``set_max_delay 888.89`` bounds (three in the top's ``func`` constraints, two in its ``shift`` ones, one
       in the partition's) exceed the grade's longest bound of 0.83333 ns.
     - low
     - Every bound in both modes follows ``CLK_PERIOD``, the period of the grade being timed.
     - sign-off ``sdc`` of both grades (``--early`` in CI)
   * - H1
     - The feed rounds each partition to whole steps of about 18 ps around an aim of +5 ps at SS, so a partition can
       land at -4 ps at SS and, scaled, -2.4 ps at FF, outside the FF window. Since the feed and the top's tree scale
       alike, FF at or above 0 needs SS at or above 0, which leaves 0 to +15 ps at SS, narrower than one step: a
       routed +16.5 ps at SS cannot be mended by whole steps without going early at FF.
     - high
     - Planned: an aim of +7.5 ps at SS and the leaf's size picked with the step count. Built: the feed sizes the step
       that drives each leaf (BUFx12f, BUFx8, BUFx6f or BUFx4, measured by swapping them) with one step more or fewer,
       and the balance stage does the same on the routed wires for a partition outside its windows; the aim is +14 ps
       on the feed stage's estimate, since the routed feed lands a few ps earlier (Megapode-RMP floorplan, Clock plan).
       Run grade-b4: every partition inside both windows without a trim (+9.5 to +13.7 ps at SS, +6.9 to +10.9 ps at
       FF in flat timing).
     - clock tree stage log (steps, sizes, foretold offsets), ``make check-flat-timing`` window at SS and FF
   * - H2
     - The steps shared by all partitions stood ahead of the junction, as many as the partition with the fewest
       needed, so that partition had none of its own. A trim limited to adding or removing steps on one partition
       cannot then bring it earlier: ``u_chan3`` routed at +17 ps at SS stays outside the window.
     - medium
     - The shared steps are two fewer than the fewest any partition needs, so every partition that needs two or more
       keeps at least two of its own. The trim may act on every partition, by up to two steps and the size of the step
       next to its leaf. Built; in run grade-b3 it trimmed ``u_chan2`` by size alone and ``u_chan3`` by one step.
     - clock balance stage log (offsets before and after, steps changed)
   * - H3
     - Stacked vias from the islands' M5 straps to M8 inside the band would fill each M5 and M8 crossing on M6 and M7.
       M8 pairs cover 3.2 um of every 7.2 um, so about 221 of the band's 500 M6 tracks would be closed across the
       channel, where the far partitions' buses cross and the near one's turn down.
     - medium
     - The islands' M5 straps run south down the channel, and their vias to M8 stand below the band. No M6 or M7
       power shape stands in a channel within the band's height.
     - ``make floorplan-check`` (power shapes in the channels), router overflow at the route stage
   * - H4
     - The floorplan check fails on any cell in a channel, and the requirements ask for plain channels of at most 12
       um, which islands of cells might be read to break.
     - medium
     - The channels stay 10.08 um wide, which is what the requirement bounds, and the islands are fenced: the check
       accepts only the feed's cells, the bus repeaters and the islands' taps, and only inside the fences.
     - ``make floorplan-check``, and its self-test with a cell outside a fence
   * - H5
     - With a one-hot lowest hit, no hit selects nothing, so T3 would take zeros where the priority chain gave range
       7's settings, and equivalence with the old logic fails. Forcing range 7 in instead, and taking the decode
       error from the selection, would send a request that hits nothing as range 7.
     - medium
     - Range 7 is selected whenever no lower range hits, and the decode error still comes from the hit vector with
       each range's valid bit in its hit. The selected settings include bits 41:21 of the offset.
     - equivalence of the new T2 and T3 with the old, ``test=decode`` and ``test=errors``
   * - H6
     - The partition's scheduler budgets (400 and 370 ps) leave no room for the derate on the partition's feed, which
       the top's sign-off and flat timing count and the partition's own does not: 5% of about 210 ps, 10.5 ps.
     - low
     - The budgets are 415 and 385 ps.
     - the top's sign-off of ``sch*`` against the partition's view
   * - H7
     - In flat timing the ingress ports count from the mean of all registers, which the partitions' offset moves: with
       them 15 ps late at SS, the top's ingress setup loses about 9 ps against its own sign-off.
     - low
     - The plan asks the top's own sign-off to leave at least 9 ps on its ingress ports; flat timing checks the
       result.
     - ``make check-flat-timing``
   * - H8
     - The return buses' budget of 300 ps added up to 235 ps and named a 100 ps reserve where the row above had 85.
     - low
     - The derivation now names the setup uncertainty and the derate on the top's clock.
     - none (wording)
   * - H9
     - The bus plan gave 82 nets to each scheduler, where the pins are 75, and 8 scan ports.
     - low
     - Corrected.
     - none (wording)
   * - H10
     - Interface gave ``clk`` as 888.89 ps only.
     - low
     - Both grades' periods are given.
     - none (wording)

Release 2.0 build findings
--------------------------

These were found on the builds of the grade by the project's own checks, a sign-off run or a probe of the layout,
not by a review. Each row gives the run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Row
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The flow aimed each partition by its view's clock tree path, which lies 1.3 ps (SS) and 2.5 ps (FF) later than
       the mean arrival at its registers that flat timing measures, so a partition the flow placed at +1.8 ps at FF
       was at -0.6 ps in flat timing (run grade-b1), outside the FF window.
     - high
     - The flow takes the bias off every offset it measures; flow and flat timing then agreed within 0.1 ps at every
       partition and corner (run grade-b2).
     - ``make check-flat-timing`` windows, clock balance stage log
   * - K2
     - The chip times the top's ports against the register nearest the mean of all registers. When that register
       lies in a partition, a port path gets none of the reconvergence credit for the top's tree that the top's own
       timing gives it: ``scan_out[3]`` had +52.3 ps of hold at SS in the top's timing and -5.1 ps in flat timing
       (run grade-b2).
     - high
     - The route stage repairs the hold of every port timed against ``clk`` with 40 ps more margin, by a second,
       negative minimum delay on each input and output (``flow/rmp_top/port_hold.tcl``), and the inputs' setup with
       30 ps more, which flat timing reads worse than the top's own timing for the same reason. Run b22c: in flat
       timing the outputs have +68.9 ps of hold at SS and +27.9 ps at FF, the inputs +109.2 and +56.5 ps, and setup is
       +3.7 ps at SS.
     - ``make check-flat-timing`` hold at SS and FF
   * - K3
     - The repair after the bus repeaters left a BUFx2 on the 149 um from the west end to ``u_chan3``'s repeater of a
       ``cfg_data`` bit: 267.0 ps at the far pin, over the bus plan's 256 ps (run grade-b3).
     - medium
     - The bus end drivers are sized to BUFx16f again after that repair, on the wires into partitions and into bus
       repeaters (10 sized in run grade-b4, worst bus transition 170.6 ps).
     - clock balance stage log (bus transitions), flat timing bus lines
   * - K4
     - The partition's west pins on M4 are 0.084 um long. The top's via stack lands on the pin and the partition's own
       wire may take a V4 on the pin or just past its end: in run grade-b2 the two cuts stood 24 nm apart at
       ``u_chan0`` (rule V4.S.1-2-3, 33 nm), one marker in sign-off ``drc`` of ``rmp_top_1200``; in run grade-c2, six.
       The top's router reads no cut of the partition's abstract. Sign-off's ``drc`` runs the deck on a sample of the
       top's windows (97 of 484), so it can miss them: the release run rel7's layout (grade-b4), whose ``drc``
       passed, has three such pairs at 24.0 nm (``u_chan1`` to ``u_chan3``, y = 81.600 um), found afterwards by
       ``make check-edge-cuts`` on that layout.
     - medium
     - The compact abstract (K5) carries the partition's V3, V4 and V5 cuts within 2 um of its edges as obstructions,
       read from its DEF (4,069 cuts), so the top's router keeps its cuts clear of them. ``make check-edge-cuts``
       measures every top cut against those cuts at the deck's spacing, on the whole die. Run grade-c3: closest
       72.0 nm on V4, PASS; sign-off ``drc`` of ``rmp_top_1200`` PASS.
     - ``make check-edge-cuts`` (and its self-test), sign-off ``drc`` of both top configurations (both PASS in
       release runs rel8 and rel9)
   * - K5
     - The partition's abstract is written with its own shapes unmerged (bloat 0, since merged shapes ended one
       spacing short of pins in run top-k1), and holds 480,186 rectangles (19.3 MB). Sign-off's ``routing`` check of
       the top did not finish its second strip, which holds ``u_chan0``, within its time-out (``patience`` 2) in the
       release run rel7, for ``rmp_top_1200`` and ``rmp_top`` alike; every other check of those runs passed. With the
       hand-off's abstract (M1 to M5 blocked whole, 704 rectangles, its shapes grown) in its place the check ran in
       about two minutes but found 1,240 shorts, since the top was routed over the partitions against the detailed
       abstract. With only the M1 shapes merged, the strip over ``u_chan0`` took 38 minutes and left 953 end-of-line
       keep-out markers on M4 and M5 at the partitions' pins.
     - high
     - The top is routed against a compact abstract (``flow/abstract_compact.py``, run from the partition's views
       rule): M1 merged into one rectangle; M2 to M5 kept as written within 2 um of the edges, where the top reaches
       the pins, and one rectangle over the rest; M6 as written; the partition's cuts near its edges (K4). The
       markers at the pins came from the abstract itself: it writes the partition's own wire on a pin, the pin's
       net, as an obstruction of no net (138 of 218 pin shapes had one exactly on them, 74 more ran on inwards), and
       the top's wire into the pin then has that obstruction's corners in its keep-out (948 markers in run
       grade-c1, with the compact abstract alone). The obstructions are now cleared from each pin and 0.072 um past
       its ends, where no other net can be. Run grade-c3: 10,195 rectangles in place of 479,728; sign-off
       ``routing`` of ``rmp_top_1200`` PASS in 185 s.
     - sign-off ``routing`` of both top configurations (PASS in release runs rel8 and rel9, with and without
       ``--release``)

Release 2.1 review
------------------

The verification plan of release 2.1 was read against Megapode-RMP interface, section by section, for cases that
the bench accepts in more than one way or does not reach. Each row gives the run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - W1
     - An APB access in flight at ``rst_n`` was accepted with either outcome, although Resets promised that it
       completes after the reset and takes effect once. The promise cannot hold once the ``pclk`` side has sampled
       the acknowledge, because ``apb_pready`` then follows two ``pclk`` edges later and the reset reaches
       ``pclk`` only through a synchronizer. The new steps also showed an RTL fault: after an ``rst_n`` of 8 or 12
       cycles the request was still up, so the ``clk`` side ran an access a second time whose ``apb_pready`` was
       already on its way (the write stood, the read returned the fresh value).
     - high
     - Resets now gives the edges of both resets and one outcome for every step: an access whose ``apb_pready``
       rises within two ``pclk`` periods of the entry into reset took effect before the reset, every other one
       after it, once. The crossing's ``clk`` side takes no request in its first 32 cycles out of reset, by which
       time such a request has fallen (``rtl/top_apb.sv``).
     - ``+test=reset_apb`` (rst_n steps across the whole access, 8 and 30 cycles, reads and ``MIG_CTRL`` writes
       while walking and paused; presetn steps), ``+test=reset_clk`` (``IRQ_EN`` across ``rst_n``)
   * - W2
     - The scheduler model kept a range for the command credit count, so a grant given in the cycle of a command
       with the count at 64 was accepted whether or not it was counted.
     - medium
     - The model counts grants and commands in their port cycles and keeps a grant given in the cycle of a command
       at 64, so the count stays at 64. It is looser than the partition's own cycles in two cases, listed in
       Megapode-RMP verification, Not covered.
     - ``+test=errors`` (64 commands after the grant in its command's cycle, no 65th), every run's credit check
   * - W3
     - A scheduler that reports one copy command twice was not tested, and the copy tracker's READ to WRITE_WAIT
       move survived the mutant draws for want of it.
     - medium
     - Scheduler flow control already says that a report for an entry that is not waiting for one is ignored. The
       bench now sends such reports.
     - ``+test=errors`` (repeated copy-read reports while the copy-write waits, identifiers 48 to 63)
   * - W4
     - An abort in DONE, ``pause`` set in DONE and the cycle at which a ``MIG_CTRL`` write is loaded cannot be told
       at the ports from the same write one cycle later.
     - medium
     - Assertions in ``top_walker`` and ``top_config`` check them, reached by writes timed into DONE
       (``+done_offset``). They run in RTL simulation only; the netlist case stays in Not covered of Megapode-RMP
       verification.
     - ``+test=migration``, ``+test=open_writes``, line coverage of the abort from DONE
   * - W5
     - A survivor whose kill needs a walk beyond the bench's time (region bit 6 of a tracker entry's line) had no
       run at all.
     - low
     - A long run outside the sign-off list walks 65 regions of one channel.
     - ``make sim-long`` (``+test=region_walk``)

Release 2.1 repairs
-------------------

Three RTL faults, found against Megapode-RMP interface, and a constraint that did not do what K2 says, were mended in
one build of both levels. Each fault has a bench step that fails on the RTL before the repair.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - X1
     - Line 0 of every region was marked migrated by another line's completion. The word buffer's write-back ORed the
       completion bus's mask into its word whenever the entry matched the bus, valid or not, and the idle bus reads as
       line 0. A request to line 0 then went to the spare rank before its copy (lost writes, stale reads).
     - high
     - The merge is qualified by its valid (``rtl/top_bitmap.sv``). Every other use of a bus or payload field in
       ``rtl/`` was read for the same fault and found qualified, or used only under its valid further on.
     - ``+test=migration`` (line 0 held while another line of its group completes, then read back)
   * - X2
     - A copy report for a tracker entry whose copy-read or copy-write still waited in the command buffer was taken,
       so a repeated report released a line before its copy-write was sent, and the real report later landed on the
       next copy of that entry.
     - high
     - An entry waits for a report from the cycle after its command is on ``sch_cmd_valid``
       (``rtl/chan_copy_engine.sv``), as Scheduler flow control now says.
     - ``+test=errors`` (reports for entries 0 to 7 while their commands wait in a closed channel's buffer)
   * - X3
     - In FINISHED every line of the migrating rank went to the spare rank, also those of regions above
       ``MIG_LAST``, which were never copied.
     - high
     - Only regions 0 to ``MIG_LAST`` go to the spare rank in FINISHED (``rtl/top_migrate.sv``).
     - ``+test=starved`` (writes to region 1 during a walk of region 0, read back in FINISHED), the scoreboard's
       route check
   * - X4
     - The top's outputs got no hold margin at the route stage (K2): a positive minimum output delay relaxes the
       check, and the SDC's ``-min 0`` stood.
     - medium
     - The outputs get a negative minimum delay like the inputs. The margin's hold buffers on the ingress inputs
       then cost setup in flat timing, which the route stage now also repairs with 30 ps more on the inputs.
     - ``make check-flat-timing`` (record Port margins of the top in release 2.1)
