Release 2.1 (release run rel10)
===============================

Release 2.1 is the 1.2 GHz grade and the 1.125 GHz part on one layout, with the RTL repairs of commit ``c752a3a``
(design review X1 to X3), the APB hold-off of commit ``5a5b57d`` (W1), the restored state-bound assertions, the
top's port margins (X4, record Port margins of the top in release 2.1) and the bench of release 2.1. Run rel10 is
``scripts/release.sh rel10 23cc21a``: a clean clone of commit ``23cc21a`` with an empty ``build/``, on which ran, in
this order:

1. ``make -j3 finish-top views-chan``: both levels from synthesis to GDS and the partition's views, in 5 minutes
   (01:44 to 01:49 UTC). The finish stage gave +24.9 ps of setup and +12.8 ps of hold at the top, as in run b22c.
2. ``make signoff``: sign-off with ``--record`` of ``rmp_chan_1200``, ``rmp_top_1200``, ``rmp_chan`` and ``rmp_top``
   in that order, then the own checks, 01:49 to 02:59 UTC.
3. ``signoff run --release`` on each of the four configurations, one at a time, 02:59 to 04:08 UTC.
4. ``make handoff``, ``make check-handoff-sdc``, ``make check-views``, the self-tests of the eleven own checks,
   ``make sim``, ``make sim-four-state``, ``make report-drc-windows`` and ``make ir-half-bumps``.

Beside step 2, on the same build, sign-off's ``drc`` alone ran on ``rmp_top_1200`` with ``--seed`` 2, 3 and 4, each
with its own output folder. Every step's status is in the run's log folder, which is not committed.

Sign-off of rel10
-----------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
     - Setup / hold (ps), SS and FF
     - Power at TT (mW)
     - Static drop, VDD / VSS
   * - ``rmp_chan_1200``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +113.6 / +8.1
     - 26.9
     - 0.71% / 0.70%
   * - ``rmp_top_1200``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +16.4 / +4.7
     - 131.0
     - 1.01% / 1.30%
   * - ``rmp_chan``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +169.1 / +8.1
     - 25.3
     - 0.67% / 0.66%
   * - ``rmp_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +72.0 / +4.7
     - 123.2
     - 0.95% / 1.23%

Worst paths at 833.33 ps: in the top, ``ing0_req[42]`` to ``g_port[0].u_ingress.t1_req_q[42]``, +16.4 ps at SS;
in the partition, ``u_copy_engine.state_q[43][1]`` to the enable of ``u_copy_engine.g_entry[0]``'s clock gate,
+113.6 ps at SS. Worst hold: ``g_port[0].u_decode.t3_opcode_error_q`` to the scan input of
``g_port[0].u_ingress.g_entry[0].entry_q[20]`` in the top, +4.7 ps at FF; ``u_cmd_out.t12_cmd_q[58]`` to the scan
input of ``u_cmd_out.g_buffer[1].command_q[63]`` in the partition, +8.1 ps at FF. Excerpt of ``rmp_top_1200``'s log
from ``make signoff``::

    PASS  slack        36 of 36 items passed
            note: timed by the project's Liberty views as given, not flat: rmp_chan
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rmp_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Function checks of rel10
------------------------

Coverage, mutant draws and the bench's time, from ``make signoff`` of rel10 (the draws at 1.125 GHz are the same):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rmp_top_1200``
     - ``rmp_chan_1200``
   * - Lines
     - 997 of 997
     - 356 of 356
   * - Branches
     - 450 of 451 (not ``chan_addr_map.sv:128``, else)
     - 154 of 155 (the same branch)
   * - Mutants, all modules
     - 28 of 30 (1 set aside by rule)
     - 28 of 30 (1 proved equivalent, 1 set aside)
   * - Mutants, control logic
     - 18 of 20 (1 proved equivalent)
     - 19 of 20
   * - The twelve runs' wall time (sum of the simulator's own figures)
     - 35.1 s
     - 29.3 s

The survivors are the top's request-bus credit reset value of channel 0 (known from release 2.0), and five
altered copy-tracker conditions that the repair of X2 brought or left thinly tested: ``sent_valid`` stuck at 1 and
the waiting flag never cleared (partition), the read report's state step stuck at 0 (partition, control), the
write report's step to IDLE stuck at 0 in ``u_chan3`` and two changes of the reset and allocation value of the entry
state in ``u_chan1`` (top). They are listed in Megapode-RMP verification, Mutants that survive, with what later runs
found of them.

