A compact partition abstract for the top (runs grade-c1 to grade-c3)
====================================================================

In the release run rel7, sign-off's ``routing`` check of both top configurations did not finish within its time-out
on the partition's abstract of 480,186 unmerged rectangles (design review K5). Three builds of the top at 833.33 ps
followed, each with ``make -j3 finish-top`` on the build of the run before; the partition's layout was not changed
(its stages reran with identical results wherever the flow's make file changed), only the abstract that the top
reads. Each build's change is named by what showed the need for it. Each was judged by the project's own checks and
by sign-off runs of ``rmp_top_1200`` limited to ``routing``, ``macros`` and ``drc`` (``signoff run --only``, each
with its own output folder), not by a whole sign-off run.

Run grade-c1: a compact abstract
--------------------------------

The working tree of commit 4d06733 with ``flow/abstract_compact.py`` first written: M1 (349,343 rectangles, the
cells' own) merged into one rectangle; M2 to M5 kept as written within 2 um of the partition's edges, where the top
reaches the pins, and one rectangle over the rest; M6 and the threshold-voltage layers as written. The top's signal
wires deeper than 1.5 um inside a partition on M2 to M5 were counted on grade-b4's routed DEF first: 6 points on M2,
10 on M3, 32 on M4 and 61 on M5, against 111,083 on M6, which stays as written.

- Abstract: 6,285 rectangles.
- Top: finish +27.7 ps setup, +16.2 ps hold (its own extraction at SS); partition offsets after the balance stage
  +12.6, +6.4, +3.8 and +12.6 ps at SS, +6.3, +4.8, +4.0 and +11.8 ps at FF; worst bus transition 138.5 ps.
- Own checks: all PASS. Flat timing at SS setup +13.0 ps, hold +16.2 ps; at FF hold +1.0 ps.
- Sign-off: ``macros`` PASS (51 s); ``routing`` FAIL in 228 s with 948 end-of-line keep-out markers, 286 on M4 and
  662 on M5, every one at a corner of a partition's pin::

      fail rules/Lef58EolKeepOut/M4: 286 ...: _09028_ and inst:u_chan1 at 210.528 62.976 um, ...
      fail rules/Lef58EolKeepOut/M5: 662 ...: inst:u_chan0 and net11432 at 137.232 4.320 um, ...

The check finished, so the size was the cause of the time-out. The markers lie at the pins' corners, and their
source is the instance, not a net: the abstract writes the partition's own wire on a pin as an obstruction, and
138 of the 218 signal pin shapes had an obstruction exactly on them, 74 more one that ran on inwards along the pin's
track (up to 2 um). The top's wire into the pin, of the pin's net, then has that obstruction's corners inside its
end-of-line keep-out.

Run grade-c2: pins cleared of their own wire
--------------------------------------------

``flow/abstract_compact.py`` with its pin clearing added (commit f713ece's script run without its cut options, ``--def``,
``--tech-lef`` and ``--cut-layers``): every obstruction on a pin's layer that overlaps a signal pin is cut back to 0.072
um past the pin's ends along its track (the keep-out reaches 0.048 um). No other net can use the cleared stretch, which lies within
one spacing of both the pin and the rest of the wire.

- Abstract: 6,126 rectangles.
- Top: finish +27.9 / +15.8 ps; ``u_chan1`` ended 0.5 ps outside the SS trim window and took a size trim (no step);
  offsets after the balance stage +12.2, +9.8, +13.2 and +10.1 ps at SS, +4.8, +5.8, +8.0 and +9.8 ps at FF;
  worst bus transition 144.7 ps.
- Own checks: all PASS. Flat timing at SS setup +12.5 ps, hold +15.8 ps; at FF hold +5.8 ps.
- Sign-off: ``macros`` PASS; ``routing`` PASS in 226 s; ``drc`` FAIL with six markers of V4.S.1-2-3 (33 nm) at the
  partitions' west edges::

      V4.S.1-2-3 133.944 67.584 133.968 67.608
      V4.S.1-2-3 133.944 79.872 133.968 79.896
      V4.S.1-2-3 133.944 76.608 133.968 76.632
      V4.S.1-2-3 133.944 62.4 133.968 62.424
      V4.S.1-2-3 210.552 62.4 210.576 62.424
      V4.S.1-2-3 287.16 62.4 287.184 62.424

This is design review K4, seen once before in run grade-b2: the top's via stack lands on a west pin (436 of the
top's VIA45 cuts at the partitions' west edges sit 12 nm inside the pin, 50 at 60 nm), and the partition's own wire
takes its V4 on the same pin, e.g. at 48 to 72 nm, 24 nm from the top's. The abstract has no cut layers, so the
router cannot see it. ``drc`` ran the deck on 97 of the top's 484 windows, so such pairs can also lie where it does
not look: a probe of the release run rel7's layout (grade-b4) found three, which became ``make check-edge-cuts``.

Run grade-c3: the partition's cuts in the abstract
--------------------------------------------------

The flow of commit f713ece, with the edge-cut check of commit 8394a50: the partition's V3, V4 and V5 cuts within 2 um of its edges are added to the abstract as
obstructions, read from its DEF with the technology LEF's vias and the DEF's own via definitions (1,667, 1,956 and
446 of 42,817, 35,961 and 3,703 cuts). ``make check-edge-cuts`` measures every top cut against them on the whole
die at the deck's spacings.

- Abstract: 10,195 rectangles in place of 479,728.
- Top: finish +27.9 / +15.8 ps; offsets after the balance stage +13.0, +13.9, +12.4 and +9.3 ps at SS, +5.7, +7.6,
  +7.4 and +9.2 ps at FF, no trim; worst bus transition 177.3 ps; 0 router violations.
- Own checks: all PASS. Flat timing at SS setup +25.9 ps, hold +15.8 ps; at FF setup +177.9 ps, hold +6.7 ps; shift
  setup +648.8 ps (SS), hold +6.7 ps (FF). Partition clock pins 8.1 to 8.6 ps at TT, 11.3 to 11.9 ps at SS, 6.6 to
  7.1 ps at FF. Top SLVT share 2.48% (1,040 of 41,892 cells). Edge cuts: closest 103.0 nm on V3, 72.0 nm on V4,
  64.0 nm on V5.
- Sign-off: ``macros`` PASS (95 s), ``routing`` PASS (185 s), ``drc`` PASS (527 s, 97 of 484 windows).

``make check-edge-cuts`` on rel7's layout (grade-b4)::

    edge cuts: V4: 58825 top cuts against 7824 partition cuts near the edges of 4 instances, 1032 pairs within
    reach, closest 24.0 nm, 3 under 33 nm
    edge cuts: V4 cut of the top at 210.576 81.600 um lies 24.0 nm from a cut of u_chan1
    edge cuts: V4 cut of the top at 287.184 81.600 um lies 24.0 nm from a cut of u_chan2
    edge cuts: V4 cut of the top at 363.792 81.600 um lies 24.0 nm from a cut of u_chan3
    edge cuts: FAIL

and on grade-c3::

    edge cuts: V3: 93083 top cuts against 6668 partition cuts near the edges of 4 instances, 394 pairs within
    reach, closest 103.0 nm, 0 under 27 nm
    edge cuts: V4: 61966 top cuts against 7824 partition cuts near the edges of 4 instances, 1306 pairs within
    reach, closest 72.0 nm, 0 under 33 nm
    edge cuts: V5: 28997 top cuts against 1784 partition cuts near the edges of 4 instances, 46 pairs within
    reach, closest 64.0 nm, 0 under 33 nm
    edge cuts: PASS

What these runs leave open
--------------------------

- The partition's release run ``rmp_chan_1200 --release`` was made on grade-c1's build (its layout unchanged since
  grade-b4): SIGNOFF PASS, 29 checks, ``record`` within 2% of rel7's figures. The whole top was signed off only in
  the release run that followed (``runs/release-2-0.rst``).
- Release 2.0's layout before these runs (rel7, grade-b4) is not clean: its three V4 pairs at 24.0 nm would fail the
  deck wherever a ``drc`` window covers them.
