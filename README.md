# Megapode-RMP

Megapode-RMP is the interleave, rank and bank remap, and row and device sparing front end for four DDR5 channels of
a server processor. It takes two memory requests per cycle, picks a channel for each by XOR interleave over eight
address ranges, maps it to rank, bank group, bank, row and column, applies the row-sparing and chipkill device remap
tables, and sends a 64-bit command to the channel's scheduler. While traffic runs it copies a failing rank to a spare
rank and steers every request to the rank that holds the newest data of its line. It is built in ASAP7 at 1.125 GHz
as a top level `rmp_top` with four hardened channel partitions `rmp_chan`.

![Finished top level at 833.33 ps of release 2.1 (release run rel10): the top's logic and bitmap SRAMs in the west end, the four partitions along the south edge with the repeater islands in the channels between them, under the M8 and M9 mesh](runs/rmp_top_routed.png)

**Status: release 2.1, the 1.2 GHz speed grade, is signed off at 1.2 GHz and at 1.125 GHz on both levels.** The
release run rel10 (`scripts/release.sh` on a clean clone of commit `23cc21a`, record `runs/release-2-1.rst`) gave
SIGNOFF PASS on `rmp_chan_1200`, `rmp_top_1200`, `rmp_chan` and `rmp_top` in `make signoff`, every own check passed
on that build at 833.33 ps, and `signoff run --release` gave SIGNOFF PASS on all four as well. Both grades are one layout, built
from the RTL at 833.33 ps; the SDC's period sets the grade. Release 2.1 mends three RTL faults (design review X1 to
X3), gives the top's outputs their hold margin (X4) and restores the RTL's state-bound assertions.

## Targets and results

Figures of release 2.1 come from the release run rel10 (commit `23cc21a`, one build signed off at both grades, with
flat timing and the own checks on the same build). Release 2.0's figures (run rel9) stand beside them; the
before-and-after table of every figure is in `runs/release-2-1.rst`.

