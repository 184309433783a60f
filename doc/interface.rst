Megapode-RMP interface
======================

Megapode-RMP takes memory requests from two ingress ports, decodes each to one of four DDR5 channels, maps it to a
DRAM location, applies the row and device repair tables and sends a 64-bit command to that channel's scheduler. It
also copies a failing rank to a spare rank while traffic runs. This page specifies what is seen at the ports and
registers of the top level ``rmp_top`` and of the channel partition ``rmp_chan``, fully enough to verify from.

All bit fields are little-endian (bit 0 is the least significant). Reserved fields read as 0 and must be written as 0.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``clk``
     - Main clock, 833.33 ps (1.2 GHz grade) or 888.89 ps (1.125 GHz part) in mode ``func``, 10 ns in mode
       ``shift``. Every port except the APB interface is sampled and driven on its rising edge. Both grades behave
       alike cycle for cycle.
   * - ``pclk``
     - APB clock, 10 ns, asynchronous to ``clk``. Only the top has it.
   * - ``rst_n``
     - Active-low reset of the ``clk`` domain at both levels. It is synchronized inside the block by a plain
       two-stage synchronizer, whose output changes at the second rising edge of ``clk`` after the pin, so the
       registers behind it act on the third (see Resets). It must be held low for at least 8 ``clk`` cycles with
       ``clk`` running.
   * - ``presetn``
     - Active-low reset of the ``pclk`` domain, synchronized the same way on ``pclk``. It must be held low for at least
       4 ``pclk`` cycles with ``pclk`` running.
   * - ``scan_en``, ``test_mode``
     - Both 0 in mode ``func``, both 1 in mode ``shift``. ``test_mode`` takes the reset synchronizers out of the
       reset path so that the reset pins control the registers directly during test. ``scan_en`` selects the scan path
       of every scan flip-flop and enables every clock gate.

No flip-flop has an asynchronous reset. Both edges of each reset pass through plain two-stage synchronizers, and
their outputs are timed as ordinary synchronous paths, so an asynchronous assertion never reaches the data inputs of
the block's registers directly. The partition receives the top's synchronized ``clk``-domain reset on its ``rst_n``
pin and synchronizes it again, so the partition leaves reset two ``clk`` cycles after the top.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``pclk``
     - in
     - 1
     - Clocks.
   * - ``rst_n``, ``presetn``
     - in
     - 1
     - Resets.
   * - ``ing0_valid``, ``ing1_valid``
     - in
     - 1
     - Request valid of ingress port 0 and 1.
   * - ``ing0_req``, ``ing1_req``
     - in
     - 80
     - Request payload (see Ingress request format).
   * - ``ing0_ready``, ``ing1_ready``
     - out
     - 1
     - The port is enabled and out of reset.
   * - ``ing0_credit``, ``ing1_credit``
     - out
     - 1
     - One pulse returns one ingress credit.
   * - ``sch0_ready`` to ``sch3_ready``
     - out
     - 1
     - Partition ``k`` is out of reset and enabled.
   * - ``sch0_cmd_valid`` to ``sch3_cmd_valid``
     - out
     - 1
     - Command valid to scheduler ``k``.
   * - ``sch0_cmd`` to ``sch3_cmd``
     - out
     - 64
     - Command (see Command format).
   * - ``sch0_crd_valid`` to ``sch3_crd_valid``
     - in
     - 1
     - One pulse returns one command credit.
   * - ``sch0_crd_copy`` to ``sch3_crd_copy``
     - in
     - 1
     - With ``crd_valid``: copy command ``crd_id`` has finished.
   * - ``sch0_crd_fail`` to ``sch3_crd_fail``
     - in
     - 1
     - With ``crd_valid`` and ``crd_copy``: that copy command failed (an uncorrectable copy-read).
   * - ``sch0_crd_id`` to ``sch3_crd_id``
     - in
     - 6
     - Copy tracker entry of the finished copy command.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control, on ``pclk``.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid while ``apb_pready`` is high in the access phase of a read.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - Transfer done, and error (an unmapped address).
   * - ``apb_irq``
     - out
     - 1
     - Level interrupt, on ``pclk``.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - Scan chains. Bits 3:0 are the top's ``clk`` chains, bit 4 its ``pclk`` chain, and bit 5 + 4k + j chain j of
       partition k. They hold no function in mode ``func``, and ``scan_out`` is 0 in the RTL.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and the top's synchronized reset.
   * - ``req_valid``
     - in
     - 1
     - Request valid, from the top's dispatch stage.
   * - ``req_data``
     - in
     - 63
     - Request (see Request bus format).
   * - ``req_credit``
     - out
     - 1
     - One pulse returns one request-bus credit to the top.
   * - ``cpl``
     - out
     - 24
     - Completion (see Completion bus format).
   * - ``cfg_valid``
     - in
     - 1
     - Configuration beat valid, one for each partition.
   * - ``cfg_data``
     - in
     - 39
     - Configuration beat, shared by all four partitions.
   * - ``sch_ready``, ``sch_cmd_valid``, ``sch_cmd``
     - out
     - 1, 1, 64
     - As ``sch{k}_*`` at the top.
   * - ``sch_crd_valid``, ``sch_crd_copy``, ``sch_crd_fail``, ``sch_crd_id``
     - in
     - 1, 1, 1, 6
     - As ``sch{k}_*`` at the top.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains. ``scan_out`` is 0 in the RTL.

