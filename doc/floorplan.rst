Megapode-RMP floorplan
======================

Megapode-RMP is laid out in two levels. The channel partition ``rmp_chan`` is hardened once and placed four times, as
``u_chan0`` to ``u_chan3`` from west to east, in a row along the south edge of the top level ``rmp_top``. The top's
own logic and its two bitmap SRAMs fill the west end. The buses between the levels run east over the partitions on
M6, in a band that every partition keeps free of M6. The flow that builds both levels is in ``flow/``, and the tools
that run it are named in ``tools/README.rst``. Every figure below names the run that produced it, and the runs are
listed in the run table (Runs, in ``runs/``).

Channel partition
-----------------

Outline
~~~~~~~

The outline follows from the synthesized partition at 52% utilization, counted as cells, taps and macros over the
core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - Cells after synthesis
     - 1,399.6
     - run chan-s3: 2,891.9 in all, less the SRAMs
   * - Scan flops in place of plain ones
     - 236.1
     - 3,239 flops at 0.0729 each (SDFHx1 against DFFHQNx1)
   * - Taps and end caps
     - 35.2
     - 1,208 cells of 0.0292 (run chan-p7 floorplan)
   * - SRAMs
     - 1,492.3
     - 4 x fakeram7_256x32 (8.36 x 42) and 1 x fakeram7_64x28 (14.63 x 6)
   * - Sum
     - 3,163.3
     -
   * - Core at 52%
     - 6,083
     -

The height is set by the SRAMs, which must all lie south of the band. The device remap SRAM sits near the core's south
edge, at y = 2.16 um, and the four remap SRAMs stand above it at y = 8.64 um, so their tops are at 50.64 um. With the
2 um row keep-out above them, the band cannot start below 52.64 um, and since it starts at 55% of the height, the
height must be at least 95.7 um. The die is 96.12 um high: 348 rows of 0.27 um and a margin of 1.08 um above and
below. The width is then 6,083 / 93.96 = 64.74 um of core, rounded up to 64.8 um, a multiple of 0.432 um so that the
edges fall on both the placement site (0.054 um) and the M5 track pitch (0.048 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 66.528 x 96.12 um
   * - Core
     - (0.864, 1.08) to (65.664, 95.04) um, 6,088.6 um2
   * - Planned utilization
     - 52.0% (run chan-s3 and the table above)
   * - Utilization after placement
     - 53.8% (run chan-p7, with port buffers, the scan enable tree and repairs)
   * - Reserved M6 band
     - y = 52.866 to 84.906 um (55% of the height, one third of it high)

The first estimate of about 82 x 105 um assumed 2,900 um2 of cells. The RTL has about half of that, and a partition
of that size was only 31.5% full (run chan-p1), so the outline was replaced. It was derived again when the copy
tracker grew from 32 to 48 entries (run chan-s3), which took the partition on its earlier outline to 60.2% (run
chan-p4).

SRAMs
~~~~~

The remap SRAMs have all their pins on one edge, on M4. They stand as two mirrored pairs side by side, each pair with
its pin edges facing the logic column between them. The two pairs stand back to back in the middle. Each logic
column is (64.8 - 4 x 8.36) / 2 = 15.68 um wide, and its rows keep 1 um from the SRAMs on either side.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Lower left (um)
     - Orientation
     - Pin edge
   * - ``u_row_remap.g_way[0].u_mem.u_ram``
     - fakeram7_256x32
     - 0.864, 8.64
     - MY
     - east, column A
   * - ``u_row_remap.g_way[1].u_mem.u_ram``
     - fakeram7_256x32
     - 24.904, 8.64
     - R0
     - west, column A
   * - ``u_row_remap.g_way[2].u_mem.u_ram``
     - fakeram7_256x32
     - 33.264, 8.64
     - MY
     - east, column B
   * - ``u_row_remap.g_way[3].u_mem.u_ram``
     - fakeram7_256x32
     - 57.304, 8.64
     - R0
     - west, column B
   * - ``u_device_remap.u_mem.u_ram``
     - fakeram7_64x28
     - 51.034, 2.16
     - R0
     - west, toward the command formatter and the south pins

The SRAMs' y positions are multiples of 2.16 um, which puts their M4 pins on the M4 tracks (0.048 um pitch) and their
edges on the rows. The strip under the remap SRAMs and the device remap SRAM holds the command formatter, which
drives the south pins.

Pins
~~~~

The west pins lie on M4 in the band's rows, from y = 82.476 um downwards at 0.192 um (four tracks), in this order from
north to south:

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
   * - 1 to 65
     - ``req_valid``, ``req_data[0]`` to ``req_data[62]``, ``req_credit``
   * - 66 to 69
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
   * - 70 to 109
     - ``cfg_valid``, ``cfg_data[0]`` to ``cfg_data[38]``
   * - 110 to 133
     - ``cpl[0]`` to ``cpl[23]``

The south pins lie on M5 on the south edge, from x = 2.028 um eastwards at 0.432 um (nine tracks), in this order from
west to east. Each is 0.024 um wide and reaches 0.3 um into the partition, so that the partition's own wire can take a
via inside the pin: at 0.084 um it left some pins upwards, and the top's wire into the pin then ended within that
wire's end-of-line keep-out (design review, finding C9). While the partition routes, its wires keep off the pin's
track from 0.06 um above the pin and off the tracks beside it, up to 1.2 um from the edge.

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
   * - 1 to 4
     - ``scan_in[0]`` to ``scan_in[3]``
   * - 5 to 13
     - ``sch_crd_valid``, ``sch_crd_copy``, ``sch_crd_fail``, ``sch_crd_id[0]`` to ``sch_crd_id[5]``
   * - 14 to 79
     - ``sch_ready``, ``sch_cmd_valid``, ``sch_cmd[0]`` to ``sch_cmd[63]``
   * - 80 to 83
     - ``scan_out[0]`` to ``scan_out[3]``

The top places its own south ports straight below these pins, in the same order.

Power grid
~~~~~~~~~~

The cells take their supply from M1 and M2 rails on every row. M5 straps (0.12 um wide, 1.35 um pitch) run north over
the whole core and over the SRAMs, whose M4 supply pins they join. M6 straps (0.288 um wide, 5.4 um pitch) run east in
two sets: ten pairs south of the band, from y = 1.45 to 50.72 um, and two pairs north of it, from y = 85.29 to 91.36
um. No M6 strap, via or pin lies in the band. The M6 straps are the partition's supply pins, which the top's M7 straps
join.

The M5 pitch is a quarter of the M6 pitch because of the SRAMs. Sign-off puts an SRAM's current into its 0.096 um wide
M4 supply pins at the middle of the macro, and from there it flows along the pins to the nearest M5 vias. The device
remap SRAM dropped 2.13% of the supply with a 5.4 um pitch (run chan-f1) and 1.17% with 2.7 um (run chan-f2), against
the 1% allowed, while no cell dropped more than 0.9%. At 1.35 um each pin meets a via of its net every 1.35 um, and the
straps take 23% of the M5 tracks.

Sign-off feeds the partition where the top feeds it: at each crossing of a top M7 strap with an M6 pin of the same
net, every 5.4 um along the pin. The top's M7 straps repeat with the partitions (see the top's power grid below), so
every copy is fed at the same points, 144 on each net. The list in ``signoff/rmp_chan.common.toml`` is written by
``flow/power_sources.py``. With these points the partition drops 0.67% on VDD and 0.66% on VSS (run chan-g1), against
its 1%. With the earlier top grid, which crossed the pins every 10.8 um at points that suited ``u_chan0`` alone, it
dropped 0.92% (run chan-f4).

