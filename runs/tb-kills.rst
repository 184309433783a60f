Mutant survivors, the long walk and the pause mutants
=====================================================

Runs made: the sign-off draws ``base_rmp_top_1200`` and ``base_rmp_chan_1200`` (``signoff run signoff/LEVEL.toml
--only bench,coverage,mutants -j 7``, the bench before this work), ``tb/run.sh`` (all twelve runs, before and after
the work), ``make sim-long`` on the RTL and on two altered copies, fifteen changes in one scratch copy of the RTL
with the twelve runs each, and the copy without a change (a scratch build in ``build/hand``, not committed), a probe
bench with duplicate copy-read reports built against the draws' own mutated netlists (``build/probe``, not
committed), the proofs of ``make mutant-proofs``, ``mutant-proofs-selftest`` and ``mutant-proofs-open``, and the
draws ``mut_top`` and ``mut_chan`` with the final bench (``-j 4``).

Survivors
---------

Both draws of the bench before this work left six survivors. None of them can be caught by a sign-off run that
keeps Megapode-RMP interface, so none gained a step in the twelve runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Outcome
   * - ``rmp_chan``
     - ``u_addr_map.copy_wait_q[1]`` stuck at 0 in ``copy_wait_q == AGED`` (``rtl/chan_addr_map.sv:90``)
     - Proved equivalent from reset (``make mutant-proofs``). The counter stops at 4, and the compare differs only
       at 6.
   * - ``rmp_chan``
     - ``u_copy_engine.read_done`` stuck at 0 in the READ to WRITE_WAIT move of entry 5 (``rtl/chan_copy_engine.sv:122``)
     - Reached by a duplicate copy-read report (probe below). Steps with duplicate reports are written elsewhere.
   * - ``rmp_top``
     - ``u_chan1.u_copy_engine``, the READ to WRITE_WAIT move of entries 13 and 19 (two mutants)
     - Reached by a duplicate copy-read report (probe below).
   * - ``rmp_top``
     - ``u_chan3.u_copy_engine``, the write report of entry 30 without priority over the copy-write grant of the
       same entry (``rtl/chan_copy_engine.sv:125``)
     - Not reached by duplicate reports. Proof undecided (``make mutant-proofs-open``).
   * - ``rmp_top``
     - Reset value of the registered request-bus credit of channel 0 inverted (``rtl/rmp_top.sv:388``)
     - Proof undecided (``make mutant-proofs-open``).

The two READ to WRITE_WAIT survivors keep an entry in READ after its copy-read report, until the grant of its
copy-write moves it to WRITE. Only a report that arrives between those two cycles finds the entry in the wrong
state. The probe sent every copy-read report twice in consecutive cycles with the tracker full on channel 1 (and on
channel 3 for entry 30). On the unmutated netlists both levels passed. With mutants 96 and 109 of the top and 105 of
the partition the second report queued a second copy-write of the entry::

    ERROR 3346000 cycle 4011: copy-write of entry 13 before its copy-read was reported: op 3 sub 1 rank 5 bg 1 ...
    ERROR 3356000 cycle 4023: copy-write of entry 19 before its copy-read was reported: op 3 sub 1 rank 5 bg 2 ...
    ERROR 3312000 cycle 3971: copy-write of entry 5 before its copy-read was reported: op 3 sub 1 rank 5 bg 0 ...

The write report's priority matters only when entry 30 is granted its copy-write in the cycle of its own write
report. An entry is queued for its copy-write once for each allocation, on its copy-read report in READ, and a
report in WRITE_WAIT or WRITE cannot queue it again, so a grant of an entry that is already in WRITE needs an
allocation of an entry that is not idle. The walker allows at most 48 copies, counted until the top sees their
completions, so every allocation finds an idle entry. The probe's duplicate reports on channel 3 passed with this
mutant. The proof puts the tracker inside ``tests/mutants/copy_engine_env.sv``, which takes an allocation only while
fewer than 48 entries are busy and a grant only while a copy-write is offered. The checker found no run in which the
designs part but no relation between the registers either, and ended undecided (exit 2) after 622 s with a budget
of 900 s and after 1,085 s with 1,800 s.

The request-bus credit mutant gives channel 0's queue one credit too many in the first cycle after reset. The
partition then returns its 8 initial credits and the pool stops at 8, which absorbs the extra credit unless a
request is launched to channel 0 in the first 12 or so cycles. Nothing can be launched that early, because ``rst_n``
clears the ranges, ``CTRL`` and ``MIG_CTRL``, so a request needs three register writes and a copy needs the 256
cycles of CLEAR. Proofs of the whole top against the mutant ended undecided: 1,141 s on a netlist that had merged
426 registers, 1,541 s on one with the registers kept (17,226 registers of the golden stayed unknown), and 1,468 s
in ``make mutant-proofs-open``, where the mutated RTL against its own netlist was undecided too (1,423 s). At this
size the checker finds no relation between free registers, so this survivor has no proof.

Proofs
------

``tools/mutant_equiv.sh`` applies a mutant's patch (``tests/mutants``) to a copy of the named files, synthesizes the
mutant, and proves the mutant's netlist equal to the original RTL and to the mutated RTL, from a reset, with
registers free and inputs free after the reset.

.. list-table::
   :header-rows: 1

   * - Patch
     - Top
     - Result
   * - ``addr_map_copy_wait_bit1``
     - ``chan_addr_map``
     - Equivalent to the original and to the mutated RTL, 21 s
   * - ``selftest/addr_map_copy_wait_bit2``
     - ``chan_addr_map``
     - Not equivalent (exit 1), as it must be: the copy-write never ages
   * - ``open/copy_engine_write_priority``
     - ``copy_engine_env``
     - Undecided (exit 2) after 1,085 s; the mutated RTL against its netlist is equivalent
   * - ``open/top_req_credit_reset``
     - ``rmp_top``
     - Undecided (exit 2) after 1,468 s, and 1,423 s for the mutated RTL against its netlist

