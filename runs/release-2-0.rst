Release 2.0 (release runs rel7, rel8 and rel9)
===============================================

Release 2.0 is the 1.2 GHz grade, signed off in the release run rel9. Run rel9 is a clean clone of commit
``cac190e`` with an empty ``build/``, on which ran, in this order:

1. ``make -j3 finish-top views-chan``: both levels from synthesis to GDS and the partition's views, in 7 minutes
   (02:51 to 02:58 UTC). Its figures equal those of rel8 (below) and of run grade-c3 (``runs/grade-c.rst``)
   wherever they give one: the finish stage's +27.9 / +15.8 ps, flat timing, the partition offsets, the bus
   transitions, the cell counts and the edge cuts; the ``runs/signoff.csv`` that rel9's sign-off wrote is rel8's,
   byte for byte. The build's DEFs were not compared with grade-c3's, which is not at hand.
2. ``make signoff``: sign-off with ``--record`` of ``rmp_chan_1200``, ``rmp_top_1200``, ``rmp_chan`` and ``rmp_top``
   in that order, then the own checks (``check-scan``, ``check-skew``, ``check-slvt``, ``check-reset-x``,
   ``check-flat-timing``, ``check-clock-pin-slew``, ``check-edge-cuts``, ``floorplan-check``), 02:58 to 04:57 UTC.
3. After step 2, on the same build and side by side: ``signoff run --release`` on each of the four configurations,
   one at a time (04:57 to 06:48 UTC), and ``make handoff``, ``make check-handoff-sdc``, ``make check-views`` and the
   self-tests of all ten own checks (04:57 to 05:04 UTC).

Beside steps 2 and 3, on the same build, sign-off's ``drc`` alone (``--only drc``, each with its own output folder)
ran on ``rmp_top_1200`` with ``--seed`` 2, 3 and 4, which draw other windows than the default.

Sign-off of rel9
----------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
     - Setup / hold (ps), SS and FF
     - Power at TT (mW)
     - Static drop
   * - ``rmp_chan_1200``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +126.6 / +5.1
     - 26.9
     - 0.71%
   * - ``rmp_top_1200``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +27.7 / +6.7
     - 130.5
     - 1.30%
   * - ``rmp_chan``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +182.2 / +5.1
     - 25.3
     - 0.67%
   * - ``rmp_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +83.3 / +6.7
     - 122.8
     - 1.22%

The release runs add ``record``, which compares each run's main figures with those that ``make signoff`` had just
written to ``runs/signoff.csv``; ``faults`` had nothing to judge, since no configuration lists one. Excerpt of
``rmp_top_1200``'s log from ``make signoff``::

    PASS  slack        36 of 36 items passed, 335 s
            note: timed by the project's Liberty views as given, not flat: rmp_chan
    PASS  lvs          7 of 7 items passed, 510 s
    PASS  power        4 of 4 items passed, 1064 s
    PASS  routing      6 of 6 items passed, 1153 s
    PASS  ir           2 of 2 items passed, 1472 s
    PASS  drc          3 of 3 items passed, 2276 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2481 s
    SIGNOFF PASS rmp_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths at 833.33 ps: in the top, ``ing1_req[6]`` to ``g_port[1].u_ingress.t1_req_q[6]``, +27.7 ps at SS; in
the partition, ``u_copy_engine.report_id_q[1]`` to ``u_copy_engine.queue_count_q[5]``, +126.6 ps at SS. Worst hold:
``g_port[1].u_ingress.g_entry[6].entry_q[57]`` to ``g_entry[5].entry_q[57]`` (scan input) in the top, +6.7 ps at FF;
``scan_in[3]`` to ``u_copy_engine.g_entry[20].line_q[10]`` in the partition, +5.1 ps at FF.

