Hand-off views
==============

``make handoff`` was run on the finished databases of runs top-f5 and chan-f4, followed by ``make check-handoff-sdc``,
``make check-views`` and their self-tests. All four targets passed.

Output delays against a reference pin
-------------------------------------

The first hand-off SDC of the top replaced each ``-reference_pin`` by that register's late clock arrival for
``-max`` and its early arrival for ``-min``. Every input port then matched the project's SDC exactly, and every output
port did not::

  handoff sdc check: 1156 slacks compared, largest difference 34.035 ps (at most 0.5)
  handoff sdc check: differs: ing0_credit max slack 275.46 ps, project's 261.95 ps

The timer takes the reference pin's clock path as the capture clock of an output. Setup uses its early arrival and
hold its late one, and the part of it that the launching register shares earns clock reconvergence credit (36.5 ps
on ``ing0_ready`` at SS). A plain output delay has no clock path to share. ``flow/handoff_sdc_crpr.tcl`` therefore
times the first SDC again and moves each output delay by the slack it lost or gained.

Derates of the timing view
--------------------------

Timed in a netlist of its own without derates, the top's SS view agreed with flat timing at every input and read every
output too optimistic. With the 5% cell derates set, as the chip sets them, the outputs agreed as well.

.. list-table::
   :header-rows: 1

   * - Check, SS unless named
     - Before
     - After
   * - Hand-off SDC, largest port slack difference, 12 level, mode and corner runs
     - 34.0 ps (outputs)
     - 0.001 ps
   * - Top view against flat timing, outputs on ``clk``
     - 22.8 to 30.9 ps
     - 0.85 ps at most
   * - Top view against flat timing, outputs on ``pclk``
     - 7.0 to 8.7 ps
     - 0.2 ps at most
   * - Top view against flat timing, FF, all judged ports
     - not run
     - 0.49 ps at most

The SDC check's limit is 0.5 ps and the view check's 2 ps. Because the output delays were moved by measured slack
differences, the SDC check confirms for outputs that the written file reproduces the project's slacks, and for inputs
that the resolution from the reference pins is exact.

Self-tests
----------

``make check-handoff-sdc-selftest`` made the ``-max`` input delay of ``ing0_valid`` 20 ps longer in a copy of the top's
SS ``func`` SDC::

  handoff sdc check: differs: ing0_valid max slack 161.24 ps, project's 181.24 ps
  handoff sdc check: rmp_top func SS FAIL

``make check-views-selftest`` made the four clock-to-output tables of ``sch0_cmd_valid`` 20 ps longer in a copy of
the SS view::

  view check: differs: sch0_cmd_valid setup slack -46.0 ps in the view, -24.4 ps flat
  view check: rmp_top ss FAIL

A band of 40 to 84.906 um given to the partition's abstract, where its M6 straps lie, stopped ``make handoff`` at the
abstract with 79 shapes in the band.

Run rel2
--------

``make handoff`` was run again on the finished databases of rel2 (both levels, as built by commit 84b8ff9), followed
by ``make check-handoff-sdc``, ``make check-views`` and their self-tests, then ``make check-flat-timing``, its
self-test, ``make check-scan`` and ``make check-skew``. Every target passed, and each self-test saw its check fail::

  handoff: 26 files under build/handoff
  handoff lef: M8 keeps 44 obstruction shapes
  handoff lef: M9 keeps 20 obstruction shapes
  view check: 1150 port slacks compared, largest difference 1.20 ps (at most 2.0)
  view check: rmp_top ss PASS
  handoff sdc check: differs: ing0_valid max slack 155.63 ps, project's 175.63 ps
  view check: differs: sch0_cmd_valid setup slack -119.8 ps in the view, -98.0 ps flat

.. list-table::
   :header-rows: 1

   * - Check
     - top-f5 with chan-f4
     - rel2
   * - Hand-off SDC, largest port slack difference, 12 runs
     - 0.001 ps
     - 0.001 ps
   * - Top view against flat timing, SS
     - 0.85 ps
     - 1.20 ps
   * - Top view against flat timing, FF
     - 0.49 ps
     - 0.69 ps
   * - M8 shapes in the top's abstract
     - 5 strap pairs
     - 14 strap pairs and the pocket strip, 2.8 um between pairs
   * - ``rst_n`` and ``presetn``, view less flat slack at SS
     - 347 ps, 42 ps
     - 350 ps, 45 ps

For rel2, the insertion delays in the integration guide were read in a flat session set up as
``checks/flat_timing.tcl`` sets it up, which was not a make target.

Run rel4
--------

