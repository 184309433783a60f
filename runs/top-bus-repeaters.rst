Repeaters on the buses to the partitions
========================================

Run top-p2 met the clock, but its worst path broke the bus plan::

    Startpoint: u_chan3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_migrate.u_bitmap.g_bank[1].u_bank.u_ram
         1   12.8   40.2  130.6  130.6 v u_chan3/cpl[18] (rmp_chan)
         1   46.8   24.7   47.3  177.9 v rebuffer873/Y (BUFx12f_ASAP7_75t_SL)
         1    1.4   32.5  225.6  403.5 v remap7208/Y (AND2x4_ASAP7_75t_SL)
                                   16.2   slack (MET)

and the request bus to ``u_chan3`` ran through eight buffers. The floorplan had kept a strip of rows under the
partitions for port buffers of the ``sch{k}_*`` ports. Repair filled it with repeaters, so the buses ran under the
partitions, repeated, instead of unrepeated over them on M6. The wires were also estimated with the kit's mean wire
values, three times the resistance of M6.

The top now has no rows east of its west end. The nets from the south ports to the partitions' pins stay unbuffered,
and the bus nets to the partitions' west pins are held to M6 and M7 for the estimate and for routing.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - ``cpl`` from ``u_chan3`` (ps)
     - ``req`` to ``u_chan3`` (ps)
     - Repeaters on a bus
   * - top-p2
     - +16.2
     - +16.2
     - +282.3
     - up to 8
   * - top-p3
     - +76.8
     - +131.3
     - +472.2
     - 0

Run top-p3 also synthesized updated RTL (top-s3), so part of the change is the RTL's. The ``cpl`` bus still ends in
logic rather than in a register at the top's edge, and remains the worst of the buses. Whether a top port that joins a
partition's pin with no buffer of the top's own passes sign-off's electrical check is not known yet.