Clock plan
~~~~~~~~~~

The partition has one clock, ``clk``, entering on the west edge in the band. Its tree is built of LVT buffers (BUFx4
to BUFx12f) with a skew limit of 30 ps, its wires estimated on M5. In run chan-c5 it reaches its sinks in 185 to 195
ps (skew 10.5 ps).

The top reads the finished partition: its abstract LEF and one Liberty view for each corner (SS, TT, FF), each written
in a session of its own with only that corner loaded, and timed on the partition's own extracted SPEF. The views are
timed from the partition's constraints without their driving cells, which the top supplies. With several corners
loaded, a view takes the slow corner's clock-to-output, which hides hold misses at the top.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/rmp_chan``
     - Written by
   * - Abstract
     - ``rmp_chan.lef`` (compact), ``rmp_chan.detailed.lef``
     - ``flow/abstract.tcl``, slow corner session, then ``flow/abstract_compact.py``
   * - Timing, by corner
     - ``rmp_chan_ss.lib``, ``rmp_chan_tt.lib``, ``rmp_chan_ff.lib``
     - ``flow/abstract.tcl``, one session a corner
   * - Netlist, parasitics, constraints
     - ``final.v``, ``final.spef``, ``final.sdc``
     - ``flow/finish.tcl``
   * - Layout
     - ``final.def``, ``final.gds``
     - ``flow/finish.tcl``, ``flow/gds_merge.py``

The abstract is written with the partition's own shapes, unmerged, and then made compact, because sign-off's
routing check of the top did not finish within its time-out on all 480,000 of them (design review K5). The top's
wires reach a partition only near its edges below M6, so the compact abstract keeps the shapes as written where the
top can come, and merges the rest:

.. list-table::
   :header-rows: 1

   * - Layer
     - In the compact abstract
   * - M1
     - One rectangle over all the cells' shapes
   * - M2 to M5
     - Shapes within 2 um of an edge as written, one rectangle over the rest
   * - M4 and M5 at the pins
     - The partition's own wire on a signal pin left out, from the pin to 0.072 um past its ends, since it is the
       pin's net and would otherwise put an obstruction's corners inside the end-of-line keep-out (0.048 um) of the
       top's wire into the pin
   * - M6
     - Shapes as written, with the band free
   * - V3 to V5
     - The partition's cuts within 2 um of an edge, read from its DEF, so that the top's router keeps its own cuts
       33 nm from them (design review K4)

