The partition's south pins and the top's end-of-line keep-out
=============================================================

The release run rel3 passed every check of the top's sign-off but ``routing``::

    FAIL  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M5: 32 in .../signoff/rmp_top/routing/violations.txt:
    violation type: Lef58EolKeepOut
            srcs: net:net5828 inst:u_chan0
            bbox = (146.3040, 4.4040) - (146.3040, 4.4510) on Layer M5

Two markers, one on each long edge of the pin's track, lay at each of four south pins of every partition
(``sch_cmd[3]``, ``sch_cmd[9]``, ``sch_cmd[54]`` and ``scan_out[1]``); the router's own check had counted none.

Diagnosis
---------

The south pins were 0.024 x 0.084 um on M5, and M4's tracks lie every 0.048 um from y = 0.012 um, so only the track at
0.060 um could take a via inside the pin (the via's M5 reaches 0.023 um past its centre). The partition's wire to
``sch_cmd[3]`` in rel3::

    - sch_cmd[3] ( PIN sch_cmd[3] ) ( output543 Y ) + USE SIGNAL
      + ROUTED M5 ( 9804 12 ) ( * 108 )
      NEW M4 ( 9804 108 ) ( 10413 * )

Where the track at 0.060 um was taken, the wire left the pin on its own track and turned at the next M4 track, 0.108
um, so that its metal ended at 0.131 um, 0.047 um above the pin. The one-track obstructions beside each south pin
(finding C8 of the design review, after run top-g3) left the pin's own track as the only way up. The abstract shows
that stub as an obstruction exactly as wide as the pin track. M5's rule is ``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425
0.048 CORNERONLY``: the top's wire into the pin ends at the pin's top, and the stub's corners lie 0 to 0.047 um
beyond that end, inside its keep-out. Wider obstructions over the other pins have no corner there and raise no marker.

Fix
---

* Each south pin is now 0.3 um deep (``south_pin_length``), so that five M4 tracks, 0.060 to 0.252 um, and the M6
  track at 0.272 um can take a via inside it.
* While the partition routes, a one-track obstruction also stands on the pin's own track, from 0.06 um above the pin
  (``south_pin_gap``, more than the 0.048 um keep-out) to 1.2 um. The keep-out itself then bars a wire end in that
  gap, so no wire can leave the pin upwards. The obstructions go before the database is saved, so the abstract shows
  none of them.

A first try put that obstruction right on the pin's top: the router then counted 332 violations of the pin against the
obstruction (83 shorts, 83 end-of-line spacings and 166 keep-outs, all at y = 0.3 um), so it starts 0.06 um higher.

In the new layout the partition's wire to ``sch_cmd[3]`` goes up to M6 inside the pin and down again two tracks east::

    - sch_cmd[3] ( PIN sch_cmd[3] ) ( output541 Y ) + USE SIGNAL
      + ROUTED M5 ( 9900 272 ) RECT ( -12 -28 12 -15 )
      NEW M6 ( 9804 272 ) ( 9900 * )
      ...
      NEW M5 ( 9804 272 ) ( * 12 )
      NEW M5 ( 9804 272 ) RECT ( -12 0 12 28 )  ;

Results
-------

Run chan-f5 rebuilt the partition with the deeper pins (0 router violations); run top-g8 rebuilt the top on its new
abstract and views. Sign-off's routing check of top-g8 alone (``signoff run --only routing``)::

    FAIL  routing      6 of 7 items passed, 342 s
            fail pending/rules/Lef58EolKeepOut/M5: nothing fails under the pending row
            rmp_top:routing:rules/Lef58EolKeepOut/M5: remove the row

Every rule passed; the only failure was the pending row, which was then removed. The partition's own sign-off of
chan-f5 passed all 29 checks (setup +103.3 ps, hold +7.3 ps), and the release run rel4, built from a clean checkout
of the fix, gave SIGNOFF PASS on both levels (``PASS  routing  6 of 6 items passed`` on the top; record Release 1.0
and 1.1).

.. list-table::
   :header-rows: 1

   * - Run
     - South pin (um)
     - Router violations, partition
     - Stage slack, partition (setup / hold, ps)
     - Stage slack, top (setup / hold, ps)
     - Top ``routing``
   * - rel3
     - 0.024 x 0.084
     - 0
     - +93.0 / +19.9 (finish)
     - +13.1 / +11.6 (finish)
     - 32 markers (Lef58EolKeepOut, M5)
   * - chan-f5 first try, obstruction on the pin's top
     - 0.024 x 0.3
     - 332
     - +102.9 / +25.2 (finish); not used
     - not run
     - not run
   * - chan-f5, top-g8
     - 0.024 x 0.3
     - 0
     - +102.9 / +25.2 (finish)
     - +16.6 / +15.3 (finish)
     - passes (all rules)
   * - rel4 (release, clean checkout)
     - 0.024 x 0.3
     - 0
     - +103.3 / +7.3 (sign-off)
     - +26.6 / +6.9 (sign-off)
     - passes (6 of 6 items)
