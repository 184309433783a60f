Clock trees of the top
======================

The first clock tree of the top (run top-c1) was built against the partition's views from its placed stage, before the
partition had a tree of its own::

    [INFO CTS-0901]  Latency 2229.9 - 3191.8 ps, skew 961.9 ps, largest slew at a register 9747.9 ps, wire 30204 um
    [WARNING CTS-0915] 4 clock net(s) may not reach the rails within a pulse ... The worst is at clknet_leaf_0_clk:
    slews of 9748 and 9737 ps, a pulse of 443 ps.
    stage: clock_tree worst slack -1968.5 ps, tns -1445468.6 ps

The leaf net named there drives nothing but ``u_chan3/clk``. Without a tree inside, the partition's clock pin carries
the load of all its registers' clock pins, which no buffer at the west end can drive over 230 um, and the tree then
delayed every other branch to match. The partition now builds its tree first (stage ``clock_tree``), and its views
are written from that stage, with one clock pin load and the tree's latency.

The second tree (run top-c2) was sound, but the top missed hold on the south ports::

    Startpoint: scan_in[17] (input port clocked by clk)
    Endpoint: u_chan3 (rising edge-triggered flip-flop clocked by clk)
      86.8  314.1   library hold time
             -82.8   slack (VIOLATED)

These nets join the top's ports straight to the partitions' pins, and no cell of the top can stand there. The partition
now holds its south inputs itself, with a minimum input budget of -100 ps (Megapode-RMP floorplan, section Port
budgets), at the cost of some setup slack on those inputs inside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition views from
     - Latency (ps)
     - Skew (ps)
     - WNS (ps)
     - Hold (ps)
   * - top-c1
     - placement
     - 2,230 to 3,192
     - 961.9
     - -1,968.5
     - -2,395.5
   * - top-c2
     - chan-c1
     - 225 to 404
     - 179.4
     - +7.4
     - -83.2
   * - top-c3
     - chan-c2
     - not recorded
     - not recorded
     - +10.8
     - +2.4
   * - top-c4
     - chan-c3
     - 251 to 469
     - 218.5
     - +17.9
     - -5.1
   * - top-c6
     - chan-c4
     - 250 to 443
     - 192.4
     - +20.2
     - +1.0

Run top-c4 came after new RTL (top-s4 and chan-s3). It left three hold ends short by 2.3 to 2.6 ps at the fast corner:
two inside the top's queues and one on ``sch0_cmd[43]``, then a south output wired straight to ``u_chan0``. Its repair
added 2,442 hold buffers, that of chan-c3 627. Run top-c6, on the top with port buffers and strong bus end buffers
(record Electrical checks of the routed top), meets hold. These figures rest on the placer's wire estimates; sign-off's extracted
figures of the routed levels are in the records Routed partition and its sign-off timing, and Electrical checks
of the routed top.
