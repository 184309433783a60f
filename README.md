# Megapode-RMP

Megapode-RMP is the interleave, rank and bank remap, and row and device sparing front end for four DDR5 channels of
a server processor. It takes two memory requests per cycle, picks a channel for each by XOR interleave over eight
address ranges, maps it to rank, bank group, bank, row and column, applies the row-sparing and chipkill device remap
tables, and sends a 64-bit command to the channel's scheduler. While traffic runs it copies a failing rank to a spare
rank and steers every request to the rank that holds the newest data of its line. It is built in ASAP7 at 1.125 GHz
as a top level `rmp_top` with four hardened channel partitions `rmp_chan`.

![Finished top level of the first 2.0 build at 833.33 ps (run grade-b1): the top's logic and bitmap SRAMs in the west end, the four partitions along the south edge with the repeater islands in the channels between them, under the M8 and M9 mesh](runs/rmp_top_routed.png)

**Status: release 1.2 signed off at 1.125 GHz; release 2.0, the 1.2 GHz speed grade, is being built.** Release 1.2
(commit `803bdc7`, release run rel6) added the migration pause (`MIG_CTRL.pause`, `MIG_STATE.QUIET`, `ID`
0x524D5002) to release 1.1's finished top as an ECO of 27 cells and gave SIGNOFF PASS on both levels. For release 2.0
the pause is part of `rtl/`, and both levels are laid out again from the RTL. The figures below are release 1.2's
until the release run of 2.0 replaces them. Release 2.0 adds the sign-off configurations of the 1.2 GHz grade
(`signoff/rmp_chan_1200.limits.toml`, `signoff/rmp_top_1200.limits.toml`) beside those of the 1.125 GHz part.
The first 2.0 build at 833.33 ps (run grade-b1, `runs/grade-b1.rst`) reaches +23.3 ps setup and +5.5 ps hold in flat
timing of both levels, with clock transitions of 8.5 ps at most at the partitions' `clk` pins at TT; its flat timing
check still fails on one partition's clock offset at FF (below), and no configuration has been signed off on it.

## Targets and results

Every figure comes from the release run rel6: one `make signoff` from a clean checkout of commit `803bdc7`, which
built release 1.1's levels to GDS, made the ECO of release 1.2 on the finished top, signed off the partition and the
ECO'd top and ran the project's own checks in 5,400 s (record Release 1.2, in `runs/`). "Top" below is the top of
release 1.2.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 888.89 ps, WNS >= 0 | partition +103.3 ps, top +26.5 ps (sign-off); flat +16.6 ps | sign-off, `make check-flat-timing` |
| Hold at SS and FF | >= 0 | partition +7.3 ps, top +6.8 ps (sign-off); flat +13.7 ps at SS, +7.0 ps at FF | sign-off, `make check-flat-timing` |
| Partition clocks against the top's mean | within 30 ps (port budgets) | -18.1 to -7.9 ps at SS, -3.2 to +16.4 ps at FF | `make check-flat-timing` |
| Static IR drop | top 2%, partition 1% (3% in all) | top 0.95% VDD, 1.23% VSS, partition 0.67% VDD, 0.66% VSS | sign-off `ir` |
| Sustained throughput, no migration | >= 1.9 requests per cycle | 2.000 | bench `test=workload` |
| Latency, ingress to scheduler, no contention | <= 13 cycles, same on all channels | 12 cycles, spread 0 | bench `test=latency` |
| Partition utilization | 52% | 52.0% planned | floorplan check |
| Channels between partitions | <= 12 um | 10.08 um | floorplan check |
| SLVT share | <= 25% of cells | partition 1.7%, top 4.1% | `make check-slvt` |
| Partition cells | about 24,000 (estimate), at most 16,000 (limit) | 7,598 at 48 tracker entries | sign-off `size` |
| Top cells | about 15,000 (estimate), at most 57,000 (limit) | 28,037 at synthesis of the patched RTL | sign-off `size` |
| Outline | partition 6,400 um2, top 43,800 um2 | 6,394.7 um2 (66.528 x 96.12 um), 43,768.9 um2 (431.136 x 101.52 um) | sign-off `goals` |
| Power at TT, sustained workload | | partition 25.4 mW, block 123.0 mW | sign-off `power` |
| Partition routes on reserved M6 tracks | none | none | floorplan check |
| ECO of release 1.2 against release 1.1's top | own goals: no cell moved, removed or resized, at most 27 added, at most 92 nets rerouted | 0 moved, removed or resized, 27 added, 75 nets rerouted; ports, pins, outline, placement and clock tree kept | sign-off `frozen`, `goals` |

## Using it

You need the ASAP7 kit and OpenROAD flow scripts at `$FLOW_HOME`, Verilator, OpenROAD, KLayout, and the installed
sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off. The synthesis,
layout, simulation and equivalence tools, their versions and the steps each one runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that run on every landing (function checks with coverage and mutants of both levels, the partition through placement with equivalence, early sign-off of both levels, the floorplan check, the four-state reset simulation) |
| `make signoff` | Both levels from a clean checkout to GDS, sign-off of both, then the project's own checks (outside CI) |
| `make handoff` | The chip's views of both finished levels under `build/handoff/`: GDS, abstract, Liberty of mode `func` at SS, TT and FF and of mode `shift` at SS and FF (the top's from flat timing of both levels), netlist, SPEF and a stand-alone SDC of each mode and corner |
| `make check-clock-pin-slew` | The transition at each partition's clock pin of the finished top at SS and FF, against the partition views' tables |
| `make sim` | The testbench's runs in the simulator |
| `make model` | The migration ordering models (outside CI, about four minutes) |
| `make place-chan`, `make place-top` | Synthesis and placement of a level |
| `make cts-chan`, `make route-chan`, `make route-top` | Later layout stages |
| `make finish-chan`, `make finish-top` | Fill, final database, DEF, netlist, SPEF, SDC and the merged GDS of a level (the top's after its clock balance stage) |
| `make views-chan` | The partition's abstract and its Liberty views, one corner a session, from its finished layout |
| `make check-scan`, `make check-skew`, `make check-slvt` | The project's own layout checks on the latest stage of each level |
| `make check-flat-timing` | Flat timing of both levels with extracted parasitics, SS and FF, both modes, with the partitions' clock offsets |
| `make check-handoff-sdc`, `make check-views` | The hand-off SDC against the project's, port slack for port slack, and each level's Liberty views of both modes against flat timing |
| `make pictures`, `make pictures-routed` | Pictures of the placed and the finished levels, under `runs/` |

`build/` holds every result and can be a link to a cache folder. Each stage is redone when the content of its inputs
changes.

## Documents

- `doc/plan.rst`: the plan, with the pipeline, latency count, sizes and power split.
- `doc/interface.rst`: every port, bus format, register and ordering outcome, fully enough to verify from.
- `doc/floorplan.rst`: outlines, SRAM and pin placement, port budgets, power grid, clocks and the bus plan.
- `doc/integration.rst`: the block as the chip places, powers, clocks, times and tests it, with the hand-off views.
- `doc/migration_model.rst`: the two model-checking models of migration ordering and what they decided.
- `doc/design_review.rst`: the review table, with the findings of verification and layout closure.
- `doc/verification.rst`: the testbench's runs and what each covers.
- `runs/`: the run table and a record of each run that decided something.

## Open items

Nothing is open in release 1.2's sign-off. Release 2.0 is not signed off: neither grade's configurations have been
run on its layout (run grade-b1), and its hand-off views, scan, skew, SLVT and floorplan checks have not been run
on it. Open in release 2.0:

- Flat timing (`make check-flat-timing`) fails on run grade-b1: `u_chan0`'s registers are clocked 0.6 ps ahead of
  the top's mean at FF, outside the clock plan's 0 to +15 ps window, while the flow's own measure of the same layout
  put them +1.8 ps after it. All flat slacks are met (+5.5 ps hold at FF). The plan's leaf sizing, which would
  set each partition within about 4.5 ps of the +7.5 ps aim, and its two own steps kept on every partition, are not
  built; the feed's delay step is 17 ps at SS.
- The island supply vias below the M6 band (Megapode-RMP design review, Release 2.0 review, H3) are not built; the
  islands' M5 straps join the M8 mesh by stacked vias across the band.
- The locked bench script `tb/run.sh` (`make sim`) lists no models of kit cells beside `tb/models`, and cannot build
  the RTL now that the reset synchronizer instantiates the bypass's NOR2x1 and AO21x1; sign-off's bench, which takes
  kit cells without models, and the four-state reset simulation, which is given their logic, run it.

In release 1.2 (and what the project leaves to the chip or could not judge):

- The far partitions' clock pins see transitions up to 198.6 ps at SS (Megapode-RMP integration, Clocks and resets),
  from wires without repeaters. The views cover them, between their tables' last two points. Release 2.0's clock
  feed drives every pin from a leaf within 3 um (11.7 ps at SS in run grade-b1).
- Of the pause, the bench does not test a pause set in DONE, a pause set in DRAIN that reaches the WALK of a next
  region, a `MIG_CTRL` write in flight at a reset, or `enable` set again during ABORT with another channel; it
  cannot see the exact cycle in which a write takes effect (Megapode-RMP verification, Not covered). The bench's
  runs take 42 s, over sign-off's 40 s guide, which slows gate-level simulation and mutants.
- The partition's cell count is far below the statement of work's estimate, with the copy tracker at its largest
  allowed size. Nothing was padded.
- The SRAMs have typical-only models, so their timing carries a doubled derate and figures that rest on them are
  estimates (see Megapode-RMP integration, section Caveats).

## Releases

Release 1.2 is commit `803bdc7`, on which the release run rel6 was made: `make signoff` from a clean checkout
(5,400 s), then `make check-clock-pin-slew`, `make handoff`, `make check-handoff-sdc`, `make check-views`, the
self-tests of the own checks, the top's drop with half the bumps, and `signoff run --release` on each signed-off
level, all on that build. It adds the migration pause to release 1.1's top by ECO (record Migration pause ECO, in
`runs/`): 27 cells added, none moved, removed or resized, 75 nets routed again. Release 1.1's RTL, bench and flow are
unchanged, and its top rebuilt on the way equals rel4's byte for byte in its final DEF. Later commits change
documents, run records and one comment of the ECO script.

