==========================================================
top-r17: M7 kept over the tiles, and the tree of top-r16
==========================================================

top-r17 takes the placement of top-r16 (RTL of commit fa81f1b, tile
abstract of tile-r8, flow of commit a2a593c) through the tile grid, the
clock trees and hold cells, and the global route, with the stages of
commit 913fcf4. The tiles are read from the routed views of tile-r8. The
tree stages and the route ran on six threads.

1 Why M7 was half full over the tiles
=====================================

The congestion report of top-r16 gave every gcell over a tile a vertical
capacity of 4 tracks, where M7 has about 8 after the top's straps (0.57 um
gcells, 0.064 um pitch). The global router treats a layer as a transition
layer when its default via is wider than 0.8 of the track pitch, which M7
is (0.054 um against 0.064 um), and it halves that layer's capacity in
every gcell that a block's own obstruction covers on the layer below.
The tile abstract obstructs M6 over the whole tile, so M7 was halved over
all eight tiles, although no via from M7 can go down there.

``flow/top_tile_obstructions.tcl`` (stage 5_0, in two sessions) gives the
tiles a copy of their master without the M6 obstruction and draws the same
rectangles as routing obstructions of the top block. Both routers keep M6
closed over the tiles, and the halving no longer applies. The global route
stops if a tile still carries its master's M6 obstruction; on the placed
database of top-r16 it failed as it should::

    Error: top_global_route.tcl, 28 u_tile0 still carries its master's M6 obstruction in 4_place.odb

The placement of top-r16 was routed again with three rip-up passes, as
before, with the obstruction moved:

=============== ====================== ======================
Layer           top-r16 overflow       with the move
=============== ====================== ======================
M2              7,079                  2,748
M3              62,577                 751
M4              5,457                  1,745
M5              54,124                 299
M6              22,923                 10,474
M7              9,443                  256
Total           161,603                16,273
M7 resource     3,517,269              4,985,308
=============== ====================== ======================

The vertical overflow over the tiles is gone. What is left is mostly
horizontal. Its congestion markers are summed by region below (10,820
markers).

========================================== ========== ============
Region                                     Vertical   Horizontal
========================================== ========== ============
column A, lower and upper tile             0          6,237
west column, two lowest tiles              0          2,040
column B and the upper west tiles          0          347
channels and east region                   30         2,432
strip                                      1,249      1,912
========================================== ========== ============

.. image:: img/top_r17_congestion_place.png

The horizontal markers over column A and the west column belong to the
broadcast copies of column A and of the west column and to the copies of
the distribution register, which the placer put in the 10.8 um channel
between the lower and the upper tile of each column (y = 193 to 204 um).
Their inputs cross the tiles sideways, where the top has no horizontal
track. For example::

    net48942: u_broadcast.g_copy[2].op_q[702]/D (168,198)  u_broadcast.g_copy[0].op_q[702]/D (320,199)  place48942/Y (337,199)
    net48826: u_broadcast.g_copy[2].op_q[673]/D (190,187)  u_broadcast.g_copy[0].op_q[673]/D (318,199)  place48826/Y (370,197)

2 Tile grid
===========

The tiles of tile-r8 are 181.386 um wide, and moving them onto the grid of
their pins' tracks (0.432 x 2.160 um) shifted them by up to 0.216 um in x.
The stage stopped::

    tile grid 0.432 x 2.160 um: 8 tiles moved, 3458 supply vias moved, 26 off their pins

A via at the end of an M6 pin falls off it when its tile moves, and would
land on the tile's own wiring. The stage now removes such vias, counts
them and stops above 2%::

    tile grid 0.432 x 2.160 um: 8 tiles moved, 3432 supply vias moved, 26 removed at pin ends, 0 off their pins

3 Clock trees
=============

The tree stage took 755 s and the hold stage 544 s. The builder made a
register tree of 1,516 buffers (1,245 leaf buffers, 12 to 13 levels) for
15,109 sinks, a macro tree of 15 buffers for the eight tile clock pins,
and 5 buffers for ``axi_clk``, which 16 ``BUFx4`` at its port bring to the
mean of ``clk``. The clock report at SS (``flow/top_clock_report.tcl``):

============================ ======= ========= ========= ==============
Sinks                        Count   Min (ps)  Max (ps)  Off mean (ps)
============================ ======= ========= ========= ==============
``clk`` registers            15,109  593.0     789.0     141.0
``axi_clk`` registers        91      626.8     691.8     50.9
Fed by input ports           4,086   593.0     788.9     140.9
Driving output ports         17      622.2     691.8     50.9
Driving tile inputs          3,625   603.1     789.0     141.0
Fed by tile outputs          840     603.2     789.0     141.0
Tile clock pins              8       412.1     530.0     235.9
Tile registers (pin + delay) 8       589.0     706.8     59.0
============================ ======= ========= ========= ==============

