# Megapode-RMP

Megapode-RMP is the interleave, rank and bank remap, and row and device sparing front end for four DDR5 channels of
a server processor. It takes two memory requests per cycle, picks a channel for each by XOR interleave over eight
address ranges, maps it to rank, bank group, bank, row and column, applies the row-sparing and chipkill device remap
tables, and sends a 64-bit command to the channel's scheduler. While traffic runs it copies a failing rank to a spare
rank and steers every request to the rank that holds the newest data of its line. It is built in ASAP7 at 1.125 GHz
as a top level `rmp_top` with four hardened channel partitions `rmp_chan`.

![Finished top level (release run rel3): the top's logic and bitmap SRAMs in the west end, the four partitions along the south edge, under the M8 and M9 mesh](runs/rmp_top_routed.png)

**Status: partition signed off, top not signed off.** The release run rel3 (one `make signoff` from a clean
checkout) gave SIGNOFF PASS on `rmp_chan`. On `rmp_top` every check passed but `routing`, which found 32
end-of-line keep-out markers where the top's wires meet four south pins of each partition (see Open items). Static
drop, electrical limits, setup and hold at every corner, equivalence, the gate-level runs, DRC and LVS pass on the
top, and the project's own checks, flat timing across both levels included, pass.

## Targets and results

Every figure comes from the release run rel3: one `make signoff` from a clean checkout of commit `f860780`, which
built both levels to GDS, signed off each and ran the project's own checks (record `runs/release-1.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 888.89 ps, WNS >= 0 | partition +91.1 ps, top +28.0 ps (sign-off); flat +13.1 ps | sign-off, `make check-flat-timing` |
| Hold at SS and FF | >= 0 | partition +8.1 ps, top +8.1 ps (sign-off); flat +2.1 ps at SS, +8.3 ps at FF | sign-off, `make check-flat-timing` |
| Partition clocks against the top's mean | within 30 ps (port budgets) | -21.4 to -2.8 ps at SS, +8.3 to +19.4 ps at FF | `make check-flat-timing` |
| Static IR drop | top 2%, partition 1% (3% in all) | top 0.95% VDD, 1.23% VSS, partition 0.67% VDD, 0.66% VSS | sign-off `ir` |
| Sustained throughput, no migration | >= 1.9 requests per cycle | 2.000 | bench `test=workload` |
| Latency, ingress to scheduler, no contention | <= 13 cycles, same on all channels | 12 cycles, spread 0 | bench `test=latency` |
| Partition utilization | 52% | 52.0% planned | floorplan check |
| Channels between partitions | <= 12 um | 10.08 um | floorplan check |
| SLVT share | <= 25% of cells | partition 1.6%, top 4.5% | `make check-slvt` |
| Partition cells | about 24,000 (estimate), at most 16,000 (limit) | 7,598 at 48 tracker entries | sign-off `size` |
| Top cells | about 15,000 (estimate), at most 57,000 (limit) | 27,865 at synthesis | sign-off `size` |
| Outline | partition 6,400 um2, top 43,800 um2 | 6,394.7 um2 (66.528 x 96.12 um), 43,768.9 um2 (431.136 x 101.52 um) | sign-off `goals` |
| Power at TT, sustained workload | | partition 25.4 mW, block 123.4 mW | sign-off `power` |
| Partition routes on reserved M6 tracks | none | none | floorplan check |

## Using it

You need the ASAP7 kit and OpenROAD flow scripts at `$FLOW_HOME`, Verilator, OpenROAD, KLayout, and the installed
sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off. The synthesis,
layout, simulation and equivalence tools, their versions and the steps each one runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that run on every landing (function checks with coverage and mutants, the partition through placement with equivalence, early sign-off of both levels, the floorplan check, the four-state reset simulation) |
| `make signoff` | Both levels from a clean checkout to GDS, sign-off of each, then the project's own checks (outside CI, about 80 minutes) |
| `make handoff` | The chip's views of both finished levels under `build/handoff/`: GDS, abstract, Liberty at SS, TT and FF (the top's from flat timing of both levels), netlist, SPEF and a stand-alone SDC of each mode and corner |
| `make sim` | The testbench's runs in the simulator |
| `make model` | The migration ordering models (outside CI, about four minutes) |
| `make place-chan`, `make place-top` | Synthesis and placement of a level |
| `make cts-chan`, `make route-chan`, `make route-top` | Later layout stages |
| `make finish-chan`, `make finish-top` | Fill, final database, DEF, netlist, SPEF, SDC and the merged GDS of a level (the top's after its clock balance stage) |
| `make views-chan` | The partition's abstract and its Liberty views, one corner a session, from its finished layout |
| `make check-scan`, `make check-skew`, `make check-slvt` | The project's own layout checks on the latest stage |
| `make check-flat-timing` | Flat timing of both levels with extracted parasitics, SS and FF, both modes, with the partitions' clock offsets |
| `make check-handoff-sdc`, `make check-views` | The hand-off SDC against the project's, port slack for port slack, and the top's Liberty view against flat timing |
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

- `rmp_top` sign-off, check `routing`: 32 end-of-line keep-out markers on M5 at four south pins of each partition
  (`signoff/pending`). The partition's own wires were kept off the tracks beside its south pins (so that the top can
  reach them after run top-g3). Its connection to four pins now leaves straight up the
  pin's track and ends just above the pin, and the top's wire into the pin ends under it. The router's own check
  counts none of them. The fix is deeper south pins on the partition, then a rebuild and sign-off of both levels.
- The partition's cell count is far below the statement of work's estimate, with the copy tracker at its largest
  allowed size. Nothing was padded.
- The SRAMs have typical-only models, so their timing carries a doubled derate and figures that rest on them are
  estimates (see Megapode-RMP integration, section Caveats).

## Release 1.0

Release 1.0 is commit `f860780`, on which the release run rel3 was made: `make signoff` from a clean checkout,
then `make handoff`, `make check-handoff-sdc` and `make check-views` on the same build (all three passed). Later
commits change documents and run records only.

| Level | Sign-off of rel3 |
|---|---|
| `rmp_chan` | SIGNOFF PASS, 28 checks |
| `rmp_top` | not signed off: 28 checks pass, `routing` fails (32 markers, in `signoff/pending`) |

Open item of `signoff/pending`: `rmp_top:routing:rules/Lef58EolKeepOut/M5`, the partitions' south pins, as above.

## RTL freeze

The RTL was frozen at commit `ab44237`. One change followed, with its reason in its commit and in
`runs/tb-cases.rst`: the bitmap word buffer of `top_bitmap` went from four entries to the two that the copy window
allows, because no legal sequence used the other two (commit `f96cf40`). An RTL change needs a reason from a report,
a review or a failing test, named in its commit message and its run record.
