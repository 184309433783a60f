First 2.0 build at 833.33 ps (run grade-b1)
===========================================

Run grade-b1 is commit 0ac95ab built from an empty build folder with ``make -j3 finish-top`` (both levels from synthesis
to GDS, the partition's views, the top's clock feed in its tree stage and the balance stage), then ``make
check-flat-timing``, ``make check-clock-pin-slew``, ``make check-reset-x`` and its self-test (commit ec7886c, which only
gives the four-state simulation the two kit cells of the reset bypass), and ``make pictures-routed``. It has the folded
pause ECO, the decode restructure, the partition budgets of the plan (south inputs -40 ps, return buses 20 fF, scheduler
415 ps in and 385 ps out), the repeater islands, the repeated partition clock feed, the repeated return buses of
``u_chan2`` and ``u_chan3``, and the reset bypass as instantiated kit cells. It was not signed off: no ``signoff run``
of any configuration was made on it, and ``check-skew``, ``check-slvt``, ``check-scan``, ``floorplan-check``, the view
checks and the hand-off were not run on it.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``rmp_chan`` setup / hold (ps)
     - ``rmp_top`` setup / hold (ps)
   * - Synthesis (its own estimate of the layout)
     - met by 21 ps, 7,645 cells
     - missed by 36 ps, 28,698 cells
   * - Detailed placement, ideal clocks
     - +104.0
     - +81.3, 37,837 cells, SLVT 2.1%
   * - Clock tree, estimated wires
     - +118.6 / +2.9
     - +21.0 / +2.4
   * - Route
     - +107.2 / +9.9, 0 router violations
     - +10.7 / +10.0, 0 router violations
   * - Finish (extracted)
     - +122.0 / +20.0
     - +23.3 / +20.8, after the balance stage
   * - Flat, func, SS
     -
     - +23.3 / +20.0
   * - Flat, func, FF
     -
     - +198.4 / +5.5
   * - Flat, shift, SS and FF
     -
     - +646.7 / +20.0, +737.4 / +5.5

Against the baseline (run grade-base) the top's finish gains 13.4 ps of setup and flat SS setup 14.9 ps.

Partition clock feed
--------------------

The feed script put each leaf 0.8 to 2.7 um from its partition's ``clk`` pin. One BUFx12f step ahead of a leaf measured
15.5 ps (the first) and 17.2 ps (each further one) at SS. The tree was delayed by 11 steps (top's mean 397.3 ps at SS),
and the partitions took 7, 5, 3 and 1 steps of their own, none shared. Offsets of each partition's registers from the
top's mean clock arrival, window -15 to +15 ps at SS and 0 to +15 ps at FF:

.. list-table::
   :header-rows: 1

   * - Partition
     - Tree stage, SS / FF
     - Balance stage (routed), SS / FF
     - Flat timing, SS / FF
   * - ``u_chan0``
     - +4.3 / +3.7
     - +3.0 / +1.8
     - +1.7 / **-0.6**
   * - ``u_chan1``
     - +6.8 / +7.0
     - +6.4 / +5.9
     - +5.1 / +3.4
   * - ``u_chan2``
     - +9.0 / +9.9
     - +6.8 / +7.1
     - +5.5 / +4.6
   * - ``u_chan3``
     - +0.9 / +8.2
     - -1.2 / +5.6
     - -2.5 / +3.1

The balance stage found every partition inside its window and trimmed none. Flat timing, which takes each partition's
registers from the flat netlist rather than from the partition's view, puts ``u_chan0`` 0.6 ps early at FF, and
``check-flat-timing`` fails on it (func FF and shift FF); every slack of the flat runs is met. The two measures differ
by 1.2 to 2.6 ps at FF. The step of 17 ps at SS (about 10 ps at FF) cannot move ``u_chan0`` into the FF window without
taking it to about +19 ps at SS; the finer leaf sizing of the clock plan (steps of about 4.5 ps) is not built yet.
Clock transition at the partitions' ``clk`` pins (``check-clock-pin-slew``, PASS): 8.1 to 8.5 ps at TT, 11.2 to
11.7 ps at SS, 6.6 to 7.0 ps at FF, against 80.3 to 225.0 ps at SS in the baseline.

Crossing buses
--------------

The detailed placement stage put 41 bus repeaters at the west end and 127 in each of islands 1 and 2. The balance
stage found 716 bus nets with their worst far-pin transition 146.9 ps at SS (at
``bus_repeater_u_chan3_req_data_569182/A``), none over the plan's 256 ps. Flat timing's worst bus transition at SS is
127.6 ps (``u_chan3`` request), against 271.2 ps (``u_chan3`` completion) in the baseline. No bus repair stage exists
in this flow.

Checks run on this build
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-flat-timing``
     - FAIL: ``u_chan0`` -0.6 ps at FF, outside 0 to +15 ps; func SS and shift SS PASS
   * - ``make check-clock-pin-slew``
     - PASS, worst 8.5 ps at TT against 60 ps
   * - ``make check-reset-x`` and its self-test
     - PASS, and the self-test's mutant fails as it should

Pictures: ``runs/rmp_top_routed.png`` and ``runs/rmp_chan_routed.png`` (``make pictures-routed`` on this build).
