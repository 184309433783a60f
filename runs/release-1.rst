Release 1.0 and 1.1 (runs rel1 to rel4)
=======================================

Each release run is one ``make signoff`` on a fresh clone with an empty ``build/``: synthesis and layout of both
levels to GDS, the partition's views, a full sign-off run of each level with ``--record``, then the project's own
checks (scan shift, skew, SLVT share, four-state reset, flat timing, floorplan). ``make handoff`` and the checks of
the hand-off views followed on the same build.

Runs rel1 and rel2
------------------

Run rel1 (commit 5c591ee) built both levels in 19 minutes and gave SIGNOFF PASS on ``rmp_chan``. Flat timing of its
layout, run beside it, failed hold at SS on two input ports::

    flat timing: SS func setup WNS 11.6 ps, TNS 0.0 ps, hold -1.8 ps
    flat timing: FAIL hold misses by -1.8 ps

The chip times the top's ports from the mean clock of every register, the partitions' included, and the balance stage
leaves the partitions up to 22 ps earlier than the top's own registers at SS. The top's route stage now repairs hold
with 10 ps to spare, and rel1 was stopped.

Run rel2 (commit 84b8ff9) gave SIGNOFF PASS on ``rmp_chan`` again and passed flat timing, with the top's static drop
at 0.95% on VDD and 1.23% on VSS against 2%. The top's sign-off found two faults before it was stopped::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_chan3/cfg_data[3] 0.3309 ns (at most 0.3195),
            u_chan3/req_data[5] 0.321 ns (at most 0.3198)
    FAIL  gatesim      22 of 24 items passed
            fail final/test=open_writes: ... tag 057a9 to a line whose copy is held was not held

Both nets had been led round over 114 and 125 um of M7 in the crowded band; the new bus repair stage routes such nets
again on wide wires (design review, finding C6). The gate-level
fault was the bench's: on the netlist's trajectory four requests were still waiting in port 1's ingress, none had
been sent (finding C7). The IR drop rows and the electrical rows of ``signoff/pending`` were removed.

Run rel3, release 1.0
--------------------

Run rel3 (commit f860780) took 4,252 s (71 minutes) from the clean clone to the last check: 19 minutes of
synthesis and layout of both levels, 16 minutes of the partition's sign-off, 36 of the top's and 10 of the project's
own checks. Its layouts equal rel2's but for the two bus nets that the bus repair stage routed again::

    bus repair: u_chan3/cfg_data[3] at 319.9 ps on net1173
    bus repair: u_chan3/cfg_data[3] now at 181.9 ps
    bus repair: u_chan3/req_data[5] now at 159.2 ps
    SIGNOFF PASS rmp_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rmp_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt,
    faults, record
    check-scan: PASS
    check-skew: PASS
    check-slvt: PASS
    check-reset-x: PASS
    check-flat-timing: PASS
    floorplan check: pass, 7597 checks
    floorplan check: pass, 20996 checks

The top's one failure::

    FAIL  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M5: 32 in .../signoff/rmp_top/routing/violations.txt:
            inst:u_chan0 and net5761 at 170.496 4.428 um, ...

There are two markers at each of four south pins of every partition (``sch_cmd[3]``, ``sch_cmd[9]``, ``sch_cmd[54]``,
``scan_out[1]``). The partition's abstract shows its own wire leaving each of these pins straight up the pin's track,
from the pin's top at 0.084 um to 0.131 um, where it ends. The top's wire into the pin ends under it, inside the M5
end-of-line keep-out. The partition's one-track obstructions beside its south pins (added after run top-g3, finding
C8) made its router leave these pins that way, and the top's router counts no violation there. The fix is deeper
south pins on the partition, so that its connection lands inside the pin, and then a rebuild and sign-off of both
levels; it was not made in release 1.0, and the item stood in ``signoff/pending`` until run rel4 below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rmp_chan``
     - ``rmp_top``
   * - Sign-off
     - SIGNOFF PASS
     - FAIL on ``routing`` alone
   * - Setup slack at SS (sign-off)
     - +91.1 ps
     - +28.0 ps
   * - Hold slack (sign-off)
     - +8.1 ps
     - +8.1 ps
   * - Static drop, VDD / VSS
     - 0.67% / 0.66% (limit 1%)
     - 0.95% / 1.23% (limit 2%)
   * - Power at TT, sustained workload
     - 25.4 mW
     - 123.4 mW, the partitions included
   * - Cells at synthesis
     - 7,598 (limit 16,000)
     - 27,865 (limit 57,000)
   * - SLVT share (``make check-slvt``)
     - 1.6%
     - 4.5%
   * - Mutants, coverage
     - passed
     - passed

