Megapode-RMP integration
========================

Megapode-RMP is the interleave, rank and bank remap and sparing front end of four DDR5 channels. You place it as the
hard block ``rmp_top``, three times on the chip. Inside it, four copies of the channel partition ``rmp_chan`` stand in
a row along its south edge, under the top's own logic at the west end. This guide gives what you need to place, power,
clock, time and test the block. Ports, registers and bus formats are specified in the Megapode-RMP interface.

The figures come from the finished layouts of release 2.1, built and signed off in the release run rel10: sign-off
of the partition and of the top at 1.2 GHz (833.33 ps) and at 1.125 GHz (888.89 ps), the project's own checks,
``make handoff``, the checks of the views and the top's drop with half the bumps, all on that one build. Both grades
are the same layout, and the SDC's period sets the grade. Release 2.1 holds the migration pause (Megapode-RMP
interface, Migration, Pausing a walk) in its RTL, with the repairs of three RTL faults (design review, Release 2.1
repairs, X1 to X3) and the APB crossing's hold-off after ``rst_n`` (see Clocks and resets). The RTL's state-bound
assertions are back, and synthesis leaves them out. ``ID`` reads 0x524D5002, unchanged since release 1.2.

Views
-----

``make handoff`` writes every view of both levels under ``build/handoff/rmp_top`` and ``build/handoff/rmp_chan`` from
the finished databases in ``build/rmp_top`` and ``build/rmp_chan``. A view is rewritten only when the content of its
inputs changes, and the target fails when any view cannot be made.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rmp_top.gds``
     - Layout, merged with the partitions' GDS. The SRAMs are empty black boxes, as the kit gives no layout for them.
   * - ``rmp_top.lef``
     - Abstract: outline, pins and obstructions (see Layers)
   * - ``rmp_top_ss.lib``, ``rmp_top_tt.lib``, ``rmp_top_ff.lib``
     - Timing views of mode ``func``, one corner each
   * - ``rmp_top.shift_ss.lib``, ``rmp_top.shift_ff.lib``
     - Timing views of mode ``shift`` at SS and FF
   * - ``rmp_top.v``
     - Final netlist, with ``u_chan0`` to ``u_chan3`` as instances of ``rmp_chan``
   * - ``rmp_top.spef``
     - Extracted parasitics of the top's wires
   * - ``rmp_top.MODE.CORNER.sdc``
     - Constraints of modes ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``

The same set exists for ``rmp_chan``, which you need only for flat timing of the whole block.

The timing views are made from flat timing of both levels: the top's and the partition's final netlists are linked
with their hierarchy, the top's SPEF is read, and the partition's SPEF is read once under each ``u_chanK``. Every
loaded net must be annotated or the view is not written. Each mode and corner is timed in a session of its own,
with that mode's constraints without their driving cells, which you supply. Mode ``shift`` has views at SS and FF
only, for setup and hold.

The kit has one set of extraction rules, so one SPEF serves every corner. There are no minimum or maximum RC files.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 431.136 x 101.52 um
   * - Placement grid
     - Place the block's origin on a multiple of 0.048 um in x and 2.16 um in y, as the block places its own
       partitions, so that its M4 and M5 pins fall on your tracks.
   * - Orientation
     - R0 is the orientation that was laid out and checked. MX, MY and R180 keep every layer's direction and can be
       used, but they move the pins to the mirrored edges and the M9 straps to mirrored x positions. R90 and R270 must
       not be used, because they turn the routing directions.
   * - Halo
     - Keep your cells 2 um above and below the block and 1 um beside it, the halo that the block keeps around its
       own macros.

The block has no cell within 0.864 um of its west and east edges or 1.08 um of its north and south edges.

Pins
----

Every signal pin is on the west or the south edge. The west pins lie on M4, from y = 96.012 um downwards every 0.336
um, in this order from north to south.

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
   * - 1 to 3
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
   * - 4 to 79
     - ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``
   * - 80 to 82
     - ``apb_pready``, ``apb_pslverr``, ``apb_irq``
   * - 83 to 88
     - ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
   * - 89 to 98
     - ``scan_in[0]`` to ``[4]``, ``scan_out[0]`` to ``[4]``
   * - 99 to 181
     - ``ing0_valid``, ``ing0_req[0]`` to ``[79]``, ``ing0_ready``, ``ing0_credit``
   * - 182 to 264
     - ``ing1_valid``, ``ing1_req[0]`` to ``[79]``, ``ing1_ready``, ``ing1_credit`` (the last at y = 7.644 um)

