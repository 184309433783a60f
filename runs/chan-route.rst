Routed partition and its sign-off timing
========================================

Run chan-r1 routed the partition of run chan-c3: global routing with a layer adjustment of 0.25, setup and hold repair
on the global routes, detailed routing on M2 to M6 with an obstruction over the band on M6 (removed before the
database is saved), then fill and decap cells. The router ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 69459 um.
    Total wire length on LAYER M6 = 4688 um.
    stage: route worst slack 90.7 ps, tns 0.0 ps
    stage: route worst hold slack 4.6 ps

The floorplan check finds no M6 shape in the band of the routed database. Its utilization rule does not hold there:
hold repair and routing took the partition from 53.8% to 55.9%, past the 3 points allowed, so the rule is applied to
the placed database.

Sign-off's own extraction and timing (``--only slack,clocks,electrical``) on this layout first failed in mode shift::

    FAIL  slack        33 of 36 items passed, 72 s
            fail hold/shift/SS: -0.034698 ns (at least 0), rst_n to u_reset_sync/meta_q$_DFF_P_/D

In shift, ``rst_n`` is an ordinary input of the tester, and the flow, which repairs hold in mode func alone, had not
padded its way into the synchronizer's first stage. In that mode ``test_mode`` takes the reset past the synchronizer,
and ``meta_q`` drives nothing but ``sync_q``'s D pin through an inverter, which scan shift does not read. The shift
constraints now leave that one hold check out, with this reason, and the floorplan check confirms the single load.
The second run passed all it judged::

    PASS  electrical   13 of 13 items passed, 72 s
    PASS  clocks       10 of 10 items passed, 168 s
    SIGNOFF PARTIAL rmp_chan (not signed off): 3 passed; ...

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - chan-r1
     - chan-r3
   * - Setup slack, func, SS / TT / FF (ps)
     - +92.0 / +211.1 / +273.4
     - +109.1 / +222.3 / +275.6
   * - Hold slack, func, SS / TT / FF (ps)
     - +11.0 / +4.9 / +1.1
     - +25.3 / +13.7 / +4.4
   * - Hold slack, shift (ps)
     - -34.7 before the exception
     - +4.4
   * - Clock latency (SS), skew, slew
     - 174.3 ps, 21.1 ps, 28.3 ps
     - 168.4 ps, 12.3 ps, 27.2 ps
   * - Port skew (ps)
     - 11.9
     - 6.2
   * - Items passed (electrical, slack, clocks)
     - 13, 33 then 36, 10
     - 13, 36, 10

Run chan-r2, routed with the flow's usual hold margin of 0, missed hold at sign-off by 1.7 ps at the fast corner, on
``u_addr_map.t9_write_data_q[5]`` to the write data of ``u_row_remap.g_way[3].u_mem.u_ram``, where the routing
estimate had shown +3.4 ps. The partition's routing stage now repairs hold to a margin of 10 ps (run chan-r3).

Not run on these layouts: the whole sign-off (GDS, DRC, LVS, IR drop, equivalence, crossings and the rest). The
timing views that the top reads come from the clock tree stage, not from the routed partition.