Flat timing of both levels with extracted parasitics (``make check-flat-timing``), mode ``func``; mode ``shift``
has the same clocks and larger setup slack:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold
     - ``u_chan0`` to ``u_chan3`` against the top's mean
   * - SS
     - +13.1 ps
     - +2.1 ps
     - -2.8, -21.4, -14.7, -15.8 ps
   * - FF
     - +254.3 ps
     - +8.3 ps
     - +9.8, +8.3, +14.9, +19.4 ps

The ten worst hold paths of the flat run at SS (``build/checks/flat_timing/hold.func.ss.txt``)::

        2.1 ps  ing0_req[72] -> g_port[0].u_ingress.t1_req_q[72]$_DFF_P_/D
       15.9 ps  ing0_req[62] -> g_port[0].u_ingress.t1_req_q[62]$_DFF_P_/D
       16.6 ps  ing0_req[77] -> g_port[0].u_ingress.t1_req_q[77]$_DFF_P_/D
       16.6 ps  ing1_req[33] -> g_port[1].u_ingress.t1_req_q[33]$_DFF_P_/D
       19.0 ps  scan_in[2] -> u_dispatch.g_chan[1].u_queue.g_entry[13].entry_q[45]$_DFF_P_/SI
       19.8 ps  u_chan3/u_addr_map.t10_column_q[6]$_DFF_P_/QN -> u_chan3/u_copy_engine.g_entry[44].line_q[18]$_DFF_P_/SI
       19.8 ps  u_chan2/u_addr_map.t10_column_q[6]$_DFF_P_/QN -> u_chan2/u_copy_engine.g_entry[44].line_q[18]$_DFF_P_/SI
       19.9 ps  u_chan1/u_addr_map.t10_column_q[6]$_DFF_P_/QN -> u_chan1/u_copy_engine.g_entry[44].line_q[18]$_DFF_P_/SI
       19.9 ps  u_chan0/u_addr_map.t10_column_q[6]$_DFF_P_/QN -> u_chan0/u_copy_engine.g_entry[44].line_q[18]$_DFF_P_/SI
       20.7 ps  g_port[0].u_ingress.g_entry[6].entry_q[48]$_DFF_P_/QN -> g_port[0].u_ingress.g_entry[4].entry_q[48]$_DFF_P_/SI

and at FF (``hold.func.ff.txt``), all scan paths between neighbouring registers::

        8.3 ps  u_dispatch.g_chan[2].u_queue.g_entry[13].entry_q[3]$_DFF_P_/QN -> u_dispatch.g_chan[2].u_queue.g_entry[12].entry_q[58]$_DFF_P_/SI
        8.4 ps  u_dispatch.g_chan[2].u_queue.g_entry[13].entry_q[23]$_DFF_P_/QN -> u_dispatch.g_chan[2].u_queue.g_entry[12].entry_q[23]$_DFF_P_/SI
        8.4 ps  u_chan0/u_ingress.g_queue[3].request_q[24]$_DFF_P_/QN -> u_chan0/u_ingress.g_queue[6].request_q[35]$_DFF_P_/SI
        8.4 ps  u_chan1/u_ingress.g_queue[3].request_q[24]$_DFF_P_/QN -> u_chan1/u_ingress.g_queue[6].request_q[35]$_DFF_P_/SI
        8.4 ps  u_chan2/u_ingress.g_queue[3].request_q[24]$_DFF_P_/QN -> u_chan2/u_ingress.g_queue[6].request_q[35]$_DFF_P_/SI
        8.4 ps  u_chan3/u_ingress.g_queue[3].request_q[24]$_DFF_P_/QN -> u_chan3/u_ingress.g_queue[6].request_q[35]$_DFF_P_/SI
        8.4 ps  u_dispatch.g_chan[3].u_queue.g_entry[15].entry_q[42]$_DFF_P_/QN -> u_dispatch.g_chan[3].u_queue.g_entry[14].entry_q[39]$_DFF_P_/SI
        8.5 ps  u_chan1/u_cmd_out.g_buffer[1].command_q[62]$_DFF_P_/QN -> u_chan1/u_cmd_out.g_buffer[2].command_q[36]$_DFF_P_/SI
        8.5 ps  u_chan0/u_cmd_out.g_buffer[1].command_q[62]$_DFF_P_/QN -> u_chan0/u_cmd_out.g_buffer[2].command_q[36]$_DFF_P_/SI
        8.5 ps  u_chan3/u_cmd_out.g_buffer[1].command_q[62]$_DFF_P_/QN -> u_chan3/u_cmd_out.g_buffer[2].command_q[36]$_DFF_P_/SI