The south pins lie on M5 in four groups, one under each partition, each straight below the partition pin that it
joins. Pin n of group k (n from 1, k from 0 to 3) is at x = 135.948 + 76.608 k + 0.432 (n - 1) um, in this order from
west to east.

.. list-table::
   :header-rows: 1

   * - Order n
     - Pins of group k
   * - 1 to 4
     - ``scan_in[5+4k]`` to ``scan_in[8+4k]``
   * - 5 to 13
     - ``sch{k}_crd_valid``, ``sch{k}_crd_copy``, ``sch{k}_crd_fail``, ``sch{k}_crd_id[0]`` to ``[5]``
   * - 14 to 79
     - ``sch{k}_ready``, ``sch{k}_cmd_valid``, ``sch{k}_cmd[0]`` to ``[63]``
   * - 80 to 83
     - ``scan_out[5+4k]`` to ``scan_out[8+4k]``

``VDD`` and ``VSS`` are the M9 straps (see Power).

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - In the block
     - In the abstract
     - Left to you
   * - M1 to M5
     - Rails, cells, signal routing, M5 straps, pins (M4 west, M5 south)
     - Blocked over the whole outline
     - Nothing
   * - M6
     - Straps, the partitions' supply pins, and the buses from the west end to the partitions, which run east over
       the partitions in a band from y = 57.186 to 89.226 um
     - Blocked over the whole outline
     - Nothing
   * - M7
     - Straps, 0.544 um wide and 0.192 um apart, running north: over each partition in pairs every 5.4 um, aligned
       with the partition, and over the west end and the strip of port pockets in pairs every 10.8 um. The buses to
       the partitions.
     - Blocked over the whole outline
     - Nothing
   * - M8
     - Supply straps only, running east: VDD and VSS 1.6 um wide and 1.2 um apart, one pair every 7.2 um
     - 14 strap pairs as 4.4 um high shapes, the lowest from y = 2.28 to 6.68 um and the highest from 95.88 to
       100.28 um, and one shape over the strip of port pockets (y = 1.106 to 6.68 um, x = 122.128 to 418.864 um)
     - The 2.8 um between the pairs
   * - M9
     - Supply straps only, running north, as the block's ``VDD`` and ``VSS`` pins
     - The pins, and each pair as one 4.4 um wide obstruction
     - The 17.2 um between the pairs

You can route over the block on M9 between the strap pairs, and on M8 only in narrow wires between them. The kit asks
for 1 um of space beside a wire over 1 um wide where the two run side by side for 1.8 um or more, so keep your wires
1 um from the straps. That leaves 15.2 um in each M9 gap. It leaves 0.8 um in each of the 13 M8 gaps (y = 6.68 to
9.48 um, then every 7.2 um up to 93.08 to 95.88 um), which is room for minimum-width wires running east and for no
wide route. The abstract gives every shape exactly and leaves out the implant layers of the cells.

The abstract of ``rmp_chan`` blocks M1 to M5 over its outline, keeps its M6 straps and wires as shapes, and leaves
the band from y = 52.866 to 84.906 um free of M6, which the top's buses use.

Power
-----

The block has one supply, ``VDD`` at 0.7 V nominal, and one ground, ``VSS``. Both are pins on M9, 20 straps each,
1.6 um wide and the full height of the die (y = 1.071 to 100.449 um). The VSS straps start at x = 4.064 um and the VDD
straps at x = 6.864 um, each every 21.6 um.