Hand-off and own checks of rel9
-------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Own checks of ``make signoff``
     - all passed: ``check-scan`` (8,986 scan flops on 21 chains of the top, 3,239 on 4 of the partition),
       ``check-skew``, ``check-slvt`` (partition 2.21%, top 2.48%), ``check-reset-x``, ``check-flat-timing`` (func
       and shift at SS and FF: setup +25.9 ps, hold +15.8 ps at SS and +6.7 ps at FF), ``check-clock-pin-slew``
       (8.1 to 8.6 ps at TT), ``check-edge-cuts`` (closest 72.0 nm on V4), ``floorplan-check``
   * - ``make handoff``
     - 15 files for each level in ``build/handoff/``
   * - ``make check-handoff-sdc``
     - PASS, largest difference 0.001 ps (at most 0.5 ps)
   * - ``make check-views``
     - PASS, largest difference 0.61 ps over 1,150 and 1,152 port slacks of the top, 0.49 ps over 412 and 413 of
       the partition (at most 2 ps)
   * - Self-tests of all ten own checks: ``check-flat-timing``, ``check-clock-pin-slew``, ``check-edge-cuts``,
       ``floorplan-check``, ``check-scan``, ``check-skew``, ``check-slvt``, ``check-reset-x``, ``check-handoff-sdc``,
       ``check-views``
     - each failed on its bad input, so every self-test passed; the view check's five bad views each failed on their
       port, the shift view with the reset's hold tables cut by 400 ps among them
   * - Sign-off's ``drc`` of ``rmp_top_1200`` with ``--seed`` 2, 3 and 4
     - PASS on each, 97 of the die's 484 windows each (2,321, 1,825 and 1,969 s); how far the draws overlap with
       each other and with the default draw was not counted

Before and after
----------------

Release 1.2 from run rel6 (at 1.125 GHz, its only grade); release 2.0 from rel9's sign-off and, for flat timing and
the own checks, from the own checks of rel9's ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (888.89 ps)
     - Release 2.0 at 833.33 ps
     - Release 2.0 at 888.89 ps
   * - Partition setup / hold (sign-off)
     - +103.3 / +7.3 ps
     - +126.6 / +5.1 ps
     - +182.2 / +5.1 ps
   * - Top setup / hold (sign-off)
     - +26.5 / +6.8 ps
     - +27.7 / +6.7 ps
     - +83.3 / +6.7 ps
   * - Flat setup; hold at SS and FF
     - +16.6 ps; +13.7 and +7.0 ps
     - +25.9 ps; +15.8 and +6.7 ps
     - not run at 888.89 ps
   * - Top's insertion delay at SS, late, mean
     - 431.0 ps (416.5 to 458.7)
     - 387.5 ps (374.8 to 420.1)
     - same layout
   * - Partition clock pin transition at SS
     - 15.3 to 198.6 ps
     - 11.3 to 11.9 ps (8.1 to 8.6 at TT)
     - same layout
   * - Partitions against the top's mean, SS / FF
     - -18.1 to -7.9 / -3.2 to +16.4 ps
     - +9.2 to +13.9 / +5.8 to +9.3 ps
     - same layout
   * - Worst bus far-pin transition at SS
     - not recorded (a repair stage rerouted nets near 320 ps)
     - 175.0 ps in flat timing, 177.3 ps in the balance stage (limit of the plan 256 ps)
     - same layout
   * - Cells at synthesis, partition / top
     - 7,598 / 28,037
     - 7,640 / 28,692
     - same
   * - Placed cells without taps and fill, partition / top
     - not recorded
     - 10,977 / 41,892
     - same
   * - SLVT share, partition / top
     - 1.7% / 4.1%
     - 2.2% / 2.5%
     - same
   * - Power at TT, partition / block
     - 25.4 / 123.0 mW
     - 26.9 / 130.5 mW
     - 25.3 / 122.8 mW
   * - Static drop, partition / top
     - 0.67% / 1.23% (worst net)
     - 0.71% / 1.30%
     - 0.67% / 1.22%

