=====================================================
top-r19: the frozen tile outline at the top
=====================================================

top-r19 places the top of RTL commit fa81f1b against the placed abstract
of tile-r9 (the frozen outline of the floorplan specification, section
2.5), and takes it through the tile grid, the clock trees with hold cells
and a global route of three rip-up passes, with the flow of commit
0d68909 on six threads. From the tree on, the tiles are read from the
routed views of tile-r9. The build started from an empty folder on a new
machine.

1 Placement
===========

The floorplan gives a die of 598.050 x 438.480 um with a notch of 24.0%.
The stage times were 5,797 s for global placement and 3,840 s for repair
and detailed placement. Timing-driven global placement added 14.5% of
cell area. The placement report reads as follows (func, SS).

============================= ============== ==============
Figure                        top-r16        top-r19
============================= ============== ==============
worst negative slack          -46.3 ps       -9.4 ps
total negative slack          not kept       -53.0 ps
cells without taps            not kept       110,824
utilization                   not kept       45.4%
SLVT share                    9.7%           8.9%
============================= ============== ==============

The worst paths run from the steering stage to the tile fields of the
broadcast copies (``u_broadcast.g_copy[0].tile_q[21]``, -9.4 ps). The
reset ports, whose input delay hangs on the bare clock since commit
913fcf4, have over 350 ps to spare. The twelve ``clk`` chains hold 1,259
or 1,260 flops each.

.. image:: img/top_r19_place.png

The placement stage repairs in implementation mode, in which ``scan_en``
is free and reaches every scan flop's ``SE`` pin within its 400 ps
budget. Those paths miss by up to 211 ps there and take most of the
repair's time, while sign-off holds ``scan_en`` by case analysis in both
of its modes.

2 Clock trees
=============

Each tile clock pin now has a ``BUFx16f`` of its own, inserted after the
tree and placed 2 um left of and 4 um below the pin (commit 0d68909).
Every buffer landed at that spot::

    tile clock pin buffer u_tile0_clk_pin62280 at (266.490, 116.910) um
    tile clock pin buffer u_tile7_clk_pin62287 at (78.138, 363.150) um

The clock report at SS (``flow/top_clock_report.tcl``) is compared with
that of top-r17 below.

============================ ============== ==============
Sinks                        top-r17        top-r19
============================ ============== ==============
``clk`` registers            593.0-789.0    598.9-792.6
``axi_clk`` registers        626.8-691.8    619.0-691.5
tile clock pins              412.1-530.0    418.9-484.1
tile registers (pin + delay) 589.0-706.8    595.0-660.2
tile insertion delay (views) not kept       176.0 ps
============================ ============== ==============

The mean register arrival is 648.0 ps at SS and 413.6 ps at FF. With the pin
buffers the tiles spread over 65 ps, against 118 ps in top-r17. The registers still
spread over 194 ps. A trial session read each leaf buffer of the register
tree on a database of the same placement (section 4): 1,223 of 1,279
leaves sit 17 buffers below the root, and the latest 38, at 19 to 21
levels, lie in the channels beside tiles 5 to 7 of the west column (x = 50
to 141 um, y = 279 to 363 um), where their inputs arrive at 754 to 793 ps
against 633 to 663 ps for the middle half of the tree. The repeaters that
the builder adds on the long branches up the west column make that
difference.

The hold stage inserted 5,702 hold cells. After the tree, setup repair
(four passes on the worst endpoint) and hold cells, the stage report at
SS in func mode reads::

    worst negative slack              -248.9 ps
    total negative slack            -35756.9 ps
    worst hold slack, SS and FF           -0.2 ps

The 100 worst endpoints are all at the copies of the distribution
register (72, worst -248.9 ps) and at the scoreboard's clears (28, worst
-166.8 ps), both fed by the tiles' ``issue_wake_tag`` and
``issue_wake_valid`` outputs.

3 Global route
==============

The tree's database was routed with three rip-up passes (about 20
minutes), with the tiles' M6 obstruction moved to the top as in top-r17.
The last lines of the route::

    M2             2694824        782353           29.03%             5 /  1 / 2414
    M4             2986948        878575           29.41%             4 /  1 / 1394
    M6             2368928        497963           21.02%             4 /  0 / 9496
    Total         19040756       4468516           23.47%            16 /  7 / 13643

The overflow is 13,643, against 4,705 for the tree of top-r16. As there,
it lies in the channel between the lower and upper tiles of the west
column and of column A and over the upper tiles' lower halves, where the
inputs of the broadcast and distribution copies placed in that channel
cross the tiles sideways and the top has no horizontal track, and in the
strip under column B. Why it is about three times that of top-r17 has not
been traced. The two differ in the tile abstract (tile-r9 is 3.5 um
narrower) and in the global placement.

.. image:: img/top_r19_congestion_tree.png

The stage now times the database on the global route's parasitics before
it checks the overflow (``flow/top_global_route.tcl``, commit 0d68909)::

    worst negative slack              -218.7 ps
    total negative slack            -48407.1 ps
    worst hold slack, SS                  3.4 ps

The route's layers gain 30 ps over the placement estimate on the worst
path, while the total grows from -35.8 to -48.4 ns. Which wires account
for that growth has not been read. The 100 worst endpoints are
listed below by group.

============================================== ========= ===========
Endpoints                                      Count     Worst (ps)
============================================== ========= ===========
distribution register copies                   29        -218.7
resolve stage                                  46        -162.7
broadcast copies                               1         -155.7
scoreboard clears                              8         -155.5
tile 7 ``wake_`` inputs                        13        -134.6
tile 6 ``wake_`` inputs                        3         -107.3
============================================== ========= ===========

4 Trial on provisional tile views
=================================

Before the tile's routed views existed, a trial (top-r19t, working state
of commit 0d68909) took the same placement through the tree, hold cells
and the three-pass global route with views of tile-r9 written from its
clock tree database on estimated parasitics (insertion delay 200.4 ps).
Its figures are close to those above: registers 599.0 to 792.7 ps, tile
pins 398.3 to 461.9 ps, -231.4 ps after the tree and -215.4 ps on the
global route's parasitics, with an overflow of 13,969. Its worst path
shows what the wakeup paths lack::

    u_tile4/issue_wake_tag[6] (sched_tile)    589.1  1069.1
    place50493/Y (BUFx2_ASAP7_75t_L)           76.5  1145.6
    place50492/Y (BUFx5_ASAP7_75t_L)           82.7  1228.3
    place50491/Y (BUFx3_ASAP7_75t_L)          130.0  1358.3
    place50490/Y (BUFx3_ASAP7_75t_L)           74.0  1432.3
    place50489/Y (BUFx2_ASAP7_75t_L)          157.1  1589.4
    place50488/Y (BUFx3_ASAP7_75t_L)           85.8  1675.2
    place50487/Y (BUFx2_ASAP7_75t_L)          125.3  1800.5
    u_wake_dist.g_copy[3].issue_tag_q[38]/D                 1825.4
    slack                                                   -215.4

The tile's output arrives within its budget (580 ps of the cycle), and
the top then spends 756 ps in seven small buffers from tile 4 in the west
column to the copy beside tile 3 in column B, with fanouts up to 11 on
``BUFx2``. These chains come from the placement's repair, and setup repair
after the tree, limited to the worst endpoint and four passes, does not
rebuild them. Repair on the global route's parasitics has not been tried.

5 Not run
=========

Detailed route, GDS, views, sign-off, flat timing and the sign-off IR
check of this database: its global route overflows and its timing is far
from met.
