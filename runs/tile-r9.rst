=================================================
tile-r9: the frozen outline
=================================================

tile-r9 builds the tile of commit 7ff397c in the frozen outline of the
floorplan specification (section 2.5), with the flow of commit 913fcf4 on
eight threads. The core is 175.770 x 68.850 um (die 177.930 x 71.010 um),
against 179.226 x 70.200 um in tile-r8, which was sized from the
synthesized area with a growth allowance of 0.27. The netlist is that of
tile-r8 (37,475 cells, 5,150.6 um2). A first build reached the global
route. The whole build was then made again from an empty folder on a new
machine, where every stage to the global route gave the same figures, and
taken through detailed route, ECO, hand-off views and a whole sign-off
run, beside a top placement and the top's tree.

1 Size
======

The stage reports are compared below.

============================= ============ ============
Figure                        tile-r8      tile-r9
============================= ============ ============
core area                     12,581.7 um2 12,101.8 um2
utilization after placement   48.8%        50.5%
utilization after the tree    50.0%        51.8%
cells after the tree          46,020       45,759
SLVT share after the tree     26.5%        26.2%
============================= ============ ============

The tree's database fills 51.8% of the core, against the 52% that the
outline was derived for.

2 Timing by stage
=================

The stage reports read as follows (func, SS).

============================= ============ ============
Stage                         tile-r8      tile-r9
============================= ============ ============
placement                     -2.7 ps      -2.7 ps
clock tree                    -4.2 ps      -12.2 ps
global route                  -23.7 ps     -56.3 ps
global route, TNS             not kept     -1.69 ns
============================= ============ ============

The worst paths are again those from the ``tile_id`` and ``grp_tile``
inputs (budget 400 ps) through the slot choice to the pick register. In
the smaller core they lose another 33 ps on the global route. The global
route has no overflow.

3 Slot choice as a tree
=======================

A trial build (tile-r10, working state of commit 913fcf4 with a changed
``rtl/tile_pick.sv``) chose the first and second op of the tile by a tree
over the eight slots, in which each node passes on its first and second
op and whether it holds none, one or more. Yosys proved it equivalent to
the pick stage of commit 7ff397c (2,134 equivalence cells), and the bench
and coverage of both levels and the top's mutant check passed. After ABC
mapping and placement the path from ``tile_id`` to the pick register was
no shorter (547 ps from the input in both), and the placed tile was 2.5%
larger, so the change was not kept. The compare, the fanout of each
choice to the 104-bit payload and the multiplexer levels cost about the
same in either form.

4 Routing, ECO and views
========================

The detailed route took 6,852 s and ended with no violation (33,902,
10,562, 10,193, 735, 100, 17, 12, 2, 2 and 0 over its iterations). Fill
and GDS took 76 s. The ECO stage (``flow/eco.tcl``, 4,229 s) reads as
follows, timed by the flow on its own extraction.

============================= ============ ============
Figure                        before       after
============================= ============ ============
setup WNS, SS, func           -72.5 ps     -57.7 ps
setup TNS, SS, func           -4.84 ns     -1.99 ns
hold WNS, SS and FF           -18.2 ps     9.4 ps
slew violations               0            0
============================= ============ ============

It swapped 1,209 cells to SLVT, inserted 212 hold cells and routed 1,186
nets again, with no router violation. The hand-off views took 133, 98
and 145 s, one corner a session. The views give the tile an insertion
delay of 176.0 ps at SS and 110.6 ps at FF, as the top reads it
(``flow/top_tile_views.tcl``).

.. image:: img/tile_r9_eco.png

5 Whole sign-off
================

The whole sign-off run was made on ``7_eco.odb`` and ``7_eco.gds`` with
``signoff run signoff/sched_tile.toml --record -j 4`` at commit 0d68909
(tile RTL and flow as above). It took 62 minutes beside the top's tree
and a CI run, and ends::

    SIGNOFF OPEN sched_tile (not signed off): 25 passed; open: slack

Only the setup item is open, on the input paths of tile-r8 and tile-r9::

    fail setup/func/SS: -0.060276 ns (at least 0), tile_id[0] to u_pick.pick_op[194]$_DFF_P_/D;
         113 of 6882 endpoints miss, by 2.27 ns in all

Its figures are compared with tile-r8 below.

============================= ============== ==============
Figure                        tile-r8        tile-r9
============================= ============== ==============
setup, SS, func               -35.0 ps       -60.3 ps
endpoints that miss           144            113
output setup, SS, func        4.0 ps         7.6 ps
hold, every corner            9.9 ps         9.8 ps
IR drop, VDD and VSS          0.348%, 0.361% 0.337%, 0.357%
power, chain storm, TT        18.61 mW       18.44 mW
mutants, all and control      29/30, 20/20   30/30, 20/20
============================= ============== ==============

Timing at SS in func is met on every other path, and hold, the electrical
checks, routing, DRC, LVS, equivalence, the gate-level bench (24 items),
coverage, clocks and SDC pass. The smaller outline costs 25 ps on the
input paths. The mutant check caught all 30 (one more proved equivalent
and mutant 12 set aside by the command's own rule). The figures went to
``runs/signoff.csv``.
