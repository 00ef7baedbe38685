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

![Routed tile in the frozen outline after the ECO, run tile-r9](runs/img/tile_r9_eco.png)

The design is **not signed off**; the tile is. The tile is routed to GDS
in its frozen outline with an ECO round (runs tile-r9 and tile-r11, the
same build), and with its `tile_id` and `grp_` inputs budgeted at 330 ps
from the top's broadcast copies below the columns its whole sign-off run
reads **SIGNOFF PASS** (tile-r11 at commit fdc6b56: 26 items passed, setup
+7.6 ps, hold +9.8 ps). The top (run top-r23b) places at -47.4 ps, reads
-67.6 ps after its clock trees on estimated parasitics and -65.8 ps on its
timing-driven global route after slew repair, with no overflow. Its
detailed route was capped at two passes to reach the GDS within one
session (commit 6ceccc8): all nets are routed but 196,264 violations are
left, nearly all on M2 to M4 in the strip's crowded band. The top has been
taken through fill and GDS with the tiles merged (commit 339d018), the
scan shift of every chain on the routed netlists passes, flat timing of
the routed top reads -188.8 ps at SS in func, and its whole sign-off run
(commit 8813881, about five hours) reads **SIGNOFF FAIL**: routing, clocks
and electrical failed, size, IR, design rules, layout versus schematic and
slack are open, and 21 checks passed, among them the gate-level bench,
equivalence, crossings, grid, placement and power (runs/top-r23, section
14; every miss is in `signoff/pending`). top-r24,
built with the new grid of commit ae9f8fd, repeats top-r23b's placement
and trees exactly, and its global route with the repair in a stage of its
own (commit d864619) has no overflow and reads -159.6 ps at one broadcast
copy. Half of top-r23b's router markers in the crowded band lie beside
the grid's via stacks from the rails to M7, so from commit eba9476 the
top's grid below M7 is the tile's; on top-r24's trees (top-r25) its global
route has no overflow and reads -79.4 ps after the repair, its early IR
run reads 1.482% on VDD, and its first detailed-route pass, stopped at 30%
for memory, had a tenth fewer markers than top-r23b's at that point. The
RTL is frozen at commit fa81f1b, with one later change to the tile's
pick and entry stages at commit 7ff397c (specification, section 9.3).

## Targets and results

The figures come from the runs named, whose records are in `runs/`. The
bench and coverage results are from commit 7ff397c and the bench of
860839a, the top mutant results from commit 75a116d (RTL of fa81f1b), the
tile's from tile-r8 (tile RTL of 7ff397c, flow of f93cbe7 to 1a4e657,
signed off at commit bb0c9d0), tile-r9 (the same RTL, flow of
913fcf4, signed off at commit 0d68909) and tile-r11 (the same build with
the constraints of dce556e, whole sign-off runs at commits e8fa76a and
fdc6b56, the second reading SIGNOFF PASS), and the top's from top-r9 (RTL of
fa81f1b, flow of 2deea0f), top-r16 and top-r17 (the same RTL with the
tile abstract of tile-r8), top-r19 (the same RTL with the tile of
tile-r9 and the flow of commit 0d68909) and top-r20 (the same RTL and
tile, placed with the flow of commit 25af105 and taken through the trees
and global route with that of commit 7c8b905) and top-r21 (the same RTL
and tile, placed with the flow of commit bba9193 and taken through the
trees and global route with that of commit 2be564f), top-r23b (the same
RTL and tile, with the flow of commit 20c1ff8 but for comments, and the
timing-driven global route of commit 0e85428, the repair of the trial
that commit d864619 makes a stage, the detailed route of commit 6ceccc8
capped at two passes, the finish stage and scan shift check of commit
339d018, the flat timing of commits 339d018 and 18a7f02 and the whole
sign-off runs named in its record, the last at commit 8813881), top-r24
(the same with the flow of commit ae9f8fd, through the trees), top-r25
(top-r24's trees with the grid of commit eba9476, through global route
and repair) and
top-r23 (the same at density 0.35), and the top's early IR runs from
top-ir2 to top-ir6 (top-ir6 on top-r23b's placement with the grid of
commit ae9f8fd laid again by a trial script).

