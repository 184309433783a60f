# Megapode-RMP

Megapode-RMP is the interleave, rank and bank remap, and row and device sparing front end for four DDR5 channels of
a server processor. It takes two memory requests per cycle, picks a channel for each by XOR interleave over eight
address ranges, maps it to rank, bank group, bank, row and column, applies the row-sparing and chipkill device remap
tables, and sends a 64-bit command to the channel's scheduler. While traffic runs it copies a failing rank to a spare
rank and steers every request to the rank that holds the newest data of its line. It is built in ASAP7 at 1.125 GHz
as a top level `rmp_top` with four hardened channel partitions `rmp_chan`.

![Finished top level (run top-f5): the top's logic and bitmap SRAMs in the west end, the four partitions along the south edge, under the M8 and M9 mesh](runs/rmp_top_routed.png)

**Status: partition signed off, top not signed off.** The partition `rmp_chan` has SIGNOFF PASS on its finished
layout (run chan-f4). The top `rmp_top` is laid out to GDS with the partition's finished views (run top-f5), and its
complete sign-off run failed the electrical check and IR drop. Flat timing
across both levels with extracted parasitics meets setup and hold at SS and FF in both modes. The open items are
listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (see `runs/table.rst`), all made on the RTL frozen at commit
`ab44237`, and the bench figures from the sign-off runs of commit `4e5c400`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 888.89 ps, WNS >= 0 | partition +100.2 ps, top +37.3 ps (sign-off); flat +31.6 ps | chan-f4, top-f5 |
| Hold at SS and FF | >= 0 | partition +5.9 ps, top +1.8 ps (sign-off); flat +1.0 ps at FF | chan-f4, top-f5 |
| Clock skew between the levels | 30 ps | +5.4 to +40.5 ps (flat, SS and FF), `u_chan2` over | top-f5 |
| Sustained throughput, no migration | >= 1.9 requests per cycle | 2.000 | bench `test=workload` |
| Latency, ingress to scheduler, no contention | <= 13 cycles, same on all channels | 12 cycles, spread 0 | bench `test=latency` |
| Partition utilization | 52% | 52.0% planned, 53.9% placed | chan-p5 |
| Channels between partitions | <= 12 um | 10 um | top-p6, floorplan check |
| SLVT share | <= 25% of cells | partition 2.1%, top 2.3% | own check `check-slvt` on chan-f4, top-f5 |
| Partition cells | about 24,000 (estimate) | 7,598 at 48 tracker entries | chan-f4 (sign-off's count) |
| Top cells | about 15,000 (estimate) | 28,255 | top-s7 |
| Static IR drop | top 2%, partition 1% | partition 0.92%; top 3.13% (over) | chan-f4, top-f5 (run top_only_4) |
| Partition routes on reserved M6 tracks | none | none in the partition's routed layout | chan-r1, floorplan check |

## Using it

You need the ASAP7 kit and OpenROAD flow scripts at `$FLOW_HOME`, Verilator, OpenROAD, KLayout, and the installed
sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off. The synthesis,
layout, simulation and equivalence tools, their versions and the steps each one runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that run on every landing (function checks with coverage and mutants, the partition through placement with equivalence, early sign-off of both levels, the floorplan check, the four-state reset simulation) |
| `make sim` | The testbench's runs in the simulator |
| `make model` | The migration ordering models (outside CI, about four minutes) |
| `make place-chan`, `make place-top` | Synthesis and placement of a level |
| `make cts-chan`, `make route-chan`, `make route-top` | Later layout stages |
| `make finish-chan`, `make finish-top` | Fill, final database, DEF, netlist, SPEF, SDC and the merged GDS of a level |
| `make views-chan` | The partition's abstract and its Liberty views, one corner a session, from its finished layout |
| `make handoff` | The chip's views of both finished levels under `build/handoff/`: GDS, abstract, Liberty at SS, TT and FF (the top's from flat timing of both levels), netlist, SPEF and a stand-alone SDC of each mode and corner |
| `make check-scan`, `make check-skew`, `make check-slvt` | The project's own layout checks on the latest stage |
| `make check-flat-timing` | Flat timing of both levels with extracted parasitics, SS and FF, both modes |
| `make check-handoff-sdc`, `make check-views` | The hand-off SDC against the project's, port slack for port slack, and the top's Liberty view against flat timing |
| `make signoff` | Both levels from a clean checkout to GDS, sign-off of each, then the project's own checks (outside CI, over an hour) |
| `make pictures`, `make pictures-routed` | Pictures of the placed and the finished levels, under `runs/` |

`build/` holds every result and can be a link to a cache folder. Each stage is redone when the content of its inputs
changes.

## Documents

- `doc/plan.rst`: the plan, with the pipeline, latency count, sizes and power split.
- `doc/interface.rst`: every port, bus format, register and ordering outcome, fully enough to verify from.
- `doc/floorplan.rst`: outlines, SRAM and pin placement, port budgets, grids, clocks and the bus plan.
- `doc/integration.rst`: the block as the chip places, powers, clocks, times and tests it, with the hand-off views.
- `doc/migration_model.rst`: the two model-checking models of migration ordering and what they decided.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the testbench's runs and what each covers.
- `runs/`: the run table and a record of each run that decided something.

## Open items

- The top's sign-off run on its layout (run top-f5) failed the electrical check: the scan enable reached `u_chan3`
  over 290 um with a slew of 405 ps. The flow's detailed placement now drives each partition's test controls from the
  west end's edge, which passed the electrical and slack checks on a trial layout (top-t2), but the top has not been
  built and signed off with it. See `runs/top-signoff.rst`.
- Flat timing (`make check-flat-timing`) meets setup and hold, but `u_chan2`'s registers are clocked 40.5 ps after
  the top's at SS (run top-f5), over the 30 ps that the port budgets allow, and the skew check fails with it. The
  partitions' clock taps are chosen among the tree's existing nets, which lie too far apart in arrival.
- The top drops 3.13% of its supply (limit 2%) at the points where its partitions draw their power, with the
  bumps of the floorplan's Power grid section. The grid over the partitions needs more M7 straps or M6 to M7 vias.
- The partition's cell count is far below the statement of work's estimate, with the copy tracker at its largest
  allowed size. Nothing was padded.
- Coverage of the RTL over the bench's runs is 90% or more of lines and branches on both levels, and runs in CI with
  the mutant check.

## RTL freeze

The RTL is frozen at commit `ab44237` (the copy window that bounds the bitmap word buffer was its last change). From
there on, an RTL change needs a reason from a report, a review or a failing test, named in its commit message and its
run record.
