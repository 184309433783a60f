Top sign-off
============

Run top-f5 is the top built from the RTL of top-s7 with the partition's finished views of chan-f4, the clock taps and
the finish stage. Its first sign-off run without DRC (top_only_1, stopped once the crossing check had failed) and its
complete run (top-f5, with ``--record``) showed four faults of the layout and its configuration::

    FAIL  structure    5 of 6 items passed, 92 s
            fail unread_input: 15 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], ...
    FAIL  crossings    6 of 8 items passed, 470 s
            fail reset/rst_n: rst_n reaches u_chan0.rst_n, which is no flip-flop, ... and 1248 more
            fail reset/presetn: presetn to u_apb.pclk_state_q[0]: stage 1 of 2 (u_apb.pclk_state_q[0]) must feed ...
    FAIL  electrical   7 of 13 items passed, 288 s
            fail slew/func/SS: 3 pins over; worst u_chan3/scan_en 0.4053 ns (at most 0.2913), remap8000/A 0.3224 ns
    ERROR ir           0 of 2 items passed, 941 s
            error drop/VDD: power.sources: ['M9', 5.664, 17.38] lies on no wire of VDD

The unread inputs are the offset bits of the ingress byte addresses (``ing{p}_req[5:0]``), APB address bits 1:0 and
``apb_penable``, which the interface leaves unused or the APB slave does not need. They are listed under
``[[allow]]`` with their reasons.

Synthesis of top-s5 and later mapped the reset synchronizers' test bypass with its consensus term, an OA222 computing
``(test_mode | sync) & (!test_mode | rst) & (rst | sync)``. With ``test_mode`` held at 0 the third term still joins the
raw reset to the output, so the crossing check found the raw ``rst_n`` and ``presetn`` on every register behind the
synchronizers. The top's floorplan stage now rebuilds that gate as NOR2 and AO21, as synthesis had mapped it in the
partition. Crossings then passed (8 of 8) in the complete run.

The scan enable reached ``u_chan3`` over 290 um from a buffer at the south-east corner of the west end. Synthesis
had buffered ``scan_en`` 12 levels deep, so the detailed placement step, which gives each partition its own strong
driver for constants and test controls, no longer recognised the net, and repair left the partitions on shared long
wires. The step now follows a net back through buffers to the ``scan_en`` or ``test_mode`` port, and keeps the
partitions' drivers and their nets out of later repair. On the placement of top-f5, in a scratch level (trial top-t2),
every test control pin of a partition was then driven from the west end's edge at the pin's height, and sign-off's
electrical and slack checks passed::

    PASS  electrical   13 of 13 items passed, 455 s
    PASS  slack        36 of 36 items passed, 457 s
    figures: period_ns=0.88889 setup_slack_ns=0.046435 hold_slack_ns=0.003537

The feed points of the first run were computed from the grid settings, and put each strap's centre 0.8 um off (the
grid starts with VSS). ``flow/power_sources.py`` now reads the M9 and M7 stripes from the top's DEF. The partition's
points moved by 0.46 um with it, and its drop stayed within the limit (0.92%, run chan_only_2).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-f5
     - trial top-t2
   * - Setup slack (ps)
     - +37.3
     - +46.4
   * - Hold slack (ps)
     - +1.8
     - +3.5
   * - Electrical items passed
     - 7 of 13
     - 13 of 13
   * - Flat skew of the partitions, SS (ps)
     - +11.7 to +40.5
     - -28.8 to +28.8
   * - Flat skew of the partitions, FF (ps)
     - +5.4 to +37.7
     - -1.9 to +32.5

The rest of the complete run passed: placement, grid, structure (with the list above), equivalence, the RTL
comparison, crossings, slack and clocks in both modes, power (122.5 mW), routing, LVS, DRC (36 windows; 75,225 markers
in rules that stock blocks break, not judged), gate-level simulation (22 of 22), coverage and mutants. The level check
failed because the partition's run of the time (chan-f4, first run) said FAIL.

With the feed points on the straps and two bump rows, the drop was 3.81% on VDD and 3.85% on VSS (top_only_2), all at
the points where sign-off puts each partition's power. With four bump rows (Megapode-RMP floorplan, Power grid) it
was 3.08% and 3.13% (top_only_4), still at the partitions, against 2%. The remaining drop lies between the top's M7
straps and the partitions' M6 pins, which only a denser grid over the partitions and a new layout can mend. The same
run passed the level check (1 of 1) once the partition's run said PASS (chan-f4)::

    FAIL  ir           0 of 2 items passed, 583 s
            fail drop/VDD: 3.0767 % (at most 2), 21.5 mV at u_chan3 (397.008, 40.97)
    PASS  levels       1 of 1 items passed, 0 s

The layout that was signed is top-f5. The flow in the repository carries the detailed placement change of trial
top-t2, whose layout had only the electrical, slack and flat timing checks; its DRC, LVS, IR drop and simulation were
not run.