On the release build of rel4, ``make handoff`` wrote the 26 files in 104 s, and ``make check-handoff-sdc``, ``make
check-views`` and their self-tests passed, each self-test seeing its check fail::

  handoff: 26 files under build/handoff
  view check: 1150 port slacks compared, largest difference 0.89 ps (at most 2.0)
  view check: rmp_top ss PASS
  view check: 1150 port slacks compared, largest difference 0.71 ps (at most 2.0)
  view check: rmp_top ff PASS
  handoff sdc check: 1156 slacks compared, largest difference 20.000 ps (at most 0.5)
  handoff sdc check: rmp_top func SS FAIL
  view check: 1150 port slacks compared, largest difference 21.82 ps (at most 2.0)
  view check: rmp_top ss FAIL

The hand-off SDC's largest port slack difference was 0.001 ps over the 12 level, mode and corner runs. In the view,
``rst_n`` and ``presetn`` read 343 ps and 45 ps more setup slack than flat at SS. The insertion delays of the
integration guide now come from ``make check-flat-timing``, which writes them for each mode and corner
(``build/checks/flat_timing/insertion.MODE.CORNER.txt``, commit e731fe8), run again on the rel4 build.

Shift views
-----------

``make handoff`` now also writes a view of each level in mode ``shift`` at SS and FF, and ``make check-views`` compares
the views of both modes and both levels with flat timing. Both were run on the build of commit ``167f3c1`` at
833.33 ps, both levels laid out from that commit and finished. ``make handoff`` wrote the 30 files in 210 s, and only
its own stamps changed. The ``func`` views come from the same session as before, and on rel6's layouts the new script
wrote the top's SS ``func`` view byte for byte as the old one did.

The first trial of the shift check, on rel6's layouts, failed at the resets alone::

  view check: differs: rst_n hold slack -177.7 ps in the view, -40.9 ps flat
  view check: rmp_chan shift ss FAIL

The view writer leaves out exceptions that end at an inner pin, and the shift SDC excludes the hold of each reset at
its synchronizer's first stage (``meta_q*/D``). Flat timing without that exception gave the view's figure exactly
(-177.70 ps on rel6's partition, -348.39 ps for ``rst_n`` of the top of ``167f3c1``). The view is pessimistic there,
so the check now compares the resets' setup slack in mode ``shift`` and requires only that their hold slack in the
view is not larger than flat. The partition gained runs of its own, because the top's flat session reads it by its
netlist and SPEF and nothing else reads its views. ``make check-views`` took 45 s and its self-test 40 s.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Port slacks compared
     - Largest difference, SS (ps)
     - Largest difference, FF (ps)
     - Resets' hold, view less flat, SS and FF (ps)
   * - ``rmp_top``, ``func``
     - 1,150
     - 0.90
     - 0.71
     - not judged
   * - ``rmp_top``, ``shift``
     - 1,152
     - 0.90
     - 0.71
     - ``rst_n`` -97.5, -47.2, ``presetn`` -38.1, -21.1
   * - ``rmp_chan``, ``func``
     - 412
     - 0.52
     - 0.28
     - not judged
   * - ``rmp_chan``, ``shift``
     - 413
     - 0.52
     - 0.28
     - ``rst_n`` -146.8, -76.7

The self-test now breaks five views. Each failed on the port expected::

  view check: differs: sch0_cmd_valid setup slack -146.9 ps in the view, -125.0 ps flat
  view check: rmp_top func ss FAIL
  view check: differs: scan_out[0] setup slack 5626.9 ps in the view, 5648.1 ps flat
  view check: rmp_top shift ff FAIL
  view check: differs: scan_out[0] setup slack 5598.8 ps in the view, 5620.1 ps flat
  view check: rmp_chan shift ss FAIL
  view check: differs: rst_n hold slack -198.4 ps in the view, over -250.9 ps flat
  view check: rmp_top shift ss FAIL
  view check: differs: rst_n setup slack 6225.8 ps in the view, 5360.9 ps flat
  view check: differs: rst_n hold slack INF in the view, -250.934631 flat
  view check: rmp_top shift ss FAIL

The fourth has the hold tables of ``rst_n`` made 150 ps shorter, which the one-sided bound must catch. The last is
the top's SS ``func`` view given as its shift view. It fails only at the resets: every other data port
agreed within 0.90 ps, so apart from ``rst_n`` and ``presetn`` the two modes give the same arcs on this block.

Not judged or not run
---------------------

``rst_n`` and ``presetn`` are not compared by the view check in mode ``func``, because their ``set_max_delay
-ignore_clock_latency`` bound has no counterpart in an arc against ``clk``. On the build of ``167f3c1`` they read
314.8 ps (``rst_n``) and 43.7 ps (``presetn``) more setup slack in the SS view than flat. In mode ``shift`` their hold is judged on one side
only. The clock ports carry no port timing of their own. No shift view was made at TT. ``make check-handoff-sdc`` was
not run on the build of ``167f3c1``, whose hand-off SDC rules did not change. The views were not read by a chip-level
run.
