Shift views, half-bump drop and drc windows (run handoff-2-1)
=============================================================

Run handoff-2-1 works on a copy of release run rel9's build of both levels. The copy's final DEF, netlist, SPEF, GDS
and database of each level equal rel9's byte for byte, and every stage's stamp matched the content of its inputs, so
no stage was rebuilt. On it ran ``make handoff``, ``make check-views``, ``make check-views-selftest`` and ``make
check-handoff-sdc`` after the shift view change, then ``make ir-half-bumps``, and ``make report-drc-windows`` with its
self-test on rel9's five drc output folders. Sign-off itself and the other own checks were not run.

Reset exception in the shift views
----------------------------------

In mode ``shift`` the constraints exclude the hold check from ``rst_n`` and ``presetn`` to the first stage of their
synchronizers (``set_false_path -hold -from [get_ports rst_n] -to [get_pins u_clk_reset/meta_q*/D]``), because
nothing reads ``meta_q`` while ``test_mode`` is 1. The view writer leaves out exceptions given with ``-to``, so rel9's
shift views kept that check and the view check judged the resets' hold on one side only::

    view check: hold judged one-sided: rst_n -358.6 ps in the view, -206.8 ps flat
    view check: hold judged one-sided: presetn -63.0 ps in the view, 22.9 ps flat

Several forms of the exception were written into the partition's SS shift view and timed by the view check, whose
flat hold slack of ``rst_n`` is -75.4 ps (counted from the ideal clock edge):

.. list-table::
   :header-rows: 1

   * - Form
     - Kept by the view writer
     - View's hold slack of ``rst_n`` (ps)
   * - ``set_false_path -hold -from rst_n -to meta_q*/D`` (the shift SDC)
     - no
     - -173.4
   * - ``set_false_path -hold -to`` the ``meta_q`` cells
     - no
     - -173.4
   * - ``set_disable_timing`` on the pin ``meta_q*/D``
     - not tried, the timer itself still checked ``meta_q``
     -
   * - ``set_case_analysis`` 0 or 1 on ``meta_q*/D``
     - yes
     - -75.4
   * - ``set_disable_timing -from CLK -to D`` on the ``meta_q`` cells
     - yes
     - -75.4

A form with ``-from`` alone cannot name this path: it starts at the reset port, whose other endpoints keep their hold
check in shift, and ``-from rst_n`` alone gives the port no hold check at all, as the func view does. Case analysis
would state a constant on a pin that toggles during shift. Disabling the check arcs of ``meta_q`` removes exactly the
setup and hold checks at that flop, and the setup check is as meaningless in shift as the hold check, and never sets
a reset's setup slack (at SS 6,240.3 against 5,223.3 ps for ``rst_n`` of the top, 5,990.7 against 5,800.2 ps for
``presetn``, 6,084.5 against 5,649.8 ps for ``rst_n`` of the partition).

The sign-off SDCs stay as they are. Each level's shift views are written with a view-only SDC,
``constraints/rmp_top.shift.view.sdc`` and ``constraints/rmp_chan.shift.view.sdc``, which ``flow/handoff_view.tcl``
reads in place of the mode's hold false paths to inner pins. The view check now judges the resets' hold on both
sides::

    view check: rst_n setup 5223.3 ps in the view, 5223.3 ps flat; hold -206.8 ps in the view, -206.8 ps flat
    view check: presetn setup 5800.2 ps in the view, 5800.2 ps flat; hold 22.9 ps in the view, 22.9 ps flat
    view check: 1154 port slacks compared, largest difference 0.51 ps (at most 2.0)

.. list-table::
   :header-rows: 1

   * - View's hold slack less flat timing's
     - rel9, SS / FF (ps)
     - handoff-2-1, SS / FF (ps)
   * - ``rst_n`` of ``rmp_top``
     - -151.8 / -80.1
     - 0.00 / 0.00
   * - ``presetn`` of ``rmp_top``
     - -85.9 / -43.8
     - 0.00 / 0.00
   * - ``rst_n`` of ``rmp_chan``
     - -98.0 / -41.5
     - 0.00 / 0.00
   * - Port slacks compared, shift, top / partition
     - 1,152 / 413
     - 1,154 / 414
   * - Largest difference of all, SS / FF (ps)
     - 0.51 / 0.61
     - 0.51 / 0.61

Every reset slack agreed within 0.007 ps. ``make check-handoff-sdc`` passed with 0.001 ps at most, and the func views
are unchanged.

The two-sided check fails rel9's shift views, for example::

    view check: differs: rst_n hold slack -358.6 ps in the view, -206.8 ps flat
    view check: rmp_top shift ss FAIL

The self-test now cuts the top's ``rst_n`` hold tables by 20 ps instead of 400 ps, and adds two views whose reset hold
tables are 20 ps longer, the fault that the one-sided check passed (``presetn`` of the top at FF, ``rst_n`` of the
partition at SS). All seven bad views failed on their port::

    view check: differs: presetn hold slack -17.4 ps in the view, 2.6 ps flat
    view check: differs: rst_n hold slack -95.4 ps in the view, -75.4 ps flat
    check-views-selftest: PASS

Under the one-sided check of rel9 the same two views passed (largest difference 0.61 and 0.49 ps).

The view writer still reports, for the top's views of both modes, that it leaves out exceptions given with ``-to``.
These are the ``clk`` and ``pclk`` crossing exceptions, given ``-to`` a clock; with them taken out of a copy of the
view SDC the report did not appear. No port of the top's views has an arc against the other clock (``scan_in`` and
``scan_out`` hold bit 4 on ``pclk``), so they change no port's timing.

