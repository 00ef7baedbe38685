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

![Routed tile after the ECO, run tile-r13](runs/img/tile_r13_eco.png)

The design is **not signed off**. The RTL changed at commit cfef169
(specification, section 9.3): counts taken from a producer one or more
groups earlier are one lower, so eight chains of single-cycle ops with
links one or two groups apart now issue 8.0 ops per cycle (5.0 and 6.36
before), `LEAVE_THRESHOLD` resets to 6, so a lone chain issues 1.0 op per
cycle (0.91 before), and the top's widths follow `ENTRIES`, so sizes 9
and 10 build. The tile's `issue_wake_*` budget is re-derived from the
frozen outline as 520 ps (was 420 ps, constraints specification, 4.2).

The tile was rebuilt against that budget and is **signed off**: with one
site of padding beside every buffer in detailed placement and a sizing
step in its ECO (commit 23055ea), its whole sign-off run reads **SIGNOFF
PASS** (tile-r13 at commit 23055ea: 26 items passed, setup +10.4 ps, hold
+0.7 ps, static drop 0.344% on VDD). The first rebuild with the tile's
flow as it was, tile-r12, missed setup by 2.0 ps and the IR limit with
0.409%.

The top was rebuilt with the new RTL on the signed-off tile as run
top-r27 (RTL of cfef169, flow of commit 2712883, on tile-r13's abstract
and views): it places at -53.2 ps, reads -39.0 ps after its clock trees
on estimated parasitics, and its global route ends without overflow after
26 rip-up passes; after the route's slew repair it reads -74.5 ps (TNS
-10.1 ns) and hold -30.6 ps on the route's parasitics, with 119 pins
above the slew limit. Its early IR run reads 1.495% on VDD for the top's
cells against 2.0%, and its target check passes every floorplan target
and fails only the chain length (1,258 and 1,259 flops against about
1,200). A first detailed-route pass on a copy of its route leaves
251,598 router violations (top-r23b: 285,462), most of them on M2 in the
strip's band at x = 350 to 550 um, where `flow/top_anchors.tcl` fixes
the scoreboard's entries and the cells take 40% to 62% of the area while
the strip's west part is empty (record top-r27, sections 5 to 7). 57% of
the nets named by the band's listed markers reach the scoreboard's read
network, whose first level gathers by read port in 24 narrow columns at
x = 439 to 541 um, so that every entry register's net runs across all of
them: the anchor grid lays each group of sixteen entries over the whole
field (record top-r29, section 1). Three trials did not lower the band's
load and are not in the flow: a density cap over the scoreboard's field
(top-r29, top-r30) pushed logic west of it and raised the global route's
horizontal congestion at its edge (505 markers after 15 passes against
56) and timing after the trees to -122.0 ps; larger route reserves over
the band (top-r33) left 13,584 markers after ten passes; padding the
read network in detailed placement moved cells by 0.19 um on average.
A fourth trial, top-r34, lays each group's entries in a block of its own (record top-r29, section 6): the first level then spreads over the groups but stays in the band (38% to 43% of its 20 um columns' area), and the top places at -87.2 ps (top-r35 with other blocks: -79.7 ps); neither has been routed. The top has not been detail-routed to the end or signed off. top-r26, the same RTL on tile-r12, kept one congestion
marker over tile 2 to the route's 50th pass. The last routed top, top-r23b with the RTL before commit
cfef169 and its detailed route capped at two passes, reads **SIGNOFF FAIL**
in its whole sign-off run (commit 8813881): routing, clocks and electrical
failed, size, IR, design rules, layout versus schematic and slack are open,
and 21 checks passed (runs/top-r23, section 14). top-r25 showed that with
the tile's grid below M7 (commit eba9476) the top's global route has no
overflow and its first detailed-route pass leaves a tenth fewer markers.
Every miss is in `signoff/pending`. Chains with in-group links one case in four
issue 2.394 ops per cycle against 3.297 before commit cfef169; no
requirement covers them, and the slowdown has not been analysed beyond
the share of links across tiles (85%).

