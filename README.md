# Tideland-IQ issue scheduler

Tideland-IQ is a segmented dependence-chain issue scheduler for a server
core, hardened in ASAP7 at 1.0 GHz. It takes eight renamed ops per cycle
over a credit-based link and issues up to eight per cycle, one from each
of eight identical hardened tiles (`sched_tile`, instances `u_tile0` to
`u_tile7`) under a top level (`sched_top`) that resolves dependences,
computes chain depth and steers ops to tiles. All storage is flip-flops and
there are no macros. The specification is in `doc/` (reStructuredText):
`specification.rst`, `interface.rst`, `microarchitecture.rst`,
`constraints.rst`, `floorplan.rst`, `integration.rst` and
`design_review.rst`.

![Routed tile after the ECO, run tile-r8](runs/img/tile_r8_eco.png)

The design is **not signed off**. The tile is routed to GDS with an ECO
round (run tile-r8), and its whole sign-off run leaves setup 35.0 ps short
on paths from its `tile_id` and `grp_tile` inputs, with every other check
met. The flow now builds the frozen tile outline (run tile-r9, 51.8% after
the tree), in which those paths miss by 56.3 ps at global route. The top
has its clock trees and a global route on the placement of top-r16 (run
top-r17): with the tiles' M6 obstruction held by the top, the overflow
fell from 161,603 to 4,705, but the timing after the tree is -337.7 ps, so
the top has no detailed route or GDS yet. The RTL is frozen at commit
fa81f1b, with one later change to the tile's pick and entry stages at
commit 7ff397c (specification, section 9.3).

## Targets and results

The figures come from the runs named, whose records are in `runs/`. The
bench and coverage results are from commit 7ff397c and the bench of
860839a, the top mutant results from commit 75a116d (RTL of fa81f1b), the
tile's from tile-r8 (tile RTL of 7ff397c, flow of f93cbe7 to 1a4e657,
signed off at commit bb0c9d0) and tile-r9 (the same RTL, flow of
913fcf4), and the top's from top-r9 (RTL of fa81f1b, flow of 2deea0f),
top-r15 and top-r16 (the same RTL with the tile abstract of tile-r8, the
strip and, in top-r16, the pin plan of commit a2a593c) and top-r17 (the
tree and route stages of commit 913fcf4 on the placement of top-r16).

