Flat timing on a bad input
==========================

``checks/flat_timing.tcl`` must fail when a level's parasitics are missing, since a flat run without them would time
the buses between the levels on bare pins and pass. ``make check-flat-timing-selftest`` runs it at SS in mode func
with an empty file in place of the partition's SPEF. It stopped before reading anything else::

    flat timing: FAIL missing or empty build/checks/flat_timing/selftest/empty.spef
    flat timing: rmp_top func SS FAIL

and exited with 1, so the target passed. A SPEF that is present but lacks nets is caught by the count of drivers of
loaded nets that carry no parasitics. By hand, with the partition's SPEF cut to its first 200 of 11,115 nets (run
top-f4), the check failed as it should::

    flat timing: FAIL 42796 drivers have no parasitics, such as u_chan0/_07676_/Y u_chan0/_07677_/Y ...
    flat timing: SS func setup WNS 15.6 ps, TNS 0.0 ps, hold -0.5 ps
    flat timing: rmp_top func SS FAIL

That case is not part of the self-test target. The first version of the count took every driver and failed on the 142
adder outputs (``CON`` pins of FAx1 cells) at the top that drive nothing; it now counts only drivers whose net has a
load.

The first flat runs also showed why the constraints must be read with ``::clock_tree_built`` set: without it, the
port budgets were taken against an ideal clock, and the run read -196.9 ps of setup and -361.6 ps of hold on the
top's ports (run top-f1), where the same layout read +21.8 and +16.3 ps once the budgets counted from the registers'
mean clock arrival.