In run grade-c3 that is 10,195 rectangles in place of 479,728. Every merged rectangle covers the shapes it replaces,
so the top routed against it keeps clear of the partition's wires, and ``drc`` and ``make check-edge-cuts`` read
the real shapes. The chip's own abstract of the partition, in the hand-off, blocks M1 to M5 whole.

The GDS is merged from the final DEF, read with the platform's LEFs and layer map, and the kit's cell GDS read where
it lies. Cells stay instances, pins go to the layer map's pin datatype (251) with their labels, and the SRAMs, which
have no layout, are empty black boxes. The top's GDS takes the partition's GDS as it is, with the partition's own vias
renamed so that they cannot merge with the top's.

Top level
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Partitions
     - 4 x 66.528 + 3 x 10.08 = 296.35 um wide, 96.12 um high
     - the partition's outline
   * - West end logic
     - 4,788.9 um2 of cells, 659.4 um2 more for scan, 1,404.5 um2 of SRAM
     - run top-s4 (28,010 cells, 6,193.3 um2 with the SRAMs), 9,045 scan flops
   * - West end core
     - 130.896 x 99.36 um (x = 0.864 to 131.76)
     - sized for about 55% utilization
   * - Die
     - 431.136 x 101.52 um, an aspect of 4.25 to 1
     -
   * - West end utilization after placement
     - 58.3%
     - run top-p10: 6,137.9 um2 of cells (the port buffers under the partitions included), 38.8 um2 of taps, 1,404.5
       um2 of SRAM

The first estimate of 72 x 105 um for the west end was for 15,000 cells. Synthesis gives nearly twice that (28,010
cells in run top-s4), so the west end is 131 um wide.

The partitions stand at y = 4.32 um, a multiple of 2.16 um, which keeps their M4 and M5 pins on the top's tracks.
Their x positions are 133.92, 210.528, 287.136 and 363.744 um: a pitch of 76.608 um, which leaves channels of 10.08 um
(210 M5 tracks). A gap of 2.16 um separates the west end's last row from ``u_chan0``.

Keep-outs
~~~~~~~~~

The top places no cell over a partition. Its rows are cut at x = 131.76 um, and hard placement blockages cover
everything east of that line, channels included, but for one pocket under each partition and one island in each
channel between two partitions. Outside the islands the channels carry only the top's wires and its M8 and M9
straps. The bus nets to the partitions' west pins are held to M6 and M7, and each is driven at the top's end by a
BUFx16f that later repairs leave alone.

Each pocket holds the buffers of the top's south ports for one partition: four rows from y = 1.08 to 2.16 um, from
1.08 to 39.96 um east of the partition's west edge, under its south pins. An exclusive region fences each pocket, and
the port buffers are its only members, so that no repair buffer lands there. The blockages stop at y = 3.24 um, and
the rows between 2.16 and 3.24 um are cut by the 2 um keep-out under the partitions.

Repeater islands
~~~~~~~~~~~~~~~~