| Target | Specification | Result | Run |
|---|---|---|---|
| Issue rate, chain-storm workload | 8.0 ops per cycle | 8.0 | bench `+test=workload` |
| Dispatch to issue, ready op | at most 8 cycles | 7 on an idle tile, 8 at most seen | bench `+test=mixed` |
| Bench, twelve runs against the model | all pass | all pass | `signoff --only bench` |
| Line and branch coverage, both levels | 90% | 100% and 100% | `signoff --only coverage` |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30 and 19 of 20; the five survivors cannot change an output (tb/README.rst, section 8) | `signoff --only mutants` |
| Mutants caught, tile | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 (1 more proved equivalent); survivor 12 cannot change an output (tb/README.rst, section 8) | tile-r8, whole sign-off |
| Tile setup, routed, SS func | met | -35.0 ps after the ECO, 144 of 6,882 endpoints, all from the `tile_id` and `grp_tile` inputs; output +4.0 ps | tile-r8, whole sign-off of the ECO database |
| Tile hold, routed, every corner | met | 9.9 ps | tile-r8, whole sign-off of the ECO database |
| Tile slew | 0.32 ns | met after the ECO | tile-r8, whole sign-off of the ECO database |
| Tile routing, DRC, LVS, equivalence | no violation | pass | tile-r8, whole sign-off of the ECO database |
| Tile gate-level bench | all pass | all pass (24 items) | tile-r8, whole sign-off of the ECO database |
| Top WNS after placement, SS func | at or above -50 ps | -46.3 ps with the strip of 444 rows (-42.5 ps in top-r15); 0.0 ps with 222 rows (top-r9) | top-r16 |
| Top WNS after the clock tree, SS func | met | -337.7 ps on estimated parasitics, TNS -43.5 ns; registers spread from 593 to 789 ps | top-r17 |
| Tile utilization | 52% after routing | 51.8% after the tree in the frozen outline (floorplan specification, 2.5); 50.0% in tile-r8 | tile-r9 |
| SLVT share | at most 35% | 26.5% after the tree (tile), 9.7% after placement (top) | tile-r8, top-r16 |
| Tile cells | 26,000 planned, at most 78,000 synthesized | 37,475 synthesized, 46,020 after the tree | tile-r8 |
| Top cells | 19,000 planned, at most 57,000 synthesized | 88,865 synthesized | top-r8 |
| Scan chains | at most about 1,200 flops | tile 859 to 860; top up to 1,260 | tile-r8, top-r15 |
| Shift power per tile | below chain-storm power | 2.70 mW against 18.61 mW (sign-off power) | tile-r8, `tests/scan_shift.sh` on `7_eco.v` with its SPEF |
| Static IR drop, tile | 0.4% | 0.348% VDD, 0.361% VSS | tile-r8, whole sign-off of the ECO database |
| Static IR drop, top | 2.0% | not run (top not routed) | top-ir1 |
| Flat timing | recorded | tile alone equals sign-off; whole block not run (top not routed) | flat-r1 |
| Early sign-off, both levels | PARTIAL with nothing failed | passes | CI |
| Whole sign-off, tile | SIGNOFF PASS | SIGNOFF FAIL: setup open; IR failed only on its stale pending row, now removed | tile-r8 |
| Whole sign-off, top | SIGNOFF PASS | not yet run | |
| Top global route | no overflow | 4,705 at three passes on the tree's database, with the tiles' M6 obstruction held by the top (161,603 on the placement of top-r16 before) | top-r17 |

## Status

Closed: the specification with the review table, the reference model,
the RTL of both levels (frozen at fa81f1b, one tile change at 7ff397c
with its reason), the self-checking testbench
with full line and branch coverage, the four-state reset check,
constraints for both modes, the flow through placement at both levels,
scan chains stitched by placement at both levels with the gate-level shift
check and the shift power comparison, the tile's clock tree, routing,
fill, GDS and ECO stage, the tile's view target (`make views`), the top's
clock trees and global route stages (run on top-r16's placement), the
top's finish and view stages (not yet run), the flat timing script, the
IR feed points of the top's bump map, whole sign-off runs of the tile, the
tile's IR drop, the top's placed timing within its target, and the frozen
outline, derived and built by the flow.

Open, each listed in `signoff/pending`: the top's size against the
sign-off limit, the top's timing after the clock tree and its remaining
global-route overflow, and so its detailed route, GDS, views and whole
sign-off run, the tile's setup (-35.0 ps on input paths), flat timing of
the whole block, the top's IR run, and the top's chain length.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

## Use

The test command is `make ci` (`bash .ci/run` installs what it needs and
calls it). It runs the lock, design, bench, coverage and mutant checks,
the four-state reset check, the tile's flow through placement with the
target check, the scan shift check on the placed tile,
`signoff run --early` on the placed tile and on the top's synthesized
netlist, and shows the project's own checks failing on bad inputs.

    make place LEVEL=sched_tile        # tile through placement
    make finish LEVEL=sched_tile       # tile clock tree, routing, fill and GDS
    make eco LEVEL=sched_tile          # scripted ECO on the routed tile
    make views LEVEL=sched_tile        # GDS, LEF, Liberty per corner, netlist, SPEF, SDC
    make flat                          # flat timing of the whole block
    make abstract LEVEL=sched_tile     # tile LEF and Liberty for the top
    make place LEVEL=sched_top         # top through placement
    make finish LEVEL=sched_top        # top fill and GDS with the tiles merged (needs a routed top)
    make views LEVEL=sched_top         # top hand-off views, one corner a session
    signoff run signoff/sched_top.toml --only lock,design,bench

`build/` is a local scratch folder (a link to a folder under `/var/cache`
on the development machine). Every result rebuilds from the committed
files.
