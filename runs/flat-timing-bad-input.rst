Flat timing on a bad input
==========================

``checks/flat_timing.tcl`` must fail when a level's parasitics are missing, since a flat run without them would time
the buses between the levels on bare pins and pass. ``make check-flat-timing-selftest`` runs it at SS in mode func
with an empty file in place of the partition's SPEF. It stopped before reading anything else::

    flat timing: FAIL missing or empty build/checks/flat_timing/selftest/empty.spef
    flat timing: rmp_top func SS FAIL

and exited with 1, so the target passed. A SPEF that is present but lacks nets is caught later, by the count of
drivers of loaded nets that carry no parasitics. The first version of the check counted every driver and failed on
the 142 adder outputs (``CON`` pins of FAx1 cells) at the top that drive nothing; it now counts only drivers whose net
has a load.

The first flat runs also showed why the constraints must be read with ``::clock_tree_built`` set: without it, the
port budgets were taken against an ideal clock, and the run read -196.9 ps of setup and -361.6 ps of hold on the
top's ports (run top-f1), where the same layout read +21.8 and +16.3 ps once the budgets counted from the registers'
mean clock arrival.