## Targets and results

The figures come from the runs named, whose records are in `runs/`. The
bench, coverage and top mutant results are from commit d08a82f (RTL of
cfef169, bench of d08a82f). The tile's are from tile-r12 (RTL of
cfef169's tile, constraints of e9c3f63, flow of tile-r11, sign-off at
d08a82f) and tile-r13 (the same with the flow of commit 23055ea, sign-off
at commit 23055ea). The top's current figures are from top-r27 (RTL of
commit cfef169, constraints, flow and target check of commit 2712883),
and its routed and signed-off figures from top-r23b (RTL of fa81f1b, flow
of commit 20c1ff8 with the later stages named in its record, whole
sign-off at commit 8813881). Earlier runs are in `runs/index.rst`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Issue rate, chain storms | 8.0 ops per cycle | 8.000 for eight chains of single-cycle ops with links one and two groups apart (5.019 and 6.371 with the RTL before cfef169) and for the chain storm with full tiles (links three groups apart); `FIGURE issue_rate` is the lowest | bench `+test=workload` |
| Lone chain at the reset register values | 1.0 op per cycle | 1.000 (0.902 before cfef169) | bench `+test=group_chain` |
| Chains with in-group links (no bar) | measured | 2.394 ops per cycle, 3.297 before cfef169, with 85% of the links across tiles | bench `+test=mixed` |
| Dispatch to issue, ready op | at most 8 cycles | 7 for every op of the storms with links one and two groups apart and on an idle tile, 8 at most seen | bench |
| Bench, twelve runs against the model | all pass | 16 of 16 items | `signoff --only bench` |
| Line and branch coverage, both levels | 90% | 100% and 100% (top: 947 lines, 193 branches) | `signoff --only coverage` |
| Sizes `ENTRIES` = 6 to 10 | every size builds | 8, 9 and 10 pass eleven runs each, with admission limits 29, 33 and 37 | `tests/entries_range.sh` (CI) |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30 and 19 of 20; the five survivors cannot change an output (tb/README.rst, section 8) | `signoff --only mutants` |
| Mutants caught, tile | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 (2 more proved equivalent) | tile-r13, whole sign-off |
| Tile setup, routed, SS func | met | +10.4 ps (-2.0 ps in tile-r12 before the sizing ECO) | tile-r13, whole sign-off of the ECO database |
| Tile hold, routed, every corner | met | 0.7 ps at FF | tile-r13, whole sign-off of the ECO database |
| Tile `issue_wake_*` at 520 ps | met | +69.6 ps | tile-r12, on the sign-off's parasitics |
| Tile slew | 0.32 ns | met, worst 0.294 ns | tile-r13, whole sign-off of the ECO database |
| Tile routing, DRC, LVS, equivalence, gate-level bench | no violation, all pass | pass (24 gate-level items) | tile-r13, whole sign-off of the ECO database |
| Static IR drop, tile | 0.4% | 0.344% VDD, 0.359% VSS at 18.50 mW (0.409% on VDD in tile-r12, before the buffer padding) | tile-r13, whole sign-off of the ECO database |
| Whole sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 items passed | tile-r13, whole sign-off of the ECO database |
| Tile utilization | 52% after routing | 51.8% after the tree in the frozen outline (floorplan specification, 2.5) | tile-r13 |
| SLVT share | at most 35% | 27.4% after the tree (tile), 6.0% after placement (top) | tile-r13, top-r27 |
| Tile cells | 26,000 planned, at most 78,000 synthesized | 37,475 synthesized, 45,780 after the tree | tile-r13 |
| Top cells | 19,000 planned, at most 57,000 synthesized | 89,092 synthesized | top-r27 (synthesis of top-r26) |
| Top WNS after placement, SS func | at or above -50 ps | -53.2 ps (steering registers to the broadcast copy below column B) | top-r27 |
| Top WNS after the clock tree, SS func | met | -39.0 ps on estimated parasitics (TNS -1.44 ns, hold met with 4.7 ps), worst at tile 3's scan outputs to `scan_out[13]` | top-r27 |
| Top timing after the global route's repair, SS func | met | -74.5 ps (TNS -10.1 ns), hold -30.6 ps, 119 pins above the slew limit, on the route's parasitics | top-r27 (record top-r27, section 4) |
| Top global route | no overflow | no overflow after 26 rip-up passes (top-r26 on tile-r12 kept one marker to the 50th) | top-r27 (record top-r27, section 4) |
| Top detailed route | no violation | first pass only: 251,598 violations, 53% on M2, most in the strip's band at x = 350 to 550 um, 57% of the nets they name reaching the scoreboard's read network; top-r23b was capped at two passes and left 196,264; a density cap, a larger route reserve over the band and padding in detailed placement did not lower the band's load | top-r27 (record top-r27, section 5), top-r29 to top-r33 (record top-r29), top-r23b (record top-r23, sections 6 and 13) |
| Top targets: floorplan, chains, tile chains | all hold | every floorplan target holds (channels 10.8 um, notch 24.0%, pins on their sides, signals to M7, notch blocked) and every chain rule but the length, in func and shift | top-r27, `make check LEVEL=sched_top` |
| Scan chains | at most about 1,200 flops | tile 859 to 860; top 1,258 to 1,259 | tile-r13, top-r27 |
| Top port budgets | as the constraints specification, section 3 | 14 rows, 5,958 port checks over three modes, all as in the table | `tests/port_budgets.sh` (CI) |
| Scan shift of the whole block | every chain shifts | 45 chains pass on the routed top-r23b with tile-r11's routed netlist | top-r23b (record top-r23, section 8) |
| Shift power per tile | below chain-storm power | 2.70 mW against 18.61 mW (sign-off power) | tile-r8 |
| Static IR drop, top | 2.0% | early run on top-r27's placement: 1.495% VDD, 1.342% VSS for the top's cells, 2.009% VDD at the supply pins of u_tile6 (reported, not judged by the early check); sign-off on the routed top-r23b with the grid before commit ae9f8fd: 3.156% VDD, 3.005% VSS | top-r27, top-r23b (record top-r23, section 14) |
| Flat timing | recorded | routed top-r23b with tile-r11: -188.8 ps at SS in func, paths across a tile's pins -49.6 to -121.1 ps, hold down to -55.2 ps; shift misses hold by up to 81.3 ps | top-r23b (record top-r23, section 9) |
| Early sign-off, both levels | PARTIAL with nothing failed | passes | CI |
| Whole sign-off, top | SIGNOFF PASS | not run with the RTL of cfef169; SIGNOFF FAIL on the routed top-r23b: routing, clocks and electrical failed, size, IR, DRC, LVS and slack open, 21 checks pass | top-r23b (record top-r23, section 14) |

