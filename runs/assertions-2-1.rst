Release 2.1 state-bound assertions
==================================

Commit 36367ac took nineteen assertions out of ten RTL modules, because simulation from a random start fired them
before the reset synchronizers had acted. They are back, with a guard that holds from a random start, and a check of
the hold queue that design review row D4 had cited but the RTL never had is added. Runs made, all on the RTL of
commit fb5b279 unless stated: ``make sim`` (assert-21a), ``make sim-four-state`` (assert-21b), the twelve runs from
random starts in Verilator and in the four-state simulator (assert-21c, assert-21d), the same with the old guard
(assert-21e), sign-off's gate-level check of both levels (assert-21f, assert-21h), synthesis of both levels
(assert-21g), altered copies of the RTL (assert-21m), and the twelve runs with the bench of the release 2.1 repairs
(assert-21w). Scratch copies and their logs stay in the build folder and are not committed.

Cause and fix
-------------

Each check was guarded by ``rst_n`` alone. The reset is synchronous, and ``rst_n`` inside a level is the output of two
plain flip-flops. From a random start ``rst_n`` itself starts random, and falls only two ``clk`` edges after the reset
pin, so for those edges the checks judged registers that no reset had touched. The partition synchronizes the top's
reset once more, so its registers stay random for four edges after the top's pin.

Every module with such a check now keeps a flag, ``reset_seen``, that starts at 0 in simulation and is set at an
edge with ``rst_n`` low. A check runs only with the flag set and ``rst_n`` high, so from the first edge after the
reset has loaded the registers. The checks of ``top_walker`` and ``top_config`` that compare a register with what its
logic loaded at the previous edge keep their ``$past(rst_n)`` guard, since they hold from any start. The tracker's
free flag was removed with the checks, so the allocation check now says that the entry an allocation takes is idle,
which is the same property. Synthesis leaves the flags and checks out.

.. list-table::
   :header-rows: 1

   * - Module
     - Check
   * - ``chan_addr_map``
     - A1 opcode of a granted request at most ``OP_COPY``; A2 tag of a granted copy is the low 15 bits of its line
   * - ``chan_cmd_out``
     - B1 command buffer at most 4; B2 no push into a full buffer without a pop; B3 credit count at most 64
   * - ``chan_completion``
     - C1 no configuration completion while one waits; C2 no clear completion while one waits
   * - ``chan_config``
     - D1 no data beat while one waits to be written
   * - ``chan_copy_engine``
     - E1 an allocation takes an idle entry; E2 copy-write queue at most 48; E3 copy-write grant only while offered
   * - ``chan_ingress``
     - F1 input queue at most 8; F2 credits owed at most 8; F3 head grant only while the head is valid
   * - ``top_bitmap``
     - G1 no completion finds the word buffer full outside a clear
   * - ``top_chanq``
     - H1 channel queue at most 16; H2 a second write only beside a first
   * - ``top_dispatch``
     - I1 at most two writes for one channel queue in a cycle
   * - ``top_walker``
     - W1 at most 48 copies outstanding
   * - ``top_hold`` (new)
     - K1 hold queue at most 8; K2 no request parked into a full queue unless the head leaves

Random starts
-------------

