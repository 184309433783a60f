Floorplan check on a bad input
==============================

``checks/floorplan_check.tcl`` was run on a copy of run chan-p2's placed database in which the remap SRAM of way 1
was mirrored (MY in place of R0) and an M6 obstruction was put into the band at x = 10 to 20 um, y = 60 to 61 um. It
failed as it should::

    floorplan check: FAIL 1 shapes on M6 in the band
    floorplan check: FAIL u_row_remap.g_way\[1\].u_mem.u_ram is MY, not R0
    floorplan check: _06055_ lies in the keep-out of u_row_remap.g_way\[1\].u_mem.u_ram
    floorplan check: FAIL 1083 cells in macro keep-outs

and exited with an error. On the unchanged databases of runs chan-p3 and top-p3 it passed (6,246 and 21,112 checks),
on those of runs chan-p5 and top-p6 it passed (7,596 and 21,114 checks), and on those of runs chan-p6 and top-p9 it
passes (7,597 and 21,116 checks). It also failed on run chan-p4, whose
utilization was 60.2% (record Partition outline from the first synthesis).

Its first run on the top (run top-p2) failed for a fault of its own: three of the five scan chains seemed to stop
half way, and 2,647 flops to be on no chain. Repair had buffered some flops' outputs for their functional loads, and
the chain walk followed the first buffer it met. It now searches breadth first through buffers and inverters for the
one SI pin or scan_out port that a net feeds, and finds all 9,186 flops (run top-p2) on their chains.

Not yet seen: the check on routed signal wires in the band, which exist only after routing.
