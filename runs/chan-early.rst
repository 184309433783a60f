Early sign-off of the partition
===============================

The first early run of the partition's constraints (on the placed run chan-p2) failed in ``sdc``: ports without a
budget in ``signoff/rmp_chan.toml``::

    FAIL  sdc          14 of 22 items passed, 60 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns
            fail driver/func: clk, rst_n, scan_in[0] and 3 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
            fail input_delay/shift: cfg_data[0], cfg_data[10], cfg_data[11] and 109 more: no [[timing.port]] gives input_ns

The configuration named only the buses in mode ``func``. A ``*`` entry for each mode now gives every port its driver,
load and least budget, and the named entries after it tighten the buses. The run after the fix passed every item it
judges::

    PASS  sdc          22 of 22 items passed, 56 s
    SIGNOFF PARTIAL rmp_chan.early (not signed off): 5 passed; ...

On runs chan-p3, chan-p5 and chan-p7, with ``signoff/rmp_chan.toml`` and ``designs/rmp_chan.json``, the verdict is the same:
SIGNOFF PARTIAL, with lock, placement (taps), constrained, exceptions and sdc passed and nothing failed.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Failed items
   * - chan-p2, first configuration
     - SIGNOFF FAIL
     - sdc: 8
   * - chan-p2, fixed configuration
     - SIGNOFF PARTIAL
     - none
   * - chan-p3
     - SIGNOFF PARTIAL
     - none
   * - chan-p5, south inputs held 100 ps
     - SIGNOFF PARTIAL
     - none
   * - chan-p7, with the shift-mode hold exception
     - SIGNOFF PARTIAL
     - none

The early run leaves out slack, clocks, crossings, equivalence and everything after placement.
