=====================================================
tile-r12: the wakeup outputs budgeted from the outline
=====================================================

tile-r12 rebuilds the tile from synthesis with the constraints of commit
e9c3f63 and the flow of tile-r11, on eight threads, on a new machine with
an empty build folder. It then runs the whole sign-off.

1 What changed
==============

``issue_wake_valid`` and ``issue_wake_tag`` reach every copy of the
distribution register. Their outside delay was derived from 500 um of wire,
the run from tile 2 to the copy of tile 7 in the planned outline. In the
frozen outline (floorplan specification, section 2.5) the same run is two
column steps and three row steps, 2 x 188.730 + 3 x 81.810 = 623 um, and
the constraints specification (section 4.2) now derives (623 x 0.75 + 25)
x 1.05 = 517 ps, rounded to 520 ps (``constraints/sched_tile.sdc`` in every
mode and ``signoff/sched_tile.toml``; 420 ps before). The other tile
budgets were checked against the frozen outline: the ``grp_`` wires rise
three row steps (245.4 um) and the copy's rows to tile 7, within the 260
um of their budget.

2 Build
=======

Synthesis gives the netlist of tile-r11 (37,475 cells). The new budget
moves placement: the placed database reads -4.4 ps, the tree and the
global route 0.0 ps in implementation mode, and utilization after the tree
is 51.8% with 26.4% SLVT (45,783 cells). The stage times on this machine
are listed below.

=========================== ==========
Stage                       Time
=========================== ==========
global placement            204 s
repair, detailed placement  72 s
clock tree and hold cells   175 s
global route                113 s
detailed route              2,862 s
ECO                         1,757 s
views, three corners        249 s
=========================== ==========

The detailed route ended with no violation. The ECO report, whose
figures are in implementation mode though labelled func, reads::

                                           before      after
    setup WNS at SS, func, ps               -55.8      -56.9
    setup TNS at SS, func, ps             -6009.0    -2094.1
    hold WNS at SS and FF, ps                 3.7        9.4
    cells swapped to SLVT                    1576
    hold cells inserted                        81
    nets routed again                         564
    router violations                           0

3 Whole sign-off
================

The whole run was made on ``7_eco.odb`` and ``7_eco.gds`` at commit
d08a82f with ``signoff run signoff/sched_tile.toml --record -j 8`` (its
own output folder, beside the top's placement). It took 18 minutes and
ends::

    FAIL  slack        29 of 30 items passed, 165 s
            fail setup/func/SS: -0.001996 ns (at least 0), wake_issue_tag[44]
            to u_select.issue_op[16]$_DFF_P_/D; 1 of 6882 endpoints miss
    FAIL  ir           1 of 2 items passed, 1038 s
            fail drop/VDD: 0.40871 % (at most 0.4), 2.86 mV at place16925 (63.477, 25.11)
    figures: bench_issue_rate=8 synth_cells=37475 die_area_um2=12635
      core_area_um2=12102 cell_area_um2=6236.4 wire_length_um=4.3008e+05
      power_mw=18.512 period_ns=1 setup_slack_ns=-0.001996
      hold_slack_ns=0.003043 timed_endpoints=14000 exceptions=4
    SIGNOFF FAIL sched_tile (not signed off): 24 passed; failed: ir, slack

Every other item passed: routing, DRC, LVS, equivalence, the gate-level
bench (24 items), power, electrical, clocks, SDC, mutants and coverage.
The ``issue_wake_tag`` outputs meet the new budget with 69.6 ps
(``issue_wake_tag[1]`` from ``u_select.issue_op[1]``, SS, func, on the
sign-off's parasitics). The one setup miss is a ``wake_`` input path to
the issue register, 2.0 ps short. The power run now takes the chain storm
with full tiles alone (``+power_storm``): 18.512 mW against 18.444 mW in
tile-r11.

The static drop peaks at one place. About fifteen repeaters that repair
placed for the wake-tag inputs (``place16925``, ``place17036`` and others,
BUFx2 to BUFx6f) stand side by side over 3 um of the two rows that share
the VDD rail at y = 25.11 um (x = 62.4 to 65.3 um). Seven pins there are above 2.8 mV (0.4% of 0.7 V), the worst at 2.861 mV.
tile-r11 peaked at 0.337% at a ``grp_op`` input buffer in the lowest rows.

Both misses are listed in ``signoff/pending`` (``sched_tile:slack`` and
``sched_tile:ir``). The layout picture is ``runs/img/tile_r12_eco.png``.
