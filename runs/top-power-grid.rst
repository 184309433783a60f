Top power grid over the partitions (runs top-pg0 to top-pg6, chan-g1)
=====================================================================

Run top-f5 failed sign-off's ``ir`` check on the top: 3.08% on VDD and 3.13% on VSS against the top's 2%, worst at
``u_chan3`` (sign-off run top_only_4)::

    Worstcase IR drop: 2.15e-02 V
    Percentage drop  : 3.08 %

    u_chan3,VDD,M1,397.0080,40.9700,0.678463
    u_chan2,VDD,M1,320.4000,40.9700,0.679406

Diagnosis
---------

Sign-off hands each partition's 25.2 mW to the grid at one node for the instance, joined to the middle of each of its
supply pin shapes. A partition has twelve M6 pins on each net, so each takes about 3 mA at x = 33.26 um from the
partition's west edge. The die's M7 straps ran at 10.8 um with no relation to the partitions. Over ``u_chan3`` the
nearest ones crossed the pins 5.3 um either side of the middle, so the current ran 5.3 um of 0.288 um M6 (7.0 ohm each
way) before it met a via: 10.5 mV of the 21.5 mV. The rest lay in the spread through M7, M8 at 21.6 um and M9. The
west end's own cells dropped at most 1.2%.

Each try below is a power stage of the top, the partitions' and SRAMs' power applied with sign-off's resistances and
bump points, solved for static drop. The first row reproduces sign-off's figure on top-f5 to 0.01%, so the tries were
judged there without a layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid over the partitions
     - VDD
     - VSS
   * - top-pg0
     - die's M7 at 10.8 um, M8 pairs at 21.6 um (as top-f5)
     - 3.08%
     - 3.13%
   * - top-pg1
     - partition M7 at 10.8 um, a pair at the middle, die's M7 kept too
     - 1.92%
     - 2.32%
   * - top-pg2
     - partition M7 at 10.8 um, die's M7 to the west end only
     - 1.93%
     - 2.33%
   * - top-pg3
     - partition M7 at 5.4 um
     - 1.80%
     - 2.13%
   * - top-pg4
     - partition M7 at 10.8 um, M8 pairs at 10.8 um
     - 1.40%
     - 1.60%
   * - top-pg5
     - partition M7 at 5.4 um, M8 pairs at 7.2 um
     - 0.95%
     - 1.22%
   * - top-pg6
     - as top-pg5, bumps in rows 1 and 3 only (half the feed points)
     - 1.43%
     - 1.77%

Aligning the M7 straps with the middle removed the M6 run, and the M8 pitch then set what was left: with four times
as many M8 crossings each M7 strap reaches the M9 straps in a quarter of the length. The partition's own drop was
checked for each M7 pitch with sign-off's partition script and the new feed points: 10.8 um pairs left its east end
10.4 um from a VSS feed and dropped 3.15% on VSS (too far for the device remap SRAM), 5.4 um pairs dropped 0.65% and
0.80%. So the partition M7 pitch is 5.4 um.

Fix
---

``flow/rmp_top/power.tcl`` now stops the die's M7 straps at the west end and gives each partition a macro grid of its
own with M7 pairs every 5.4 um, the first 0.224 um from its west edge, joined to its M6 pins and to M8. The M8 pairs
stand every 7.2 um. M9 and the bumps are unchanged (``flow/power_sources.py``), and the Megapode-RMP floorplan (section Power grid)
gives the calculation and the supply model.

The partition was not rebuilt: its layout is byte for byte that of chan-f4. Its sign-off feed points moved to the
new crossings (``signoff/rmp_chan.toml``), and its full sign-off run chan-g1 gave SIGNOFF PASS with 0.67% on VDD and
0.66% on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (top-f5, chan-f4)
     - After
   * - Top static drop, VDD / VSS
     - 3.08% / 3.13%
     - see the sign-off run of the top in the run table
   * - Partition static drop, VDD / VSS
     - 0.92% / 0.91%
     - 0.67% / 0.66% (chan-g1)
   * - M7 tracks over a partition taken by power
     - 12%
     - 24%