Verilator was built with ``--x-initial unique --x-assign unique`` and run with ``+verilator+rand+reset+2`` and
``+verilator+seed+N`` (N = 1 to 3), with ``+verilator+rand+reset+1`` (all ones) and with ``+verilator+rand+reset+0``.
The four-state simulator started ``rmp_top`` from random values (seeds 1 to 3), all ones and all zeros (its two-state
start, given in Tools, section Notes on the tools). Each start ran all twelve runs. The old guard is the same RTL with
every ``reset_seen && rst_n`` cut back to ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Run
     - Starts
     - Old guard: runs with a check fired
     - ``reset_seen``: runs with a check fired
   * - assert-21e, assert-21c (Verilator)
     - random 1 to 3, ones
     - 48 of 48, at the first edge (``chan_ingress`` F1, ``chan_cmd_out`` B3, ``top_chanq`` H1)
     - 0 of 48
   * - assert-21e, assert-21c (Verilator)
     - zeros
     - 0 of 12
     - 0 of 12
   * - assert-21e, assert-21d (four-state simulator)
     - random 2 and 3, ones
     - 36 of 36 (B1, B3, C1, C2, D1, E2, F1, F2, H1, I1, K1 and W1 among them)
     - 0 of 36
   * - assert-21e, assert-21d (four-state simulator)
     - random 1, zeros
     - 0 of 24
     - 0 of 24
   * - assert-21f (sign-off, partition netlists)
     - random 1 to 3, ones
     - 48 of 96, all the starts of seed 2 and all ones, at ``top_chanq`` H1
     - 0 of 96
   * - assert-21h (sign-off, top netlists)
     - random 1 to 3, ones
     - not run
     - 0 of 96

The four-state simulator's random start of seed 1 fired none of the old checks, so that start says little on its
own. Sign-off's partition check with the old guard failed every item::

    fail synth/test=workload: fails from seed2, ones: %Error: top_chanq.sv:111: Assertion failed in
    rmp_tb.dut.u_dispatch.g_chan[0].u_queue: 'assert' failed.

Sign-off's gate-level check runs the bench on the synthesized and the final netlist, with the RTL of the other level
around it (``signoff run signoff/LEVEL_1200.toml --only gatesim -j 4``, outputs in the build folder). The synthesized
netlists are those of assert-21g. The final netlists were copied from another layout build, whose synthesis inputs are
the RTL of c752a3a, while another run was writing it: the partition's ``final.def`` (SHA-256 3e7fbdfe) equals that
build's, and the top's (a5763ebb) was replaced there a few minutes after the copy.

Results on the bench of commit c752a3a
--------------------------------------

That bench still expects every line of the migrating rank on the spare rank in FINISHED, which the repair of
c752a3a changed, so ``+test=migration`` and ``+test=open_writes`` fail on c752a3a itself. With the checks in, both
runs end as before, with no check fired (assert-21a), and their logs equal those of c752a3a line for line::

    ERROR 149255000 cycle 178962: tag 0e476 line 100039176 sent to source rank after the walk finished
    BENCH FAIL 273 errors

The other ten runs pass in both simulators (assert-21a, assert-21b), from every start of assert-21c and assert-21d,
and on both netlists of both levels (assert-21f, assert-21h: 20 of 24 items, the 4 failed items being those two runs).

Results on the bench of the release 2.1 repairs
-----------------------------------------------

With the bench of run record Bench steps for the release 2.1 repairs placed over the RTL of fb5b279 in a scratch
copy (assert-21w), all twelve runs pass in Verilator and in the four-state simulator, from the four random and
all-ones starts of each, and no check fires. Sign-off on that copy:

.. list-table::
   :header-rows: 1

   * - Level
     - gatesim
     - design, bench
     - coverage
     - mutants (``-j 4``)
   * - ``rmp_chan_1200``
     - 24 of 24 items
     - 14 of 14, 15 of 15
     - lines 356 of 356, branches 154 of 155
     - 28 of 30, control 19 of 20
   * - ``rmp_top_1200``
     - 24 of 24 items
     - 14 of 14, 16 of 16
     - lines 997 of 997, branches 450 of 451
     - 28 of 30, control 18 of 20

The branch missed at both levels is the aged table write that is not granted (``rtl/chan_addr_map.sv`` line 128),
as before. No mutant of either draw lay in a ``reset_seen`` flag or a check. The survivors, which this work did not
answer:

- ``rmp_chan``: ``u_copy_engine.sent_valid`` stuck at 1 (``rtl/rmp_chan.sv:218``), the clear of ``waiting_q`` stuck
  at 1 (``rtl/chan_copy_engine.sv:125``), and ``read_done`` stuck at 0 in the READ to WRITE_WAIT move
  (``rtl/chan_copy_engine.sv:158``, control).
