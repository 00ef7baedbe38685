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

![Placed tile, run tile-r4](runs/img/tile_r4_place.png)

The design is **not signed off**. It is a placed trial netlist at both
levels: the tile meets its placed timing target, the top does not yet.

## Targets and results

The figures come from the runs named, whose records are in `runs/`. The
bench and mutant results are from commit 29373d3 and the early sign-off
results from the CI run of commit 4355cf7.

| Target | Specification | Result | Run |
|---|---|---|---|
| Issue rate, chain-storm workload | 8.0 ops per cycle | 8.0 | bench `+test=workload` |
| Dispatch to issue, ready op | at most 8 cycles | 7 on an idle tile, 8 at most seen | bench `+test=mixed` |
| Bench, twelve runs against the model | all pass | all pass | `signoff --only bench` |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 and 20 of 20 | `signoff --only mutants` |
| Tile WNS after placement, SS func | at or above -50 ps | -0.8 ps | tile-r4 |
| Top WNS after placement, SS func | at or above -50 ps | -1,520 ps at repair start | top-r2 |
| Tile utilization | 52% | 50.5% | tile-r4 |
| SLVT share | at most 35% | 2.9% (tile) | tile-r4 |
| Tile cells | 26,000 planned, at most 78,000 synthesized | 35,338 synthesized, 46,456 placed | tile-r4 |
| Top cells | 19,000 planned, at most 57,000 synthesized | 77,231 synthesized | top-r2 |
| Early sign-off, both levels | PARTIAL with nothing failed | passes | CI |
| Static IR drop | 0.4% tile, 2.0% top | not yet run | |
| Timing in func and shift, routed, sign-off | SIGNOFF PASS | not yet run | |

## Status

Closed: the specification with the review table, the reference model,
the RTL of both levels, the self-checking testbench, the four-state reset
check, constraints for both modes, the flow through placement at both
levels with the project's floorplan and scan target check, the tile's
scan chains stitched by placement (run tile-r5), and the sign-off
configuration of both levels.

Open, each listed in `signoff/pending`: the top's placed timing (the steer
stage's loop through the steering counts), the top's size against the
sign-off limit (the 24 scoreboard reads), the copies of the distribution
register beside each tile in the top's floorplan, the shift simulation
on routed netlists, the tile's setup after its clock tree (-194.8 ps at
the segment clock gates' enables, an RTL change, and -232.9 ps at
sign-off after routing), the tile's ECO and hand-off views, the top's clock
tree and routing, flat timing, the IR runs, and the whole sign-off runs.
The tile is routed to GDS with no router marker (tile-r5).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

## Use

The test command is `make ci` (`bash .ci/run` installs what it needs and
calls it). It runs the lock, design, bench and mutant checks, the
four-state reset check, the tile's flow through placement with the target
check, `signoff run --early` on the placed tile and on the top's
synthesized netlist, and shows the project's own checks failing on bad
inputs.

    make place LEVEL=sched_tile        # tile through placement
    make abstract LEVEL=sched_tile     # tile LEF and Liberty for the top
    make place LEVEL=sched_top         # top through placement
    signoff run signoff/sched_top.toml --only lock,design,bench

`build/` is a local scratch folder (a link to a folder under `/var/cache`
on the development machine). Every result rebuilds from the committed
files.