The mean arrival is 648.0 ps at SS and 412.2 ps at FF. The registers
spread over 196 ps, against 116 ps in top-bk1, and the registers on port
paths lie far outside sign-off's 50 ps window. Each pair of tiles in a
column shares one buffer in the channel between them, so the lower tile's
clock pin on its south edge is reached round the tile, with slews of 100
to 344 ps at SS (u_tile2: 343.8 ps, u_tile7: 321.5 ps).

After the tree, setup repair (four passes, the worst endpoint only) and
hold cells, the report at SS in func mode reads::

    worst negative slack             -337.7 ps
    total negative slack           -43526.2 ps
    worst hold slack, SS and FF         8.5 ps

A timing session of its own on the same database (``func``, SS, estimated
parasitics; worst -394.1 ps there) grouped the failing endpoints by start
and end:

============================================================== ========= ===========
Paths                                                          Endpoints Worst (ps)
============================================================== ========= ===========
``rst_n``, ``axi_rst_n`` to the first synchronizer stage       5         -394.1
tile ``issue_wake_tag`` to the scoreboard's clears             142       -289.7
tile ``issue_wake_tag`` and ``_valid`` to the wakeup copies    148       -254.5
``scan_in`` to the steering queue and the tiles                13        -191.4
``disp_op`` to the dispatch register                           765       -128.0
``cmpl_tag``, ``cmpl_valid`` to the wakeup pins register       33        -91.9
steering stage to the broadcast copies                         66        -72.3
resolve and steering stages to the steering queue              51        -58.8
tile ``scan_out`` and ``issue_valid`` to their ports           7         -54.9
wakeup copies to the tiles' ``wake_`` inputs                   41        -28.3
others, register to register                                   8         -7.4
============================================================== ========= ===========

The reset paths were a fault of the constraints, seen in top-bk1 and left
then: the reset ports' input delay hung on the mean arrival, and the
bound of 500 ps ignores clock latency but keeps a reference pin's arrival.
Commit 913fcf4 gives those ports their delay on the bare clock, and the
same database then reads +361.9 ps on them. The wakeup paths from the
tiles cross up to 600 um of top wire through chains of ``BUFx2`` and
``BUFx3`` (85 to 120 ps a stage) and start behind the slow clock pins.
The dispatch and completion inputs lose the registers' spread below the
mean. The tree, not the placement, costs most of the 290 ps lost since
top-r16's -46.3 ps.

The register arrivals were read by region from the same timing session.
The strip's registers lie within 629 to 732 ps, while the copies in the
channels and the east region's dispatch and steering registers come late:

============================================= ======= ========= ========= =========
Region                                        Count   Min (ps)  Median    Max (ps)
============================================= ======= ========= ========= =========
strip, x below 300 um                         1,096   639.7     659.0     731.8
strip, x from 300 um                          7,769   629.1     675.0     699.5
channels beside the lower tiles (y 121-240)   1,838   659.0     707.5     759.5
channels beside the upper tiles (y 240-443)   577     659.8     675.9     837.0
east region                                   3,920   657.5     704.7     755.5
============================================= ======= ========= ========= =========

The latest leaves (up to 837 ps) feed the wakeup copies beside tiles 6
and 7, at the far end of the west column.

A second trial session gave each tile clock pin a ``BUFx16f`` of its own,
inserted on the pin's net after the tree and placed 4 um below the pin.
The pins' slews fell to 20 to 25 ps and their arrivals by up to 41 ps,
and the worst path, from tile 7's ``issue_wake_tag`` to the scoreboard,
gained 33 ps::

    before   worst slack max -289.45   tns max -63145.78
    after    worst slack max -256.42   tns max -61934.01

The buffers are not yet part of ``flow/top_cts.tcl``.

A trial (top-r18) built the tree again with clusters of at most 30 um and
one tile to a macro cluster. The register spread was 569 to 777 ps, and
the tile pins were again driven in pairs by the long-wire buffers that
the tree's repair inserts, so it changed nothing that matters.

4 Global route of the tree
==========================

The tree's database, with the obstruction moved, was routed with three
rip-up passes (21 minutes) and with the stage's 50 passes. The three-pass
route's last lines::

    M2             2742102        798898           29.13%             4 /  0 / 1292
    M3             3397667        838456           24.68%             1 /  2 / 103
    M4             3035176        892781           29.41%             3 /  0 / 851
    M5             2802071        494517           17.65%             1 /  2 / 86
    M6             2412431        487280           20.20%             4 /  0 / 2288
    M7             4985156        987555           19.81%             1 /  2 / 85
    Total         19374603       4499487           23.22%            14 /  6 / 4705

The overflow is 4,705, against 161,603 on the placement of top-r16 before
the move. It lies at the broadcast copies in the channel between the lower
and upper tiles of the west column and column A, and in the strip under
column B, where the scoreboard's read multiplexers sit.

.. image:: img/top_r17_congestion_tree.png

5 Not run
=========

Detailed route, GDS, views, sign-off, flat timing and IR of this
database: its timing is far from met.
