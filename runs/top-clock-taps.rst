Partition clock taps at the top
===============================

The first top routed and finished with the partition's routed views (run top-f1) met its own timing, +13.5 ps at SS on
its extracted wires. Flat timing of both levels then showed the far partitions clocked well ahead of the top::

    flat timing: SS func setup WNS 21.8 ps, TNS 0.0 ps, hold 16.3 ps
    flat timing: skew u_chan2 registers 3245, mean clock arrival 411.0 ps, -39.0 ps from the top's
    flat timing: skew u_chan3 registers 3245, mean clock arrival 359.1 ps, -90.9 ps from the top's

The top's tree had hung ``u_chan3``'s clock pin on a net 118.9 ps from the clock port, against 281.6 ps for
``u_chan0``. The pins are reached over unrepeated wires of up to 233 um, which the tree builder estimates at M5's
placement values (19.3 ohm and 0.172 fF per um). Extracted, the wire to ``u_chan3`` has 2,939 ohm and 27.4 fF, or 12.6
ohm and 0.109 fF per um, and a delay of 55 ps. The project's own skew check, which timed the finished layout with
placement values too, showed the opposite sign (+55.1 ps for ``u_chan3``). It now reads the finished level's SPEF.

Building the tree with the extracted values in place of M5's (run top-f2) made it worse: ``u_chan3`` at -129.8 ps and
the finish stage at -15.4 ps of setup. That setting was dropped. Instead, once the tree is built, the clock stage moves
each partition's clock pin onto a new BUFx12f at the tree's old driver, fed from the tree net whose arrival puts the
partition's registers at the top's mean. The delay from the tap to the registers is taken from flat timing
(``partition_tap_delays``), and the taps are searched within 40 um of the old driver::

    clock taps: 9040 top registers, mean arrival 432.4 ps
    clock taps: u_chan2 from clkbuf_4_3_0_clk (191.4 ps, target 192.4 ps)
    clock taps: u_chan3 from clkbuf_3_1__f_clk (154.0 ps, target 162.4 ps)

It was tried first on the placement of top-f3 in a scratch level (run top-t1) and kept unchanged (run top-f4).

.. list-table::
   :header-rows: 1

   * - Figure (flat timing unless named)
     - top-f1
     - top-f2
     - top-f3
     - top-f4
   * - Setup WNS, func SS (ps)
     - +21.8
     - +25.9
     - +25.2
     - +60.9
   * - Hold, func SS / FF (ps)
     - +16.3 / -3.0
     - -15.5 / -10.9
     - -3.4 / +1.7
     - +17.8 / +3.1
   * - Partition registers against the top's, SS (ps)
     - +2.6, -11.1, -39.0, -90.9
     - -30.9, -46.3, -86.8, -129.8
     - -0.7, -0.1, -31.1, -75.9
     - -18.6, +4.4, -9.3, -12.7
   * - The same at FF (ps)
     - +1.8, -4.8, -15.0, -36.3
     - -17.2, -19.4, -39.0, -52.6
     - -0.0, +6.0, -6.0, -29.1
     - -8.6, +8.3, +4.3, +9.7
   * - Finish stage, setup / hold at SS (ps)
     - +13.5 / +16.3
     - -15.4 / +7.6
     - +21.3 / -7.1
     - +50.6 / +17.8

The hold misses of top-f1 and top-f3 lay on the top's ports (``ing0_req`` into the ingress registers, and
``sch3_cmd`` out of ``u_chan3``), whose budgets in a flat run count from the mean of every register, the partitions'
included. The tap delays were measured on top-f1 and must be measured again if the partition's tree or the top's
floorplan changes. Not checked here: the same balance at TT, which sign-off does not time flat.