Each of the three channels between partitions holds one island of rows at the band's height, for the partitions' clock
feed and the repeaters of the far buses. The channels stay 10.08 um wide, within the 12 um that the requirements allow
for the plain channels between partitions. The islands are the only cells in them, and the floorplan check fails on any
other cell in a channel. Island k lies in the channel west of ``u_chan{k}``, 0.54 um clear of both partitions, from y =
57.24 to 89.10 um (118 rows, the band's height less its part-rows). Its rows are made by the floorplan script, with a
tap cell at the west end of every row, since the tap command leaves rows this short without taps. An exclusive region
fences each island, and only the feed's cells and the bus repeaters join its group, so that no repair buffer lands
there. The islands take their supply from M1 and M2 rails on their rows and M5 straps that run from the island south
down the channel to y = 3.24 um, where stacked vias join them to the M8 mesh below the band. No M6 or M7 power shape
stands in a channel within the band's height, where the buses cross the channel on M6 and turn down to the partition's
west pins on M7: a via stack at every crossing of an M5 strap with an M8 strap there would close about 221 of the band's
500 M6 tracks across the channel.

.. list-table::
   :header-rows: 1

   * - Island
     - x (um)
     - Holds
   * - 1
     - 200.988 to 209.988
     - feed trunk 1 and leaf 1, repeaters of ``u_chan2``'s ``req_credit`` and ``cpl``
   * - 2
     - 277.596 to 286.596
     - feed trunk 2 and leaf 2, repeaters of ``u_chan3``'s ``req_credit`` and ``cpl``
   * - 3
     - 354.204 to 363.204
     - feed trunk 3 and leaf 3

SRAMs
~~~~~

The two bitmap SRAMs (fakeram_256x64, 16.72 x 42 um) stand one above the other at x = 40.176 um, at y = 4.32 and
51.84 um, both in orientation MY, so that their pins face east to the migration logic. The ingress and decode logic
fills the 39 um between them and the west edge.

Pins
~~~~

The west pins lie on M4, from y = 96.012 um downwards at 0.336 um: the APB port, ``pclk``, ``presetn``, ``clk``,
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``, then ingress port 0 and ingress port 1.
Each scheduler's ports ``sch{k}_*`` and partition k's scan ports ``scan_in[5+4k+j]`` and ``scan_out[5+4k+j]`` lie on
M5 on the south edge, each straight below the partition pin that it joins.

Power grid
~~~~~~~~~~

The west end has M1 and M2 rails and M5 and M6 straps as in the partition. Above them the grid is built for the
partitions, which draw 36 mA each on each net (25.2 mW at 0.7 V, run chan-g1), while the west end draws about 31 mA
(21.5 mW of the top's 122.5 mW, run top-f5).

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M7
     - 0.544 um wide, pairs at 10.8 um
     - west end, and the strip of port buffer pockets under the partitions
   * - M7
     - 0.544 um wide, pairs at 5.4 um, the first 0.224 um from the partition's west edge
     - over each partition, from a grid of the partition's own
   * - M8
     - 1.6 um wide, 1.2 um apart, pairs at 7.2 um
     - whole die
   * - M9
     - 1.6 um wide, 1.2 um apart, pairs at 21.6 um
     - whole die, the top's supply pins

The core grid is built first, with temporary obstructions on M5, M6 and M7 over the partitions and channels above
the pocket strip. The partitions' M7 grid follows in a second pass, once those are gone, and joins the core's M8
(``flow/rmp_top/power.tcl``). Run top-g2 had stopped the core's M7 at the west end, and the pockets' cells, fed only
along 250 um of M6 in the strip, dropped 4.6%.

Wires this wide need 1 um of space on M8 and M9, and 0.8 um left 25 spacing faults in run top-r1. The vias between M6
and M7 are spaced at 0.078 um and those between M8 and M9 at 0.114 um, as the kit's rules require. A crossing of an M7
strap with a partition's M6 pin holds 28 cuts (0.29 ohm), one of M7 and M8 147 cuts and one of M8 and M9 196 cuts.

Sign-off puts a partition's current into each of its supply pins at the pin's middle, so each of the 12 M6 pins of a
net takes about 3.0 mA at x = 33.26 um from the partition's west edge. The old grid ran the die's M7 straps at 10.8 um
with no relation to the partitions, and on ``u_chan3`` the nearest straps crossed the pins 5.3 um either side of that
point. M6 has 1.32 ohm per um at 0.288 um width, so the current met 7.0 ohm each way, 3.5 ohm in parallel, and dropped
10.5 mV (1.5% of the supply) on M6 alone. The M7 straps over a partition now repeat with it, and a pair straddles the
middle: the VDD strap's centre lies 0.10 um from it and the VSS strap's 0.64 um, so M6 adds 0.13 and 0.75 ohm (0.4 and
2.2 mV). From the crossing the current climbs through the 28 cuts (0.9 mV), runs along M7 (0.74 ohm per um) at most
3.6 um to an M8 strap of its net, spreads in M8 (0.25 ohm per um) to the M9 straps and reaches the bumps through M9.
Since a partition's current enters on one line, the spread in M8 and M9 takes most of what remains. Halving the M8
pitch from 14.4 um of free space between pairs to 2.8 um gives each M7 strap four times as many ways up.

The figures below are static drops with the bump model of the next paragraph. The first four rows were taken at the
power stage of the top with the partitions' and SRAMs' power alone, which gives the partitions' drop to within
0.01% of sign-off (3.08% and 3.13% against 3.08% and 3.13% on top-f5).

.. list-table::
   :header-rows: 1

   * - Grid over the partitions
     - VDD
     - VSS
   * - Die's M7 at 10.8 um, M8 at 21.6 um (run top-f5)
     - 3.08%
     - 3.13%
   * - Partition M7 at 10.8 um, aligned, M8 at 21.6 um
     - 1.93%
     - 2.33%
   * - Partition M7 at 10.8 um, aligned, M8 at 10.8 um
     - 1.40%
     - 1.60%
   * - Partition M7 at 5.4 um, aligned, M8 at 7.2 um
     - 0.95%
     - 1.22%
   * - The same, with half the bumps (rows at 1/8 and 5/8 only)
     - 1.43%
     - 1.77%

The sign-off of the release layout (run rel4), with the top's own cells and the partitions' power from their runs,
gives 0.95% on VDD (at ``u_chan2``) and 1.23% on VSS (at ``u_chan0``), against the top's 2%.

The M7 straps over a partition take 1.28 um of every 5.4 um, about 24% of its M7 tracks. The buses need little M7
there. Their 528 nets (132 to each partition) run east on M6 in the band and turn down to the partitions' west pins in
the channels, which carry no M7 strap at all: a channel has 157 M7 tracks for the 132 nets of its partition. Over the
partitions M7 serves only to change M6 tracks and the top's other wires near the west end (see the routing figures of
the run record for the counts).

The chip feeds the top through bumps over its M9 straps, and the drop depends on where they stand. The block therefore
requires this supply model of the chip. The bumps stand in four rows, at an eighth, three, five and seven eighths of the
die's height (y = 12.69, 38.07, 63.45 and 88.83 um, 25.38 um apart), with one bump on every M9 strap pair, so that the
bumps of a row are 21.6 um apart and alternate between VDD and VSS. Each row starts with the other net than the row
below, so that each net has a bump every 43.2 um along a row and the rows are staggered. That is 40 bumps on each net
for the 431 x 102 um die, each carrying about 4.4 mA (175 mA on each net at the block's 122.5 mW, run top-f5). Each bump
is modelled as a 16 um pad that lands on the one strap of its net under it, as five feed points 4 um apart along the
strap. The list in ``signoff/rmp_top.common.toml`` is written by ``flow/power_sources.py`` from the top's DEF. The top's
limit is 2% of static drop, and each partition's 1% comes on top of what its M6 pins see. With half the bumps the
partitions stay within the top's 2% (the last row of the table), so the margin is known.

Clock plan
~~~~~~~~~~

``clk`` and ``pclk`` enter on the west edge. The top's tree for ``clk`` serves the west end's registers, clock gates
and SRAMs, and is built by the tree builder with a skew limit of 30 ps. The four partitions do not hang on that tree.
Each partition's clock pin is driven by a feed of its own, made of buffers placed by
``flow/rmp_top/clock_feed.tcl``, which finds every object by query. The feed is built in the clock tree stage, after
the tree builder has built the top's tree without the partitions.

.. list-table::
   :header-rows: 1

   * - Cell
     - Where
     - Drives
   * - ``clock_feed_root``
     - west end, next to the ``clk`` port
     - ``clock_feed_west``
   * - ``clock_feed_west``
     - west end, halfway east
     - ``clock_feed_junction``
   * - ``clock_feed_junction``
     - west end, at its east edge, at the height of the partitions' clock pins
     - the leaf of ``u_chan0`` and the trunk buffer of island 1
   * - ``clock_feed_trunk1`` to ``clock_feed_trunk3``
     - islands 1 to 3
     - the leaf of its island and the trunk buffer of the next island
   * - ``clock_feed_leaf0`` to ``clock_feed_leaf3``
     - at the east edge of the west end for ``u_chan0``, in island k for ``u_chan{k}``
     - the partition's ``clk`` pin, within 3.5 um, on the NDR below
   * - ``clock_feed_delay_junction_{i}``
     - west end, ahead of the junction
     - delay steps that all four partitions share
   * - ``clock_feed_delay{k}_{i}``
     - ahead of each leaf, in its island or in the west end
     - delay steps of one partition

The root's input joins the ``clk`` port's net beside the root buffer of the top's tree, so both start at the port. Every
stage is LVT: the root, the west buffer, the junction, the trunk buffers and the leaves are BUFx12f_ASAP7_75t_L, and
so are the delay steps, except the step that drives a leaf, which is one of BUFx12f, BUFx8, BUFx6f or BUFx4. No wire
between two feed cells is longer than 78 um, and the feed's nets are routed on M6 and M7 (the trunk) or M4 to M7 (the
leaves) with double spacing. The feed is therefore made of cells that speed up at FF as the top's tree does, and the
wire's share of its delay, which does not scale with the corner, is small; it is largest on the path to ``u_chan3``.

The delays are derived on the layout. The path to ``u_chan3`` passes seven buffers besides its steps (root, west,
junction, three trunk buffers, leaf) and the path to ``u_chan0`` four. Right after the tree is built, the feed script
times the layout at SS on global routes and computes for each partition the arrival at its registers: the arrival at
its clock pin plus the insertion delay of its timing view at that pin's slew, less the view's bias. The view's clock
tree path lies later than the mean arrival at the partition's registers, which flat timing measures, by 1.3 ps at SS
and 2.5 ps at FF (run grade-b1, view against flat means); with the bias taken off, the flow's offsets and flat
timing's agreed within 0.1 ps at every partition and corner in run grade-b2. The script delays the top's tree behind
the port by whole steps until even the latest partition needs a step of its own, then places as many steps ahead of
each leaf as bring it nearest the aim, and finally sizes the step that drives each leaf: each size's change is
measured with all four partitions' steps swapped at once, and each partition takes the size, and one step more or
fewer, that lands nearest the aim. Whole steps are about 17 ps at SS; the sizes lie 3 to 11 ps above a BUFx12f step,
so the feed foretells each partition within a few ps (within 0.6 ps of what the next timing measured in run grade-b2).
The steps that all four partitions need, less two, stand ahead of the junction, so that every partition keeps at
least two steps of its own where it needs two or more (design review, Release 2.0 review, H2).

.. list-table::
   :header-rows: 1

   * - Partition registers against the top's mean clock arrival
     - SS
     - FF
     - Why
   * - Window, checked by flat timing
     - -15 to +15 ps
     - 0 to +15 ps
     - Port budgets carry 15 ps for the clock offset. At FF a partition clocked early moves every port's hold the
       wrong way: flat timing counts the ports from the mean of all 21,887 registers, of which the partitions hold
       12,980, so a partition offset of d moves the ports' hold by about 0.59 d. Release 1.1's worst FF hold, +7.0 ps
       on ``ing0_req[64]``, came with the partitions 8.4 ps late, and with them 15 ps early it would be about -6.9
       ps. No partition may therefore be early at FF.
   * - Aim of the feed, on the feed stage's global routes
     - +14 ps
     - not aimed
     - How a partition's FF offset follows its SS offset depends on its feed: the far partition, with the most wire,
       came 5.6 ps later at FF than at SS in run grade-b1, and ``u_chan0`` with a BUFx4 step 7.3 ps earlier in run
       grade-b2, so no single aim at SS holds every partition in both windows. The routed feed landed 5.3 to 7.9 ps
       earlier than foretold in grade-b1 and 1.9 to 3.4 ps earlier in grade-b2; +14 ps on the estimate puts the
       partitions near +9 ps at SS once routed, and the balance stage trims what ends outside.
   * - Trim window of the balance stage
     - -14 to +14 ps
     - +1 to +14 ps
     - 1 ps inside flat timing's windows, for what the flow's measure and flat timing may still differ.

After routing, the clock balance stage (``flow/rmp_top/clock_balance.tcl``) measures the offsets on the extracted
layout at SS and FF, each in its own session. It is kept as a trim for a partition that ends outside its trim window,
because the routed feed differs from the estimate it was sized on by a few ps from build to build. For such a
partition it measures, on the routed wires, each size of the step that drives the leaf (all four partitions swapped at
once, each size timed at SS and FF), and takes the size and at most two steps more or fewer (about 35 ps at SS) that
leave it deepest inside both windows, the fewest changes first. A partition may lose all its own steps only with the
cell next to its leaf kept. The changed cells are placed and their nets routed again, the offsets are measured once
more and reported, whether anything changed or not. A trim larger than that points to a fault in the feed or its
estimate and must be mended there.

Each partition's clock pin must see a transition of at most 60 ps at TT (the kit's rule for register clock pins),
which the leaf within 3.5 um gives with a wide margin. ``make check-clock-pin-slew`` measures it at SS, TT and FF on
the finished top and fails above 60 ps at TT or outside the range of the partition view's tables at SS and FF.