| Target | Specification | Result | Run |
|---|---|---|---|
| Issue rate, chain-storm workload | 8.0 ops per cycle | 8.0 | bench `+test=workload` |
| Dispatch to issue, ready op | at most 8 cycles | 7 on an idle tile, 8 at most seen | bench `+test=mixed` |
| Bench, twelve runs against the model | all pass | all pass | `signoff --only bench` |
| Line and branch coverage, both levels | 90% | 100% and 100% | `signoff --only coverage` |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30 and 19 of 20; the five survivors cannot change an output (tb/README.rst, section 8) | `signoff --only mutants` |
| Mutants caught, tile | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 (1 more proved equivalent, mutant 12 set aside by the command's rule) | tile-r9, whole sign-off |
| Tile setup, routed, SS func | met | +7.6 ps after the ECO with `tile_id` and `grp_` at 330 ps (-60.3 ps at 400 ps in tile-r9) | tile-r11, whole sign-off of the ECO database |
| Tile hold, routed, every corner | met | 9.8 ps | tile-r11, whole sign-off of the ECO database |
| Tile slew | 0.32 ns | met after the ECO | tile-r9, whole sign-off of the ECO database |
| Tile routing, DRC, LVS, equivalence | no violation | pass | tile-r9, whole sign-off of the ECO database |
| Tile gate-level bench | all pass | all pass (24 items) | tile-r9, whole sign-off of the ECO database |
| Top WNS after placement, SS func | at or above -50 ps | -47.4 ps with the anchor fields as grids at density 0.45 (-80.9 ps at 0.35 in top-r23; -89.2 ps in top-r21) | top-r23b |
| Top WNS after the clock tree, SS func | met | -67.6 ps on estimated parasitics (TNS -2.2 ns, hold met with 9.8 ps), worst at the tiles' `scan_in` pins fed by the top's chains, with the copies' clock offsets; registers 598.9 to 771.0 ps; 387 pins above the slew limit (-123.7 ps in top-r21) | top-r23b |
| Tile utilization | 52% after routing | 51.8% after the tree in the frozen outline (floorplan specification, 2.5) | tile-r9 |
| SLVT share | at most 35% | 26.2% after the tree (tile), 5.4% after placement (top) | tile-r11, top-r23b |
| Tile cells | 26,000 planned, at most 78,000 synthesized | 37,475 synthesized, 45,759 after the tree | tile-r9 |
| Top cells | 19,000 planned, at most 57,000 synthesized | 88,725 synthesized | top-r19 |
| Scan chains | at most about 1,200 flops | tile 859 to 860; top up to 1,260 | tile-r8, top-r23b |
| Scan shift of the whole block | every chain shifts | 45 chains pass on the routed top-r23b with tile-r11's routed netlist (reduced netlists in Icarus, 353 s); on top-r21's trees also in Verilator with the full netlists | top-r23b (record top-r23, section 8), scan-top-r1 |
| Shift power per tile | below chain-storm power | 2.70 mW against 18.61 mW (sign-off power) | tile-r8, `tests/scan_shift.sh` on `7_eco.v` with its SPEF |
| Static IR drop, tile | 0.4% | 0.337% VDD, 0.357% VSS at 18.44 mW | tile-r9, whole sign-off of the ECO database |
| Static IR drop, top | 2.0% | sign-off on the routed top-r23b (M8 and M9 straps of 1.6 um, router shorts): 3.156% VDD, 3.005% VSS; early run on the placed top at the bump map: 1.482% VDD, 1.415% VSS with the grid of commit eba9476 (the tile's grid below M7), 1.287% and 1.312% with only the 2.0 um M8 and M9 straps of commit ae9f8fd, 2.192% and 1.962% with the grid of top-r23b | top-r23b (record top-r23, section 14), top-r25, top-ir6, top-ir5 |
| Flat timing | recorded | routed top-r23b with tile-r11, one tile flat a session: -188.8 ps at SS in func (the top's own paths in the strip's crowded band), hold -38.8 to -55.2 ps, paths across a tile's pins -49.6 to -121.1 ps (func at SS, every tile); func at FF meets setup with hold at -34.2 ps, and shift misses hold by up to 81.3 ps (four tiles run in every mode and corner) | top-r23b (record top-r23, section 9) |
| Early sign-off, both levels | PARTIAL with nothing failed | passes | CI |
| Whole sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 items passed (the run before, with the stale pending row for setup, read SIGNOFF FAIL on that row alone) | tile-r11 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF FAIL on the routed top-r23b: routing (53,644 shorts), clocks (port register skew 124.5 ps against 50 ps), electrical (1,896 slew pins at SS, four scan inputs without a port buffer) failed; size, IR (3.156%), design rules (16,454 markers in 528 windows), layout versus schematic (1,393 shorts) and slack (-188.8 ps, hold -68.4 ps in shift) open; 21 checks pass | top-r23b (record top-r23, section 14) |
| Top global route | no overflow | 0 after 20 passes on the trees' database, timing-driven and resistance-aware, reading -68.2 ps on its parasitics with 841 pins above the slew limit, and -65.8 ps with 74 after the slew repair in a session of its own (hold -31.5 ps); -485.4 ps when not timing-driven | top-r23b |
| Top detailed route | no violation | capped at two passes (about 2 h each on twelve threads): all nets routed, 196,264 violations left, nearly all on M2 to M4 in the strip's crowded band; with the tile's grid below M7, 74,394 markers at 30% of the first pass against 82,662 (stopped there) | top-r23b (record top-r23, sections 6 and 13), top-r25 |

## Status

Closed: the specification with the review table, the reference model,
the RTL of both levels (frozen at fa81f1b, one tile change at 7ff397c
with its reason), the self-checking testbench
with full line and branch coverage, the four-state reset check,
constraints for both modes, the flow through placement at both levels,
scan chains stitched by placement at both levels with the gate-level shift
check and the shift power comparison, the tile's clock tree, routing,
fill, GDS and ECO stage, the tile's view target (`make views`), the
whole block's gate-level scan shift check (`tests/scan_shift_top.sh`, run
on the routed top), the top's clock trees, global route and repair stages
(run on top-r23b's placement to a route without overflow), the top's
detailed route, finish and GDS stages (run once on top-r23b, the detailed
route capped at two passes), the top's ECO stage (`make eco
LEVEL=sched_top`, not yet run) and view stage, the flat timing script (run
on the routed top), the IR feed points of the top's bump map and the early
top IR check (`make ir-early`, run on top-r19 to top-r25), the top's grid
with 2.0 um straps on M8 and M9 and the tile's grid below M7, whole
sign-off runs of the tile and of the top (the top's to its verdict,
SIGNOFF FAIL, with every miss on the pending list), the
tile's IR drop, the frozen outline, derived and built by the flow, and the
tile's sign-off (SIGNOFF PASS, tile-r11).

Open, each listed in `signoff/pending`: the top's size against the
sign-off limit, the top's detailed route, routing, design rule and
layout-versus-schematic checks (196,264 router violations left in the
strip's crowded band after two passes; top-r25 with the tile's grid below
M7 is routed globally and its detailed route not yet run to its end), the
top's timing (-79.4 ps on top-r25's repaired global route; -188.8 ps on
the routed top-r23b at SS in func, hold down to -68.4 ps in shift), its
slew, capacitance and port buffers, its port registers' clock skew, the
top's IR (3.156% in sign-off on the routed top-r23b with the old grid;
1.482% in the early run with the grid of commit eba9476), the top's chain
length, the flat timing, and the top's sign-off (SIGNOFF FAIL on top-r23b,
record top-r23, section 14). The top's ECO stage has not run.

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
