Partition clock feed inside both windows (runs grade-b2 to grade-b4)
=====================================================================

Three builds of the top at 833.33 ps followed run grade-b1, whose flat timing failed on ``u_chan0`` at -0.6 ps at FF.
Each was made with ``make -j3 finish-top`` on the build of the run before, so the partition (unchanged since grade-b1,
its detailed placement and route rerun with identical results) was not rebuilt, and the top was laid out again from
its floorplan. Each build's changes are named by what showed the need for them. Run grade-b4 is commit e67bb13; the
sign-off target gained the clock pin check (commit eabb0f8) after it, with no change to the layout.

Run grade-b2: offsets as flat timing measures them, sized steps
---------------------------------------------------------------

Changes against grade-b1, in the working tree of commit ec9a454:

- Flat timing's partition offsets lay 1.3 ps (SS) and 2.5 ps (FF) below the flow's at every partition in grade-b1,
  with the top's mean identical in both (8,907 registers, 402.0 ps at SS and 241.9 ps at FF in both measures). The
  difference is the partition view's clock tree path against the mean arrival at its registers, so the flow now takes
  that bias off every offset (``view_clock_bias`` in ``flow/rmp_top/settings.tcl``).
- The feed sizes the step that drives each leaf: each size's change is measured with the four partitions' steps
  swapped at once, and each partition takes the size and one step more or fewer that lands nearest the aim.
- The steps shared by all partitions are two fewer than the fewest a partition needs (none were shared in either
  build, since ``u_chan3`` needs one).
- The aim was raised from +7.5 ps to +14 ps on the feed stage's estimate, since grade-b1's routed feed landed 5.3 to
  7.9 ps earlier than foretold.

Feed and balance stage, offsets from the top's mean at SS / FF (ps):

.. list-table::
   :header-rows: 1

   * - Partition
     - Feed: steps, size next to the leaf, foretold at SS
     - Tree stage
     - Balance stage, routed
     - After the trim
     - Flat timing
   * - ``u_chan0``
     - 6, BUFx4, +15.9
     - +15.9 / +7.7
     - +14.0 / +6.7
     - no trim
     - +14.0 / +6.8
   * - ``u_chan1``
     - 4, BUFx8, +14.9
     - +15.1 / +9.5
     - +11.7 / +6.7
     - no trim
     - +11.7 / +6.7
   * - ``u_chan2``
     - 2, BUFx8, +16.8
     - +16.9 / +12.0
     - +14.1 / +9.5
     - no trim
     - +14.0 / +9.5
   * - ``u_chan3``
     - 1, BUFx12f, +17.1
     - +17.7 / +16.3
     - +15.8 / +14.6
     - -1 step: -0.5 / +4.7
     - -0.6 / +4.8

The flow's offsets and flat timing's now agree within 0.1 ps. The routed feed landed 1.9 to 3.4 ps earlier than the
tree stage's estimate (5.3 to 7.9 ps in grade-b1). Top finish +47.0 / +20.0 ps.

``make check-flat-timing`` failed on hold at SS in both modes: -5.1 ps on ``u_apb.access_address_q[8]`` to
``scan_out[3]``. The top's own timing gives that path +52.3 ps at SS, with 30.7 ps of reconvergence credit, because its
reference register (``g_port[0].u_decode.t3_hit_q``) shares the top's tree with the launching register. Flat timing's
reference, the register nearest the mean of all 21,887, was ``u_chan2/u_copy_engine.g_queue[0].index_q[0]``, whose clock
leaves the top's at the ``clk`` port, so the path gets no credit, and the partitions, some 10 ps late at SS, pull the
mean later (design review, Release 2.0 build findings, K2). The next worst were ``ing1_credit`` (+9.3 ps) and
``ing0_credit`` (+17.5 ps); FF hold passed (+5.8 ps).

A sign-off run of ``rmp_top_1200`` on a copy of this build (``--out`` of its own, not recorded) passed every check
it reached (``slack`` 36 of 36, ``electrical``, ``lvs``, ``ir``, ``power``, ``bench``, ``gatesim``, ``mutants`` among
them) except ``drc``: one V4.S.1-2-3 marker at (133.99, 81.60) um, where the top's V4 onto a west pin of ``u_chan0`` and
the partition's own V4 just past the 0.084 um pin stood 24 nm apart (finding K4). The run was stopped before its end.

Run grade-b3: trim by size, port hold margin
--------------------------------------------

Changes against grade-b2:

- The balance stage trims a partition outside its trim window (1 ps inside flat timing's: -14 to +14 ps at SS, +1 to
  +14 ps at FF) by the size of the step next to its leaf and up to two steps, each size measured on the routed wires
  at SS and FF in sessions of their own.
