=====================================================
tile-r13: buffer padding and a sizing ECO
=====================================================

tile-r13 rebuilds the tile of tile-r12 from placement with two flow
changes of commit 23055ea, each aimed at one of tile-r12's sign-off misses
(record tile-r12, section 3). Synthesis, floorplan, grid and global
placement are those of tile-r12 (their inputs did not change). Every stage
ran on eight threads.

1 Buffer padding
================

tile-r12's worst static drop, 0.409% on VDD against 0.4%, lay under about
fifteen repeaters for the wake-tag inputs that repair had placed side by
side on one VDD rail. Detailed placement of the tile now keeps one site
free on each side of every buffer (``flow/place.tcl``). The placed tile
reads -3.7 ps (tile-r12: -4.4 ps), 50.5% utilization, and after the tree
51.8% with 27.4% SLVT (45,780 cells). The detailed route took 2,630 s and
ended with no violation. The ECO of tile-r12's flow then reads -50.1 to
-45.1 ps in implementation mode, with 1,690 cells swapped to SLVT and 73
hold cells.

The whole sign-off of that ECO database (``signoff run
signoff/sched_tile.toml -D tile_build=build/tile_r13 --record -j 8`` at
commit 17f2047, 16 minutes) passes the IR check and fails setup alone::

    ir drop/VDD pass 0.34686 % (at most 0.4), 2.43 mV at place17036 (63.72, 25.11)
    ir drop/VSS pass 0.35871 % (at most 0.4), 2.51 mV at place16884 (63.909, 24.84)
    slack setup/func/SS fail -0.003439 ns (at least 0), wake_cmpl_tag[26] to
      u_select.issue_op[16]$_DFF_P_/D; 1 of 6882 endpoints miss
    SIGNOFF FAIL sched_tile (not signed off): 25 passed; failed: slack

The drop at the same repeaters fell from 2.86 to 2.43 mV. Hold is met by
0.9 ps at FF, and power is 18.502 mW.

2 Sizing ECO
============

Both builds miss setup by a few picoseconds on a ``wake_`` input path to
the issue register (``u_select.issue_op[16]``) whose cells are SLVT
already, so the ECO's threshold swaps cannot help it. The ECO now sizes
up the cells of the paths that are still short after the swaps, with no
buffer, clone or removal, after the slew repair and before the hold cells
(``flow/eco.tcl``). The first placement of the step, before the slew
repair, stopped that repair (RSZ-0074: the global-route tree of a net did
not follow the pins of a resized cell), so it follows the repair. On
tile-r13's routed database the step resizes 110 cells (91 up, 19 to
SLVT), and the implementation-mode WNS goes from -47.8 to -15.3 ps, with
11 of 118 endpoints left short, the worst at ``u_pick.pick_hold_row[26]``
(implementation times the ``grp_`` inputs at 400 ps against the 330 ps of
sign-off).

The ECO with the sizing step (same stage, 2,028 s) reads::

                                           before      after
    setup WNS at SS, func, ps               -50.1      -16.3
    setup TNS at SS, func, ps             -5041.5     -179.6
    hold WNS at SS and FF, ps                 1.7        9.0
    cells swapped to SLVT                    1690
    hold cells inserted                        73
    nets routed again                         759
    router violations                           0

The figures are in implementation mode, though the report labels them
func. The three views were written from this database.

3 Whole sign-off
================

The whole run was made on this ECO database (``signoff run
signoff/sched_tile.toml -D tile_build=build/tile_r13e --record -j 8`` at
commit 23055ea, 18 minutes, the build folder then renamed to
``build/sched_tile``) and ends::

    PASS  slack        30 of 30 items passed, 288 s
    figures: bench_issue_rate=8 synth_cells=37475 die_area_um2=12635
      core_area_um2=12102 cell_area_um2=6238.2 wire_length_um=4.3036e+05
      power_mw=18.504 period_ns=1 setup_slack_ns=0.0104
      hold_slack_ns=0.000728 timed_endpoints=14000 exceptions=4
    SIGNOFF PASS sched_tile: 26 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, goals, faults, record

The tile is signed off against the budgets of the constraints
specification, section 4.2, with ``issue_wake_*`` at 520 ps. The figures
of the run are in ``runs/signoff.csv``. They are listed below against the
two builds before.

================================== ========== ========== ==========
Figure                             tile-r12   tile-r13   tile-r13
                                              no sizing  sizing ECO
================================== ========== ========== ==========
setup, SS func                     -2.0 ps    -3.4 ps    +10.4 ps
hold, worst corner                 +3.0 ps    +0.9 ps    +0.7 ps
static drop, VDD                   0.409%     0.347%     0.344%
static drop, VSS                   not kept   0.359%     0.359%
power, chain storm with full tiles 18.512 mW  18.502 mW  18.504 mW
verdict                            FAIL       FAIL       PASS
================================== ========== ========== ==========

Hold is met by 0.7 ps at FF (``grp_op[719]`` to ``u_pick.pick_op[199]``),
which leaves no margin for a change of the tile's inputs. Every other item
passes as in tile-r11: routing, DRC (the deck's 258 rules), LVS,
equivalence, the gate-level bench (24 items), electrical (worst slew
0.294 ns), power, mutants (30 of 30 and 20 of 20), coverage, clocks and
SDC. The layout picture is ``runs/img/tile_r13_eco.png``.

The top (top-r26) was placed on tile-r12's abstract and took tile-r12's
views for its trees. tile-r13's placement differs, so the top has to be
placed again on tile-r13's abstract.