- ``rmp_top``: the reset value of the registered request-bus credit (``rtl/rmp_top.sv:388``), the write report's
  move to IDLE stuck at 0 (``rtl/chan_copy_engine.sv:161``), and two mutants of the move to IDLE of ``u_chan1``'s
  tracker (``rtl/chan_copy_engine.sv:155``, control).

Synthesis
---------

``make synth-chan`` and ``make synth-top`` at fb5b279 and at c752a3a (assert-21g, 4 threads) gave byte-identical
netlists: ``rmp_chan`` SHA-256 592caaa4, ``rmp_top`` ba7998d7. Synthesis warns once for each ``reset_seen`` flag that
its start value is not held by a cell, and leaves it out.

Bad inputs
----------

Each change below was made in a scratch copy of fb5b279 and run on one run of the bench of c752a3a, in the four-state
simulator and in Verilator with the error limit raised so that later checks could fire too (assert-21m). Every check
fired at least once in both. The two simulators agree on which checks fired, except for the change of H1, where
Verilator also saw E1 fire later in the run. Changes that break no port rule the bench checks (A1, C1, C2, D1, F2) still
end with ``BENCH PASS``, so the check was the only complaint, and it fails the run. ``+test=migration`` fails on that
bench anyway, and a watchdog there means that the change stopped the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Run
     - Fired
   * - A1
     - The top's channel queue sets opcode bit 2 on every request
     - ``+test=workload``
     - yes (the bench itself passed)
   * - A2
     - The walker's copy tag has bit 15 set
     - ``+test=migration``
     - yes
   * - B1, B2
     - The slot grant leaves room for 5 commands in the 4-entry buffer
     - ``+test=starved``
     - yes, both
   * - B3
     - Every credit grant is counted, also at 64
     - ``+test=errors``
     - yes
   * - C1
     - A table write answers at its grant as well as one cycle later
     - ``+test=tables``
     - yes (the bench itself passed)
   * - C2
     - The clear after reset answers in its last two cycles
     - ``+test=workload``
     - yes (the bench itself passed)
   * - D1
     - A register write leaves its beat pending
     - ``+test=workload``
     - yes, and C1 (the bench itself passed)
   * - E1, W1
     - The walker injects up to 52 copies
     - ``+test=migration``
     - yes, both
   * - E2
     - A copy-read report counts twice in the copy-write queue
     - ``+test=migration``
     - yes
   * - E3
     - The slot arbiter grants a copy-write slot with no copy-write offered
     - ``+test=workload``
     - yes
   * - F1
     - The top starts with 4 extra request credits and keeps every grant, and the input queue takes a request while
       full
     - ``+test=starved``
     - yes, and E1
   * - F2
     - Each head grant is owed as two credits
     - ``+test=workload``
     - yes (the bench itself passed)
   * - F3
     - The slot arbiter grants the request slot with no request
     - ``+test=workload``
     - yes, and E1, E2
   * - G1
     - The walker's window is always open and the word buffer never writes back
     - ``+test=migration``
     - yes
   * - H1
     - Admission keeps no room (limit 18 in place of 13)
     - ``+test=starved``
     - yes (in Verilator also E1)
   * - H2
     - Port 1 and a copy for one channel set only the second write
     - ``+test=migration``
     - yes
   * - I1
     - The walker injects while both lanes at T5 go to the migrating channel
     - ``+test=migration``
     - yes
   * - K1, K2
     - Hold-queue admission allows two more entries
     - ``+test=migration``
     - yes, both

Open
----

- G1 fired only with both the walker's window and the write-back broken. With the window alone open no completion
  found the buffer full in ``+test=migration``, and with the write-back alone stopped the walker waited at the
  window, so neither is a bad input for it.
- Coverage and mutants on the bench of c752a3a were not judged, since two of its runs fail there. They were judged
  only on the scratch copy with the bench of the release 2.1 repairs, which is not this branch's bench.
- Sign-off's gate-level check of the top with the old guard was not run.