- The route stage repairs the hold of the 292 output and 218 input ports timed against ``clk`` with 40 ps more margin
  (``flow/rmp_top/port_hold.tcl``). The route stage's hold repair inserted 5,688 buffers, against 5,178 in grade-b2.

The balance stage found ``u_chan2`` (+14.9 / +11.0) and ``u_chan3`` (+15.9 / +15.6) outside their windows and
trimmed ``u_chan2`` by size alone (BUFx8 to BUFx12f, foretold +6.4 / +5.9, measured +6.7 / +6.5) and ``u_chan3`` by one
step less (foretold -1.5 / +5.1, measured -0.4 / +5.6). But its bus report found one net over the plan's 256 ps: 267.0
ps at ``bus_repeater_u_chan3_cfg_data_359096/A``, driven by ``rebuffer6821``, a BUFx2 that repair had left on the 149 um
from the west end's edge to island 2 (finding K3). Flat timing was not run on this build.

Run grade-b4: bus drivers sized after the repeaters' repair
-----------------------------------------------------------

Change against grade-b3: the bus end drivers are sized to BUFx16f once more after the repair that follows the
repeaters, on the wires into partitions and into bus repeaters; 10 drivers were sized in that second pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``rmp_top`` setup / hold (ps)
   * - Detailed placement, ideal clocks
     - +81.3
   * - Clock tree, estimated wires
     - +26.4 / +1.6, 1,848 hold buffers
   * - Route
     - +3.1 / +9.8, 5,728 hold buffers, 0 router violations
   * - Finish (extracted)
     - +27.1 / +19.8, after the balance stage
   * - Flat, func, SS
     - +22.8 / +19.8
   * - Flat, func, FF
     - +163.2 / +0.8
   * - Flat, shift, SS and FF
     - +629.5 / +19.8, +727.0 / +0.8

The worst setup path, flat and at the top's finish, is now ``ing0_req[30]`` into ``g_port[0].u_ingress.t1_req_q[30]``
(+22.8 ps flat at SS); in grade-b1 it was inside the decode. The worst hold at FF is ``ing1_credit`` (+0.8 ps), then
``ing0_credit`` (+7.0 ps): the ports' hold is met with little to spare at FF.

Clock feed: one BUFx12f step measured 16.7 ps (first) and 16.6 ps (further) at SS; the top's tree was delayed by 11
steps (top's mean 393.1 ps at the feed stage). Offsets from the top's mean at SS / FF (ps):

.. list-table::
   :header-rows: 1

   * - Partition
     - Feed: steps, size next to the leaf, foretold at SS
     - Tree stage
     - Balance stage, routed
     - Flat timing
   * - ``u_chan0``
     - 7, BUFx8, +17.6
     - +16.9 / +10.1
     - +13.7 / +7.4
     - +13.7 / +7.4
   * - ``u_chan1``
     - 5, BUFx6f, +12.1
     - +11.7 / +7.9
     - +10.1 / +6.8
     - +10.0 / +6.9
   * - ``u_chan2``
     - 3, BUFx12f, +14.8
     - +13.9 / +12.1
     - +11.2 / +9.8
     - +11.1 / +9.9
   * - ``u_chan3``
     - 1, BUFx8, +13.5
     - +12.9 / +13.7
     - +9.5 / +10.9
     - +9.5 / +10.9

Every partition is inside both windows (-15 to +15 ps at SS, 0 to +15 ps at FF) without a trim. Clock transition at
the partitions' ``clk`` pins: 8.1 to 8.4 ps at TT (limit 60 ps), 11.2 to 11.7 ps at SS, 6.6 to 6.9 ps at FF. Bus
nets: 716, worst far-pin transition 170.6 ps at SS (``load_slew11449/A``), none over 256 ps.

Checks run on this build
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-flat-timing``
     - PASS in func and shift at SS and FF
   * - ``make check-clock-pin-slew``
     - PASS, worst 8.4 ps at TT against 60 ps
   * - ``make floorplan-check``
     - PASS, 7,597 checks on the partition and 21,356 on the top
   * - ``make check-skew``
     - PASS; the top's registers at 385.8 to 412.8 ps at SS (27.0 ps), the partition's at 168.4 to 190.0 ps (21.6 ps)
   * - ``make check-slvt``
     - PASS: top 2,045 SLVT of 46,952 cells (4.36%), partition 243 of 10,977 (2.21%), at most 25%
   * - ``make check-scan``
     - PASS, every chain shifts through
   * - ``make check-reset-x``
     - PASS

Not run on this build in this record: any sign-off run (the release run that follows rebuilds the same layout from a
clean clone and signs it off), the hand-off and its checks, the self-tests.

Picture: ``runs/rmp_top_routed.png`` (``flow/picture.tcl`` on this build's final DEF). The partition's picture is
that of grade-b1, whose partition this is.