The top's own tree reaches its registers in 390.7 to 412.1 ps at SS (mean 400.4 ps) and in 224.4 to 247.7 ps at FF (run
grade-base). The 5% derates make a register's clock up to 5% later when it launches and 5% earlier when it captures,
except on the part of the tree that both share, which the timer credits back. Between two of the top's registers whose
branches part near the root, that costs about 0.1 x 400 = 40 ps of each SS cycle, 4.8% of 833.33 ps, and between the top
and a partition, whose clocks share only the port, about the same. The feed keeps a partition's insertion, its own tree
included, equal to the top's, so the partitions pay no more than the top's own far registers, and a shorter top tree
would give back about a tenth of what it saves.

The same lack of shared clock path reaches the top's ports. The chip times them against the register whose clock
arrival lies nearest the mean of all registers, and when that register lies in a partition, a port path of the top
gets none of the credit for the top's tree that the top's own timing gives it: in run grade-b2, ``scan_out[3]`` had
+52.3 ps of hold at SS in the top's timing, 30.7 ps of it credit, and -5.1 ps in flat timing against a register of
``u_chan2``. The route stage therefore repairs the hold of every port timed against ``clk`` with 40 ps more margin
(``flow/rmp_top/port_hold.tcl``: the 30.7 ps of credit and the partitions' pull on the mean), by a second, negative
minimum delay on each port that only that stage reads. The same lack of shared path costs the inputs setup, which
flat timing read 25.5 ps worse than the route stage in run b22b, so that stage also repairs the inputs' setup with
30 ps more, by a second maximum delay over the SDC's budget. In flat timing of run b22c the outputs keep +27.9 ps of
hold at FF and +68.9 ps at SS.

Port budgets
------------

The partition's budgets count from the mean clock arrival at its registers, and are derived for the 1.2 GHz grade's
833.33 ps. The 1.125 GHz part is signed off with the same budgets, which leaves it 55.6 ps more inside each level.
Every bus is one stage: from a register at the east side of the top's logic to the partition's input register, or
back. Each partition's registers are clocked within 15 ps of the top's mean (Clock plan), and that window is carried
in every budget below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (max, min)
     - Derivation at SS
   * - ``req_valid``, ``req_data``, ``cfg_valid``, ``cfg_data`` in
     - 300 ps, 0
     - top register clock to output 60 ps, end buffer 30 ps, up to 300 um of unrepeated wire 110 ps, the 15 ps
       clock window, and 85 ps for wire and tree estimates; the partition keeps 533 ps for its input stage
   * - ``req_credit``, ``cpl`` out
     - 300 ps, 0, 20 fF
     - up to 82 um of wire 15 ps, one island repeater 35 ps, up to 160 um of wire 45 ps, top register setup 25 ps, the
       15 ps window, the 25 ps setup uncertainty and 40 ps for the derate on the top's clock, and 100 ps for wire and
       tree estimates; the load is 82 um of M6 (14.4 fF) and a repeater's input
   * - ``sch_crd_*`` in
     - 415 ps, -40 ps
     - the top's locked 360 ps at its port, the port buffer and 5 um of wire 25 ps, the 15 ps window, and 15 ps for
       the derate on the partition's feed, which the top's sign-off and flat timing count and the partition's own does
       not (5% of about 210 ps); the minimum below
   * - ``sch_ready``, ``sch_cmd_valid``, ``sch_cmd`` out
     - 385 ps, 0, 6 fF
     - the top's locked 330 ps at its port, plus the same allowances
   * - ``scan_in``
     - 300 ps in ``func``, 4 ns in ``shift``; -40 ps
     - the minimum as ``sch_crd_*``
   * - ``scan_out``
     - 300 ps in ``func``, 4 ns in ``shift``; 0
     -
   * - ``rst_n``
     - at most one period
     - asynchronous, bounded by set_max_delay

The south inputs (``sch_crd_*`` and ``scan_in``) reach the partition from the top's ports through one port buffer, and
their data may change as early as the top's mean register clock. The partition's registers may be clocked up to 15 ps
after that mean at FF (the window of the clock plan), and the port buffer and its wire give at least 8 ps at FF, so the
partition must hold these inputs for about 7 ps beyond its own clock, plus its register's hold time and the 8 ps of hold
uncertainty that its own sign-off adds. A minimum budget of -40 ps covers that with 25 ps to spare for the spread of the
partition's own registers and for wire estimates. Releases 1.1 and 1.2 used -100 ps, set when the partitions' clocks
were balanced only after routing and sat up to 83 ps off the top's (run top-c2). The padding that -100 ps cost came to
about 250 ps at SS on ``sch_crd_valid`` into the copy engine, which made them the partition's worst paths (+49.3 ps at
its own finish stage) and the top's worst against the partition's views (-1.0 ps at the route stage) in the baseline
(run grade-base).

