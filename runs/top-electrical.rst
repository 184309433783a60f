Electrical checks of the routed top
===================================

Run top-r2, the first top routed without a router fault, met every slack item of sign-off's own timing, but its
electrical check failed::

    FAIL  electrical   6 of 13 items passed, 263 s
            fail slew/func/SS: 8 pins over; worst u_chan3/test_mode 0.5639 ns (at most 0.32), u_chan2/test_mode 0.5451 ns
            fail port_buffers: 332 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11], ...
    PASS  slack        36 of 36 items passed, 265 s

Three faults lay behind it:

* ``test_mode`` runs from the west edge to all four partitions. Case analysis holds it constant in mode func, and
  neither port buffering nor repair touches such a net.
* ``req_data[2]`` and ``req_data[3]`` of every partition are constant, and one tie cell drove them over 230 um. A tie
  cell's net is not repaired either.
* The 332 south ports were wired straight to the partitions' pins, with no buffer of the top's own (record
  Repeaters on the buses to the partitions).

The south ports now have buffers in fenced pockets under the partitions (Megapode-RMP floorplan, section Keep-outs).
The pockets first cost setup (run top-p8, -24.5 ps): repair left a BUFx2 driving the ``cfg_data`` bus to ``u_chan3``
over 230 um. Every bus to a partition now gets a BUFx16f at the top's end, kept from later resizing (run top-p9,
+62.0 ps). In between, a run that should have taken this change did not redo its stage, because the layout stamps did
not yet include the level's own hook scripts; they do now.

Run top-r3 then passed ``port_buffers`` but still failed slew on the same eight pins: lifting case analysis during
repair did not reach ``test_mode``, and one BUFx12f next to the tie was not enough for all four partitions. Each
constant net into a partition, the test controls' included, now gets a BUFx16f of its own for each partition, at the
west end's east edge (run top-p10). The routed top of that run passed all three groups::

    PASS  electrical   13 of 13 items passed, 276 s
    PASS  slack        36 of 36 items passed, 278 s
    PASS  clocks       16 of 16 items passed, 986 s
    figures: period_ns=0.88889 setup_slack_ns=0.00825 hold_slack_ns=0.002387

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Routed WNS, estimate (ps)
     - Router faults
     - Sign-off electrical
     - Sign-off slack
   * - top-r2 (from top-p6)
     - +71.9
     - +50.5
     - 0
     - 6 of 13
     - 36 of 36
   * - top-r3 (from top-p9)
     - +62.0
     - +27.3
     - 0
     - 7 of 13
     - 36 of 36
   * - top-r4 (from top-p10)
     - +39.1
     - +17.6
     - 0
     - 13 of 13
     - 36 of 36

On top-r4 sign-off read a worst setup slack of +8.2 ps (func, SS) and a worst hold slack of +2.4 ps (FF). The run on
top-r3 was stopped before its clock checks ended, since top-r4 replaced that layout. The top is timed by
the partition's views from its clock tree stage, not flat and not from the routed partition.