Half-bump drop of the top
-------------------------

Release 1.2 ran sign-off's ``ir`` with ``-D bumps=half_bumps``, a ``[vars]`` entry of the ECO's configuration, which
left the tree with that configuration. ``make ir-half-bumps`` now writes a copy of ``signoff/rmp_top_1200.toml``
under ``build/ir_half_bumps`` (``flow/supply_variant.py``), whose included file of feed points is replaced by the two
rows at an eighth and five eighths of the height, 100 points on each net. With all four rows the same script gives
``signoff/rmp_top.common.toml``'s feed points exactly. It runs ``signoff run --only ir -j 4`` on it, with the
partition's report of rel9 (``build/signoff/rmp_chan_1200/report.json``)::

    PASS  ir           2 of 2 items passed, 682 s
            pass drop/VDD: 1.5196 % (at most 2), 10.6 mV at u_chan1 (243.792, 40.97)
            pass drop/VSS: 1.9444 % (at most 2), 13.6 mV at u_chan3 (397.008, 40.586)

The run's power stage wrote a table of instance power equal, byte for byte, to that of rel9's sign-off of
``rmp_top_1200``, whose power is 130.5 mW. The drop grew with the power from release 1.2's at the same places.

.. list-table::
   :header-rows: 1

   * - Run
     - Bumps
     - Power (mW)
     - VDD
     - VSS
   * - rel6, release 1.2
     - half
     - 123.0
     - 1.43% at ``u_chan1``
     - 1.83% at ``u_chan3``
   * - rel9, release 2.0 at 1.2 GHz
     - all
     - 130.5
     - 1.01% at ``u_chan2``
     - 1.30% at ``u_chan0``
   * - handoff-2-1, release 2.0 at 1.2 GHz
     - half
     - 130.5
     - 1.52% at ``u_chan1``
     - 1.94% at ``u_chan3``

The limit is the top's 2%. The 1.125 GHz part, at 122.8 mW, was not run.

drc windows of the top
----------------------

Sign-off's ``drc`` judges the top in windows of a 44 by 11 grid (9.799 by 9.229 um), 97 of 484 in a draw, and its
draw favours windows with many signal wires. ``checks/drc_windows.py`` places each window's GDS on that grid by the
square, grown by sign-off's 0.6 um margin, that every shape but the nearest tap's touches. Exactly one square fitted
each of the 485 files. A draw fails when its report, a window's GDS, report or log, or the end of its deck is
missing, when the report judged another DEF, or when two files fit one square. ``make report-drc-windows`` on rel9's
folders gave::

    drc windows: .../signoff/rmp_top_1200: 97 windows, drc pass, 97 not in the runs before
    drc windows: .../release/rmp_top_1200: 97 windows, drc pass, 0 not in the runs before, the same windows as .../signoff/rmp_top_1200
    drc windows: .../drc_seed2: 97 windows, drc pass, 40 not in the runs before
    drc windows: .../drc_seed3: 97 windows, drc pass, 24 not in the runs before
    drc windows: .../drc_seed4: 97 windows, drc pass, 18 not in the runs before
    drc windows: 4 distinct draws judged 179 of 484 windows, 37.0% of the die's area; 305 windows were judged by none

Each window counts by how many distinct draws judged it, north at the top::

    332.21333.333.1........................1.11.
    2312.13132133...........1...............1...
    2442..23334333.....1.1.......1..............
    4433.121234233.....1.......111...........1..
    .433..432423321......1.......1.1............
    31231143324322............2...1.......1.....
    4243.142314121.11...1.....1...........1.....
    3324..43333331....1.................1.1.....
    2341..33431412....1......1..1...............
    2324.123233231.1...1...1.....1...1..........
    1122.13.232.22..1....1...1...11.......111...

West of x = 137.2 um (the top's own logic, 14 columns) 134 of 154 windows were judged, and over the partitions and
channels 45 of 330. The default draw of ``make signoff`` and that of ``--release`` are the same windows.

The self-test copies the first draw twice, once without ``window5.gds`` and once with ``window6.gds`` given as
``window5.gds``, and both failed::

    drc windows: FAIL build/checks/drc_windows/selftest/missing/drc misses window5.gds
    drc windows: FAIL build/checks/drc_windows/selftest/twice/drc/window6.gds and window5.gds are the same window (column 1, line 6 from the south-west)
    report-drc-windows-selftest: PASS

Not checked
-----------

- The top's shift SDC excludes the hold check at its own first stages only. From ``rst_n`` through ``u_clk_reset``'s
  bypass to each partition's ``u_reset_sync/meta_q`` the top's flat timing keeps it (-31.0 ps at SS from the ideal
  edge, not the port's worst, -206.8 ps at ``u_config.mig_fails_q[2]``), while the partition's own shift SDC excludes
  it. The views follow the top's SDC, and this was not changed.
- ``make check-views-selftest`` writes its flat sessions' slacks and port tables over those of ``make check-views``
  in ``build/checks/views``, so the port tables show the last self-test case.
- The half-bump drop was run at 1.2 GHz only, and with the feed model of the Megapode-RMP integration guide, Power.
- 305 windows of the top, most of them over the partitions, were judged by no draw of rel9. ``make check-edge-cuts``
  covers the cut spacing between the levels there; other rules are not judged.
