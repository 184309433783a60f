Baseline at 833.33 ps (run grade-base)
======================================

Run grade-base is release 1.2's design, with the migration pause taken into the RTL, built with release 1.2's flow and
settings at the 1.2 GHz grade's 833.33 ps (commit abaac4d, whose constraints take the period from ``CLK_PERIOD``): both
levels from synthesis to GDS, the partition's views, the top's clock balance and bus repair stages, then ``make
check-flat-timing`` and ``make check-clock-pin-slew``. The bus transitions and the clock window were measured on the
same build by the flat timing check of commit d2e6812, which adds them. Scan flops, clock gates, the 5% derates and the
25 ps and 8 ps uncertainties are in from the start. The stages before the clock tree time ideal clocks; the tree stage
estimates wires from the extraction rules; the route stage and later time the extracted layout.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``rmp_chan`` setup / hold (ps)
     - ``rmp_top`` setup / hold (ps)
   * - Synthesis (its own estimate)
     - met by 2 ps, 7,559 cells
     - met by 1.5 ps, 28,296 cells
   * - Detailed placement, ideal clocks
     - +120.7
     - +71.8
   * - Clock tree, estimated wires
     - +36.6 / +0.2
     - +21.7 / +2.3
   * - Route (global route estimate)
     - +46.5 / +10.0, 0 router violations
     - -9.9 / +9.9, 0 router violations
   * - Finish (extracted)
     - +49.3 / +23.6
     - +9.9 / +22.8, after the balance stage
   * - Flat, func, SS
     -
     - +8.4 / +20.8
   * - Flat, func, FF
     -
     - +192.1 / +8.3
   * - Flat, shift, SS and FF
     -
     - +644.2 / +20.8, +736.3 / +8.3

The top's tree reaches its own registers in 390.7 to 412.1 ps at SS (mean 400.4 ps) and 224.4 to 247.7 ps at FF (mean
234.9 ps).

Worst paths by kind
-------------------

``flow/path_report.tcl`` lists the worst setup path of each kind and pair of units on a saved stage, at SS. On the
finished levels:

.. list-table::
   :header-rows: 1

   * - Level and kind
     - Slack (ps)
     - Path
   * - partition, input port
     - +49.3
     - ``sch_crd_valid`` to ``u_copy_engine.report_q``
   * - partition, register to register
     - +78.0
     - ``u_copy_engine.state_q[45]`` to a tracker entry's clock gate enable
   * - partition, SRAM
     - +174.8
     - remap way 0 read data to ``u_row_remap.t11_replacement_q``
   * - partition, output port
     - +254.6
     - ``u_config.enable_q`` to ``sch_ready``
   * - top, register to register
     - +9.9
     - ``t2_address_q[18]`` through the range compare to ``t3_hash_q[1]`` (``u_decode``); ``RANGE_BASE`` of range 6
       to ``t3_chan_map_q`` +11.5
   * - top, crossing bus (against the partition's view)
     - +36.6 (-1.0 at the route stage, before the balance)
     - ``sch3_crd_valid`` into ``u_chan3``
   * - top, SRAM
     - +59.6
     - ``u_migrate.t4_line_q`` to bitmap bank 1's write data
   * - top, input port
     - +74.4
     - ``ing1_req[13]`` to ``t1_req_q``
   * - top, output port
     - +131.7
     - ``ready_q`` to ``ing0_ready``
   * - flat, register to register
     - +8.4
     - ``RANGE_BASE`` of range 6 to ``g_port[1].u_decode.t3_chan_map_q[3]``

The partition's worst path is an input: ``sch_crd_valid`` meets the 400 ps budget only with the delay cells that hold
repair put in for its -100 ps minimum budget. Against the partition's view, the same pins are the top's worst until the
balance stage moves the partitions later.

Clocks and buses
----------------

.. list-table::
   :header-rows: 1

   * - Figure, ``u_chan0`` to ``u_chan3``
     - SS
     - FF
   * - Partition registers against the top's mean (ps)
     - -7.2, -4.2, -7.1, -19.1
     - -3.1, +8.2, +16.7, +14.0
   * - Transition at the partition's clock pin (ps)
     - 13.9, 80.3, 170.9, 225.0
     - 8.3, 74.2, 160.3, 209.5
   * - Worst bus transition at the far pin (ps): request, credit, completion, configuration
     - ``u_chan3``: 125.3, 241.3, 271.2, 34.2; ``u_chan2``: 79.8, 192.8, 213.0, 139.1
     -

The balance stage gave each partition its own BUFx12f driver and ``u_chan0`` one BUFx2 step, and left ``u_chan3`` 19.1
ps early at SS and ``u_chan2`` 18.6 ps late at FF by its own measure. The bus repair stage found no partition input
above its 290 ps aim and changed nothing, but the return buses from the far partitions, which it does not look at, reach
the top's registers in up to 271.2 ps.

What follows
------------

Flat timing meets setup and hold at 833.33 ps with 8.4 ps to spare, and the check written for the grade fails on the
things the plan changes: ``u_chan3``'s completion bus at 271.2 ps against 256 ps, ``u_chan3`` 19.1 ps early at SS, and
``u_chan0`` early and ``u_chan2`` 16.7 ps late at FF. The plan's changes (Megapode-RMP plan, Timing at 833.33 ps) follow
from this list: the decode's compare and select, the south inputs' hold padding, the return buses of the far partitions
and a repeated clock feed to every partition. Sign-off was not run on this build.
