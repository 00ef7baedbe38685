=================================================
tile-r9: the frozen outline
=================================================

tile-r9 builds the tile of commit 7ff397c in the frozen outline of the
floorplan specification (section 2.5), with the flow of commit 913fcf4 on
eight threads. The core is 175.770 x 68.850 um (die 177.930 x 71.010 um),
against 179.226 x 70.200 um in tile-r8, which was sized from the
synthesized area with a growth allowance of 0.27. The netlist is that of
tile-r8 (37,475 cells, 5,150.6 um2). The detailed route shared the machine
with a top placement, two top route sessions and a CI run, and was held
for about 20 minutes.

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

4 Not run
=========

The ECO stage, the hand-off views and the whole sign-off of this tile.
