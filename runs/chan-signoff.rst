Partition sign-off
==================

Run chan-f1 was the partition of run chan-r3 taken through the new finish stage: fill, the final database, DEF,
netlist, SPEF and SDC, and the GDS merged in KLayout. Its first complete sign-off run passed placement, grid,
equivalence, timing, crossings, routing, LVS and DRC, and failed four checks::

    FAIL  structure    5 of 6 items passed, 52 s
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": cfg_data[32], ...
    FAIL  gatesim      0 of 22 items passed, 656 s
            fail synth/test=workload: fails from seed2, ones: %Error: top_chanq.sv:99: Assertion failed ...
    FAIL  ir           0 of 2 items passed, 673 s
            fail drop/VDD: 2.1256 % (at most 1), 14.9 mV at u_device_remap.u_mem.u_ram (58.349, 5.28)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rmp_chan (not signed off): 24 passed; failed: gatesim, structure, ir, record

The six unread inputs are bits that the interface specification leaves unused: QoS bits 1:0 of a request
(``req_data[59:58]``), since only bits 3:2 become the command's priority, and bits 35:32 of the configuration bus,
which are 0 in every beat. They are now listed under ``[[allow]]`` in ``signoff/rmp_chan.toml`` with those reasons.

Gate-level simulation failed at time 0 in every run that started from all ones or from seed 2, on assertions in the
top's RTL around the partition (``top_chanq.sv`` line 99, ``top_walker.sv`` line 167). They checked counters that no
reset had touched yet. The RTL has since dropped those assertions, and the bench checks the same properties at the
ports, so the partition was synthesized and laid out again (run chan-f3).

The drop was all at the device remap SRAM. Sign-off feeds an SRAM's current into its 0.096 um M4 supply pins at the
middle of the macro, and with M5 straps at 5.4 um the nearest via was 3 um away along the pin. No cell dropped more
than 0.9%. The M5 pitch went to 2.7 um (run chan-f2, 1.17%, ``--only`` run chan_only_1) and then to 1.35 um (run chan-f3),
which passed at 0.91%. The feed points are the top's M7 crossings over the M6 pins (``flow/power_sources.py``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - chan-f1
     - chan-f3
   * - Verdict
     - FAIL, 24 passed
     - FAIL, 27 passed (record only)
   * - Setup slack, SS (ps)
     - +109.1
     - +100.2
   * - Hold slack, FF (ps)
     - +4.4
     - +5.9
   * - Static drop, worst net
     - 2.13% (14.9 mV)
     - 0.91% (6.4 mV)
   * - Power (mW)
     - 25.4
     - 25.2
   * - Cell area (um2), utilization
     - 1,969.3, 57.4%
     - 1,975.1, 57.5%
   * - Router violations
     - 0
     - 0

The record check failed in both because ``runs/signoff.csv`` had no row for the partition yet. The kept layout is
chan-f4, the layout of chan-f3 written again with a GDS without timestamps. Its first run with ``--record`` failed
gate-level simulation of ``test=migration`` on the final netlist and the mutant check's run with no mutant, at cycle
8487 ("held copy-writes never arrived"). The testbench file changed while that run was building it. The same check
run again alone (``--only gatesim``, chan_only_3) passed 22 of 22 on the same layout, RTL and bench, and a second
complete run with ``--record`` passed::

    PASS  gatesim      22 of 22 items passed, 560 s
    PASS  ir           2 of 2 items passed, 628 s
    SIGNOFF PASS rmp_chan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of chan-f3 above, but for the drop (0.92%), since the feed points now come from the top's DEF
(record Top sign-off). DRC ran on 36 of the die's 70 windows, as sign-off draws them.