After the run, ``make handoff`` wrote the 26 views of both levels in 111 s, ``make check-handoff-sdc`` passed (largest
difference 0.001 ps against 0.5 ps) and ``make check-views`` passed (1,150 port slacks, largest difference 1.20 ps
against 2 ps). ``runs/signoff.csv`` holds the figures that both sign-off runs recorded. Not run on rel3: the
self-tests of the project's checks (each was seen to fail on its bad input in earlier runs, named in
``checks/README.rst``), and ``make model``.


Run rel4, release 1.1
---------------------

Run rel4 (commit e424daf) took 4,460 s (74 minutes) from the clean clone to the last check: 21 minutes of synthesis
and layout of both levels, 15 minutes of the partition's sign-off, 38 of the top's and about one of the project's own
checks. Its layout differs from rel3's in the partition's south pins, now 0.3 um deep with no partition wire above a
pin on its track (record The partition's south pins and the top's end-of-line keep-out), and in all that the rebuild
of both levels on them moved. The clock balance stage chose two, one, one and two delay buffers for ``u_chan0`` to
``u_chan3``, and the bus repair stage routed two nets again::

    bus repair: u_chan3/cfg_data[4] at 314.1 ps on net1189
    bus repair: u_chan3/req_data[60] at 316.5 ps on net4450
    bus repair: u_chan3/cfg_data[4] now at 227.5 ps
    bus repair: u_chan3/req_data[60] now at 164.8 ps
    SIGNOFF PASS rmp_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-scan: PASS
    check-skew: PASS
    check-slvt: PASS
    check-reset-x: PASS
    check-flat-timing: PASS
    floorplan check: pass, 7597 checks
    floorplan check: pass, 20996 checks
    signoff: PASS

The top's routing check, which failed in rel3::

    PASS  routing      6 of 6 items passed, 608 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rmp_chan``
     - ``rmp_top``
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup slack at SS (sign-off)
     - +103.3 ps
     - +26.6 ps
   * - Hold slack (sign-off, worst corner FF)
     - +7.3 ps
     - +6.9 ps
   * - Static drop, VDD / VSS
     - 0.67% / 0.66% (limit 1%)
     - 0.95% / 1.23% (limit 2%)
   * - Power at TT, sustained workload
     - 25.4 mW
     - 123.0 mW, the partitions included
   * - Cells at synthesis
     - 7,598 (limit 16,000)
     - 27,865 (limit 57,000)
   * - SLVT share (``make check-slvt``)
     - 1.7%
     - 4.1%
   * - Mutants (all, control)
     - 96.7%, 95.0%
     - 93.3%, 95.0%
   * - Line and branch coverage
     - 100.0%, 99.2%
     - 99.8%, 99.5%

Flat timing of both levels with extracted parasitics (``make check-flat-timing``), mode ``func``; mode ``shift``
has the same clocks and hold, and +692.3 ps (SS) and +790.1 ps (FF) of setup:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold
     - ``u_chan0`` to ``u_chan3`` against the top's mean
   * - SS
     - +16.7 ps
     - +13.7 ps
     - -15.3, -7.9, -17.3, -18.1 ps
   * - FF
     - +247.2 ps
     - +7.0 ps
     - -3.2, +10.2, +10.3, +16.4 ps