Against rel7's layout (grade-b4), rel9's top (as rel8's) has 5,060 fewer placed cells (41,892 against 46,952), 407
um2 less cell area (6,932.2 against 7,339.6) and an SLVT share of 2.5% against 4.4%, with the same RTL, floorplan and
scripts but the abstract. The top's own repair at the route stage, which times on global routes over the partitions,
is the likely place of the difference; it was not traced. Its clock skew over its own registers grew from 27.0 to
45.4 ps at SS (late arrivals), which sign-off's ``clocks`` and every timing check passed. ``make
report-clock-sinks`` (commit 4d0eefa) on rel9's finished top traces the late end: 8,422 of the 8,905 flops of
``clk`` are clocked within 380 to 400 ps at SS, 166 later; the five latest leaf buffers (404.7 to 419.6 ps on
average) serve the upper entry bits of three clock-gated queue entries (``g_port[0].u_ingress.g_entry[1]``,
``u_migrate.g_hold[0].u_hold.g_entry[2]`` and ``[3]``), which lie up to 66 um (Manhattan) from their gates. Each gate's
subtree drives those leaves, at x = 82 to 94 um, straight from its buffer beside the gate, one stage of 65.5 ps
against 38.3 ps for the last stage of the earliest flops::

    clock sinks: rmp_top final at SS, 8905 flops of clk, 374.8 to 420.1 ps, spread 45.4 ps
    clock sinks: depth 15, free                       2113 flops, 374.8 to 393.8 ps, mean 385.3
    clock sinks: depth 16, gated                      6730 flops, 378.5 to 420.1 ps, mean 388.1
    clock sinks: leaf clkbuf_leaf_5__09274_                    BUFx6f_ASAP7_75t_L       10 flops, mean 419.1 ps, at 82.7 31.6 um
    clock sinks: leaf clkbuf_leaf_6__09274_                    BUFx6f_ASAP7_75t_L       12 flops, mean 419.6 ps, at 86.1 22.7 um
    clock sinks:   g_port\[0\].u_ingress.g_entry\[1\].u_gate.u_icg ICGx1_ASAP7_75t_SL     out  325.6 ps at 32.2 22.9 um
    clock sinks:   clkbuf_0__09274_                             BUFx12f_ASAP7_75t_L    out  353.2 ps at 32.4 23.2 um
    clock sinks:   clkbuf_leaf_6__09274_                        BUFx6f_ASAP7_75t_L     out  418.7 ps at 86.1 22.7 um

At FF the same leaves are the latest (261.4 and 261.5 ps, spread 36.6 ps). What the layout of rel7 did otherwise was
not traced, since its build is not at hand; a second level in those gates' subtrees, or their entries' flops kept
nearer their gates, is not built.

What stays open
---------------

- Sign-off's ``drc`` judges 97 of the top's 484 windows at its default seed, and three more draws of 97 (seeds 2 to
  4) passed as well; how far the draws overlap was not counted, so part of the die is still not judged by the deck.
  ``make check-edge-cuts`` covers the cut spacing between the levels on the whole die, which is where rel7's layout
  had faults outside the windows drawn.
- The shift views' hold checks of the resets are pessimistic by up to 151.8 ps (Megapode-RMP integration, Timing
  views).
- The island supply vias below the band (design review H3) are not built.
- The locked bench script ``tb/run.sh`` (``make sim``) cannot build the RTL (no models of the two kit cells of the
  reset bypass).

Second release run (rel8)
-------------------------

