Port margins of the top in release 2.1 (runs base22, b22a, b22b and b22c)
=========================================================================

The top's route stage is meant to repair the hold of every port timed against ``clk`` with 40 ps more than the SDC
asks, for the reconvergence credit that the top's own timing gives and the chip's does not (design review K2). The
outputs got none of it: ``flow/rmp_top/port_hold.tcl`` gave them ``set_output_delay -min +40 -add_delay``, which
relaxes an output's hold check, and the timer kept the SDC's ``-min 0`` as the tighter of the two. The inputs' line,
``-min -40``, was right. The outputs now get ``-min -40`` too.

All four runs are ``make -j3 finish-top views-chan`` and ``make check-flat-timing`` in one build folder on this
machine. Run base22 is commit ``cfbd011`` (release 2.1's RTL before the repairs, the old port line), built from an
empty folder to check that the machine reproduces run holdoff-t1: it gave the same finish slack and flat figures.
Runs b22a to b22c carry the RTL repairs of commit ``c752a3a``, so both levels were built again.

Outputs with the margin (run b22a)
----------------------------------

With the outputs' line mended, the route stage started from 21 hold misses down to -44.6 ps at FF and inserted the
buffers, and the outputs' flat hold rose at SS. But flat timing then missed setup at SS on the ``ing1_req`` inputs::

    flat timing: SS func setup WNS -5.1 ps, TNS -35.0 ps, hold 14.6 ps
    flat timing: port hold SS outputs 68.9 ps (ing1_ready)
    flat timing: port hold FF outputs 27.7 ps (ing1_ready)

The failing paths run from ``ing1_req[*]`` to ``g_port[1].u_ingress.t1_req_q[*]`` through about ten hold buffers
(230 to 260 ps at SS). Five were placed by the clock tree stage and the rest by the route stage for the inputs' 40 ps
margin at FF. The capture registers are clocked about 15 ps after the reference register at FF and about 19 ps
before it at SS, so the FF hold window and the SS setup window pull the path's length apart. Flat timing times the
ports from the register nearest the mean of all registers, a partition register that shares only the ``clk`` port
with the top's tree, so the 5% derates apply to both clock paths in full. The top's own timing takes a top register
for the reference and gives the shared path back. The inputs' setup therefore reads worse in flat timing than in
the route stage, just as the outputs' hold does.

Inputs' setup margin (runs b22b and b22c)
-----------------------------------------

The route stage now also repairs the inputs' setup with a margin, by a second ``set_input_delay -max`` of the SDC's
budget plus the margin (the SDC now names its three input budgets, so that the stage reads them). The hold repair
that follows then stops short of the setup margin. With 20 ps (run b22b) the route stage ended at +1.2 ps and flat
timing still missed by 4.3 ps, so flat timing read the inputs 25.5 ps worse than the route stage. Run b22c takes
30 ps, which covers that with 4.5 ps to spare:

.. list-table::
   :header-rows: 1

   * - Run
     - Route stage setup (ps)
     - Finish setup / hold (ps)
     - Flat setup at SS (ps)
     - Flat hold SS / FF (ps)
     - Outputs' flat hold SS / FF (ps)
     - Inputs' flat hold SS / FF (ps)
   * - base22 (old RTL, no output margin)
     - +38.0
     - +35.4 / +19.5
     - +22.5
     - +10.4 / +6.1
     - +10.4 / +27.8
     - +104.2 / +37.6
   * - b22a (output margin)
     - -24.2 (TNS -63.4)
     - +16.1 / +14.6
     - -5.1 (TNS -35.0)
     - +14.6 / +2.2
     - +68.9 / +27.7
     - +120.2 / +62.2
   * - b22b (and 20 ps input setup margin)
     - +1.2 with the margin
     - +18.1 / +14.1
     - -4.3 (TNS -56.2)
     - +14.1 / +3.8
     - +68.5 / +27.4
     - +119.6 / +58.1
   * - b22c (30 ps)
     - -0.9 with the margin (TNS -2.0)
     - +24.9 / +12.8
     - +3.7
     - +12.8 / +4.3
     - +68.9 / +27.9
     - +109.2 / +56.5

On b22c, sign-off's ``slack``, ``clocks``, ``electrical`` and ``crossings`` of ``rmp_top_1200`` passed (``--only``,
own output folder): setup +16.4 ps at SS, hold +4.7 ps at FF. Flat timing passed in both modes at both corners.

At FF the outputs keep 27.9 ps of flat hold, less than the 40 ps that the route stage adds in its own timing,
because flat timing gives none of the credit for which the margin is made. That figure is what the outputs have
against the chip's timing, and flat timing judges it at zero like every other hold check.

The partition's slack fell from +122.0 to +108.7 ps at its finish stage with the copy tracker's report flags
(7,911 cells at synthesis, 271 more than before), and the top has 29,009 cells at synthesis.

What was not run here: the full sign-off of either level, which the release run of release 2.1 makes on a clean
clone (record Release 2.1).