The ten worst hold paths of the flat run at SS (``build/checks/flat_timing/hold.func.ss.txt``)::

       13.7 ps  ing0_req[64] -> g_port[0].u_ingress.t1_req_q[64]$_DFF_P_/D
       15.3 ps  u_migrate.t4_tag_q[0][7]$_DFF_P_/QN -> u_migrate.g_hold[0].u_hold.g_entry[4].entry_q[42]$_DFF_P_/SI
       15.9 ps  u_migrate.t4_tag_q[0][3]$_DFF_P_/QN -> u_migrate.g_hold[0].u_hold.g_entry[4].entry_q[55]$_DFF_P_/SI
       16.0 ps  g_port[0].u_decode.t3_tag_q[14]$_DFF_P_/QN -> u_migrate.g_hold[0].u_hold.g_entry[4].entry_q[52]$_DFF_P_/SI
       16.6 ps  u_migrate.t4_tag_q[0][14]$_DFF_P_/QN -> u_migrate.g_hold[0].u_hold.g_entry[4].entry_q[54]$_DFF_P_/SI
       20.6 ps  ing1_req[21] -> g_port[1].u_ingress.t1_req_q[21]$_DFF_P_/D
       21.0 ps  g_port[0].u_ingress.t1_req_q[72]$_DFF_P_/QN -> g_port[1].u_ingress.g_entry[3].entry_q[26]$_DFF_P_/SI
       21.5 ps  g_port[1].u_decode.t2_address_q[23]$_DFF_P_/QN -> u_config.g_range[1].base_q[9]$_SDFF_PP0_/SI
       22.0 ps  u_migrate.g_hold[0].u_hold.g_entry[2].entry_q[58]$_DFF_P_/QN -> u_migrate.g_hold[0].u_hold.g_entry[1].entry_q[58]$_DFF_P_/SI
       23.0 ps  u_migrate.u_walker.region_q[10]$_SDFFE_PP0P_/QN -> u_migrate.u_walker.region_q[9]$_SDFFE_PP0P_/SI

and at FF (``hold.func.ff.txt``)::

        7.0 ps  ing0_req[64] -> g_port[0].u_ingress.t1_req_q[64]$_DFF_P_/D
        8.0 ps  g_port[0].u_ingress.g_entry[2].entry_q[52]$_DFF_P_/QN -> g_port[0].u_ingress.g_entry[3].entry_q[66]$_DFF_P_/SI
        8.2 ps  u_dispatch.g_chan[1].u_queue.g_entry[0].entry_q[44]$_DFF_P_/QN -> u_dispatch.g_chan[1].u_queue.g_entry[0].entry_q[47]$_DFF_P_/SI
        8.3 ps  u_chan3/u_cmd_out.g_buffer[2].command_q[57]$_DFF_P_/QN -> u_chan3/u_cmd_out.g_buffer[1].command_q[57]$_DFF_P_/SI
        8.3 ps  u_chan2/u_cmd_out.g_buffer[2].command_q[57]$_DFF_P_/QN -> u_chan2/u_cmd_out.g_buffer[1].command_q[57]$_DFF_P_/SI
        8.3 ps  u_chan0/u_cmd_out.g_buffer[2].command_q[57]$_DFF_P_/QN -> u_chan0/u_cmd_out.g_buffer[1].command_q[57]$_DFF_P_/SI
        8.3 ps  u_chan1/u_cmd_out.g_buffer[2].command_q[57]$_DFF_P_/QN -> u_chan1/u_cmd_out.g_buffer[1].command_q[57]$_DFF_P_/SI
        8.4 ps  u_chan2/u_cmd_out.g_buffer[2].command_q[53]$_DFF_P_/QN -> u_chan2/u_cmd_out.g_buffer[0].command_q[45]$_DFF_P_/SI
        8.4 ps  u_chan0/u_cmd_out.g_buffer[2].command_q[53]$_DFF_P_/QN -> u_chan0/u_cmd_out.g_buffer[0].command_q[45]$_DFF_P_/SI
        8.4 ps  u_chan1/u_cmd_out.g_buffer[2].command_q[53]$_DFF_P_/QN -> u_chan1/u_cmd_out.g_buffer[0].command_q[45]$_DFF_P_/SI

After the run, on the same build and with commit e731fe8 (which only adds the clock insertion report to the flat
timing check), ``make check-flat-timing`` ran again and gave the same figures and the insertion table of the
integration guide; ``make handoff`` wrote the 26 views of both levels in 104 s; ``make check-handoff-sdc`` passed in
all 12 level, mode and corner runs (largest difference 0.001 ps against 0.5 ps); ``make check-views`` passed (1,150
port slacks, largest difference 0.89 ps at SS and 0.71 ps at FF against 2 ps); and ``make check-handoff-sdc-selftest``
and ``make check-views-selftest`` each saw their check fail on its bad input (20.000 ps and 21.82 ps). ``make
pictures`` and ``make pictures-routed`` drew the layout pictures in ``runs/``. ``runs/signoff.csv`` holds the figures
that both sign-off runs of rel4 recorded. Last, ``signoff run --release`` of each level on the same build (the release
bars, with nothing open and the run's figures compared with ``runs/signoff.csv``) passed::

    SIGNOFF PASS rmp_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run on rel4: the other self-tests of the project's checks (each was
seen to fail on its bad input in earlier runs, named in ``checks/README.rst``), and ``make model``.
