# Megapode-RMP

Megapode-RMP is the interleave, rank and bank remap, and row and device sparing front end for four DDR5 channels of
a server processor. It takes two memory requests per cycle, picks a channel for each by XOR interleave over eight
address ranges, maps it to rank, bank group, bank, row and column, applies the row-sparing and chipkill device remap
tables, and sends a 64-bit command to the channel's scheduler. While traffic runs it copies a failing rank to a spare
rank and steers every request to the rank that holds the newest data of its line. It is built in ASAP7 at 1.125 GHz
as a top level `rmp_top` with four hardened channel partitions `rmp_chan`.

![Finished top level (run top-f4): the top's logic and bitmap SRAMs in the west end, the four partitions along the south edge, under the M8 and M9 mesh](runs/rmp_top_routed.png)

**Status: not signed off.** Both levels are laid out to GDS. The partition has had complete sign-off runs (the
latest is chan-f4), and the top has had its first sign-off runs on the layout of run top-f4. Flat timing across both
levels with extracted parasitics passes at SS and FF in both modes. The open items are listed below and in
`signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (see `runs/table.rst`) at commit `HEAD` of this file's
last change, unless the run says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 888.89 ps, WNS >= 0 | partition +100.2 ps (sign-off); top +50.6 ps (finish stage); flat +60.9 ps | chan-f3, top-f4 |
| Hold at SS and FF | >= 0 | partition +5.9 ps (sign-off); flat +3.1 ps at FF | chan-f3, top-f4 |
| Clock skew between the levels | 30 ps | -18.6 to +9.7 ps (flat, SS and FF) | top-f4 |
| Sustained throughput, no migration | >= 1.9 requests per cycle | 2.000 | bench `test=workload` |
| Latency, ingress to scheduler, no contention | <= 13 cycles, same on all channels | 12 cycles, spread 0 | bench `test=latency` |
| Partition utilization | 52% | 52.0% planned, 53.9% placed | chan-p5 |
| Channels between partitions | <= 12 um | 10 um | top-p6, floorplan check |
| SLVT share | <= 25% of cells | partition 1.3%, top 1.1% after placement | chan-f3, top-f4 |
| Partition cells | about 24,000 (estimate) | 7,598 at 48 tracker entries | chan-f3 (sign-off's count) |
| Top cells | about 15,000 (estimate) | 28,952 | top-s5 |
| Static IR drop | top 2%, partition 1% | partition 0.91% | chan-f3 |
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
| `make check-scan`, `make check-skew`, `make check-slvt` | The project's own layout checks on the latest stage |
| `make check-flat-timing` | Flat timing of both levels with extracted parasitics, SS and FF, both modes |
| `make signoff` | Both levels from a clean checkout to GDS, sign-off of each, then the project's own checks (outside CI, over an hour) |
| `make pictures`, `make pictures-routed` | Pictures of the placed and the finished levels, under `runs/` |

`build/` holds every result and can be a link to a cache folder. Each stage is redone when the content of its inputs
changes.

## Documents

- `doc/plan.rst`: the plan, with the pipeline, latency count, sizes and power split.
- `doc/interface.rst`: every port, bus format, register and ordering outcome, fully enough to verify from.
- `doc/floorplan.rst`: outlines, SRAM and pin placement, port budgets, grids, clocks and the bus plan.
- `doc/migration_model.rst`: the two model-checking models of migration ordering and what they decided.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the testbench's runs and what each covers.
- `runs/`: the run table and a record of each run that decided something.

## Open items

- No level has had a complete sign-off run: gate-level simulation, equivalence of the final netlists, power, IR drop,
  DRC and LVS are not yet judged.
- The top is not routed, and flat timing across both levels with extracted parasitics has not been run, so the bus
  plan's slacks are from placement.
- The partition's cell count is far below the statement of work's estimate, with the copy tracker at its largest
  allowed size. Nothing was padded.
- The RTL is not frozen.