| Target | Limit | Release 2.1 at 1.2 GHz (833.33 ps) | Release 2.1 at 1.125 GHz (888.89 ps), same layout | Release 2.0 at 1.2 GHz | Source |
|---|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | WNS >= 0 | partition +113.6 ps, top +16.4 ps (sign-off); flat +3.7 ps | partition +169.1 ps, top +72.0 ps (sign-off) | partition +126.6 ps, top +27.7 ps; flat +25.9 ps | sign-off `slack`, `make check-flat-timing` |
| Hold at SS and FF | >= 0 | partition +8.1 ps, top +4.7 ps (sign-off); flat +12.8 ps at SS, +4.3 ps at FF | partition +8.1 ps, top +4.7 ps (sign-off) | partition +5.1 ps, top +6.7 ps; flat +15.8 ps at SS, +6.7 ps at FF | sign-off `slack`, `make check-flat-timing` |
| Partition clocks against the top's mean | -15 to +15 ps at SS, 0 to +15 ps at FF | -1.2 to +10.0 ps at SS, +5.1 to +8.0 ps at FF | same layout | +9.2 to +13.9 ps at SS, +5.8 to +9.3 ps at FF | `make check-flat-timing` |
| Clock transition at the partitions' `clk` pins | 60 ps at TT | 6.9 to 7.2 ps at TT, 9.5 to 9.9 ps at SS | same layout | 8.1 to 8.6 ps at TT | `make check-clock-pin-slew` |
| Bus far-pin transition | 256 ps at SS (20% under the pins' 320 ps) | 152.6 ps | same layout | 175.0 ps | `make check-flat-timing` |
| Static IR drop | top 2%, partition 1% (3% in all) | top 1.30%, partition 0.71% | top 1.23%, partition 0.67% | top 1.30%, partition 0.71% | sign-off `ir` |
| Sustained throughput, no migration | >= 1.9 requests per cycle | 2.000 | 2.000 | 2.000 | bench `test=workload` |
| Latency, ingress to scheduler, no contention | <= 13 cycles, same on all channels | 12 cycles, spread 0 | 12, spread 0 | 12, spread 0 | bench `test=latency` |
| Channels between partitions | <= 12 um | 10.08 um, repeater islands fenced in them | same | 10.08 um | floorplan check |
| SLVT share | <= 25% of cells | partition 2.3%, top 4.0% | same | partition 2.2%, top 2.5% | `make check-slvt` |
| Partition cells | at most 16,000 | 7,906 at synthesis | same | 7,640 | sign-off `size` |
| Top cells | at most 57,000 | 29,003 at synthesis, 48,571 placed without taps and fill | same | 28,692 | sign-off `size` |
| Outline | partition 6,400 um2, top 43,800 um2 | 6,394.7 um2, 43,768.9 um2 | same | same | sign-off `goals` |
| Power at TT, sustained workload | | partition 26.9 mW, block 131.0 mW | partition 25.3 mW, block 123.2 mW | partition 26.9 mW, block 130.5 mW | sign-off `power` |

## Using it

You need the ASAP7 kit and OpenROAD flow scripts at `$FLOW_HOME`, Verilator, OpenROAD, KLayout, and the installed
sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off. The synthesis,
layout, simulation and equivalence tools, their versions and the steps each one runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that run on every landing (function checks with coverage and mutants of both levels, the bench's runs as `make sim` gives them, the partition through placement with equivalence, early sign-off of both levels, the floorplan check, the four-state reset simulation) |
| `make signoff` | Both levels from a clean checkout to GDS, sign-off of both, then the project's own checks (outside CI) |
| `make handoff` | The chip's views of both finished levels under `build/handoff/`: GDS, abstract, Liberty of mode `func` at SS, TT and FF and of mode `shift` at SS and FF (the top's from flat timing of both levels), netlist, SPEF and a stand-alone SDC of each mode and corner |
| `make check-clock-pin-slew` | The transition at each partition's clock pin of the finished top at SS and FF, against the partition views' tables |
| `make sim` | The testbench's twelve runs in the simulator at 833.33 ps (`PERIOD_NS=0.88889` for the 1.125 GHz part) |
| `make sim-four-state` | The same runs in the project's four-state simulator |
| `make sim-long` | The long walk of 65 regions, outside the sign-off runs |
| `scripts/release.sh NAME COMMIT` | A whole release run of a commit from a clean clone, with every step's status in a log folder |
| `make ir-half-bumps`, `make report-drc-windows` | The top's drop with half the bumps, and the count of the windows that sign-off's drc draws judged |
| `make model` | The migration ordering models (outside CI, about four minutes) |
| `make place-chan`, `make place-top` | Synthesis and placement of a level |
| `make cts-chan`, `make route-chan`, `make route-top` | Later layout stages |
| `make finish-chan`, `make finish-top` | Fill, final database, DEF, netlist, SPEF, SDC and the merged GDS of a level (the top's after its clock balance stage) |
| `make views-chan` | The partition's abstract and its Liberty views, one corner a session, from its finished layout |
| `make check-scan`, `make check-skew`, `make check-slvt` | The project's own layout checks on the latest stage of each level |
| `make check-flat-timing` | Flat timing of both levels with extracted parasitics, SS and FF, both modes, with the partitions' clock offsets |
| `make check-handoff-sdc`, `make check-views` | The hand-off SDC against the project's, port slack for port slack, and each level's Liberty views of both modes against flat timing |
| `make report-clock-sinks` | Where the finished top's clock arrivals spread, by tree depth, clock gate and leaf buffer, at SS and FF (a report; it judges nothing) |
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

Nothing is open in release 2.1's sign-off. Open in release 2.1, or left to the chip:

- Sign-off's `drc` runs the kit's deck on 97 of the top's 484 windows in a draw, favouring windows with many signal
  wires. Rel10's drc runs are four distinct draws, which together judged 176 of the 484 windows, 36.4% of the die, and passed (`make report-drc-windows`, run
  rel10).
  Other rules in the windows that no draw took are not judged. `make check-edge-cuts` measures the cut spacing
  between the levels on the whole die (closest 72.0 nm on V4 in rel10).
- The top's ports are timed by the chip from the register nearest the mean of all registers, which shares no clock
  path with the top's. The route stage therefore repairs the clk-timed ports' hold with 40 ps and the inputs' setup
  with 30 ps more than the SDC asks (design review K2 and X4). In flat timing of rel10 the outputs keep +27.9 ps of
  hold at FF, and setup at SS is +3.7 ps on the `ing0_req` inputs, whose hold buffers the margin asks for.
- A `presetn` while the `clk` domain is in reset or in its first 32 cycles out of it drops an APB transfer that the
  `clk` side has not yet taken (Megapode-RMP interface, Resets). No bench run overlaps the two resets so.
- A copy completion in the first cycle with `MIG_CTRL.enable` clear is still merged into the bitmap. Its only effect
  at the ports is allowed by Migration, and the bench reads the interface's sentence on merges after an abort as
  starting at ABORT (Megapode-RMP verification, Readings).
- Five mutant survivors of rel10's draws stay without a kill or a proof: four altered copy tracker conditions that, by
  reasoning, no port sequence can reach since copy reports count only after the command has left, and the reset
  value of channel 0's request-bus credit (Megapode-RMP verification, Mutants that survive). Two more survivors of
  those draws are killed by a bench step added after the release run.
- The cycles that the ports cannot show (an abort in DONE, `pause` in DONE, the edge at which `MIG_CTRL` is loaded)
  and the RTL's state-bound limits are judged by assertions in the RTL, which run in RTL simulation and around a
  partition netlist only (Megapode-RMP verification, Not covered).
- With half the bumps the top's drop at 1.2 GHz is 1.52% on VDD and 1.95% on VSS against its 2%, at 131.0 mW
  (`make ir-half-bumps`, run rel10). The 1.125 GHz part
  was not run with half the bumps.
- The island supply vias below the M6 band (Megapode-RMP design review, Release 2.0 review, H3) are not built; the
  islands' M5 straps join the M8 mesh by stacked vias across the band.
- The bench's twelve runs took 35.1 s (top) and 29.3 s (partition) of simulator time in rel10's sign-off, under
  sign-off's 40 s guide, on a machine shared with three drc runs. Release 2.1's CI run ci-21a, with both function
  checks side by side, timed them at 58 and 56 s.
- The partition's cell count is far below the statement of work's estimate, with the copy tracker at its largest
  allowed size. Nothing was padded.
- The SRAMs have typical-only models, so their timing carries a doubled derate and figures that rest on them are
  estimates (see Megapode-RMP integration, section Caveats).

## Releases

Release 2.1 (the 1.2 GHz grade, and the 1.125 GHz part on the same layout) is commit `23cc21a`, on which the release
run rel10 was made with `scripts/release.sh rel10 23cc21a` (record `runs/release-2-1.rst`): `make -j3 finish-top
views-chan` built both levels in 5 minutes, `make signoff` signed them off and ran the own checks, and `signoff run
--release` ran on each configuration, then `make handoff`, `make check-handoff-sdc`, `make check-views`, the
self-tests of all eleven own checks and both simulators' bench runs, all on that build, with three more drc draws of
the top beside `make signoff`.

| Configuration | `make signoff` of rel10 | `--release` |
|---|---|---|
| `rmp_chan_1200` | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29 checks) |
| `rmp_top_1200` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| `rmp_chan` | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29 checks) |
| `rmp_top` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |

Every own check passed. `make check-handoff-sdc` (0.001 ps at most) and `make check-views` (0.87 ps at most) passed,
every self-test failed on its bad input as it should, and the twelve bench runs passed in both simulators.
Later commits change documents, run records and pictures, and add bench steps (see Megapode-RMP
verification); none changes the RTL, constraints or flow.

To build release 2.0, check out commit `cac190e` and run `make signoff` there.

Release 2.0 (the 1.2 GHz grade, and the 1.125 GHz part on the same layout) is commit `cac190e`, on which the
release run rel9 was made (record `runs/release-2-0.rst`): `make -j3 finish-top views-chan` built both levels in 7
minutes, then `make signoff` signed them off and ran the own checks, and `signoff run --release` ran on each
configuration, beside `make handoff`, `make check-handoff-sdc`, `make check-views` and the self-tests of all ten own
checks, all on that build.

| Configuration | `make signoff` of rel9 | `--release` |
|---|---|---|
| `rmp_chan_1200` | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29 checks) |
| `rmp_top_1200` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| `rmp_chan` | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29 checks) |
| `rmp_top` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |

Every own check passed. `make check-handoff-sdc` (0.001 ps at most) and `make check-views` (0.61 ps at most) passed,
and every self-test failed on its bad input as it should. Later commits add the clock sink report (`make
report-clock-sinks`, a report that changes no layout) and change documents and run records. The release run before
it, rel8, on a commit with the same design, flow and checks but the view self-test's old cut, gave the same sign-off
and figures, and its view self-test failed; the first release run of 2.0, rel7 on commit `3aa8cd4`, failed the
top's `routing` check by its time-out on the partition's detailed abstract (design review K5). Both are recorded in
the same file.

To build release 1.2, check out commit `803bdc7` and run `make signoff` there.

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
allows, because no legal sequence used the other two (commit `f96cf40`). For release 2.1 the APB crossing's `clk`
side takes no request in its first 32 cycles out of `rst_n` (commit `5a5b57d`), because `+test=reset_apb` and
`+test=reset_clk` showed an access run a second time after a short reset (design review W1). Three faults found
against the interface were mended in commit `c752a3a` (design review X1 to X3): the word buffer merged the idle
completion bus as line 0, a copy report was taken for a command still in the partition's command buffer, and regions
above `MIG_LAST` went to the spare rank in FINISHED. Assertions were added to `top_walker` and `top_config`, and the
state-bound assertions of ten more files are back with a guard that holds from a random start (merged in commit
`670ad39`); synthesis leaves them out. An RTL change needs a reason from a report,
a review or a failing test, named in its commit message and its run record. The functional change of release 1.2,
the migration pause, was made as the ECO patch `eco/pause/rtl.patch` of commit `803bdc7`, reviewed against the
interface before it was written (design review, Release 1.2 review), and is taken into `rtl/` for release 2.0.