The budgets stand as ``[[timing.port]]`` entries in ``signoff/rmp_chan.common.toml``, which both grades' partition
configurations include, and in the partition's constraints.

Bus plan
--------

Every bus between the levels is one pipeline stage, from a register at the east side of the top's logic to the
partition's input register, or back. A net's transition at its far pin must be at least 20% below the limit of that
pin (320 ps at SS for a partition pin or a top register), so at most 256 ps, by construction rather than by repair
after routing. The baseline (run grade-base) measured every bus at its far pins at SS: the buses towards the partitions,
driven by a BUFx16f end buffer at the top, reach even ``u_chan3`` in at most 125 ps, but the partitions' own output
buffers reach the top's registers from ``u_chan3`` in 271 ps (``cpl``) and 241 ps (``req_credit``), and from
``u_chan2`` in 213 ps. The return buses of the two far partitions are therefore repeated once, in the island about
halfway along, and every other bus stays unrepeated.

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets for each partition
     - Layer
     - Stations
     - Repeaters
     - Feedthroughs
     - Longest wire
   * - ``req_valid``, ``req_data``
     - 64
     - M6 in the band, M7
     - 1
     - end buffer BUFx16f at the top
     - none
     - 300 um (to ``u_chan3``)
   * - ``cfg_valid`` (one each), ``cfg_data`` (shared by all four)
     - 1 + 39
     - M6 in the band, M7
     - 1
     - end buffer BUFx16f at the top
     - none
     - 300 um
   * - ``req_credit``, ``cpl`` from ``u_chan0``, ``u_chan1``
     - 25
     - M6 in the band, M7
     - 1
     - none
     - none
     - 80 um
   * - ``req_credit``, ``cpl`` from ``u_chan2``
     - 25
     - M6 in the band, M7
     - 1
     - BUFx8 in island 1
     - none
     - 82 um
   * - ``req_credit``, ``cpl`` from ``u_chan3``
     - 25
     - M6 in the band, M7
     - 1
     - BUFx8 in island 2
     - none
     - 151 um (island 2 to the west end)
   * - ``sch{k}_*`` to and from the scheduler
     - 75, and 8 scan ports
     - M5
     - 0
     - port buffer in the pocket
     - none
     - 5 um