| Level | Sign-off of rel6 | `--release` |
|---|---|---|
| `rmp_chan` | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29 checks) |
| ECO'd top (`signoff/rmp_top_eco.toml`) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) |

What stays open in release 1.2 is listed under Open items. To rebuild release 1.2, check out its commit and run
`make signoff` there: its Makefile builds release 1.1's levels, applies the ECO's patches from its `eco/pause/` to a
copy under `build/eco/pause`, makes the ECO on the finished top and signs off `signoff/rmp_top_eco.toml`. The main
branch has taken the pause into `rtl/` and no longer carries the ECO's folder, patches or configuration.

Release 1.1 is commit `e424daf`, on which the release run rel4 was made: `make signoff` from a clean checkout, then
`make check-flat-timing`, `make handoff`, `make check-handoff-sdc` and `make check-views` on the same build, with
the later commit `e731fe8`, which only adds a clock insertion report to the flat timing check (all passed). On the
same build, `signoff run --release` (the release bars: nothing open, figures within 2% of `runs/signoff.csv`) gave
SIGNOFF PASS on both levels. Later commits change documents, run records and pictures only.

| Level | Sign-off of rel4 |
|---|---|
| `rmp_chan` | SIGNOFF PASS, 28 checks |
| `rmp_top` | SIGNOFF PASS, 29 checks |

Release 1.0 was commit `f860780` (run rel3): the partition signed off, the top failing `routing` alone on 32
end-of-line keep-out markers at four south pins of each partition. Release 1.1 makes the partition's south pins
0.3 um deep and keeps the partition's wires off each pin's track above it (design review, finding C9).

## RTL freeze

The RTL was frozen at commit `ab44237`. One change followed, with its reason in its commit and in the run record
Range writes, open aborts and the word buffer: the bitmap word buffer of `top_bitmap` went from four entries to the two that the copy window
allows, because no legal sequence used the other two (commit `f96cf40`). An RTL change needs a reason from a report,
a review or a failing test, named in its commit message and its run record. The functional change of release 1.2,
the migration pause, was made as the ECO patch `eco/pause/rtl.patch` of commit `803bdc7`, reviewed against the
interface before it was written (design review, Release 1.2 review), and is taken into `rtl/` for release 2.0.