At the top, ``u_chan{k}`` has its ``sch_*`` pins on the ports ``sch{k}_*`` and its scan pins on ``scan_in[5+4k+j]``
and ``scan_out[5+4k+j]``, with no logic between.

Ingress request format
----------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 51:0
     - ``address``
     - Physical byte address. Bits 5:0 (the offset in a 64-byte line) are carried nowhere.
   * - 71:52
     - ``tag``
     - Requester's tag, returned unchanged in the command.
   * - 75:72
     - ``opcode``
     - 0 read, 1 write. Any other value is an opcode error.
   * - 79:76
     - ``qos``
     - Quality of service. Bits 3:2 become the command's priority.

Ingress flow control
--------------------

A request is taken on a rising edge of ``clk`` at which ``ing{p}_valid`` and ``ing{p}_ready`` are both high. Each
port has an ingress queue of 8 entries and its own credit pool of 8.

``ing{p}_ready`` is low while the ``clk`` domain is in reset, after reset until software sets the port's enable bit
in ``CTRL``, and whenever that bit is clear. It rises only when the enable bit is set and the port's ingress queue is
empty. In the cycle after ``ready`` rises, the top starts returning exactly 8 credits on ``ing{p}_credit``, one per
cycle. After that, one more credit is returned for each request that leaves the ingress queue. A credit pulse lasts one
cycle. No credit is returned while ``ready`` is low, and credits that were owed when ``ready`` fell are discarded.

The sender keeps a credit count, clears it while ``ready`` is low, adds one for each credit pulse, and drives
``valid`` only while the count is above zero, subtracting one for each request taken. A request taken when the
ingress queue is full breaks this rule: it is dropped and ``STATUS.ING_OVERFLOW`` of its port is set. A request is
never taken while ``ready`` is low, whatever ``valid`` does, and no error is flagged then.

A request taken at a rising edge spends the next cycle in the port's ingress register and is then issued or queued.
``ready`` rises only when that register and the queue are both empty, and the 8 initial credits are one pulse in each of
the 8 cycles that follow the first cycle with ``ready`` high. A request is dropped as an overflow when it finds 8
requests queued, and no credit is returned for it.

Each request that is taken leaves its ingress queue in order. A request with an opcode other than 0 or 1 sets
``STATUS.OPCODE_ERR``, and one whose address hits no valid range sets ``STATUS.DECODE_ERR``. Both are dropped without
a command, and their ingress credit is returned as for any other request. A request with both faults sets both bits.

Address decode
--------------

Software programs eight address ranges. A request hits range n when ``RANGE_CTRL[n].valid`` is set and
``RANGE_BASE[n] <= address[51:21] < RANGE_LIMIT[n]``. When several ranges hit, the lowest index wins. The hit range
gives the interleave and the channel-local address as follows, with ``g = 8 + RANGE_CTRL[n].gran`` (interleave
granularity from 256 bytes to 32 KB) and ``w`` = 0, 1 or 2 for 1, 2 or 4 ways (``RANGE_CTRL[n].ways`` = 0, 1, 2; the
code 3 acts as 0).

- ``hash = address[g+1:g] ^ address[g+9:g+8] ^ address[g+17:g+16]``, and ``way = hash & ((1 << w) - 1)``.
- The channel is ``RANGE_CTRL[n].chan_map[2*way+1:2*way]``.
- ``offset = address - (RANGE_BASE[n] << 21)``.
- ``squeezed = ((offset >> (g + w)) << g) | (offset & ((1 << g) - 1))``, that is, the ``w`` interleave bits at ``g``
  are removed.
- ``local = squeezed + (RANGE_LOCAL[n] << 21)``, taken modulo 2^40.
- The channel-local line address is ``local[39:6]`` (34 bits).

Software must give each range a local base so that no two ranges on one channel overlap in local addresses, must keep
every local address below 2^40, and must give the ways that a range uses different channels. With the hash taken from
the physical address bits above the removed ones, two different lines of one range never reach the same local line on
one channel.

Channel-local line address
--------------------------

The partition splits the 34-bit line address ``line`` as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``line``
   * - sub-channel
     - 0
   * - column, bits 1:0
     - 2:1
   * - bank group, before hashing
     - 5:3
   * - column, bits 6:2
     - 10:6
   * - bank, before hashing
     - 12:11
   * - row (18 bits)
     - 30:13
   * - rank (3 bits)
     - 33:31

The bank hash is ``bank_group = line[5:3] ^ row[2:0]`` and ``bank = line[12:11] ^ row[4:3]``. For a request whose
spare-rank flag is set, the rank is replaced by the partition's ``SPARE_RANK`` register before anything else uses it.

For migration, the lines of one rank are divided into 65,536 regions of 2 MB (32,768 lines). The region index is
``line[30:15]`` and the line index within the region is ``line[14:0]``.

Request bus format
------------------