Run rel8 was made in the same way as rel9 on a clean clone of a commit whose design, flow, constraints and checks
equal those of commit ``8394a50``; that commit is not in the history. Its ``make signoff`` and ``signoff run
--release`` gave SIGNOFF PASS on all four configurations with the same checks and figures as rel9 (its
``runs/signoff.csv`` equals rel9's), and every own check passed. One self-test failed: the view check's bad shift
view, with the reset's hold tables cut by 150 ps, passed the check, because the view's own pessimism at ``rst_n``
is 151.8 ps at SS (145.1 ps in rel7's layout). Commit ``cac190e`` makes the cut 400 ps, and rel9 was then run as the
release run on it; in rel9 the self-test failed each bad view as it should.

First release run (rel7)
------------------------

Run rel7 is the first release run of release 2.0, the 1.2 GHz grade: a clean clone of commit ``3aa8cd4`` with an
empty ``build/``, on which ran, in this order:

1. ``make -j3 finish-top views-chan``: both levels from synthesis to GDS and the partition's views, in 6 minutes
   (19:01 to 19:07 UTC). The final DEF of both levels, the top's netlist and the partition's FF view equal those of
   run grade-b4 (``runs/grade-b4.rst``, commit ``e67bb13``, whose layout scripts are those of ``3aa8cd4``), compared
   without their date lines.
2. ``make signoff``: sign-off with ``--record`` of ``rmp_chan_1200``, ``rmp_top_1200``, ``rmp_chan`` and ``rmp_top``
   in that order, then the own checks (``check-scan``, ``check-skew``, ``check-slvt``, ``check-reset-x``,
   ``check-flat-timing``, ``check-clock-pin-slew``, ``floorplan-check``).
3. Beside step 2, on the same build: ``make handoff``, ``make check-handoff-sdc``, ``make check-views`` and the
   self-tests of the own checks.

``signoff run --release`` was not run on any configuration: the top did not sign off.

Sign-off of rel7
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps), SS and FF
     - Power at TT (mW)
     - Static drop
   * - ``rmp_chan_1200``
     - SIGNOFF PASS, 28 checks
     - +126.6 / +5.1
     - 26.9
     - 0.71%
   * - ``rmp_top_1200``
     - SIGNOFF FAIL: 28 passed, ``routing`` failed
     - +26.7 / +6.8
     - 131.0
     - 1.30%
   * - ``rmp_chan``
     - SIGNOFF PASS, 28 checks
     - +182.2 / +5.1
     - 25.3
     - 0.67%
   * - ``rmp_top``
     - SIGNOFF FAIL: 28 passed, ``routing`` failed (3,756 s)
     - +82.3 / +6.8
     - 123.3
     - 1.22%

Excerpt of ``rmp_top_1200``'s log::

    PASS  drc          3 of 3 items passed, 1391 s
    PASS  mutants      2 of 2 items passed, 1721 s
    ERROR routing      5 of 6 items passed, 4077 s
            error rules: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../routing/tile17-1.log
    SIGNOFF FAIL rmp_top_1200 (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The routing check splits the die into strips. The first (x below 81.9 um, the west end only) took about a minute and
gave 76 markers for the second pass to settle; the second (81.9 to 183.5 um, which holds ``u_chan0``) had not finished
after 60 minutes. The partition's abstract, which the top reads, holds the partition's own shapes unmerged: 480,186
rectangles in 19.3 MB (``write_abstract_lef -bloat_factor 0``, chosen when merged shapes ended one spacing short of
pins in run top-k1). A routing-only run with the hand-off's abstract in its place (704 rectangles, M1 to M5 blocked
whole, a configuration copy that was not committed) finished in about two minutes and failed on 1,240 shorts
(36 on M4, 289 on M5, 915 on M6), the top's wires on tracks that the detailed abstract leaves free over the
partitions, M6 outside the band included. So the top as routed cannot be judged against a compact abstract, and the
detailed one is too large for the check's time. A second routing-only run read a copy of the abstract with its
349,343 M1 rectangles (the cells' own; the top routes from M2) merged into one: the strip over ``u_chan0`` then
finished in 38 minutes and left 972 markers for the check's later passes, 953 of them end-of-line keep-out on M4
and M5 near the partitions' pins, and the next strip was still running when this record was written. Neither copy
is committed. Design review, Release 2.0 build findings, K5 gives the fix planned.

Hand-off and own checks of rel7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make handoff``
     - 15 files for each level in ``build/handoff/``
   * - ``make check-handoff-sdc``
     - PASS, largest difference 0.000 ps (at most 0.5 ps)
   * - ``make check-views``
     - PASS, largest difference 0.61 ps over 1,150 and 1,152 port slacks of the top, 0.49 ps over 412 and 413 of
       the partition (at most 2 ps); ``rst_n`` judged one-sided, as in release 1.2
   * - Self-tests of ``check-flat-timing``, ``floorplan-check``, ``check-scan``, ``check-skew``, ``check-slvt``,
       ``check-reset-x``, ``check-handoff-sdc``, ``check-views``
     - each failed on its bad input, so every self-test passed
   * - Self-test of ``check-clock-pin-slew``
     - first did not run (it reads the files that ``make check-clock-pin-slew`` writes, and ran before it); run after
       ``make signoff``, it failed: its bad view, tables cut at 100 ps, no longer lies short of pins at 7 to 12 ps. The
       self-test's bad view now ends at 1 ps, and it then fails as it should (on this build, and on grade-b4's)
   * - Own checks of ``make signoff``
     - all passed: ``check-scan`` (8,986 scan flops on 21 chains of the top, 3,239 on 4 of the partition),
       ``check-skew``, ``check-slvt``, ``check-reset-x``, ``check-flat-timing`` (func and shift at SS and FF),
       ``check-clock-pin-slew``, ``floorplan-check``
