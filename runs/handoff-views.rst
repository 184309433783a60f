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

Not judged or not run
---------------------

``rst_n`` and ``presetn`` are not compared by the view check, because their ``set_max_delay -ignore_clock_latency``
bound has no counterpart in an arc against ``clk``. In the view they read 347 ps (``rst_n``) and 42 ps (``presetn``)
more slack than flat at SS. The clock ports carry no port timing of their own. No view of mode ``shift`` was made,
and the views were not read by a chip-level run.