``req_data`` on ``req_valid``, from the top to a partition:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - ``opcode``
     - 0 read, 1 write, 2 copy.
   * - 37:4
     - ``line``
     - Channel-local line address.
   * - 57:38
     - ``tag``
     - Request tag. For a copy, bits 14:0 hold the line index within the region and bits 19:15 are 0.
   * - 61:58
     - ``qos``
     - Request QoS, 0 for a copy.
   * - 62
     - ``spare``
     - Send the request to the spare rank.

The top holds one credit for each entry of the partition's 8-entry input queue. It sends a request only while it
holds a credit. After the partition leaves reset it returns 8 credits on ``req_credit``, one per cycle, and then one
for each request that leaves its input queue. A request that arrives with the input queue full is dropped, which can
only happen if the credit rule is broken. The top sends no opcode other than 0, 1 and 2. A partition's credit pulse
comes in the cycle the request takes its T9 slot, and its first initial credit in the first cycle after its reset ends.
The top registers ``req_credit`` and ``cpl`` where they arrive, so each reaches the top's logic one cycle later.

Completion bus format
---------------------

``cpl``, from a partition to the top, at most one per cycle, all zeros when no completion is present:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 23
     - ``valid``
     - A completion is present.
   * - 22:21
     - ``kind``
     - 0 copy done, 1 copy failed, 2 table clear done, 3 configuration write done.
   * - 20:6
     - ``line``
     - Line index within the region, for kinds 0 and 1.
   * - 5:0
     - ``entry``
     - Copy tracker entry, for kinds 0 and 1.

Configuration bus format
------------------------

The top's configuration master writes partition registers and tables by an address beat followed by data beats.
``cfg_valid`` is separate for each partition and ``cfg_data`` is shared, so the master addresses several partitions
at once by raising several ``cfg_valid``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Address beat (bit 38 = 1)
     - Data beat (bit 38 = 0)
   * - 37:36
     - ``space``: 0 registers, 1 row remap table, 2 device remap table
     - 0
   * - 35:32
     - 0
     - 0
   * - 31:10
     - 0
     - data, bits 31:10
   * - 9:0
     - ``index``
     - data, bits 9:0

Each data beat writes its data at the current space and index and then adds 1 to the index. The partition answers each
data beat with a completion of kind 3 once the write has taken effect. The master sends no beat to a partition while a
data beat to it is unanswered, so a partition never holds more than one waiting write. Address beats are not
answered, and take effect in the cycle after they arrive. The index is 10 bits wide and wraps. Space 3 and register
indexes without a register have no effect, but their data beats are answered. The device table uses index bits 5:0
only. Register writes, like table writes, wait until the table clear has ended. A completion of kind 2 or 3 may wait
behind copy completions, which take ``cpl`` first.

Partition registers (space 0):

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Description
   * - 0
     - ``CHAN_CTRL``
     - 0
     - 0
     - ``enable``. Drives ``sch_ready`` (with reset).
   * - 1
     - ``SPARE_RANK``
     - 2:0
     - 0
     - Rank that replaces the rank of a request with the spare flag set.
   * - 2
     - ``SPARE_ROW_BASE``
     - 4:0
     - 0
     - Row bits 17:13 of every remapped row.

Writes to other register indexes have no effect, and are answered.

Row remap table (space 1): index bits 9:8 select the way, bits 7:0 the set. Each entry is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - ``valid``
   * - 30:13
     - ``tag``: rank (3), bank group (3), bank (2), row bits 17:8 (10), from the most significant end
   * - 12:0
     - replacement row, bits 12:0

The set of a command is ``row[7:0] ^ {rank, bank, bank_group}``, using the final rank and the hashed bank group and
bank. A valid entry of that set whose tag equals the command's rank, bank group, bank and row bits 17:8 replaces the
row with ``{SPARE_ROW_BASE, replacement}``. If several ways match, the lowest way wins.

Device remap table (space 2): index bits 5:0 are ``{rank, bank_group}``, with the final rank and the hashed bank
group. Each entry is 28 bits, one 7-bit field for each bank b at bits 7b+6:7b: bit 0 ``valid``, bit 1 sub-channel,
bits 5:2 failed device, bit 6 spare select. The field of the command's hashed bank applies when it is valid and its
sub-channel equals the command's.

Both tables are cleared (every entry written to 0) by hardware after the partition leaves reset, which takes 256
cycles. The partition then sends one completion of kind 2. Table lookups and configuration writes wait for the clear
to finish.

A table write takes one slot of the address-map stage. A request that takes an earlier slot sees the old entry, and
one that takes a later slot sees the new one. Which requests in flight at the time of the APB write come before it is
free.

Command format
--------------

``sch_cmd`` on ``sch_cmd_valid``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``op``
     - 0 read, 1 write, 2 copy-read, 3 copy-write.
   * - 2
     - ``subch``
     - Sub-channel.
   * - 5:3
     - ``rank``
     - Final rank.
   * - 8:6
     - ``bank_group``
     - Hashed bank group.
   * - 10:9
     - ``bank``
     - Hashed bank.
   * - 28:11
     - ``row``
     - Row, after the row remap.
   * - 35:29
     - ``column``
     - Column (line within the row).
   * - 55:36
     - ``tag``
     - Request tag. For copy commands bits 5:0 hold the tracker entry, bit 6 is the poison flag of a copy-write whose
       copy-read failed, and bits 19:7 are 0.
   * - 57:56
     - ``priority``
     - QoS bits 3:2, 0 for copy commands.
   * - 58
     - ``dev_remap``
     - The device remap applies.
   * - 62:59
     - ``failed_device``
     - Failed device, when ``dev_remap`` is set, else 0.
   * - 63
     - ``spare_select``
     - Spare select, when ``dev_remap`` is set, else 0.

