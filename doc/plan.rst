Megapode-RMP plan
=================

Megapode-RMP is the memory front end of four DDR5 channels in a server processor. It takes two requests per cycle
from the on-die mesh, picks a channel for each by XOR interleave over eight address ranges, maps the request to rank,
bank group, bank, row and column, applies the row-sparing and chipkill device remaps, and sends a 64-bit command to the
channel's DRAM scheduler. While traffic runs it can copy a failing rank to a spare rank, line by line, and steer every
request to whichever rank holds the newest data of its line. The die carries three instances, one per four of its
twelve channels.

The block is built in ASAP7 as a top level ``rmp_top`` and four identical hardened partitions ``rmp_chan``, in two
speed grades from one layout: 1.2 GHz, at which the layout is built, and 1.125 GHz. The ports, registers and formats
are specified in Interface, the floorplan, budgets and bus plan in Floorplan, and the tests in Verification.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - Top level
     - ``rmp_top``
     - Ingress, channel decode, migration check, dispatch, APB slave, configuration master, two 256x64 bitmap SRAMs.
   * - Partition
     - ``rmp_chan``
     - Instances ``u_chan0`` to ``u_chan3``, west to east, one per channel, no parameter override. Five SRAMs each.
   * - Main clock
     - ``clk``
     - 833.33 ps in ``func`` (1.2 GHz grade) or 888.89 ps (1.125 GHz part), 10 ns in ``shift``. Uncertainty 25 ps
       for setup, 8 ps for hold.
   * - APB clock
     - ``pclk``
     - 10 ns in both modes, asynchronous to ``clk``. Top only.
   * - Resets
     - ``rst_n``, ``presetn``
     - Active low, each through plain two-stage synchronizers. The partition synchronizes the top's reset again.
   * - Modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` and ``test_mode`` at 1, ``func`` holds both at 0.
   * - Corners
     - SS, TT, FF
     - Setup at SS (0.63 V, 100 C), hold at SS and FF, 5% derate on cells and nets, 10% on the SRAMs.

Speed grades
------------

The 1.2 GHz grade serves DDR5 at 4800 MT/s, as the 1.125 GHz part serves 4500 MT/s. Both have the same function, the
same 12-cycle latency and the same outline, and both are signed off on one layout, built at 833.33 ps. The
constraints take the main clock's period from the variable ``CLK_PERIOD`` (833.33 ps unless a run gives another),
and every ``set_max_delay`` bound of both modes follows it, so that each grade's slack is its own.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Sign-off configurations
     - Design descriptions
   * - 1.2 GHz
     - 833.33 ps
     - ``signoff/rmp_chan_1200.toml``, ``signoff/rmp_top_1200.toml``
     - ``designs/rmp_chan_1200.json``, ``designs/rmp_top_1200.json``
   * - 1.125 GHz
     - 888.89 ps
     - ``signoff/rmp_chan.toml``, ``signoff/rmp_top.toml`` (``CLK_PERIOD`` = 888.89)
     - ``designs/rmp_chan.json``, ``designs/rmp_top.json``

Each grade has its own design description, because sign-off runs the testbench and the power workload at the
description's period, which must be within 1% of the constraints'. The SRAMs' power of each grade scales with its
clock (1.6, 2.667 and 0.64 mW at 1.2 GHz). Each top configuration reads the partition's sign-off report of its own
grade.

Pipeline and latency
--------------------

A request passes seven stages at the top and five in its partition. Stage Tn's register is loaded at rising edge
E(n-1), where E0 is the edge that takes the request at the ingress port. With no contention the partition's output
register is loaded at E11 and the scheduler samples the command at E12, so the latency is 12 cycles on every channel.
The requirement allows 13, and the spare cycle is kept for the bus plan.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle that follows
   * - E0
     - T1 ingress register
     - Admission against the channel and hold queues
   * - E1
     - T2
     - Compare against eight ranges, select the hit range
   * - E2
     - T3
     - XOR interleave, offset, remove the interleave bits, add the local base
   * - E3
     - T4
     - Migration compare, bitmap address
   * - E4
     - T5
     - Read the migrated bit, OR the word buffer, decide
   * - E5
     - T6 channel queue
     - Read the queue head
   * - E6
     - T7 launch register
     - Bus to the partition (one stage, unrepeated over the partitions)
   * - E7
     - T8 partition input register
     - Slot arbitration
   * - E8
     - T9
     - Address map, bank hash, remap table index
   * - E9
     - SRAM address (T10)
     - Four-way tag compare, way select, device remap read
   * - E10
     - T11
     - Apply remaps, format, copy tracker, credit check
   * - E11
     - T12 output register
     - Command on ``sch{k}_cmd``
   * - E12
     - Scheduler
     - Samples the command

T2 to T7 never stall. A port admits a request at T1 only when every channel queue has room for every request in
flight towards it, and its own hold queue has room for every request of that port between T2 and T5, so backpressure
acts at the ingress queues alone. Two requests for one channel in one cycle both enter its queue (16 entries, two writes
and one read per cycle), and the second leaves a cycle later. In the partition, T8 may wait for a slot, because a
copy-write or a table write that has waited 4 cycles takes the next T9 slot.

Throughput follows from this structure. The top accepts two requests per cycle and each channel drains one, so
balanced traffic over four channels is limited by the ingress side, and the measured figure is reported by the
testbench's workload run. The credit loops are short against their pools: the ingress credit returns about 3 cycles
after a request is taken and the request-bus credit about 4 cycles after a launch, against 8 credits each.

Timing at 833.33 ps
-------------------

No work moves between stages for the 1.2 GHz grade, and the latency stays 12 cycles on every channel. The baseline (run
grade-base: release 1.2's design, with the pause in the RTL, built with release 1.2's flow at 833.33 ps) showed where
the grade is short, by kind of path, at SS.

.. list-table::
   :header-rows: 1

   * - Kind of path
     - Worst in the baseline
     - Where
     - What changes
   * - Crossing into a partition's south inputs
     - +49.3 ps in the partition, -1.0 ps at the top against the partition's view
     - ``sch_crd_valid`` into the copy engine and the command stage
     - The partition pads these inputs for hold against a minimum budget of -100 ps, which costs about 250 ps at
       SS. With the partitions' clocks fed within a known window, -40 ps serves (Floorplan, Port budgets).
   * - Register to register at the top, decode
     - +8.4 ps (flat)
     - range base register, range compare, selection of the hit range, into ``t3_hash_q`` and ``t3_chan_map_q``
     - T2 is restructured inside its cycle, below.
   * - Crossing buses to and from the far partitions
     - +109.8 ps, and a transition of 271.2 ps at the far end of ``cpl`` from ``u_chan3``
     - ``cfg_data`` to ``u_chan3`` (setup); ``cpl`` and ``req_credit`` from ``u_chan3`` and ``u_chan2`` (transition)
     - Repeaters on the return buses of the far partitions, in the channels halfway along (Floorplan, Bus plan).
   * - Partition clocks
     - -19.1 to -4.2 ps at SS, -3.1 to +16.7 ps at FF, after the balance stage; clock pin transitions up to 225 ps at SS
     - the unrepeated wires into the far partitions, balanced after routing
     - A repeated clock feed with derived delays (Floorplan, Clock plan).
   * - Register to register in the partition
     - +78.0 ps
     - copy engine
     - Nothing: the partition meets the grade with margin.

T2 of the decode compares the address with all eight ranges and selects the settings of the lowest range that hits,
which T3 registers. Each range's hit comes from its own two magnitude comparators, ``address[51:21] >= RANGE_BASE`` and
``address[51:21] < RANGE_LIMIT``, not from the sign of a full subtraction. The lowest hit is found as a one-hot vector,
and every setting that T3 registers (the hash at the range's granularity, the channel map, the ways, the granularity,
the local base, and bits 41:21 of the offset, which are the low 21 bits of address bits 51:21 less the range base) is
selected from all eight ranges by that vector at once, each range's value formed beside its compare. Range 7 is selected
whenever no lower range hits, whether it hits or not, as the priority chain did, and the decode error still comes from
the hit vector (no valid range hits), so a request that hits nothing is dropped as before and no output uses the
settings it carries. Address bits 20:6 of the offset need no selection. Every T3 register takes the same value in every
cycle as before, so the equivalence checker proves the new logic against the old, and the behaviour that Interface gives
for overlapping ranges (the lowest index wins) and for a range written while traffic runs (each request is decoded from
all eight ranges as they stood in its one T2 cycle) is unchanged.

The clock itself costs each cycle about 40 ps at SS through the 5% derates on the top's 400 ps tree (Floorplan,
Clock plan).

Address decode
--------------

The range compare, interleave and local address are specified in Interface. The local base of each range exists
because removing the interleave bits alone lets two ranges on one channel alias. For example, with range 0 at
[0, 2 GB) and range 1 at [4 TB, 4 TB + 2 GB), both 4-way at 256 bytes, the address 0x1000 in range 0 and the address
4 TB + 0x1000 in range 1 both squeeze to 0x400 on one channel. Range 0 fills local addresses [0, 512 MB) of each
channel, so range 1 is given a local base of 512 MB (``RANGE_LOCAL`` = 256), and its line becomes 0x800010.

Migration
---------

The migration rules are specified in Interface, and checked before the RTL by the two models of Migration models.
The top owns the walk, so a copy is injected into the migrating channel's queue behind every request that was
compared with the old pointer. The bitmap holds a bit for each of the 32,768 lines of the active 2 MB region, in two
banks split on line bit 6, and a word buffer makes each completion visible from the cycle it arrives. A region ends
with a drain of all outstanding copies, after which the base and pointer move together and the bitmap is cleared
while the pointer is 0, so no lookup depends on a half-cleared bitmap. A failed copy still ends with its line marked
migrated and poisoned on the spare rank, and software learns of it from ``STATUS.COPY_FAIL`` and ``MIG_FAILS``.

The copy tracker of each partition has N entries, and the top never has more than N copies outstanding. N is the
design's sizing parameter (``COPY_ENTRIES``). It was planned at 32, allowed from 16 to 48 after trial synthesis, and
is set to 48 (see Sizes).

Resets
------

Each reset is synchronized by two plain stages in every domain it reaches, so its assertion and release are both
timed. ``rst_n`` acts on the top two ``clk`` cycles after the pin and on the partitions two cycles later. What a reset
of one domain alone does is specified in Interface. In short, ``presetn`` touches only the APB slave, and ``rst_n``
is a cold reset of all traffic state that leaves the ports closed until software opens them again.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Level
     - Use
   * - 2
     - ``fakeram_256x64``
     - top
     - Migrated bit of each line of the active region, banked on line bit 6
   * - 4
     - ``fakeram7_256x32``
     - partition
     - One way each of the 1,024-entry row remap table (256 sets)
   * - 1
     - ``fakeram7_64x28``
     - partition
     - Failed-device remap, indexed by rank and bank group

The kit's Liberty for these macros is a single typical view, so their timing carries a 10% derate and every figure
that rests on it is an estimate. Their clock-to-output is 218 ps and their setup 50 ps. The SRAM power figures of the
requirements are 1.5 mW per 256x32, 2.5 mW per 256x64 and 0.6 mW per 64x28, which gives 6.6 mW per partition and
31.4 mW in all.

Sizes
-----

The estimates were 24,000 cells and five SRAMs per partition and 15,000 cells and two SRAMs at the top. Trial
synthesis at 888.89 ps gave the partition 4,375 cells at N = 16, 5,892 at N = 32 and 7,622 at N = 48 (3,240
registers, 1,399.6 um2 of cells), about 100 cells an entry, so N = 48 comes nearest the estimate and is used. The
partition is still about a third of the estimate, and would need some 200 tracker entries to reach it. The top, with
the partition as a black box, has 28,010 cells (9,050 registers, 4,788.9 um2 of cells), nearly twice its estimate,
because its queues, hold queues and range registers are all flip-flops. Nothing was padded and no function was cut.
The runs are chan-s3 and top-s4 of the run table, and Floorplan derives the outlines from them.

Power
-----

The static IR-drop limit of 3% per rail is shared out as 2% for the top and 1% for each partition, because the drops
of the two levels add. The top's grid ends in an M8 and M9 mesh fed on M9 at points that model the chip's bumps. A
partition has its supply pins on M6 straps outside the reserved band.

Sign-off
--------

Each level is judged by the installed ``signoff`` command against the specification's limits, the partition first and
then the top with the partition's views. The project's own scripts cover what the command does not measure: a scan
shift simulation through every chain, a four-state reset simulation, flat timing across both levels, and the floorplan
targets (utilization, channel widths, the reserved band, the SLVT share, pin sides and macro orientation).

RTL freeze
----------

The RTL is frozen at commit ``ab44237``. A later RTL change needs a reason from a report, a review or a failing test,
and is recorded with its run.
