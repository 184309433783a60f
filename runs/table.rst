Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) for setup, with 5% derates on cells and nets, 10% on the SRAMs and
25 ps of setup uncertainty. Placement runs time ideal clocks. Clock tree runs (``-c``) time propagated clocks and repair
hold at the fast corner (FF) too, with 8 ps of hold uncertainty; their hold column is the worst over both corners.
Slacks of synthesis runs are the synthesis tool's estimate of the layout. The DRC count is the router's own count of
violations, where a run was routed. Overflow is the global placer's final overflow. Area is the placed cells' area (taps
and macros aside) and the core's area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - chan-s1
     - synthesis, flat, 32 tracker entries
     - 0 (met)
     - 0
     - 
     - 
     - 
     - 2,553.8 with SRAMs, 5,876 cells
   * - chan-p1
     - global placement, first outline
     - +119.6
     - 0
     - not run
     - 0.100
     - not routed
     - 1,508.8 in 8,242.9
   * - chan-p2
     - detailed placement
     - +197.3
     - 0
     - not run
     - 0.099
     - not routed
     - 1,349.0 in 5,439.2
   * - chan-s2
     - synthesis, reset synchronizer kept
     - +1 (met)
     - 0
     - 
     - 
     - 
     - 2,565.3 with SRAMs, 5,892 cells
   * - chan-p3
     - detailed placement
     - +190.0
     - 0
     - not run
     - 0.0995
     - not routed
     - 1,359.2 in 5,439.2
   * - chan-c1
     - clock tree (SS, FF)
     - +211.3
     - 0
     - +3.1
     - 
     - not routed
     - from chan-p3
   * - chan-c2
     - clock tree, south inputs held 100 ps
     - +87.9
     - 0
     - +3.2
     - 
     - not routed
     - from a rerun of chan-p3
   * - chan-s3
     - synthesis, 48 tracker entries
     - +6 (met)
     - 0
     - 
     - 
     - 
     - 2,891.9 with SRAMs, 7,622 cells
   * - chan-p4
     - detailed placement on the old outline
     - not recorded
     - 
     - not run
     - 
     - not routed
     - 60.2% utilization, check failed
   * - chan-p5
     - detailed placement, outline derived again
     - +116.4
     - 0
     - not run
     - 0.0986
     - not routed
     - 1,745.2 in 6,088.6
   * - chan-c3
     - clock tree (SS, FF)
     - +76.0
     - 0
     - +0.6
     - 
     - not routed
     - from chan-p5
   * - chan-r1
     - detailed routing, fill
     - +90.7 (sign-off +92.0)
     - 0
     - +4.6 (sign-off +1.1)
     -
     - 0
     - from chan-c3
   * - chan-p6
     - detailed placement, test controls repaired
     - +119.1
     - 0
     - not run
     - 0.0998
     - not routed
     - 1,744.3 in 6,088.6
   * - chan-c4
     - clock tree (SS, FF)
     - +85.7
     - 0
     - +3.3
     -
     - not routed
     - from chan-p6
   * - chan-r2
     - detailed routing, fill
     - +98.5
     - 0
     - +3.4 (sign-off -1.7)
     -
     - 0
     - from chan-c4
   * - chan-p7
     - detailed placement, final scripts
     - +155.3
     - 0
     - not run
     - 0.0998
     - not routed
     - 1,747.6 in 6,088.6
   * - chan-c5
     - clock tree (SS, FF)
     - +97.7
     - 0
     - +0.3
     - 
     - not routed
     - from chan-p7
   * - chan-r3
     - detailed routing, 10 ps hold margin
     - +103.5 (sign-off +109.1)
     - 0
     - +10.0 (sign-off +4.4)
     - 
     - 0
     - from chan-c5
   * - top-s1
     - synthesis, flat, partition as black box
     - 0 (met)
     - 0
     - 
     - 
     - 
     - 6,224.4 with SRAMs, 28,089 cells
   * - top-p1
     - detailed placement
     - -81.0
     - -868.2
     - not run
     - 0.0999
     - not routed
     - 6,043.4 in 39,918.9
   * - top-s2
     - synthesis, reset synchronizers kept
     - 0 (met)
     - 0
     - 
     - 
     - 
     - 6,265.0 with SRAMs, 28,402 cells
   * - top-p2
     - detailed placement
     - +16.2
     - 0
     - not run
     - 0.0998
     - not routed
     - 6,185.3 in 39,918.9
   * - top-s3
     - synthesis of the updated RTL
     - 0 (missed by under 1)
     - 0
     - 
     - 
     - 
     - 6,220.1 with SRAMs, 28,519 cells
   * - top-p3
     - detailed placement, partition row cleared
     - +76.8
     - 0
     - not run
     - 0.0984
     - not routed
     - 5,872.9 in 39,918.9
   * - top-c1
     - clock tree, views of the placed partition
     - -1,968.5
     - -1,445,468.6
     - -2,395.5
     - 
     - not routed
     - from top-p3
   * - top-p4
     - detailed placement, views of chan-c1
     - +61.9
     - 0
     - not run
     - 
     - not routed
     - from top-s3
   * - top-c2
     - clock tree (SS, FF)
     - +7.4
     - 0
     - -83.2
     - 
     - not routed
     - from top-p4
   * - top-p5
     - detailed placement, views of chan-c2
     - +71.5
     - 0
     - not run
     - 
     - not routed
     - from top-s3
   * - top-c3
     - clock tree (SS, FF)
     - +10.8
     - 0
     - +2.4
     - 
     - not routed
     - from top-p5
   * - top-s4
     - synthesis, 48 tracker entries in the package
     - +1 (met)
     - 0
     - 
     - 
     - 
     - 6,193.3 with SRAMs, 28,010 cells
   * - top-p6
     - detailed placement, views of chan-c3
     - +71.4
     - 0
     - not run
     - 0.0990
     - not routed
     - 5,892.3 in 42,666.0
   * - top-c4
     - clock tree (SS, FF)
     - +17.9
     - 0
     - -5.1
     - 
     - not routed
     - from top-p6
   * - top-r1
     - detailed routing, fill
     - +34.6
     - 0
     - +1.6
     -
     - 25 (M8, M9 supply spacing)
     - from top-c4
   * - top-r2
     - detailed routing, M8 and M9 straps 1.2 um apart
     - +50.5
     - 0
     - +2.5
     -
     - 0
     - from a rerun of top-p6 and top-c4
   * - top-p7
     - detailed placement, tied nets and test controls repaired
     - +49.1
     - 0
     - not run
     -
     - not routed
     - from top-s4
   * - top-p8
     - detailed placement, port buffer pockets
     - -24.5
     - -28.4
     - not run
     -
     - not routed
     - from top-s4
   * - top-p9
     - detailed placement, strong bus end buffers kept
     - +62.0
     - 0
     - not run
     - 0.0994
     - not routed
     - 6,127.8 in 42,666.0
   * - top-c6
     - clock tree (SS, FF)
     - +20.2
     - 0
     - +1.0
     -
     - not routed
     - from top-p9
   * - top-r3
     - detailed routing, fill
     - +27.3
     - 0
     - +2.4
     -
     - 0
     - from top-c6
   * - top-p10
     - detailed placement, constants into the partitions driven per partition
     - +39.1
     - 0
     - not run
     - 0.0988
     - not routed
     - 6,137.9 in 42,666.0
   * - top-c7
     - clock tree (SS, FF)
     - -75.5
     - -5,891.0
     - +1.6
     - 
     - not routed
     - from top-p10
   * - top-r4
     - detailed routing, fill
     - +17.6 (sign-off +8.2)
     - 0
     - 0.0 (sign-off +2.4)
     - 
     - 0
     - from top-c7
   * - top-s5
     - synthesis, cpl and req_credit registered at the top
     - -19.6 (estimate)
     - 0
     - 
     - 
     - 
     - 6,257.2 with SRAMs, 28,952 cells
   * - chan-f1
     - finish of chan-r3, first full sign-off run
     - +110.4 (sign-off +109.1)
     - 0
     - sign-off +4.4
     - 
     - 0; drc passed
     - 1,969.3 in 6,088.6 (sign-off)
   * - top-f1
     - detailed routing and finish, views of chan-f1
     - +11.2 routed, +13.5 extracted (flat +21.8)
     - 0
     - +4.2 (flat -3.0 at FF)
     - 0.0981
     - 0
     - from top-s5
   * - chan-f2
     - M5 straps at 2.7 um
     - +109.5 extracted
     - 0
     - +10.0 routed
     - 
     - 0; drc passed
     - from chan-s3
   * - top-f2
     - tree estimated with extracted wire values (not kept)
     - +0.5 routed, -15.4 extracted (flat +25.9)
     - -88.8 extracted
     - +2.6 (flat -15.5 at SS)
     - 
     - 0
     - from top-s5
   * - chan-s4
     - synthesis, RTL without the state-bound assertions
     - -163.1 (estimate; +156.5 after placement)
     - 0
     - 
     - 
     - 
     - 2,889.2 with SRAMs, 7,603 cells
   * - chan-f3
     - M5 straps at 1.35 um, full sign-off run
     - +102.7 extracted (sign-off +100.2)
     - 0
     - sign-off +5.9
     - 
     - 0; drc passed
     - 1,975.1 in 6,088.6 (sign-off)
   * - top-s6
     - synthesis, RTL without the state-bound assertions
     - -19.6 (estimate)
     - 0
     - 
     - 
     - 
     - 6,257.2 with SRAMs, 28,952 cells
   * - top-f3
     - detailed routing and finish, views of chan-f3
     - +37.6 routed, +21.3 extracted (flat +25.2)
     - 0
     - +3.6 (flat -3.4 at SS)
     - 0.0981
     - 0
     - from top-s6
   * - top-t1
     - trial of the partition clock taps on top-f3's placement
     - +50.4 routed, +50.6 extracted (flat +60.9)
     - 0
     - +3.3 (flat +3.1 at FF)
     - 
     - 0
     - from top-s6
   * - chan-f4
     - chan-f3 written again, GDS without timestamps; sign-off with --record, SIGNOFF PASS
     - +102.7 extracted (sign-off +100.2)
     - 0
     - sign-off +5.9
     - 
     - 0; drc passed
     - 1,975.1 in 6,088.6 (sign-off)
   * - top-f4
     - detailed routing and finish with the clock taps
     - +50.4 routed, +50.6 extracted (flat +60.9)
     - 0
     - +3.3 (flat +3.1 at FF)
     - 0.0981
     - 0
     - from top-s6
   * - top-s7
     - synthesis, copy window bounded (RTL of 10:09)
     - -0.7 (estimate)
     - 0
     - 
     - 
     - 
     - 6,231.6 with SRAMs, 28,255 cells
   * - top-f5
     - layout to GDS, reset bypass rebuilt, clock taps; sign-off run
     - +33.3 routed, +27.1 extracted (flat +31.6, sign-off +37.3)
     - 0
     - +1.4 (flat +1.0 at FF, sign-off +1.8)
     - 0.0980
     - 0; drc passed
     - 6,548.5 in 40,026.2 (sign-off)
   * - top-t2
     - trial on top-f5's stitched placement, test controls driven from the west end's edge
     - +30.9 routed, +37.6 extracted (flat +48.0, sign-off +46.4)
     - 0
     - +3.9 (flat +3.5 at FF, sign-off +3.5)
     - 
     - 0
     - from top-s7
   * - chan-g1
     - sign-off run of chan-f4's layout with the feed points of the new top grid
     - +100.2 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 
     - 0; drc passed
     - as chan-f4
   * - top-pg0 to top-pg6
     - power stage only, static drop of the partitions (see the record Top power grid over the partitions)
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - top-g1
     - layout to GDS, new grid, tree balanced from the partitions' views
     - +28.7 routed, +34.4 extracted (flat +52.5)
     - 0
     - +1.4 (flat -20.6 at SS, -9.8 at FF)
     - 0.0980
     - 0
     - from top-s7
   * - top-g2
     - top-g1 with the clock balance stage; sign-off run
     - +28.7 routed, +34.4 extracted (flat +52.5, sign-off +57.8)
     - 0
     - +12.8 balanced (flat +12.8 at SS, +1.6 at FF)
     - 0.0980
     - 0; drc passed
     - 6,931.7 in 40,026.2 (sign-off)
   * - top-g3
     - layout to GDS, two-entry word buffer, strip M7 kept, partition test-control buffers
     - +20.8 routed, +28.4 extracted
     - 0
     - +14.2 balanced
     - 
     - 4 (partition south pin access)
     - from the new synthesis
   * - top-g4
     - layout to GDS, partition keeps its wires off its south pins' neighbours
     - +4.3 routed, +11.6 extracted (flat +11.6)
     - 0
     - +8.8 balanced (flat +4.2 at SS, +1.8 at FF)
     - 
     - 0
     - 
   * - top-g5a, top-g5b
     - balance stage trials at both corners on top-g4's routed layout, then with wide wires
     - +11.6 extracted
     - 0
     - +8.8
     - 
     - 0
     - 
   * - rel1
     - ``make signoff`` from a clean checkout (commit 5c591ee); stopped in the top's sign-off
     - partition +91.1 (sign-off); top +11.6 extracted (flat +11.6)
     - 0
     - partition +8.1 (sign-off); top flat -1.8 at SS
     - 
     - 0; partition drc passed
     - partition 1,975.3 in 6,088.6 (sign-off)
   * - top-g6
     - layout to GDS, hold repaired with 10 ps to spare after routing
     - +4.3 routed, +13.1 extracted (flat +13.1)
     - 0
     - +11.6 (flat +2.3 at SS, +8.3 at FF)
     - 
     - 0
     - 
   * - rel2
     - ``make signoff`` from a clean checkout (commit 84b8ff9); stopped in the top's sign-off; layout as top-g6
     - partition +91.1, top's slack check passed (sign-off); flat +13.1
     - 0
     - partition +8.1 (sign-off); flat +2.3 at SS, +8.3 at FF
     - 
     - 0
     - as rel1 and top-g6
   * - top-g7
     - bus repair stage trial on top-g6's layout
     - +13.1 extracted
     - 0
     - +11.6
     - 
     - 0
     - 
   * - rel3
     - release: ``make signoff`` from a clean checkout (commit f860780), 4,252 s; partition SIGNOFF PASS, top fails
       ``routing`` (32 markers)
     - partition +91.1, top +28.0 (sign-off); flat +13.1
     - 0
     - partition +8.1, top +8.1 (sign-off); flat +2.1 at SS, +8.3 at FF
     - 
     - 0 router violations; drc passed on both levels
     - partition 1,975.3 in 6,088.6, top 6,987.4 in 40,026.2 (sign-off)
   * - chan-f5
     - layout to GDS, south pins 0.3 um deep, no partition wire above a south pin on its track; sign-off run
       alone: SIGNOFF PASS, 29 checks
     - +93.2 routed, +102.9 extracted; +103.3 (sign-off)
     - 0
     - +25.2 (finish); +7.3 (sign-off)
     - 
     - 0 (332 in a first try with the pin's obstruction on the pin's top)
     - 1,988.9 in 6,088.6 (sign-off)
   * - top-g8
     - layout to GDS on chan-f5's abstract and views; sign-off's ``routing`` alone passes every rule
     - +3.9 routed, +16.6 extracted (flat +16.7)
     - 0
     - +15.3 (flat +13.7 at SS)
     - 
     - 0
     - 
   * - rel4
     - release 1.1: ``make signoff`` from a clean checkout (commit e424daf), 4,460 s; SIGNOFF PASS on both levels and
       every own check passed
     - partition +103.3, top +26.6 (sign-off); flat +16.7
     - 0
     - partition +7.3, top +6.9 (sign-off); flat +13.7 at SS, +7.0 at FF
     - 
     - 0 router violations; drc passed on both levels
     - partition 1,988.9 in 6,088.6, top 7,002.0 in 40,026.2 (sign-off)
   * - eco-t1
     - pause ECO on rel4's finished top: 27 cells in fill sites, 61 nets routed again; constraints read before the
       tree flag, so port budgets of an ideal clock
     - -227.3 (stage's own report, not valid)
     - -35,650.3
     - -357.4
     - 
     - 0 router violations
     - 
   * - eco-t2
     - as eco-t1 with the tree flag; injection gates placed by all their nets
     - 16.5 (stage); the injection path -4.1 at SS
     - 0
     - +15.3
     - 
     - 0 router violations
     - 
   * - eco-t3
     - as eco-t2, injection gates SLVT at the injection's inverter, then finish and GDS
     - 16.5 (stage and finish); the injection path +36.5
     - 0
     - +15.3
     - 
     - 0 router violations
     - 7,004.6 in 40,026.2 (sign-off eco-s2)
   * - eco-s2
     - sign-off of eco-t3 (``signoff/rmp_top_eco.toml``): 27 checks passed; ``frozen`` could not read its start
       database, ``levels``, ``goals`` and ``record`` failed with it
     - +26.5 (sign-off)
     - 0
     - +6.8 (sign-off, FF)
     - 
     - drc passed
     - 7,004.6 in 40,026.2
   * - eco-s3
     - ``--only frozen,goals`` of eco-t3 against rel4's DEF: frozen passed, 27 cells added, 75 nets rerouted
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel5
     - release 1.2 attempt: ``make signoff`` from a clean checkout (commit d4f292e) built both levels and the ECO to
       GDS in 1,721 s, then stopped on a prerequisite of the sign-off target that named no folder
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel6
     - release 1.2: ``make signoff`` from a clean checkout (commit 803bdc7), 5,400 s; SIGNOFF PASS on the partition
       and the ECO'd top, every own check passed; release 1.1's top rebuilt equal to rel4's
     - partition +103.3, top +26.5 (sign-off); flat +16.6
     - 0
     - partition +7.3, top +6.8 (sign-off); flat +13.7 at SS, +7.0 at FF
     - 
     - 0 router violations; drc passed on both levels
     - partition 1,988.9 in 6,088.6, top 7,004.6 in 40,026.2 (sign-off)
   * - grade-base
     - baseline of the 1.2 GHz grade: both levels of release 1.2's design from the folded RTL, built with release
       1.2's flow at 833.33 ps to GDS (commit abaac4d); partition finish, top finish after the balance and bus repair
       stages, flat timing
     - partition +49.3, top +9.9 (finish); flat +8.4
     - 0
     - partition +23.6, top +22.8 (finish); flat +20.8 at SS, +8.3 at FF
     - partition 0.0989, top 0.0992
     - 0 router violations on both levels
     - partition 1,945.7 in 6,088.6, top 6,859.7 in 42,666.0 (cells without taps, fill and decap)
   * - grade-b1
     - first 2.0 build at 833.33 ps (commit 0ac95ab): both levels to GDS with the decode restructure, the repeater
       islands, the repeated partition clock feed and far return buses, the reset bypass as kit cells; flat timing
     - partition +122.0, top +23.3 (finish); flat +23.3
     - 0
     - partition +20.0, top +20.8 (finish); flat +20.0 at SS, +5.5 at FF
     - not measured
     - 0 router violations on both levels
     - not measured
   * - grade-b2
     - the top again with the flow's offsets taken as flat timing takes them, the step next to each leaf sized, and
       the feed's aim raised; flat timing
     - top +47.0 (finish)
     - 0
     - top +20.0 (finish); flat -5.1 at SS (``scan_out[3]``), +5.8 at FF
     - not measured
     - 0 router violations; one V4 spacing marker in sign-off ``drc`` of ``rmp_top_1200`` (run on a copy, stopped)
     - not measured
   * - grade-b3
     - the balance stage trims by size and steps; the route stage repairs port hold with 40 ps more margin
     - top +26.5 (finish)
     - 0
     - top +19.9 (finish)
     - not measured
     - 0 router violations; one bus net at 267.0 ps, over 256 ps
     - not measured
   * - grade-b4
     - bus end drivers sized again after the repeaters' repair (commit e67bb13); flat timing and the own checks
     - top +27.1 (finish); flat +22.8
     - 0
     - top +19.8 (finish); flat +19.8 at SS, +0.8 at FF
     - not measured
     - 0 router violations; worst bus transition 170.6 ps
     - top 46,952 cells without taps and fill, SLVT 4.36%
   * - rel7
     - first release run of 2.0: ``make signoff`` from a clean clone of commit 3aa8cd4, the layout of grade-b4
       rebuilt identically; hand-off and view checks on the same build
     - partition +126.6 at 833.33 ps, +182.2 at 888.89 ps; top +26.7 at 833.33 ps (sign-off)
     - 0
     - partition +5.1, top +6.8 (sign-off)
     - partition 26.9 and 25.3 mW, block 131.0 mW at 1.2 GHz (sign-off, TT)
     - ``rmp_chan_1200`` and ``rmp_chan`` SIGNOFF PASS; ``rmp_top_1200`` fails ``routing`` alone, whose check did not
       finish within its time-out; drc passed
     - partition 2,004.1 in 6,088.6, top 7,339.6 in 40,026.2 (sign-off)
   * - grade-c1
     - the top against a compact partition abstract (6,285 rectangles in place of 480,186); own checks; sign-off
       ``routing`` and ``macros`` of ``rmp_top_1200`` alone
     - top +27.7 (finish); flat +13.0
     - 0
     - top +16.2 (finish); flat +16.2 at SS, +1.0 at FF
     - not measured
     - 0 router violations; sign-off ``routing`` ran in 228 s and found 948 end-of-line keep-out markers at the
       partitions' pins
     - not measured
   * - grade-c2
     - the abstract's obstructions on the partition's pins cleared 0.072 um past their ends (the pin clearing of commit f713ece's script)
     - top +27.9 (finish); flat +12.5
     - 0
     - top +15.8 (finish); flat +15.8 at SS, +5.8 at FF
     - not measured
     - sign-off ``routing`` PASS (226 s); ``drc`` six V4 spacing markers at the partitions' west pins (K4)
     - not measured
   * - grade-c3
     - the partition's cuts near its edges in the abstract, and ``make check-edge-cuts`` (commits f713ece and 8394a50)
     - top +27.9 (finish); flat +25.9
     - 0
     - top +15.8 (finish); flat +15.8 at SS, +6.7 at FF
     - not measured
     - 0 router violations; sign-off ``routing`` (185 s), ``macros`` and ``drc`` PASS; edge cuts 72.0 nm at the
       closest on V4
     - not measured
   * - rel8
     - second release run of release 2.0: ``make signoff`` from a clean clone of a commit whose design, flow and
       checks equal commit 8394a50's (that commit is not in the history), the layout of grade-c3 rebuilt identically;
       ``--release`` on all four configurations, hand-off and view checks on the same build; the view check's
       self-test failed (its cut of 150 ps)
     - partition +126.6 at 833.33 ps, +182.2 at 888.89 ps; top +27.7 at 833.33 ps, +83.3 at 888.89 ps (sign-off);
       flat +25.9
     - 0
     - partition +5.1, top +6.7 (sign-off); flat +15.8 at SS, +6.7 at FF
     - partition 26.9 and 25.3 mW, block 130.5 and 122.8 mW (sign-off, TT)
     - SIGNOFF PASS on ``rmp_chan_1200``, ``rmp_top_1200``, ``rmp_chan`` and ``rmp_top``, with and without
       ``--release``
     - partition 2,004.1 in 6,088.6, top 6,932.2 in 40,026.2 (sign-off)
   * - rel9
     - release run of release 2.0: ``make signoff`` from a clean clone of commit cac190e, the layout of grade-c3 and
       rel8 rebuilt identically; ``--release`` on all four configurations, hand-off, view checks and every self-test
       on the same build
     - partition +126.6 at 833.33 ps, +182.2 at 888.89 ps; top +27.7 at 833.33 ps, +83.3 at 888.89 ps (sign-off);
       flat +25.9
     - 0
     - partition +5.1, top +6.7 (sign-off); flat +15.8 at SS, +6.7 at FF
     - partition 26.9 and 25.3 mW, block 130.5 and 122.8 mW (sign-off, TT)
     - SIGNOFF PASS on ``rmp_chan_1200``, ``rmp_top_1200``, ``rmp_chan`` and ``rmp_top``, with and without
       ``--release``
     - partition 2,004.1 in 6,088.6, top 6,932.2 in 40,026.2 (sign-off)
   * - handoff-2-1
     - hand-off, view checks and sign-off's ``ir`` alone on a copy of rel9's build: shift views that keep the resets'
       first-stage exception, the top's drop with half the bumps, rel9's drc draws counted
     -
     -
     -
     - block 130.5 mW (rel9's sign-off power, TT)
     - ``ir`` PASS with half the bumps: 1.52% VDD, 1.94% VSS
     -
   * - base-21
     - sign-off's ``bench``, ``coverage`` and ``mutants`` of both levels at 833.33 ps on the bench and RTL of release 2.0
     -
     -
     -
     -
     - top 28 of 30 and 18 of 20 mutants, partition 29 of 30 and 19 of 20
     -
   * - holdoff-t1
     - the top built again from the RTL with the APB hold-off, with release 2.0's partitions; sign-off's ``slack``,
       ``clocks``, ``electrical`` and ``crossings`` of ``rmp_top_1200`` and flat timing on it
     - top +36.2 (sign-off), flat +22.5
     - 0
     - top +6.6 (sign-off); flat +10.4 at SS, +6.1 at FF
     -
     - worst bus transition 158.4 ps
     - top 28,739 cells, 6,233.4 at synthesis
   * - ci-21a
     - CI dry run of commit ``c50ccb2`` from a clean clone, empty ``HOME``: function checks of both levels with the
       release 2.1 bench, ``make sim`` and the rest of CI
     -
     -
     -
     -
     - top 28 of 30 and 20 of 20 mutants, partition 29 of 30 and 20 of 20; bench 58 and 56 s
     -
   * - base22
     - both levels from an empty folder at commit cfbd011 on this machine, and flat timing with the port hold lines
     - top finish +35.4, flat +22.5
     - 0
     - flat +10.4 at SS, +6.1 at FF; outputs +10.4 / +27.8
     -
     -
     - top 28,739 cells at synthesis
   * - b22a
     - both levels with the RTL repairs and the outputs' hold margin, flat timing (record ``ports-2-1.rst``)
     - route -24.2, finish +16.1, flat -5.1
     - route -63.4, flat -35.0
     - flat +14.6 at SS, +2.2 at FF; outputs +68.9 / +27.7
     -
     - 0 router violations
     - partition 7,911 cells, top 29,009 cells at synthesis
   * - b22b
     - b22a with a 20 ps setup margin on the clk-timed inputs at the route stage
     - route +1.2 with the margin, finish +18.1, flat -4.3
     - flat -56.2
     - flat +14.1 at SS, +3.8 at FF; outputs +68.5 / +27.4
     -
     - 0 router violations
     - as b22a
   * - b22c
     - b22a with a 30 ps input setup margin; sign-off's ``slack``, ``clocks``, ``electrical``, ``crossings`` of
       ``rmp_top_1200``
     - top +16.4 (sign-off), finish +24.9, flat +3.7
     - 0
     - top +4.7 (sign-off); flat +12.8 at SS, +4.3 at FF; outputs +68.9 / +27.9
     -
     - 0 router violations
     - as b22a
   * - ci-22a
     - CI dry run of commit 209c1e0 from a clean clone with an empty HOME (11 of 11 steps, 928 s)
     -
     -
     -
     -
     -
     - top 28 of 30 and 18 of 20 mutants, partition 28 of 30 and 19 of 20
   * - ci-22b
     - CI dry run of commit 4f16027, with the reused-entry step, from a clean clone with an empty HOME (11 of 11
       steps, 922 s)
     -
     -
     -
     -
     -
     - top 28 of 30 and 18 of 20 mutants, partition 30 of 30 and 19 of 20
   * - ci-22c
     - CI dry run of commit b7428e7, the landing's code, bench and documents but this row, from a clean clone with
       an empty HOME (11 of 11 steps, 782 s)
     -
     -
     -
     -
     -
     - as ci-22b
   * - rel10
     - release run of release 2.1, commit 23cc21a (record ``release-2-1.rst``): both levels from a clean clone to
       GDS, ``make signoff`` of all four configurations and the own checks, ``--release`` on each
     - top +16.4, partition +113.6 (sign-off at 833.33 ps); flat +3.7
     - 0
     - top +4.7, partition +8.1 (sign-off); flat +12.8 at SS, +4.3 at FF
     -
     - 0 router violations; sign-off ``drc`` passed on four draws
     - partition 7,906 and top 29,003 cells at synthesis; 11,292 and 48,571 placed without taps and fill

The latest runs are rel10, the release run of release 2.1 (record ``release-2-1.rst``), ci-22a to ci-22c, after b22a to b22c (record ``ports-2-1.rst``), after base22, ci-21a, holdoff-t1 and base-21 (record ``verification-2-1.rst``), after handoff-2-1, on a copy of rel9's build (record ``handoff-2-1.rst``), after rel9, the release run of release 2.0 (record ``release-2-0.rst``), after rel8, a release run whose
view self-test failed, after grade-c1 to grade-c3,
which lay the top out against a compact partition abstract (record ``grade-c.rst``), after rel7, the first release run of release 2.0, after grade-b4, the build of release 2.0 at 833.33
ps whose partition clock feed lands inside both windows, after grade-b1 to grade-b3 and the baseline grade-base of the 1.2 GHz grade. Before them came the release run rel6 of release 1.2 (the
partition and the ECO'd top), after rel5 and the ECO's runs eco-t1 to eco-t3 and eco-s1 to eco-s3; before them, the
release run rel4 for both levels, after chan-f5 and top-g8 on the way; before those, the release run rel3, after
chan-s4, chan-f4 and top-s7, top-f5 and top-g1 to top-g7. A finish run (``-f``) covers detailed placement to GDS; its
figures are of the routing stage's estimate, of the finish stage's own extraction at SS, and of flat timing across both
levels (``make check-flat-timing``) where given. Sign-off figures name the sign-off run. Run chan-p7 repeated detailed
placement with the final scripts; why it ends 36 ps better than chan-p6, whose script differed only in code that does
nothing in the partition, was not found.

Records: ``chan-outline.rst``, ``chan-early.rst``, ``chan-route.rst``, ``reset-bypass.rst``, ``ci-supply.rst``,
``top-bus-repeaters.rst``, ``top-clock-tree.rst``, ``top-electrical.rst``, ``top-early.rst``,
``floorplan-check-bad-input.rst``, ``chan-signoff.rst``, ``top-clock-taps.rst``, ``top-signoff.rst``,
``flat-timing-bad-input.rst``, ``tb-cases.rst``, ``handoff-views.rst``, ``top-power-grid.rst``,
``top-clock-balance.rst``, ``partition-south-pins.rst``, ``release-1.rst``, ``eco-pause.rst``, ``release-1-2.rst``,
``grade-base.rst``, ``grade-b1.rst``, ``grade-b4.rst`` (runs grade-b2 to grade-b4), ``release-2-0.rst`` and
``grade-c.rst`` (runs grade-c1 to grade-c3), ``handoff-2-1.rst`` and ``verification-2-1.rst``.

The picture ``rmp_top_routed.png`` is of run grade-c3; drawn again from rel9's layout (``make pictures-routed``) it
is the same, byte for byte, as is
``rmp_chan_routed.png``, of run grade-b1, whose partition grade-b4, grade-c3 and rel9 keep. ``rmp_chan_placed.png`` and
``rmp_top_placed.png`` are of the release layout of release 1.1 (run rel4), which rel6 rebuilt unchanged, generated by
``flow/picture.tcl`` through ``make pictures`` and ``make pictures-routed``. ``rmp_top_eco_placed.png`` shows the ECO's
new cells as placed (runs eco-t3 and rel6), generated by ``eco/pause/picture.tcl`` through ``make picture-eco`` of
commit 803bdc7, which still holds the ECO's folder.