Scheduler flow control
----------------------

``sch_ready`` is high when the partition is out of reset and ``CHAN_CTRL.enable`` is set. The scheduler grants credits
only while it sees ``sch_ready`` high, one for each cycle with ``sch_crd_valid`` high. The partition counts them (up to
64; further grants are ignored), sends a command only while its count is above zero, and subtracts one for each command.
While ``sch_ready`` is low the count is held at zero and grants are not counted, so the scheduler must grant its initial
credits again after ``sch_ready`` rises. A grant is counted only if ``sch_ready`` was high in the cycle it was given. A
grant counts in the cycle after the edge that samples it, and a command in the cycle before it is on ``sch_cmd_valid``.
A grant that meets the count at 64 in the cycle in which a command counts is kept, so the count stays at 64. Copy
reports (``crd_copy``) are taken whatever ``sch_ready`` is. A tracker entry waits for the report of its copy-read or
copy-write from the cycle after that command is on ``sch_cmd_valid``. A report for a tracker entry that is not waiting
for one, or with an identifier of N or more, is ignored. ``sch_cmd`` holds the last command while ``sch_cmd_valid`` is
low, and is undefined after reset until the first command. The scheduler shares ``rst_n`` and keeps the order of
commands to one address.

Pipeline and latency
--------------------

A request passes 12 register stages, so that, with no contention, the scheduler samples its command exactly 12
rising edges after the edge that took the request at the ingress port, on every channel. One cycle of the 13 allowed is
kept as margin for the bus plan. When both ports send a request for one channel in one cycle with no contention,
port 1's command comes exactly one cycle after port 0's.

The T9 slot goes, in this order of priority, to a copy-write that has waited 4 cycles, a table write that has waited 4
cycles, the request at the head of T8, a copy-write, and a table write. Requests and copy-writes take a slot only when
the partition's 4-deep command buffer has room for every command between T9 and T11, so nothing after T9 ever stalls.
Copy-writes are sent in the order of their copy-read reports. A new copy-read takes the lowest tracker entry that is
idle in its T11 cycle, and may then wait in the command buffer. An entry is idle from the rising edge after the one
that samples its copy-write's report. Contention is anything that delays a request: a queue that is not empty ahead
of it, a missing credit, a bank conflict, a hold, or a table write or copy-write that takes the address-map slot.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Work
   * - T1
     - top
     - Ingress register and queue, credits and ready.
   * - T2
     - top
     - Range compare, select the hit range's settings.
   * - T3
     - top
     - XOR interleave to a channel, channel-local address.
   * - T4
     - top
     - Migration compare, bitmap SRAM address.
   * - T5
     - top
     - Read the migrated bit, merge pending completions, decide source, spare or hold.
   * - T6
     - top
     - Write the channel queue (two writes, one read per cycle), inject copy requests.
   * - T7
     - top
     - Read the channel queue, launch on the request bus.
   * - T8
     - partition
     - Input register and queue, credit back to the top.
   * - T9
     - partition
     - Arbitrate requests against copy-writes and table writes, address map, remap table index.
   * - T10
     - partition
     - Read four ways, compare tags, select the way, read the device remap.
   * - T11
     - partition
     - Apply both remaps, format the command, copy tracker, credit check.
   * - T12
     - partition
     - Output register driving ``sch_cmd``.

Ordering
--------

The block keeps the order of the requests of one port to one line. Requests to different lines, and requests of
different ports, may be reordered by the ingress queues, holds and bank conflicts. Where requests meet, the outcome
is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both ports send a request for one channel in one cycle, with no contention
     - Both are taken. Port 0's request enters the channel queue first and leaves a cycle before port 1's.
   * - Both ports send a request for one line in one cycle, with no contention
     - As above: port 0's command comes first.
   * - A request and a copy of its line
     - A request checked at T5 before the line was injected goes to the source rank ahead of the copy-read. One checked
       after is held until that copy is done, then sent to the spare rank.
   * - A copy completion and a lookup of its line in one cycle
     - The lookup sees the line as migrated.
   * - Two lookups to one bitmap bank in one cycle
     - For the same word, both are served. For different words, one lookup is served and the other request is held
       and replayed. The winner alternates from one conflict to the next, starting with port 0 after reset.
   * - A table write and a lookup of its set
     - See Configuration bus format. The order against requests in flight is free.
   * - An APB write to a range register during traffic
     - It takes effect at one cycle, after its transfer starts and before ``apb_pready``. A request that reaches T2
       after that cycle sees the new value, one that reached T2 before it the old, and each request is decoded
       from all eight ranges as they stood in its one T2 cycle. At the ports: a request sees every range write
       completed before the edge that took it and none started after its command, and a request sees every range
       write that an earlier request of its port saw. A held request keeps its first decode. Because a range spans
       four registers, software must clear ``RANGE_CTRL[n].valid`` before changing the others. A request that then
       hits no range is a decode error, and one that hits a range of higher index is decoded by that range. A
       write of ``RANGE_CTRL[n]`` alone changes ``ways``, ``gran`` and ``chan_map`` together and may be made with
       ``valid`` set.
   * - Credits at zero
     - A request waits in its queue (the top's channel queue or the partition's command stage). Nothing is lost.
   * - Credits at their limits
     - Grants beyond the pool (8 for the ingress and request-bus credits, 64 for command credits) are ignored.
   * - A sender that breaks the credit rule
     - See Ingress flow control. A scheduler grant while ``sch_ready`` is low is ignored.