The checker's verdict on the proved mutant::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free
    (not paired one to one), assuming the run starts from a reset, 1 ticks of clk: rst_n=0

Long walk
---------

``make sim-long`` runs ``+test=region_walk``: a walk of rank 1 of channel 0 with ``MIG_LAST`` = 64, no traffic, and
every copy report held at the start of regions 63 and 64 until the walker stops with all 48 tracker entries in use.
Region 63 sets region bits 5:0 and region 64 bit 6 alone, so every entry holds each of line bits 15 to 21 at both
values. Megapode-RMP interface gives no start region for a walk, so the walk passes all 65 regions.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Cycles
     - Time
   * - As designed
     - PASS, 2,129,920 copies
     - 4,282,152
     - 238 s (6 min with the build)
   * - Entry 38, line bit 21 stuck at 0
     - FAIL at cycle 4,215,693, ``copy-write of line 080200026``
     - 4,215,693
     - 271 s
   * - Entry 38, line bit 21 stuck at 1
     - FAIL at cycle 3,971 (region 0), ``copy-write of line 08000002e``
     - 3,971
     - 278 s

The run's first version filled the tracker when the scoreboard moved to the region, which it does at the last
copy-read of the region before. The fill then caught the last 38 copies of that region in DRAIN and failed with 38
outstanding. It now waits for the first copy-read of the region.

Altered copies of the RTL
-------------------------

Each change was made in one scratch copy of the RTL and selected at run time, and all twelve runs were run on
each.

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that fail
     - First complaint
   * - A lost bitmap lookup taken as served (``t5_lost_q`` held at 0)
     - ``migration``, ``starved``, ``tables``, ``open_writes``
     - spare rank before its copy completed
   * - ``sch_ready`` out of the partition's send condition
     - ``tables``, ``random +seed=1``
     - command with no credit
   * - Entry 5 stays in READ on its copy-read report until its copy-write grant
     - none
     - (the READ to WRITE_WAIT survivor, caught by the duplicate report probe)
   * - Entry 5 never leaves READ
     - seven runs with walks
     - copy-write with no copy in flight
   * - ``QUIET`` without the pause term
     - ``open_writes``
     - QUIET 1 with pause 0
   * - ``QUIET`` without the WALK term
     - ``errors``, ``open_writes``
     - ``MIG_STATE`` reads 0x80 in IDLE
   * - ``QUIET`` without the outstanding term
     - ``open_writes``
     - QUIET 1 with 4 copies outstanding
   * - ``QUIET`` with DRAIN for WALK
     - ``open_writes``
     - QUIET 0 with pause 1, state 2 and no copy outstanding
   * - ``QUIET`` at bit 6
     - ``open_writes``
     - QUIET 0 with pause 1, state 2 and no copy outstanding
   * - Bit 6 of ``MIG_CTRL`` never written
     - ``errors``, ``open_writes``
     - ``MIG_CTRL`` reads 0x2a, expected 0x6a
   * - Bit 6 of ``MIG_CTRL`` not reset
     - ``open_writes``
     - ``MIG_CTRL`` reads 0x40 in the first access after ``rst_n``
   * - Bit 6 of ``MIG_CTRL`` read as 0
     - ``errors``, ``open_writes``
     - ``MIG_CTRL`` reads 0x2a, expected 0x6a
   * - ``ID`` 0x524D5003
     - all twelve
     - ``ID`` reads 0x524d5003
   * - Injection without the pause
     - ``open_writes``
     - copy-read while the walk is paused
   * - Injection paused only while copies are outstanding
     - ``open_writes``
     - copy-read while the walk is paused

The copy without any change passed all twelve runs.

Draws with the final bench
--------------------------

The twelve runs are those of the bench before this work, so both draws repeat the earlier ones mutant for mutant.
All twelve runs passed in ``tb/run.sh`` in 45 s at the 1.2 GHz grade, with the figures unchanged
(``requests_per_cycle`` 2.000, ``latency_cycles`` 12, ``latency_spread_cycles`` 0). Sign-off timed them at 44 s
(top) and 49 s (partition) under load, over its 40 s guide.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
     - Lines
     - Branches
   * - ``rmp_top``
     - 28 of 30 (1 set aside)
     - 18 of 20 (1 proved equivalent)
     - request-bus credit, tracker entry 30's write report, READ to WRITE_WAIT of entries 13 and 19 of
       ``u_chan1``
     - 875 of 877
     - 378 of 380
   * - ``rmp_chan``
     - 29 of 30 (1 set aside)
     - 19 of 20
     - ``copy_wait_q[1]`` (proved equivalent here), READ to WRITE_WAIT of entry 5
     - 295 of 295
     - 124 of 125

Lines and branches not reached, from ``coverage/uncovered.txt``:

- ``rtl/top_walker.sv:150`` and ``151``, the abort from DONE, a state that lasts one cycle.
- ``rtl/chan_addr_map.sv:128``, the ``else`` of ``!table_aged``: an aged table write that loses the slot to an aged
  copy-write. It needs a table write and a copy-write that have both waited 4 cycles at once, which no run arranges.

Not checked: a kill of the READ to WRITE_WAIT survivors inside the twelve runs (duplicate reports are written
elsewhere), proofs of the two open survivors, and the long walk on channels 1 to 3 (``+walk_chan``), which would
take about four minutes each.