A repeater is placed at the height of the partition pin that its net serves, so that the net drops into the island
and leaves it on nearly the same track. The bus repeaters are inserted by ``flow/rmp_top/bus_repeaters.tcl`` at the
detailed placement stage and kept from later repairs, and every bus net is held to M6 and M7. The wide-wire repair
stage of releases 1.1 and 1.2 is retired: in the baseline it found no net above its 290 ps aim, and the measured
transitions are now checked by ``make check-flat-timing`` against 256 ps.

Flat timing of release 2.1's layout (release run rel10, 833.33 ps, mode ``func``) gives each bus this worst setup
slack at SS, hold slack at FF and transition at its far pins at SS:

.. list-table::
   :header-rows: 1

   * - Bus
     - ``u_chan0``: setup, hold, transition (ps)
     - ``u_chan1``
     - ``u_chan2``
     - ``u_chan3``
   * - ``req_valid``, ``req_data``
     - 452.6, 48.5, 21.1
     - 298.6, 80.1, 133.2
     - 236.1, 99.2, 69.0
     - 282.8, 116.3, 152.6
   * - ``cfg_valid``, ``cfg_data``
     - 260.7, 52.6, 61.1
     - 190.4, 77.1, 141.2
     - 135.9, 119.3, 33.5
     - 67.7, 125.9, 29.7
   * - ``req_credit``
     - 505.8, 56.0, 43.9
     - 441.1, 86.2, 118.2
     - 426.5, 100.5, 86.4
     - 419.6, 114.8, 80.2
   * - ``cpl``
     - 504.1, 38.4, 47.7
     - 381.4, 84.9, 137.2
     - 376.9, 104.7, 107.4
     - 356.8, 117.1, 88.3

