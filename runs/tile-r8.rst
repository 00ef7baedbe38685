=================================================
tile-r8: the hold source read over two cycles
=================================================

tile-r8 builds the tile from the RTL of commit 7ff397c, in which the pick
cycle registers the hold tag's row of the ready table, its column as a
one-hot and its set and clear of that cycle, and the entry cycle finishes
the read with one AND-OR level (microarchitecture specification, section
4.4). The flow is that of tile-r7 (commits f93cbe7 to 1a4e657), run on
eight threads from synthesis to the hand-off views on a new machine, since
the build folder was lost. The worst path of tile-r7 ran from the ready
table through the entry cycle's hold check to the ``op`` registers of
segment 1 (-74.2 ps after the ECO).

The stages and their run times on eight threads are listed below, beside
a top placement on six threads.

================= ============================================ ==============
Stage             Script                                       Time
================= ============================================ ==============
synthesis         ``flow/synth.tcl``                           143 s
global placement  ``flow/global_place.tcl``                    549 s
placement         ``flow/place.tcl``                           223 s
clock tree        ``flow/cts.tcl``                             202 s
hold cells        ``flow/cts_hold.tcl``                        221 s
global route      ``flow/global_route.tcl``                    273 s
detailed route    ``flow/detail_route.tcl``                    5,878 s
fill, views, GDS  ``flow/finish.tcl``                          85 s
ECO               ``flow/eco.tcl``                             3,334 s
hand-off views    ``flow/views.tcl``, three sessions           179, 154, 155 s
================= ============================================ ==============

1 Size
======

The synthesized tile has 37,475 cells and 5,150.6 um2 of cell area,
against 35,453 cells and 4,874.9 um2 before (+5.7%). The growth comes
from the set and clear compares, now made for each of the eight slots
ahead of the slot choice, and from the 68 flops of the pick register's
row, column, set and clear bits. The flow sizes the
core from the synthesized area, so the tile is 181.386 x 72.360 um (core
179.226 x 70.200 um) in place of 176.472 x 70.470 um.

2 Timing by stage
=================

The stage reports read as follows (func, SS). The routed figures are those
of ``flow/eco.tcl`` on the SPEF of the finish stage.

============================= ============ ============
Stage                         tile-r7      tile-r8
============================= ============ ============
placement                     -0.6 ps      -2.7 ps
clock tree                    -10.2 ps     -4.2 ps
global route                  -59.9 ps     -23.7 ps
detailed route                -74.1 ps     -46.8 ps
detailed route, TNS           -12.4 ns     -2.54 ns
ECO                           -74.2 ps     -30.2 ps
ECO, TNS                      -4.3 ns      -1.49 ns
hold after the ECO            9.4 ps       9.9 ps
============================= ============ ============

The register-to-register paths now miss by 1.2 ps on the global route and
by 11.6 ps on the routed database, and the worst paths start at the
``tile_id`` and ``grp_tile`` inputs, whose budget is 400 ps. They run through the slot choice into the pick register. Read on
``6_final.odb`` with its SPEF before the ECO::

    === reg to reg
    g_segment[1].u_segment.hold_src[8]$_SDFFE_PP0P_/D   -11.6 (VIOLATED)
    === from inputs
    u_pick.pick_hold_low[24]$_DFF_P_/D                  -46.8 (VIOLATED)
    u_pick.pick_op[39]$_DFF_P_/D                        -39.2 (VIOLATED)

From ``reports/7_eco.txt``::

                                           before      after
    setup WNS at SS, func, ps               -46.8      -30.2
    setup TNS at SS, func, ps             -2538.5    -1487.1
    hold WNS at SS and FF, ps                -3.8        9.9
    slew violations                          29.0        0.0
    cells swapped to SLVT                     654
    hold cells inserted                       210
    nets routed again                        1533
    router violations                           0

The clock tree stage swapped 11,471 cells to SLVT (tile-r7: 8,865), and
SLVT cells are 26.5% of the cells after the tree.

3 Routing
=========

The global route has no overflow (43.4% of the resources used). The
detailed router left 33,876 violations after its first pass, 10,120 after
the second, then 9,529, 471, 69, 29, 6, 6 and none. The routed tile's
signal wiring (M1 to M6) is shown below.

.. image:: img/tile_r8_eco.png

4 Sign-off
==========

The whole sign-off run was made on ``7_eco.odb`` and ``7_eco.gds`` with
``signoff run signoff/sched_tile.toml --record -j 4`` at commit bb0c9d0
(the bench with the pick pairs). It took 56 minutes beside a top
placement and a CI run, and ends::

    SIGNOFF FAIL sched_tile (not signed off): 24 passed; failed: ir; open: slack

The IR check fails only because its pending row no longer covers a miss,
so that row is removed. The drop is 0.348% on VDD and 0.361% on VSS
against 0.4% (tile-r7: 0.424% on VDD), at 18.61 mW. The open item is
listed below.

=============================== ==============================================
Item                            Figure
=============================== ==============================================
slack setup/func/SS             -35.0 ps, 144 of 6,882 endpoints, 2.135 ns in
                                all, ``tile_id[2]`` to ``u_pick.pick_op[143]``
=============================== ==============================================

Output setup (4.0 ps at SS), hold at every corner (9.9 ps), electrical,
routing, DRC, LVS, equivalence, clocks, SDC, the gate-level bench (24
items), power and coverage pass. The mutant check catches 29 of 30 and 20
of 20 in control logic. Its survivor 12 holds the test enable of a
segment's payload clock gate at 1, which changes no output (testbench
README, section 8). The figures went to ``runs/signoff.csv``.

Every miss is a port path. Timed by the flow on the ECO's database and
SPEF, the worst register-to-register path has +16.8 ps, and the worst input
path -30.2 ps from ``tile_id`` (-24.2 ps from ``grp_tile``). These paths
compare ``grp_tile`` with ``tile_id``, order the slots and select two of
eight payloads into the pick register, after an input budget of 400 ps
(constraints specification, section 4.2). The top ties ``tile_id`` to a
constant on each tile, while the budget treats it as a signal from the
strip. Neither the budget nor the pick logic has been changed here.

``tests/scan_shift.sh`` on ``7_eco.v`` with its SPEF traces four chains of
859 to 860 flops, compares every bit and passes in 437 s. The shift power
is 2.70 mW (clock 0.39 mW), against 18.61 mW of the chain storm from the
sign-off power check.

Not run: the flat timing of this tile.
