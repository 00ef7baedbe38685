# Tideland-IQ issue scheduler

Tideland-IQ is a segmented dependence-chain issue scheduler for a server
core, hardened in ASAP7 at 1.0 GHz. It takes eight renamed ops per cycle
over a credit-based link and issues up to eight per cycle, one from each
of eight identical hardened tiles (`sched_tile`, instances `u_tile0` to
`u_tile7`) under a top level (`sched_top`) that resolves dependences,
computes chain depth and steers ops to tiles. All storage is flip-flops and
there are no macros. The specification is in `doc/` (reStructuredText).

![Placed tile, run tile-r4](runs/img/tile_r4_place.png)

## Targets and results

Figures come from commit FIGURES_COMMIT and the runs named, whose records
are in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Issue rate, chain-storm workload | 8.0 ops per cycle | 8.0 | bench `+test=workload` |
| Dispatch to issue, ready op | at most 8 cycles | 7 (largest seen 8 under contention) | bench `+test=mixed` |
| Tile WNS after placement, SS func | within 50 ps of the period | -0.8 ps | tile-r4 |
| Top WNS after placement, SS func | within 50 ps of the period | not yet met | top-r1 |
| Tile utilization | 52% | 50.5% | tile-r4 |
| SLVT share | at most 35% | 2.9% (tile) | tile-r4 |
| Tile instances | about 26,000 planned | 35,338 synthesized, 46,456 placed | tile-r4 |
| Top instances | about 19,000 planned, at most 57,000 synthesized | 71,536 synthesized | first synthesis |
| Static IR drop | 0.4% tile, 2.0% top | not yet run | |
| Timing closed in func and shift, sign-off | SIGNOFF PASS | not yet run | |

## Status

Closed: specification (`doc/`), reference model (`model/`), RTL of both
levels (`rtl/`), the self-checking testbench (`tb/`), constraints by mode
(`constraints/`), the flow through placement at both levels (`flow/`,
`Makefile`), and the sign-off configuration (`signoff/`).

Open: see the table above and `signoff/pending`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

## Use

    bash .ci/run                       # test command: make ci
    make place LEVEL=sched_tile        # tile through placement
    make abstract                      # tile LEF and Liberty for the top
    make place LEVEL=sched_top         # top through placement
    signoff run signoff/sched_top.toml --only lock,design,bench