The worst transition, 152.6 ps on ``u_chan3``'s request bus, is 103 ps inside the 256 ps bound. ``cfg`` has the
least setup slack, 67.7 ps to ``u_chan3``.

Flat timing
-----------

``checks/flat_timing.tcl`` reads both levels' final netlists, links ``rmp_top`` with its hierarchy, reads the top's
constraints with the trees built, and annotates the top's SPEF and the partition's SPEF under each ``u_chanK``. It runs
in one session for each mode and corner, at 833.33 ps. It fails if a file is missing or empty, if any driver of a loaded
net has no parasitics, on a setup or hold miss, if a partition's registers are clocked outside the window of the clock
plan (-15 to +15 ps at SS, 0 to +15 ps at FF), or if a bus net reaches its far pin in more than 256 ps at SS. You run it
with ``make check-flat-timing`` once both levels are finished, and ``make check-flat-timing-selftest`` shows it failing
on an empty partition SPEF. The baseline (run grade-base) met setup and hold, but failed the check on the transition of
``u_chan3``'s ``cpl`` (271.2 ps), on ``u_chan3`` at SS (-19.1 ps) and on ``u_chan0`` and ``u_chan2`` at FF (-3.1 and
+16.7 ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold (ps)
     - Partition registers against the top's, ``u_chan0`` to ``u_chan3`` (ps)
   * - func, SS
     - +8.4
     - +20.8
     - -7.2, -4.2, -7.1, -19.1
   * - func, FF
     - +192.1
     - +8.3
     - -3.1, +8.2, +16.7, +14.0
   * - shift, SS
     - +644.2
     - +20.8
     - as in func
   * - shift, FF
     - +736.3
     - +8.3
     - as in func

In a flat run, the top's port budgets count from the mean clock arrival of every register, the partitions' included,
not of the top's alone as in the top's own sign-off. That reference moves by 0.59 ps for each ps of the partitions'
offset, so with the partitions at the top of the window (+15 ps at SS) the top's ingress inputs lose about 9 ps of
setup in flat timing against its own sign-off, and with them early they lose as much hold. The top's own sign-off
must therefore leave at least 9 ps on its ingress ports, which flat timing checks (the baseline had +74.4 ps of setup
there). The results of release 2.1 are in the README and its run record.

Checks
------

``checks/floorplan_check.tcl`` holds a placed level and the flow's settings to the targets above: utilization (52%
within 3 points, partition only, judged after placement since hold repair and routing add about 2 more), the M6 band
(no wire, via, pin or obstruction on M6 between its edges, and its place and height), routing layers, SRAM and
partition orientations, keep-outs, pin sides, layers and order, channel widths (10 to 12 um) with no cell in them or
over a partition, and the scan chains. It walks each chain from its ``scan_in`` port to its ``scan_out`` port through
buffers and checks that every flop but the synchronizers' first stages is on exactly one chain of its own clock, that
no chain ends on a first stage, and that the reset synchronizers' first stages drive nothing but their second stage,
which the hold exception of mode shift rests on. ``make floorplan-check`` runs it on both placed levels. To run it on
another saved stage, give the level and the stage as in ``flow/flow.mk``.

To see it fail, mirror one remap SRAM and put an M6 obstruction into the band of a copy of the database, then run the
check on that copy. It then reports the SRAM's orientation, the cells in its keep-out and the shape in the band, and
exits with an error (record Floorplan check on a bad input).
