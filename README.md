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

![Routed tile, run tile-r5](runs/img/tile_r5_route.png)

The design is **not signed off**. The tile is routed to GDS (run tile-r5)
without meeting setup, and the top is placed (run top-r5) without meeting
its placed timing target.

## Targets and results

The figures come from the runs named, whose records are in `runs/`. The
bench, coverage and mutant results are from commit c355d54, the tile's
routed figures from its run tile-r5 (flow of commits 3798b90 to 254ea3d,
RTL before c355d54), and the top's from top-r5 (RTL of commit 72e660d).

| Target | Specification | Result | Run |
|---|---|---|---|
| Issue rate, chain-storm workload | 8.0 ops per cycle | 8.0 | bench `+test=workload` |
| Dispatch to issue, ready op | at most 8 cycles | 7 on an idle tile, 8 at most seen | bench `+test=mixed` |
| Bench, twelve runs against the model | all pass | all pass | `signoff --only bench` |
| Line and branch coverage, both levels | 90% | 100% and 100% | `signoff --only coverage` |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30 and 20 of 20 | `signoff --only mutants` |
| Tile WNS after placement, SS func | at or above -50 ps | -0.8 ps | tile-r4 |
| Tile setup, routed, SS func | met | -232.9 ps at the segment clock gate enables | tile-r5 |
| Tile setup after the clock tree, SS func | met | -173.8 ps at pick registers behind hold cells (gate enables from flops) | tile-r6 |
| Tile hold, routed, every corner | met | met | tile-r5 |
| Tile routing | no violation | no router marker | tile-r5 |
| Top WNS after placement, SS func | at or above -50 ps | -360 ps | top-r5 |
| Tile utilization | 52% | 50.5% placed | tile-r4 |
| SLVT share | at most 35% | 2.9% (tile), 0.9% (top) | tile-r4, top-r5 |
| Tile cells | 26,000 planned, at most 78,000 synthesized | 35,338 synthesized, 46,456 placed | tile-r4 |
| Top cells | 19,000 planned, at most 57,000 synthesized | 84,019 synthesized | top-r5 |
| Scan chains | at most about 1,200 flops | tile 858 to 859; top 1,315 in ten chains, so twelve from commit 21b924e (not yet run) | tile-r5, top-r5 |
| Shift power per tile | below chain-storm power | 2.51 mW at TT with parasitics; chain-storm power not yet run | tile-r5 |
| Early sign-off, both levels | PARTIAL with nothing failed | passes | CI |
| Static IR drop | 0.4% tile, 2.0% top | not yet run | |
| Timing in func and shift, routed, sign-off | SIGNOFF PASS | not yet run | |

## Status

Closed: the specification with the review table, the reference model,
the RTL of both levels, the self-checking testbench with full line and
branch coverage, the four-state reset check, constraints for both modes,
the flow through placement at both levels with the project's floorplan
and scan target check, scan chains stitched by placement at both levels
with the gate-level shift check, the tile's clock tree, routing, fill and
GDS, and the sign-off configuration of both levels.

Open, each listed in `signoff/pending`: the top's placed timing (the
resolve stage's scoreboard read and the steer stage's loop, -360 ps in
top-r5), the top's size against the sign-off limit, the last 62 ps of the
tiles' `wake_` budget at the top, the tile's setup after its clock tree
(-173.8 ps in tile-r6, where hold cells sit on port paths to the pick
registers), the tile's slew at
three scan enable pins, the tile's ECO and hand-off views, the top's clock
tree and routing, flat timing, the IR runs, the shift power comparison,
and the whole sign-off runs of both levels.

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
    make abstract LEVEL=sched_tile     # tile LEF and Liberty for the top
    make place LEVEL=sched_top         # top through placement
    signoff run signoff/sched_top.toml --only lock,design,bench

`build/` is a local scratch folder (a link to a folder under `/var/cache`
on the development machine). Every result rebuilds from the committed
files.