The block's static drop was computed with your bumps modelled as follows, and your bump plan must match it:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bump rows
     - Four, at y = 12.69, 38.07, 63.45 and 88.83 um (an eighth, three, five and seven eighths of the height)
   * - Bumps in a row
     - One on every M9 strap pair, 21.6 um apart, alternating VDD and VSS, each row starting with the other net than
       the row below
   * - Bumps per net
     - 40
   * - Feed model
     - Each bump is a 16 um pad on the one strap of its net under it, fed as five points 4 um apart along the strap
   * - Current per bump
     - About 4.7 mA on each net: 131.0 mW at 0.7 V over 40 bumps (power of the top's sign-off at 1.2 GHz in rel10)

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Result
     - Run
   * - Static drop of the top, 1.2 GHz
     - 2%
     - 1.01% (VDD, at ``u_chan2``), 1.30% (VSS, at ``u_chan0``)
     - sign-off of ``rmp_top_1200`` in rel10
   * - Static drop of the top, 1.125 GHz
     - 2%
     - 0.95% (VDD), 1.23% (VSS), at the same places
     - sign-off of ``rmp_top`` in rel10
   * - Static drop of the top with half the bumps, 1.2 GHz
     - 2%
     - 1.52% (VDD, at ``u_chan1``), 1.95% (VSS, at ``u_chan3``)
     - sign-off's ``ir`` alone on rel10's layout, fed at the rows at an eighth and five eighths of the height only
       (``make ir-half-bumps``, run rel10)
   * - Static drop of the partition, from its M6 pins, 1.2 GHz
     - 1%
     - 0.71% (VDD), 0.70% (VSS), at the device remap SRAM
     - sign-off of ``rmp_chan_1200`` in rel10, fed at the 144 points on each net where the top's M7 pairs cross its
       M6 pins
   * - Power of the block, sustained workload (``test=workload``), TT
     -
     - 131.0 mW at 1.2 GHz, of which 119.8 mW in the partitions and SRAMs; 123.2 mW at 1.125 GHz
     - sign-off of ``rmp_top_1200`` and ``rmp_top`` in rel10
   * - Power of one partition, same workload, TT
     -
     - 26.9 mW at 1.2 GHz, 25.3 mW at 1.125 GHz
     - sign-off of ``rmp_chan_1200`` and ``rmp_chan`` in rel10

With half the bumps (the rows at an eighth and five eighths of the height, 20 on each net at about 9.4 mA) the top
still meets its 2%, with 0.05% to spare on VSS, at the same 131.0 mW (run rel10). Any other plan with fewer bumps must
be judged again.

The 3% of static drop on each rail is shared as 2% for the top and 1% for each partition, because the two add. No
sign-off report gives the power at SS. Leakage there is several times that at TT,
so you must not take the TT figure for the SS power.

Clocks and resets
-----------------

``clk`` (833.33 ps in ``func`` for the 1.2 GHz grade, 888.89 ps for the 1.125 GHz part, 10 ns in ``shift``) clocks
everything but the APB slave, which runs on ``pclk`` (10 ns). The two are asynchronous. Both grades are the same
layout. The insertion delay below runs from the clock pin, driven with an ideal edge, to the clock pins of the
registers and SRAMs, from flat timing of both levels of release 2.1's layout (run rel10) with extracted parasitics
and 5% derates (``make check-flat-timing``, which writes them to ``build/checks/flat_timing/insertion.func.CORNER.txt``).

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - SS, late (ps)
     - SS, early (ps)
     - FF, late (ps)
     - FF, early (ps)
   * - ``clk``, top (8,912)
     - 354.0 to 379.6, mean 365.5
     - 299.8 to 321.0
     - 206.5 to 231.7, mean 219.6
     - 177.8 to 197.9
   * - ``clk``, ``u_chan0`` to ``u_chan3`` (3,300 each)
     - 348.5 to 385.0, means 375.5, 375.1, 374.5, 364.3
     - 300.0 to 328.1
     - 217.1 to 235.2, means 225.6, 226.5, 227.6, 224.7
     - 187.0 to 201.5
   * - ``pclk`` (86)
     - 59.1 to 60.9
     - 49.2 to 50.5
     - 34.2 to 36.2
     - 29.2 to 30.7

The skew of ``clk`` across the whole block is 36.5 ps at SS and 28.7 ps at FF (late arrivals, run rel10). At SS it
lies between the earliest registers of ``u_chan3`` and the latest of ``u_chan0``, and at FF between the top's earliest
and the latest of ``u_chan2``. Within the top's own sinks it is 25.6 ps at SS and 25.3 ps at FF. Against the top's
mean, the partitions' registers are clocked from 1.2 ps early (``u_chan3``) to 10.0 ps late at SS and 5.1 to 8.0 ps
late at FF, inside the layout's window of -15 to +15 ps at SS and 0 to +15 ps at FF, which the partitions' port
budgets carry.

Each partition's clock pin is driven by a BUFx12f leaf of its own, 0.8 to 2.7 um from the pin, at the end of a
repeated feed of BUFx12f cells that starts at the ``clk`` port beside the top's tree and runs east through repeater
islands in the channels between the partitions. Delay steps ahead of each leaf set each partition's offset. ``u_chan0``
to ``u_chan2`` have 6, 4 and 2, the one next to the leaf sized to BUFx6f. ``u_chan3`` has none, because the clock
balance stage took out its one step, so its leaf is driven by the trunk buffer of its island. Nine steps ahead of the
top's tree delay it to match the partitions' own insertion (Megapode-RMP floorplan, Clock plan, and the final netlist
of rel10). Every stage is a cell, so the feed speeds up at FF as the top's tree does.

The transition at each partition's clock pin was taken from the finished top with its extracted wires and the
partitions' views (``make check-clock-pin-slew``, run rel10):

.. list-table::
   :header-rows: 1

   * - Pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``u_chan0/clk``
     - 9.9
     - 7.2
     - 5.9
   * - ``u_chan1/clk``
     - 9.5
     - 6.9
     - 5.6
   * - ``u_chan2/clk``
     - 9.5
     - 6.9
     - 5.6
   * - ``u_chan3/clk``
     - 9.5
     - 6.9
     - 5.6

The kit's rule for register clock pins is 60 ps at TT. The partition's views of rel10 were characterized for clock
transitions from 0 to 318.3 ps at SS and to 318.0 ps at FF. Every pin lies between their points at 5 and 10 ps, and
the check fails when one lies outside a view's tables.

Each reset passes a plain two-stage synchronizer in every domain it reaches.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizers
     - Minimum width
     - Effect when asserted alone
     - First access after release
   * - ``rst_n``
     - ``u_clk_reset`` at the top, ``u_reset_sync`` in each partition
     - 8 ``clk`` cycles, with ``clk`` running
     - Cold reset of the ``clk`` domain at both levels: every register, queue and credit is cleared, a migration is
       aborted, the remap tables are cleared and ``STATUS.RESET`` is set. The ``pclk`` side keeps running.
     - APB accesses complete once the ``clk`` domain is out of reset, and one in flight waits for that. The ``clk``
       side of the APB crossing takes no request in its first 32 cycles out of reset, so that an access whose
       ``apb_pready`` was already on its way is not run twice (Megapode-RMP interface, Resets). Requests are
       taken only after software has programmed the block and set the port enables in ``CTRL``, when ``ing{p}_ready``
       rises. Table writes wait until each partition has reported its table clear (256 cycles).
   * - ``presetn``
     - ``u_pclk_reset``
     - 4 ``pclk`` cycles, with ``pclk`` running
     - Resets the APB slave and the ``pclk`` side of its crossing. A transfer in flight is dropped without
       ``apb_pready``. A transfer that the slave has sampled still takes effect once in the ``clk`` domain, except
       when ``presetn`` comes while the ``clk`` domain is in reset or in its first 32 cycles out of it, before the
       ``clk`` side has taken the transfer, which is then dropped as well. The ``clk`` domain and its traffic keep
       running.
     - An APB access in the first ``pclk`` cycle after ``presetn`` has taken effect completes normally.

``rst_n`` acts on the top two ``clk`` cycles after the pin and on the partitions two cycles later. Both resets are
timed as asynchronous inputs, bounded to one ``clk`` period (833.33 ps at 1.2 GHz, 888.89 ps at 1.125 GHz) from the
pin to the first synchronizer stage, with no hold check.
The timing views cannot express that bound (it ignores the clock's insertion delay), so you must keep your reset
paths to the block within it yourself.

Timing
------

Port budgets
~~~~~~~~~~~~

The block was signed off with these budgets, counted from the mean clock arrival at its registers. Inputs are driven
by ``BUFx4_ASAP7_75t_L`` and outputs load 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``ing{p}_valid``, ``ing{p}_req``
     - ``clk``
     - 470, 0
     -
   * - ``ing{p}_ready``, ``ing{p}_credit``
     - ``clk``
     -
     - 450, 0
   * - ``sch{k}_crd_*``
     - ``clk``
     - 360, 0
     -
   * - ``sch{k}_ready``, ``sch{k}_cmd_valid``, ``sch{k}_cmd``
     - ``clk``
     -
     - 330, 0
   * - APB inputs and outputs, ``scan_in[4]``, ``scan_out[4]``
     - ``pclk``
     - 4,000, 0
     - 4,000, 0
   * - ``scan_in``, ``scan_out`` other than bit 4
     - ``clk``
     - 300, 0 in ``func``, 4,000, 0 in ``shift``
     - the same
   * - ``rst_n``, ``presetn``
     - none
     - at most one ``clk`` period to the first synchronizer stage
     -

Paths between ``clk`` and ``pclk`` are bounded to one ``clk`` period without hold checks, because every word that crosses is
held stable for two cycles of the receiving clock behind a synchronized handshake.

The route stage repairs the hold of every port timed against ``clk`` with 40 ps more than the budgets above ask, and the
inputs' setup with 30 ps more, because the chip times the ports from the register nearest the mean of all
registers, which shares no clock path with the top's own (Megapode-RMP floorplan, Clock plan). In flat timing of
rel10 the ``clk``-timed outputs keep +68.9 ps of hold at SS and +27.9 ps at FF, and the inputs keep +109.2 ps at SS
and +56.5 ps at FF.

The hand-off SDC gives the same budgets as plain numbers from the ideal clock edge at the clock pin, so it needs no
script of the sign-off installation. Each input delay is the budget plus the clock arrival at the register nearest the
mean (``clk`` at SS in rel10: 356.5 ps late and 301.7 ps early, so ``ing0_valid`` gets 826.5 and 301.7 ps). Each output delay
is the budget less that arrival, moved further by the clock reconvergence credit that the timer gives an output
against a register's clock, port by port. The numbers therefore differ from corner to corner. ``make
check-handoff-sdc`` shows that every port's setup and hold slack under the hand-off SDC is within 0.5 ps of the
project's SDC, in both modes and at all three corners. In rel10 the largest difference was 0.001 ps.

Timing views
~~~~~~~~~~~~

Time the views with the 5% early and late cell derates that you set on every cell. Their setup and hold arcs already
hold the block's derates, and their clock-to-output arcs take yours. Load the ``func`` views for function and the
``shift`` views for scan shift, with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns.

``make check-views`` puts each level's SS and FF views of both modes in a netlist of their own and compares every data
port's setup and hold slack with flat timing of the finished layout, with the same constraints. The limit is 2 ps.
The release run rel10 gave these results:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Port slacks compared
     - Largest difference, SS (ps)
     - Largest difference, FF (ps)
   * - ``rmp_top``, ``func``
     - 1,150
     - 0.57
     - 0.62
   * - ``rmp_top``, ``shift``
     - 1,154
     - 0.57
     - 0.62
   * - ``rmp_chan``, ``func``
     - 412
     - 0.87
     - 0.41
   * - ``rmp_chan``, ``shift``
     - 414
     - 0.87
     - 0.41

In ``func``, ``rst_n`` and ``presetn`` are not compared, for the reason given under Clocks and resets. In ``shift``
they are plain inputs timed like the scan data, and both their setup and their hold slack are compared. The two kinds
of view differ only at these ports.

The shift constraints exclude the hold check of each reset at the first stage of its synchronizer (``meta_q``), because
nothing reads that stage while ``test_mode`` is 1. The view writer leaves out exceptions given with ``-to``, so each
level's shift views are written with a view-only SDC (``constraints/rmp_top.shift.view.sdc`` and
``constraints/rmp_chan.shift.view.sdc``) that disables the check arcs of ``meta_q`` in place of that exception.
Sign-off reads the shift SDCs alone, and they are unchanged. The view-only SDC also drops the setup check at
``meta_q``, which is right in shift for the same reason. That check does not set a reset's setup slack, because flat
timing keeps it and still gives the shift views' figures at SS in rel10: 5,166.3 ps (``rst_n``) and 5,843.1 ps
(``presetn``) at the top and 5,656.4 ps at the partition, counted from the ideal clock edge as ``make check-views``
counts them. The shift views' setup and hold slacks of both resets agree with flat timing's within 0.1 ps at SS and
FF, at both levels (``make check-views``, run rel10).

The SRAMs (two ``fakeram_256x64`` at the top, four ``fakeram7_256x32`` and one ``fakeram7_64x28`` in each partition)
have a typical view only, so every figure that runs through them is an estimate. They carry a 10% derate at every
corner.

Bus plan and partitions
~~~~~~~~~~~~~~~~~~~~~~~

Every bus between the top and a partition is one stage, from a register on one level to a register on the other,
driven by strong buffers at both ends. The buses of ``u_chan2`` and ``u_chan3`` are repeated once, in the
repeater islands between the partitions (BUFx12f towards the partition, BUFx8 back, in the final netlist of rel10),
and every bus reaches its far pins in at most 152.6 ps at SS (Megapode-RMP floorplan, Bus plan). The top registers
``cpl`` and ``req_credit`` where they arrive. Slacks are from flat timing of run rel10 at 833.33 ps in mode ``func``,
setup at SS and the lesser hold slack of SS and FF, the worst of the four partitions. Over the whole block, flat
timing of rel10 meets setup by 3.7 ps at SS (``ing0_req[42]``) and hold by 12.8 ps at SS and 4.3 ps at FF, in both
modes.

.. list-table::
   :header-rows: 1

   * - Bus
     - Layers
     - Setup slack (ps)
     - Hold slack (ps)
   * - ``req_valid``, ``req_data``
     - M6, M7
     - 236.1
     - 48.5
   * - ``cfg_valid``, ``cfg_data``
     - M6, M7
     - 67.7
     - 52.6
   * - ``req_credit``
     - M6, M7
     - 419.6
     - 56.0
   * - ``cpl``
     - M6, M7
     - 356.8
     - 38.4
   * - ``sch{k}_*``
     - M5, from the partition's south pins straight down to the block's ports through one port buffer
     - in the block's sign-off
     - in the block's sign-off

The partition's budgets count from the mean clock arrival at its own registers.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Max, min (ps)
   * - ``req_valid``, ``req_data``, ``cfg_valid``, ``cfg_data`` in
     - 300, 0
   * - ``req_credit``, ``cpl`` out (20 fF)
     - 300, 0
   * - ``sch_crd_*`` in
     - 415, -40
   * - ``sch_ready``, ``sch_cmd_valid``, ``sch_cmd`` out (6 fF)
     - 385, 0
   * - ``scan_in``
     - 300 in ``func``, 4,000 in ``shift``; -40
   * - ``scan_out``
     - 300 in ``func``, 4,000 in ``shift``; 0

The partition's west pins lie on M4 from y = 82.476 um downwards every 0.192 um: ``req_valid``, ``req_data[0]`` to
``[62]``, ``req_credit``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``cfg_valid``, ``cfg_data[0]`` to ``[38]``,
``cpl[0]`` to ``[23]``. Its south pins lie on M5 from x = 2.028 um eastwards every 0.432 um, in the order of the
block's south groups above; each is 0.024 um wide and 0.3 um deep.

Test
----

``test_mode`` and ``scan_en`` are both 0 in function and both 1 during shift. ``test_mode`` takes the reset
synchronizers out of the reset path so that ``rst_n`` and ``presetn`` reach the registers directly. ``scan_en``
selects the scan input of every scan flop and opens every clock gate. Shift runs at 100 MHz (10 ns) on both clocks.
Each partition buffers both inputs next to its pins, which load the top's wires with 0.67 fF (``scan_en``) and
1.9 fF (``test_mode``) in its SS view (run rel10).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops per chain
   * - 0 to 3
     - ``clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]`` (west)
     - 2,227 each
   * - 4
     - ``pclk``
     - ``scan_in[4]``, ``scan_out[4]`` (west)
     - 83
   * - 5 + 4k + j, through chain j of ``u_chan{k}``
     - ``clk``
     - ``scan_in[20:5]``, ``scan_out[20:5]`` (south)
     - 824, 824, 824, 822 in each partition

That is 21 chains and 22,167 scan flops. Every scan flop inverts, and chain 2 of each partition has four more
inversions (828 on its 824 flops), so a chain's output is inverted when its length is odd (run rel10). The reset
synchronizers' first stages are on no chain.

``make check-scan`` traced every chain of the finished partition and of the top in rel10 and simulated a
pseudo-random sequence through all 21 in mode ``shift`` in four states. Every chain passed: its first known output came after as
many cycles as it has flops, and the 128 bits after that equalled its input.

Caveats
-------

* The static drop assumes the bump model under Power. With half the bumps the top meets its 2% at 1.2 GHz with 0.05%
  to spare on VSS (see Power). The 1.125 GHz part was not run with half the bumps.
* Over the block, M8 is free only in 2.8 um gaps (see Layers).
* Every figure that runs through an SRAM rests on its typical-only view and is an estimate.
* The power figures are at TT. None is given at SS.
* The hand-off views were not read by a chip-level placement, route or timing run, and no LVS of the merged GDS was
  run, because the flow's LVS does not run as installed.
