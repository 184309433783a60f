Partition outline from the first synthesis
==========================================

Run chan-s1 synthesized the partition's RTL flat: 5,876 cells, 2,527 registers and 2,553.8 um2, of which 1,492.3 um2
are the five SRAMs. Run chan-p1 then placed it on the first estimate of the outline, 84.24 x 102.06 um, which had
assumed 2,900 um2 of cells::

    [INFO IFP-0102] Core area:                         8242.949 um^2
    [INFO IFP-0103] Total instances area:              2594.887 um^2
    [INFO IFP-0104] Effective utilization:                0.315

At 31.5% the partition was far too large for the 52% target, so the outline was derived again from the synthesized
area (Megapode-RMP floorplan, section Channel partition). The height is now set by the SRAMs south of the band, and the
width by the area.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Core (um2)
     - Utilization
   * - chan-p1
     - 84.24 x 102.06
     - 8,242.9
     - 31.5% at the floorplan
   * - chan-p2
     - 59.616 x 96.12
     - 5,439.2
     - 53.0% after placement

A lower partition, with the remap SRAMs flush with the south edge, was considered and not built: it would be about
83 um high, but it leaves the device remap SRAM no place where its pins face logic rather than another SRAM's pin
edge.

The outline was derived a second time when the copy tracker grew from 32 to 48 entries. Synthesis of that RTL (run
chan-s3) gave 7,622 cells and 2,891.9 um2. Placed on the outline above (run chan-p4), the partition reached 60.2%, and
the floorplan check failed::

    floorplan check: utilization 60.2% of 5439.2 um2
    floorplan check: 1 of 7596 checks failed

The same derivation gives a core 64.8 um wide, and run chan-p5 placed the partition at 53.8%.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Core (um2)
     - Utilization after placement
   * - chan-p4
     - 59.616 x 96.12
     - 5,439.2
     - 60.2%
   * - chan-p5
     - 66.528 x 96.12
     - 6,088.6
     - 53.8%