Hand-off and own checks of rel10
--------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Own checks of ``make signoff``
     - all passed: ``check-scan`` (8,991 scan flops on 21 chains of the top, 3,294 on 4 of the partition, each
       shifted through), ``check-skew``, ``check-slvt`` (partition 2.27%, top 3.96%), ``check-reset-x``,
       ``check-flat-timing`` (func and shift at SS and FF: setup +3.7 ps, hold +12.8 ps at SS and +4.3 ps at FF;
       outputs' hold +68.9 ps at SS and +27.9 ps at FF), ``check-clock-pin-slew`` (6.9 to 7.2 ps at TT),
       ``check-edge-cuts`` (closest 72.0 nm on V4), ``floorplan-check``
   * - ``make handoff``
     - 30 files under ``build/handoff/``
   * - ``make check-handoff-sdc``
     - PASS, largest difference 0.001 ps (at most 0.5 ps)
   * - ``make check-views``
     - PASS, largest difference 0.62 ps over 1,150 and 1,154 port slacks of the top, 0.87 ps over 412 and 414 of
       the partition (at most 2 ps)
   * - Self-tests of all eleven own checks: ``check-flat-timing``, ``check-clock-pin-slew``, ``check-edge-cuts``,
       ``floorplan-check``, ``check-scan``, ``check-skew``, ``check-slvt``, ``check-reset-x``, ``check-handoff-sdc``,
       ``check-views``, ``report-drc-windows``
     - each failed on its bad input, so every self-test passed
   * - ``make sim`` and ``make sim-four-state``
     - 12 of 12 runs passed in each (44 s and 16 s)
   * - Sign-off's ``drc`` of ``rmp_top_1200`` with ``--seed`` 2, 3 and 4
     - PASS on each, 97 windows each, which added 39, 25 and 15 windows to the default draw; the four distinct
       draws judged 176 of the 484 windows, 36.4% of the die (``make report-drc-windows``)
   * - ``make ir-half-bumps``
     - PASS with half the bumps at 131.0 mW: 1.52% on VDD, 1.95% on VSS (at most 2%), against 1.52% and 1.94% at
       130.5 mW on rel9's build (run handoff-2-1)

Before and after
----------------

Release 2.0 from run rel9, release 2.1 from rel10's sign-off and, for flat timing and the own checks, from the own
checks of rel10's ``make signoff``. The mutant and coverage figures of release 2.0's RTL with the 2.0 bench are of
run base-21, those of the 2.1 bench before the repairs of run ci-21a.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (rel9)
     - Release 2.1 (rel10)
   * - Partition setup / hold at 833.33 ps, 888.89 ps (sign-off)
     - +126.6 / +5.1 ps, +182.2 / +5.1 ps
     - +113.6 / +8.1 ps, +169.1 / +8.1 ps
   * - Top setup / hold at 833.33 ps, 888.89 ps (sign-off)
     - +27.7 / +6.7 ps, +83.3 / +6.7 ps
     - +16.4 / +4.7 ps, +72.0 / +4.7 ps
   * - Flat setup; hold at SS and FF
     - +25.9 ps; +15.8 and +6.7 ps
     - +3.7 ps; +12.8 and +4.3 ps
   * - Flat hold of the clk-timed outputs, SS / FF
     - not reported (+10.4 / +27.8 ps in run base22 of the 2.1 RTL before the repairs)
     - +68.9 / +27.9 ps
   * - Top's insertion delay at SS, late, mean
     - 387.5 ps (374.8 to 420.1)
     - 365.5 ps (354.0 to 379.6), so the top's own skew is 25.6 ps against 45.4 ps
   * - Partition clock pin transition at SS (TT)
     - 11.3 to 11.9 ps (8.1 to 8.6)
     - 9.5 to 9.9 ps (6.9 to 7.2)
   * - Partitions against the top's mean, SS / FF
     - +9.2 to +13.9 / +5.8 to +9.3 ps
     - -1.2 to +10.0 / +5.1 to +8.0 ps
   * - Worst bus far-pin transition at SS
     - 175.0 ps
     - 152.6 ps (flat timing)
   * - Cells at synthesis, partition / top
     - 7,640 / 28,692
     - 7,906 / 29,003
   * - Placed cells without taps and fill, partition / top
     - 10,977 / 41,892
     - 11,292 / 48,571
   * - SLVT share, partition / top
     - 2.2% / 2.5%
     - 2.27% / 3.96%
   * - Power at TT, partition / block, 833.33 ps
     - 26.9 / 130.5 mW
     - 26.9 / 131.0 mW
   * - Static drop, partition / top, 833.33 ps
     - 0.71% / 1.30%
     - 0.71% / 1.30%
   * - Coverage, top lines / branches; partition
     - 904 of 904 / 400 of 401; 295 of 295 / 124 of 125 (ci-21a)
     - 997 of 997 / 450 of 451; 356 of 356 / 154 of 155
   * - Mutants, top all / control; partition
     - 28 of 30 / 18 of 20; 29 of 30 / 19 of 20 (base-21); 28 / 20, 29 / 20 (ci-21a)
     - 28 of 30 / 18 of 20; 28 of 30 / 19 of 20
   * - Bench runs' wall time, top / partition
     - 58 / 56 s (ci-21a, beside the other function check)
     - 35.1 / 29.3 s
   * - Throughput; latency and spread
     - 2.000 requests per cycle; 12 cycles, 0
     - 2.000; 12, 0

The top grew by 6,679 placed cells, almost all of them hold buffers for the outputs' margin and for the inputs'
paths at FF (the route stage inserted 6,701). Its setup at SS fell by 11.3 ps in sign-off and by 22.2 ps in flat
timing, on the ``ing*_req`` inputs whose hold buffers the margin asks for. Partition counts grew by 266 cells with
the copy tracker's report flags. The lines and branches counted grew with the restored assertions' modules and the
new logic.

After the release run
---------------------

Commit ``993a4bc`` and the commits after it add one step to ``+test=errors``, which kills two of the survivors above
(run record Copy tracker survivors of run ci-22a), and change documents and run records only. The CI run ci-22b on
commit ``4f16027``, which holds that bench, passed all 11 steps in 922 s from a clean clone with an empty HOME. Its
draws caught 30 of 30 and 19 of 20 at the partition and 28 of 30 and 18 of 20 at the top.

What was not run: the 1.125 GHz part's flat timing and half-bump drop, gate-level scan simulation beyond the own
shift check, and the long walk (``make sim-long``).
