Release 2.0, first release run (run rel7)
=========================================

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

Sign-off
--------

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

Hand-off and own checks on the same build
-----------------------------------------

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

Before and after
----------------

Release 1.2 from run rel6 (at 1.125 GHz, its only grade); release 2.0 from rel7's sign-off and, for flat timing and
the own checks, from run grade-b4, whose layout rel7 rebuilt identically.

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
     - +26.7 / +6.8 ps (routing not judged)
     - +82.3 / +6.8 ps (routing not judged)
   * - Flat setup; hold at SS and FF
     - +16.6 ps; +13.7 and +7.0 ps
     - +22.8 ps; +19.8 and +0.8 ps
     - not run at 888.89 ps
   * - Top's insertion delay at SS, late, mean
     - 431.0 ps (416.5 to 458.7)
     - 399.0 ps (385.8 to 412.8)
     - same layout
   * - Partition clock pin transition at SS
     - 15.3 to 198.6 ps
     - 11.2 to 11.7 ps (8.1 to 8.4 at TT)
     - same layout
   * - Partitions against the top's mean, SS / FF
     - -18.1 to -7.9 / -3.2 to +16.4 ps
     - +9.5 to +13.7 / +6.9 to +10.9 ps
     - same layout
   * - Worst bus far-pin transition at SS
     - not recorded (a repair stage rerouted nets near 320 ps)
     - 170.6 ps (limit of the plan 256 ps)
     - same layout
   * - Cells at synthesis, partition / top
     - 7,598 / 28,037
     - 7,640 / 28,692
     - same
   * - SLVT share, partition / top
     - 1.7% / 4.1%
     - 2.2% / 4.4%
     - same
   * - Power at TT, partition / block
     - 25.4 / 123.0 mW
     - 26.9 / 131.0 mW
     - 25.3 / 123.3 mW
   * - Static drop, partition / top
     - 0.67% / 1.23% (worst net)
     - 0.71% / 1.30%
     - 0.67% / 1.22%