Migration
---------

Software starts a migration of source rank r of channel c by programming the partition's ``SPARE_RANK`` over the
configuration bus and then writing ``MIG_CTRL`` with ``enable`` set. The top walks the regions of the rank in order,
from region 0 to region ``MIG_LAST``. Write ``MIG_LAST``, and the ``SPARE_RANK`` of channel c, only while the walker is
in IDLE. Only requests to channel c with rank r (before any spare substitution) take part. Every other request goes to
its own rank.

For each region the walker passes through these states:

.. list-table::
   :header-rows: 1

   * - State
     - Work
     - Lines of the active region go to
   * - CLEAR
     - Clears both bitmap SRAMs (256 cycles, both banks at once), with the issue pointer at 0.
     - The source rank.
   * - WALK
     - Injects a copy request for the line at the issue pointer into channel c's queue, then adds 1 to the pointer,
       while fewer than N copies are outstanding (N = 48, the size of each partition's copy tracker), every
       outstanding copy lies in the pointer's 64-line group or the group below it and, at the last line of a group,
       the group below has no copy outstanding and no entry in the word buffer, and ``MIG_CTRL.pause`` is 0. It
       stops when the pointer reaches 32,768.
     - The spare rank if the line's migrated bit is set, held if the bit is clear below the pointer, the source rank
       at or above the pointer.
   * - DRAIN
     - Waits until no copy is outstanding.
     - As in WALK.
   * - DONE
     - Lasts one cycle. The region index moves on and the pointer returns to 0 in the same cycle, and the walker
       enters CLEAR for the next region, or FINISHED after region ``MIG_LAST``.
     - The spare rank, whatever the bitmap holds.

Regions below the active one go to the spare rank, and regions above it to the source rank. In FINISHED every line of
regions 0 to ``MIG_LAST`` goes to the spare rank until ``MIG_CTRL.enable`` is cleared or ``rst_n`` resets the block.
Clearing ``enable`` during a walk aborts it: the walker stops injecting and returns to IDLE once no copy is outstanding,
and from the cycle the write takes effect every line goes to the source rank. Lines already migrated then read stale
data from the source rank, so software should abort only with the ports disabled. With the ports open the outcome is
still defined:

- The write takes effect after its transfer starts and before ``apb_pready``. A request decided at T5 before that
  keeps its decision. A request taken after ``apb_pready`` goes to the source rank, and a request goes to the spare
  rank only if the copy-write of its line was reported before ``apb_pready``.
- A request held when the abort takes effect stays in its hold queue until its next replay, which sends it to the
  source rank without a lookup. It does not wait for the copy of its line. Each head replays within 64 cycles, so
  with the scheduler granting credits every request held at the abort has its command within 612 cycles of
  ``apb_pready`` (eight time-outs of 64 cycles, and 100 for the replays and the pipeline). Order among one port's
  requests to one line is kept as in a walk.
- Copies in flight finish: their copy-writes are sent, and their completions count against the outstanding copies,
  wake held entries and, when failed, count in ``MIG_FAILS`` and set ``STATUS.COPY_FAIL``. No completion is merged
  into the bitmap once the abort has taken effect, and no request reads the bitmap again.
- The next walk starts at line 0 of region 0 with a cleared bitmap, so no line goes to the spare rank in it before
  its copy in that walk has completed, whatever the aborted walk copied.

A copy is a copy-read of the line on the source rank and, once the scheduler reports it, a copy-write of the same line
on the spare rank. When the scheduler reports the copy-write, the partition sends a completion of kind 0. A copy-read
reported with ``crd_fail`` is still followed by the copy-write, with the poison flag set, and a copy-write reported
with ``crd_fail`` is not retried. Either failure ends the copy with a completion of kind 1. The top then counts it in
``MIG_FAILS``, sets ``STATUS.COPY_FAIL``, and sets the line's migrated bit as for a good copy, so that requests to the
line are released to the spare rank, which holds the poisoned data.

The decision for each request is made once, in its T5 cycle, from the walker's state and region of its T4 cycle and
the pointer of its T5 cycle. T4 also presents the bitmap address. A request keeps its decision if the region moves on while it is in flight.
The pointer advances in the cycle that T5 compares against it, and the copy of that line is written at T6 in the next
cycle, after the requests compared in that cycle, in the order port 0, port 1, copy. The step and the injection are
one decision: the walker steps only in a cycle whose copy can enter T6 next, and the copy counts as outstanding from
its step. Only a request to the active
region in WALK or DRAIN reads the bitmap. The word buffer is emptied when the walker leaves DONE. A copy is injected at T6 only after every
request compared at T5 with the old pointer has entered its channel queue, and a copy never takes a queue write that a
request needs (it waits for a cycle with at most one request for channel c at T6).

The bitmap has one bit for each line of the active region, in two SRAMs of 256 words of 64 bits. Bank ``line[6]``,
word ``line[14:7]``, bit ``line[5:0]``. Completions are merged into a word buffer of 2 entries as they arrive, and
every lookup ORs that buffer into the word it reads, so a completion is visible from the cycle it arrives. The buffer
writes back to its bank in cycles when the bank is not looked up. When the buffer holds 2 entries, its write
takes priority and a lookup of that bank is held and replayed. The pointer leaves a 64-line group (``line[14:6]``,
one bitmap word) only when the group below it has no copy outstanding and no entry left in the buffer. Completions
therefore touch at most two words at a time, each with one entry: a completion for a word whose write-back is in
flight merges into that word's entry and is written with it. The buffer never overflows, however the scheduler orders
its reports.

A held request parks in its port's hold queue (8 entries) and replays from the head of that queue through T2 to T5,
taking its port's slot at T1 ahead of the ingress queue. The head replays when a completion for its word has arrived
since it parked, when it parked because of a bank conflict, or when 64 cycles have passed since its last try. It is
released by the outcome of its new lookup, never by the completion alone, and parks again at the head if the bit is
still clear. With no contention, a woken head's command reaches the scheduler 15 rising edges after the edge that
samples its copy-write's report. An entry stays in its hold queue until its replay passes T5, and a port has at most one
replay in flight. A later request of the same port to a line that is parked, or whose replay is between T2 and T5, also
parks behind it. A completion wakes every held entry on its word, and the wake is kept until that entry replays. The
64-cycle time-out restarts when an entry becomes the head. The winner of a bank conflict alternates between the ports,
so that no port is starved by conflicts. A port admits a request at T1 only if its hold queue has room for every request
of that port between T1 and T5 plus the one admitted.

A held request keeps its first decode. Its replay carries the stored channel and line through T2 and T3 without a
range compare, so a range change never moves a held request, and a replay is never dropped as a decode error. A
request that loses its bitmap lookup is held only if its line is below the pointer, and goes to the source rank
otherwise. A completion wakes every held entry of its 64-line word (``line[14:6]``).

The walker takes the channel and rank from ``MIG_CTRL`` when it leaves IDLE. Clearing ``enable`` in CLEAR, WALK, DRAIN
or DONE moves it to ABORT, which returns to IDLE once no copy is outstanding, and clearing it in FINISHED returns to
IDLE at once. In FINISHED the region stays at ``MIG_LAST``. ``STATUS.MIG_DONE`` is set on the step from DONE to
FINISHED. Completions from other channels are ignored by the walker.

A failed copy counts against the outstanding copies and sets the migrated bit exactly like a good copy. Because the
bitmap SRAM has no bit mask, a write-back is a read of the word followed by a write of the word ORed with the entry's
bits, and the entry stays in the buffer, ORed into every lookup, until its write is done.

Pausing a walk
~~~~~~~~~~~~~~

From release 1.2, software can pause a walk with ``MIG_CTRL.pause`` (bit 6), for example to give the ports the
whole scheduler bandwidth for a while. Release 1.1 has no such bit, reads ``ID`` as 0x524D5001, and ignores bit 6 of
a ``MIG_CTRL`` write. Release 1.2 reads ``ID`` as 0x524D5002, so software can test for the bit before it uses it.

While ``pause`` is 1 and the walker is in WALK, the walker takes no pointer step, so it injects no copy request and
the issue pointer holds. Everything else goes on as in WALK. A copy whose step was taken before the pause is injected
at T6 in the next cycle as usual. Copies already stepped finish: their copy-writes are sent, their completions are
reported, count against the outstanding copies, set their migrated bits and wake held entries, and a failed one counts
in ``MIG_FAILS`` and sets ``STATUS.COPY_FAIL``. Requests are steered and held exactly as in WALK, against the held
pointer. Every held request waits for a copy whose step came before the pause, so no request waits for the end of the
pause.

``MIG_STATE.QUIET`` (bit 7) reads 1 while ``pause`` is 1, the walker is in WALK and no copy is outstanding. A copy
counts from its step, so ``QUIET`` reads 1 only once the completion of every stepped copy has arrived, and it then
stays 1 until a ``MIG_CTRL`` write or ``rst_n``. It says nothing about requests: held requests may still be in their
hold queues until their next replay, requests already steered may still be between T6 and the scheduler port, and
the word buffer may still hold entries to write back.

When ``pause`` is cleared, the walk goes on from the pointer under the rules of the WALK state and of the T6
injection above (fewer than N copies outstanding, the two-group copy window, and a cycle with at most one request for
channel c at T6).

In IDLE, CLEAR, DRAIN, DONE, FINISHED and ABORT the bit has no effect, but it keeps its value and acts in the next
WALK. Only a write of ``MIG_CTRL`` or ``rst_n`` changes it. A ``MIG_CTRL`` write is loaded at a rising edge of
``clk``, and the cycle after that edge is the cycle in which the write takes effect: from that cycle on, the walker
sees the new ``enable`` and ``pause`` together. These are the outcomes where the bit meets another event:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``enable`` and ``pause`` set by one write in IDLE
     - The walker leaves IDLE as usual, clears the bitmap and enters WALK with the pointer at 0. It injects nothing
       there, and ``QUIET`` reads 1 from the first WALK cycle. Every request of the region goes to the source rank
       until the pause is cleared.
   * - ``pause`` set while ``enable`` is 0
     - No effect until a later write sets ``enable``, after which the walk pauses in its first WALK cycle.
   * - ``pause`` set in CLEAR, DRAIN, DONE or FINISHED
     - No effect in that state. Set in CLEAR, it pauses the WALK of the same region from its first cycle. Set in
       DRAIN or DONE, it pauses the WALK of the next region, if there is one. Set in FINISHED, it acts only in a new
       walk.
   * - ``pause`` taking effect around the step of the last line (32,767) of a region
     - If the step of line 32,767 is taken in the cycle before the write takes effect, the walker enters DRAIN,
       finishes the region, and pauses in the first WALK cycle of the next region. After region ``MIG_LAST`` it
       enters FINISHED and the bit has no effect. If the write takes effect before that step, the walker stays in
       WALK at pointer 32,767, paused, and takes the step once the pause is cleared.
   * - ``pause`` set while the pointer waits at the end of a 64-line group for the group below to drain
     - The window rules are unchanged. Completions keep retiring copies of both groups. When ``pause`` is cleared the
       pointer leaves the group once the group below has no copy outstanding and no entry in the word buffer, as
       without the pause.
   * - ``enable`` cleared while paused, with ``pause`` cleared, kept or set by the same write
     - The walk aborts exactly as from WALK: ABORT, then IDLE once no copy is outstanding. ``QUIET`` reads 0 from the
       first ABORT cycle. ``pause`` takes the written value.
   * - ``pause`` cleared and ``enable`` kept at 1 while paused
     - The walk goes on from the pointer. Channel and rank bits of the write are ignored, as in any walk.
   * - ``rst_n`` while paused
     - Cold reset: ``pause`` and ``QUIET`` read 0, the walker is in IDLE and the migration is aborted as for any
       ``rst_n``. A ``MIG_CTRL`` write in flight at the reset takes effect once after it, unless its ``apb_pready``
       was already on its way (see Resets), and if it sets ``enable`` it starts a new walk, paused if it sets
       ``pause``.
   * - ``presetn`` while paused
     - ``MIG_CTRL`` is in the ``clk`` domain, so ``pause`` stays 1, the walk stays paused and ``QUIET`` keeps its
       meaning. A ``MIG_CTRL`` write in flight at the reset takes effect once if the slave sampled its ``apb_psel``
       before the reset, and not at all otherwise (see Resets), so read ``MIG_CTRL`` back after it. An APB access in the first cycle after ``presetn`` completes normally and can read
       or clear the bit.

Registers
---------

The APB slave decodes ``apb_paddr[11:2]``. Every access crosses into the ``clk`` domain by a four-phase handshake and
takes effect there, so an access waits while the ``clk`` domain is in reset. An unmapped address completes with
``apb_pslverr`` high and no effect. Writes to read-only bits are ignored. All registers below are in the ``clk``
domain and are reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x524D5002
     - Block identifier and release: 0x524D5002 from release 1.2, 0x524D5001 in release 1.1.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ingress port 0 enable, bit 1 ingress port 1 enable.
   * - 0x008
     - ``STATUS``
     - W1C, RO
     - 0x001
     - Bit 0 ``RESET`` (set by ``rst_n``), bit 1 ``DECODE_ERR``, bit 2 ``OPCODE_ERR``, bit 3 ``ING_OVERFLOW`` of port 0,
       bit 4 ``ING_OVERFLOW`` of port 1, bit 5 ``COPY_FAIL``, bit 6 ``MIG_DONE``; bits 11:8 ``CLEAR_DONE`` of each
       partition (read-only).
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - 0
     - Interrupt enable for ``STATUS`` bits 6:1.
   * - 0x020
     - ``MIG_CTRL``
     - RW
     - 0
     - Bit 0 ``enable``, bits 2:1 channel, bits 5:3 source rank, bit 6 ``pause`` (from release 1.2). The walker
       leaves IDLE in any cycle with ``enable`` set and takes channel and rank in that cycle. They are ignored until
       it returns to IDLE, so in ABORT it still counts the completions of the aborted walk's channel. See Pausing a
       walk.
   * - 0x024
     - ``MIG_LAST``
     - RW
     - 0
     - Bits 15:0, the last region of the walk, compared at every DONE. See Migration for when it may be written.
   * - 0x028
     - ``MIG_STATUS``
     - RO
     - 0
     - Bits 15:0 active region, bits 30:16 issue pointer (bits 14:0 of it; 32,768 reads as 0 with DRAIN set).
   * - 0x02C
     - ``MIG_STATE``
     - RO
     - 0
     - Bits 2:0 state (0 IDLE, 1 CLEAR, 2 WALK, 3 DRAIN, 4 DONE, 5 FINISHED, 6 ABORT), bit 7 ``QUIET`` (from release
       1.2: ``pause`` set, state WALK and no copy outstanding), bits 13:8 outstanding copies.
   * - 0x030
     - ``MIG_FAILS``
     - RO
     - 0
     - Bits 15:0, failed copies since reset (saturating).
   * - 0x040
     - ``CFG_TARGET``
     - RW
     - 0
     - Bits 3:0 partition mask, bits 5:4 space, bits 25:16 index. A write sends an address beat to every partition in
       the mask. Reads return the value written.
   * - 0x044
     - ``CFG_DATA``
     - RW
     - 0
     - A write sends a data beat to every partition in the mask. The write completes (``apb_pready``) only once each of
       them has answered with a completion of kind 3, and it waits until each has reported its table clear. Reads
       return the last data written.
   * - 0x100 + 16n
     - ``RANGE_BASE[n]``
     - RW
     - 0
     - Bits 30:0, address bits 51:21 of the first byte of range n.
   * - 0x104 + 16n
     - ``RANGE_LIMIT[n]``
     - RW
     - 0
     - Bits 30:0, address bits 51:21 of the first byte above range n.
   * - 0x108 + 16n
     - ``RANGE_CTRL[n]``
     - RW
     - 0
     - Bit 0 ``valid``, bits 2:1 ``ways``, bits 5:3 ``gran``, bits 13:6 ``chan_map``.
   * - 0x10C + 16n
     - ``RANGE_LOCAL[n]``
     - RW
     - 0
     - Bits 18:0, channel-local address bits 39:21 of the range's first byte.

A status event in the same cycle as a write-1-to-clear of its bit wins. ``IRQ_EN`` bit 0 reads 0. A ``CFG_DATA``
write with an empty mask completes without a beat, and the address beat of a ``CFG_TARGET`` write also waits for the
table clear of every partition in the mask. The APB slave starts the crossing in the setup phase and holds
``apb_pready`` high for one ``pclk`` cycle.

``apb_irq`` is high while ``STATUS.RESET`` is set or any bit of ``STATUS[6:1] & IRQ_EN[6:1]`` is set, and low while
the ``clk`` domain is in reset. It is computed in the ``clk`` domain and passed to ``pclk`` through a two-stage
synchronizer.

Resets
------

Both resets are synchronized by two plain stages, whose output changes at the second rising edge after the pin. The
``clk`` domain is therefore in reset from the third rising ``clk`` edge after ``rst_n`` falls, at which its registers
take their reset values, up to the third after ``rst_n`` rises, the first edge at which they run again. The APB slave
does the same with ``presetn`` on ``pclk``. In the partitions a second synchronizer adds two more edges.

``presetn`` alone resets the APB slave and the ``pclk`` side of its crossing. A transfer in flight is dropped without
``apb_pready``. A transfer whose ``apb_psel`` the slave sampled high at a rising ``pclk`` edge, while idle and out of
reset, has already been passed to the ``clk`` side and takes effect there exactly once. The exception is a
``presetn`` that comes while the ``clk`` domain is in reset or in its first 32 cycles out of it (see below), before
the ``clk`` side has taken the transfer, which is then dropped as well. A transfer that the slave never sampled has
no effect. After ``presetn`` the slave starts no new crossing until it sees the ``clk`` side's
acknowledge low, so the ``clk`` side finishes or discards the access and never does it twice. The ``clk`` domain, its
ports and its traffic keep running, and an APB access in the first cycle after ``presetn`` has taken effect completes
normally.

``rst_n`` is a cold reset of the ``clk`` domain at both levels. It clears every register, queue and credit, aborts a
migration, clears the remap tables (the partitions report the end of the clear on ``cpl``) and sets
``STATUS.RESET``. The ingress ports and ``sch_ready`` stay low until software has programmed the block again and set
the enables, so a request in the first cycle after ``rst_n`` is released is not taken.

An APB access in flight when the ``clk`` domain enters reset waits and completes after the reset. ``apb_pready`` does
not rise while the ``clk`` domain is in reset, and a write takes effect once, in the freshly reset block. One case
differs. Once the ``pclk`` side has sampled the acknowledge of the ``clk`` side, the access completes as usual, with
``apb_pready`` two ``pclk`` edges later, and a reset that begins in those two ``pclk`` cycles clears what the access
wrote. ``apb_pready`` may then rise while the ``clk`` domain is in reset. The slave cannot withdraw it, because the
reset reaches the ``pclk`` side only through a synchronizer, later than the acknowledge that is already on its way.
So an access whose ``apb_pready`` rises no more than two ``pclk`` periods after the ``clk`` domain entered reset took
effect before the reset, and any other access in flight at the reset took effect after it.

To keep the first kind from running a second time after a short reset, the ``clk`` side of the crossing takes no
request in its first 32 ``clk`` cycles out of reset. The ``pclk`` side takes its request down at ``apb_pready``,
which is at most two ``pclk`` periods after the entry into reset, and that has crossed by then. An access still
waiting at the end of the 32 cycles starts in the 33rd, so its ``apb_pready`` follows the reset by those cycles, the
synchronizers and the register access.