## Status

Closed: the specification with the review table, the reference model,
the RTL of both levels (frozen at fa81f1b, with the tile change of
7ff397c and the mends of cfef169, each with its reason in the
specification, section 9.3), the self-checking testbench with the chain
storms, the lone chain and full line and branch coverage, the runs at
other segment sizes, the four-state reset check, constraints for both
modes with the port budget check, the flow through placement at both
levels, scan chains stitched by placement at both levels with the
gate-level shift check and the shift power comparison, the tile's clock
tree, routing, fill, GDS, ECO and view stages, the tile's sign-off
against the budget derived from the frozen outline (SIGNOFF PASS,
tile-r13), the top's
target check (run on top-r27), the whole block's gate-level scan shift
check (run on the routed top-r23b), the top's clock trees, global route
and repair stages, the top's detailed route, finish and GDS stages (run
once on top-r23b, the detailed route capped at two passes), the top's ECO
stage (`make eco LEVEL=sched_top`, not yet run) and view stage, the flat
timing script (run on the routed top-r23b), the early top IR check, the
top's grid, the `make signoff` target (not yet run to its end), and the
frozen outline, derived and built by the flow.

Open: the top's detailed route and everything after it on tile-r13
(top-r27 is globally routed). Open and listed in
`signoff/pending`: the top's size against
the sign-off limit, the top's detailed route and the routing, design rule
and layout-versus-schematic checks that follow from it (top-r27 is not yet
detail-routed; top-r23b left 196,264 router violations after two passes),
the top's timing (-39.0 ps after top-r27's trees and -74.5 ps after its
global route's repair; -188.8 ps on the routed
top-r23b at SS in func, hold down to -68.4 ps in shift with `axi_rst_n`
then timed against `clk`), its slew, capacitance and port buffers, its
port registers' clock skew, the top's IR (3.156% in sign-off on top-r23b;
1.495% for the top's cells and 2.009% at tile 6's supply pins in the early
run on top-r27), the top's chain length, the flat timing, and the top's
sign-off. The top's ECO stage has not run; the top's sign-off
configuration reads its database (`7_eco`), as the tile's does, so a
whole top sign-off needs `make eco LEVEL=sched_top` first.
Scripts kept for earlier layouts: `flow/top_regrid.tcl` rebuilds the
top's grid on a placed database and ran on top-r24's trees at commit
eba9476 (top-r25), before top-r26 laid that grid from the grid stage.
Tools for run records that no stage or check reads: `flow/drc_map.py`
(router markers per bin as a picture), `flow/drc_nets.py` (the nets that
the markers in a box name, by class) and `flow/read_network_map.tcl`
(where the scoreboard read's first level lies, by read port). Patches of
trials that are not in the flow are in `runs/patches/`, each naming the
commit it applies to.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

## Use

The test command is `make ci` (`bash .ci/run` installs what it needs and
calls it). It runs the lock, design, bench, coverage and mutant checks,
the four-state reset check, the bench at segment sizes 8 to 10, the
tile's flow through placement with the target check, the scan shift check
on the placed tile, `signoff run --early` on the placed tile and on the
top's synthesized netlist, the top's port budgets against the constraints
specification, and shows the project's own checks failing on bad inputs.
Dry runs of it on a clean clone with an empty HOME passed 16 of 16 steps
in 35 minutes at commit 17f2047, in 37 minutes at commit daee01b and in
47 minutes at commit abb62f8 (beside two global routes of the top), in
31 minutes at commit 4251502, in 32 minutes at commit d2d6604 and in 36
minutes at commit 4e76c06 (each beside two top placements).

    make place LEVEL=sched_tile        # tile through placement
    make finish LEVEL=sched_tile       # tile clock tree, routing, fill and GDS
    make eco LEVEL=sched_tile          # scripted ECO on the routed tile
    make views LEVEL=sched_tile        # GDS, LEF, Liberty per corner, netlist, SPEF, SDC
    make flat                          # flat timing of the whole block (the delivered 7_eco netlists and SPEF)
    make check LEVEL=sched_top         # top targets: own chains, tile chains, floorplan (-o build/sched_top/4_place.odb checks without rebuilding)
    make signoff                       # both levels rebuilt to the ECO's GDS, signed off and checked by the project's scripts (more than a day)
    tests/port_budgets.sh              # the top's port budgets in the SDC against the constraints specification, section 3
    tests/check_top_targets_negative.sh  # the top target check against bad copies of the placed top (about 35 min)
    make abstract LEVEL=sched_tile     # tile LEF and Liberty for the top
    make place LEVEL=sched_top         # top through placement
    make grt LEVEL=sched_top           # top global route and its slew repair (about 2 h)
    make route LEVEL=sched_top         # top detailed route on twelve threads (DRT_PASSES caps the passes)
    make finish LEVEL=sched_top        # top fill and GDS with the tiles merged
    make eco LEVEL=sched_top           # scripted ECO on the routed top (setup, slew, hold)
    make views LEVEL=sched_top         # top hand-off views, one corner a session
    make ir-early                      # early top IR at the bump map on the placed top (fails above 2.0%)
    make ir-early-negative             # the same check against bad inputs
    signoff run signoff/sched_top.toml --only lock,design,bench

`build/` is a local scratch folder (a link to a folder under `/var/cache`
on the development machine). Every result rebuilds from the committed
files.
