Release 2.1 verification and the APB hold-off
=============================================

Release 2.0's bench accepted either outcome in several cases that Megapode-RMP interface fixes, and left others out
(Megapode-RMP design review, Release 2.1 review, W1 to W5). The bench of release 2.1 checks each of them, and one of
the new runs found an RTL fault in the APB crossing.

Cause and fix
-------------

The new steps of ``+test=reset_apb`` cut an APB access by ``rst_n`` at every step from the ``psel`` sample to
``apb_pready``. On the release 2.0 RTL, an ``rst_n`` of 8 cycles that began just after ``pclk`` had sampled the
acknowledge ended before the ``pclk`` side took its request down, so the ``clk`` side saw the request again and ran
the access a second time, in the freshly reset block, while its ``apb_pready`` was already on its way:

::

   ERROR 3449000 cycle 4135: reset_clk: 00c reads 0000007e after a write across rst_n, expected 00000000

A synchronous crossing cannot stop that ``apb_pready``, because the reset reaches ``pclk`` only through a
synchronizer, so Megapode-RMP interface, section Resets, now gives that window its own outcome (the access took
effect before the reset, and the reset clears it) and states at which edge each reset acts. The crossing's ``clk``
side takes no request in its first 32 cycles out of reset (``holdoff_q`` in ``rtl/top_apb.sv``, commit ``5a5b57d``).
By then such a request has fallen, and a request still up never saw its acknowledge and is run once after the reset.
The run checks the hold-off's timing exactly: copies with 16, 31, 33 and 48 cycles fail it, and a copy without it
fails the 8-cycle steps.

Top layout with the hold-off (run holdoff-t1)
---------------------------------------------

``make finish-top`` built the top again from the changed netlist (7 min 22 s), with the partitions of release 2.0.
Adding the walker's and the register block's assertions afterwards left the netlist unchanged byte for byte, so no
stage ran again.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel9 (release 2.0)
     - holdoff-t1
   * - Top cells and area at synthesis
     - 28,698, 6,231.8 um2
     - 28,739, 6,233.4 um2
   * - Sign-off ``slack`` of ``rmp_top_1200``, setup at SS
     - +27.7 ps
     - +36.2 ps (``ing1_req[13]`` to ``g_port[1].u_ingress.t1_req_q[13]``)
   * - Sign-off hold, FF
     - +6.7 ps
     - +6.6 ps
   * - Flat timing, setup at SS
     - +25.9 ps
     - +22.5 ps
   * - Flat timing, hold at SS and FF
     - +15.8 ps, +6.7 ps
     - +10.4 ps, +6.1 ps
   * - Partition offsets at SS, FF
     - +9.2 to +13.9 ps, +5.8 to +9.3 ps
     - +11.1 to +13.2 ps, +7.4 to +11.9 ps
   * - Worst bus transition
     - 175.0 ps
     - 158.4 ps (flow's clock balance stage)

Sign-off's ``slack``, ``clocks``, ``electrical`` and ``crossings`` of ``rmp_top_1200`` passed on this build
(``--only``, 441 s), and ``make check-flat-timing`` passed. Nothing else of sign-off was run on it: power, drop,
drc, LVS, routing, the partition's configurations and the release bars wait for the release run of 2.1.

Bench
-----

All twelve runs pass in ``tb/run.sh`` at 833.33 ps (54 s at a load average near 10, run bench-21a on commit
``c50ccb2``), and in the project's four-state simulator (``make sim-four-state``, 70 s with CI running beside it).
Sign-off's bench check on the CI dry run ci-21a (same commit, empty ``HOME``, clean clone) timed the runs at 58 s for
``rmp_top_1200`` and 56 s for ``rmp_chan_1200``, with both function checks side by side on 14 cores, over its 40 s
guide. The bench's own speed-up cut the instructions of the release 2.0 runs by 10.8% (93.1e9 to 83.0e9, same logs),
and sign-off timed those runs at 38.8 s on a quieter machine; the new steps then added about 120,000 cycles. An idle
bench costs 34 us a cycle in Verilator, about 26 s over the runs, so the guide is not reachable from the bench's side
alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, release 2.0
     - Cycles, 2.1
   * - ``+test=migration``
     - 180,793
     - 184,496
   * - ``+test=reset_clk``
     - 38,890
     - 39,082
   * - ``+test=reset_apb``
     - 11,300
     - 48,847
   * - ``+test=errors``
     - 15,425
     - 26,840
   * - ``+test=open_writes``
     - 246,912
     - 316,840
   * - Others
     - unchanged
     - unchanged

Mutants and coverage
--------------------

Draws of run ci-21a (``--only lock,design,bench,coverage,mutants -j 7``, default seed, the settings of the release
run), against the draws of run base-21 on the release 2.0 bench this morning:

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Bar
     - base-21
     - ci-21a
   * - ``rmp_top``, all modules
     - 26 of 30
     - 28 of 30
     - 28 of 30
   * - ``rmp_top``, control logic
     - 14 of 20
     - 18 of 20
     - 20 of 20
   * - ``rmp_chan``, all modules
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - ``rmp_chan``, control logic
     - 14 of 20
     - 19 of 20
     - 20 of 20
   * - ``rmp_top`` lines, branches
     - 90%
     - 875 of 877, 378 of 380
     - 904 of 904, 400 of 401
   * - ``rmp_chan`` lines, branches
     - 90%
     - 295 of 295, 124 of 125
     - 295 of 295, 124 of 125

The READ to WRITE_WAIT survivors of base-21 (``read_done`` stuck at 0, at both levels) are killed by the repeated
copy reports of ``+test=errors``. The survivors of ci-21a are listed with their kills or proofs in Megapode-RMP
verification, Mutants that survive. The branch missed at both levels is the hold of an aged table write that is not
granted (``rtl/chan_addr_map.sv`` line 128), which needs an aged copy-write to take the slot in the same cycle.

Not run
-------

The release run of 2.1 (``make signoff`` and ``--release`` on all four configurations, hand-off, self-tests) was not
made. A second mutant draw with another seed was not made.
