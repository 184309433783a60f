Range writes, open aborts and the word buffer
=============================================

Runs made: ``tb/run.sh`` (all twelve runs, three times during the work and once at the end), ``tb/run.sh
"+test=range_write" "+test=abort_open" "+test=open_writes"`` while the runs were written, a probe build of the
bench in ``build/probe`` (not committed), twelve builds with one local break each in ``build/brk`` (not committed),
and the sign-off runs ``top-open-writes`` and ``top-open-writes-2`` (``signoff/rmp_top.toml --only
bench,coverage,mutants``) and ``chan-open-writes`` and ``chan-open-writes-2`` (the same with
``signoff/rmp_chan.toml``).

The probe counted the occupied entries of the bitmap word buffer (then 4 entries) in every cycle of
``+test=migration``, ``+test=reset_clk``, ``+test=starved``, ``+test=tables`` and ``+test=random`` with seeds 1 to 3.
All passed. The buffer held at most two entries, never two for one word, and never lost a completion, which matches
the analysis of the RTL: only the words of the window's two groups take completions, and a completion for a word
whose write-back is in flight merges into that word's entry. The buffer now has 2 entries, and the eleven runs that
the bench then had all passed on it before the new run was added.

The new run ``+test=open_writes`` (106,000 cycles with its reset; 5.3 s in Verilator at a load average of about 20)
passes. Its range half checked 11,010 requests, 7,004 of them in flight across a range write, 1,281 decoded with an
older range state and 1,751 with a newer one. Its abort half aborted a walk in WALK with 8 requests parked on 4 lines
whose copy-write reports were held, all of which reached the source rank within 612 cycles of the write, and a second
walk in DRAIN with 4 copies outstanding, and a third in CLEAR. All twelve runs pass, in 29 to 34 s at load
averages from 3 to 20. Each new check failed once on a local break:

.. list-table::
   :header-rows: 1

   * - Break
     - Run
     - First complaint
   * - T3 reads the channel map of the selected range live instead of from T2
     - ``+test=range_write``
     - fits none of the range states it may have seen
   * - Model: a request sees only the newest range state
     - ``+test=range_write``
     - fits none of the range states it may have seen
   * - Scoreboard fed one port's take order reversed
     - ``+test=range_write``
     - left after a later request of its port to the line
   * - Range order check fed the requests in reverse
     - ``+test=range_write``
     - decoded with range writes before N, after an earlier request saw N + 1
   * - No fallback range under range 0
     - ``+test=range_write``
     - hits a range only in some range states
   * - No range write rounds
     - ``+test=range_write``
     - no request in flight across a range write saw the older state
   * - Aborted walk keeps its lookups, merges and decisions until its copies drain
     - ``+test=abort_open``
     - held at the abort has no command 612 cycles after it; spare rank by a copy that completed after the abort
   * - Hold queue time-out removed
     - ``+test=abort_open``
     - to a line whose copy is held was not held (the walk stalls before the held copies arrive)
   * - ABORT returns to IDLE at once
     - ``+test=abort_open``
     - ``MIG_STATE`` reads IDLE with the held copies outstanding
   * - Failed copies not counted in ABORT
     - ``+test=abort_open``
     - ``MIG_FAILS`` 0, ``STATUS.COPY_FAIL`` clear
   * - Bench input: the first walk's copies not held, or the region's last copies not held
     - ``+test=abort_open``
     - not held; ``MIG_STATE`` FINISHED where DRAIN was expected
   * - Bench input: the walk meant to be aborted in CLEAR is not aborted
     - ``+test=abort_open``
     - copy-reads from a walk aborted in CLEAR

Sign-off ``top-open-writes`` passed bench (12 runs), coverage and mutants: 859 of 861 lines and 370 of 372
branches (the walker's abort from DONE and the reset synchronizer's ``test_mode`` bypass are not reached), 28 of 30
mutants caught over all modules (bar 26) and 19 of 20 in control logic (bar 14). The three survivors are those
already judged out of reach (the registered request-bus credit's reset value and two copy tracker transitions).
Sign-off ``chan-open-writes`` passed the same three groups for the partition, tested where it stands in the top:
296 of 296 lines, 126 of 127 branches (the ``test_mode`` bypass), 29 of 30 and 19 of 20 mutants caught, the two
survivors being the copy-write wait compare and the copy tracker's READ to WRITE_WAIT move, both judged before.

After the abort in CLEAR was added, ``top-open-writes-2`` and ``chan-open-writes-2`` repeated both sign-off runs on
the final bench with the same figures and the same survivors on each level.

No RTL failure was found: the RTL keeps both settled rules. Unchecked: an abort in DONE, a range write while a
request to the range is held, the cross-port order of range writes, and the twelfth run in the project's other
simulator and at gate level.
