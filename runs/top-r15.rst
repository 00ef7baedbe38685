=================================================
top-r15: a strip of 444 rows, overflow over tiles
=================================================

top-r15 tests the conclusion of top-r12, that the strip's horizontal
tracks are too few for the top's logic. The strip is 444 rows (119.88 um)
tall in place of 222, and the scoreboard's anchor field now spans the
strip's height less 3 um (``flow/top_anchors.tcl``). The run used the tile
abstract of tile-r8 (RTL of commit 7ff397c), the top's RTL of commit
fa81f1b and the flow of commit 7ff397c with the strip and anchor changes.
It was placed on six threads and routed globally as top-r9 was (placement,
three rip-up passes).

1 Strip height
==============

The global route of top-r14 was read again by layer and region. In the
strip, the horizontal guides of M2, M4 and M6 came to 1.39 m, and another
0.20 m went over the tiles, where no horizontal track exists. After the
router's reserves the strip of 222 rows has about 1.89 m of horizontal
track on those layers, and M2 was 85% full, M4 73% and M6 56%, with the
demand under columns A and B. The same demand fills about 42% of a strip
twice as tall, which leaves room for the repeaters and the local wiring of
the strip's own logic.

The floorplan report of the run is listed below::

    tile                            181.386 x 72.360 um
    south strip height              119.880 um
    core                            606.258 x 441.720 um
    die (bounding box)              608.418 x 443.880 um
    notch area                      65012.8 um2
    block area (L)                 205051.8 um2
    notch fraction                     24.1 %

2 Results
=========

The figures are compared with top-r14 below. Global placement took 6,124 s
(top-r14 3,281 s).

========================= ============ ============
Figure                    top-r14      top-r15
========================= ============ ============
Strip height              59.94 um     119.88 um
Tile abstract             tile-r7      tile-r8
WNS after placement       0.0 ps       -42.5 ps
TNS after placement       0.0 ns       -1.08 ns
SLVT share                6.3%         8.1%
Wire length (route)       3.27 m       3.07 m
M6 overflow               263,352      30,698
Total overflow            629,174      198,729
========================= ============ ============

The route's last lines::

    M2             2739065        836689           30.55%             6 /  2 / 28342
    M3             3400599        900879           26.49%             1 /  8 / 64006
    M4             3032557        966474           31.87%             6 /  1 / 12189
    M5             2801567        604753           21.59%             2 /  4 / 55948
    M6             2405357        596390           24.79%             6 /  1 / 30698
    M7             3517279        837490           23.81%             2 /  4 / 7546
    Total         17896424       4742675           26.50%            23 / 20 / 198729

The worst placed path runs from ``u_steer.remain_q[4]`` to the column A
copy of the broadcast register (``u_broadcast.g_copy[0].tile_q[21]``),
which now sits about 60 um farther from the steer stage. It stays inside
the target of -50 ps after placement.

3 Where the overflow is
=======================

The strip now overflows little. The congestion report lists its first
20,000 markers, and they are summed by region below.

=================================== ========== ============
Region                              Vertical   Horizontal
=================================== ========== ============
over the tiles                      15,421     10,267
channels and east region            34         2,284
strip                               254        467
=================================== ========== ============

.. image:: img/top_r15_congestion.png

The horizontal markers over the tiles belong to issue nets, for example::

    net52641: output1188/A(383,158) place52641/Y(569,157)
    net52948: output1481/A(191,164) place52948/Y(377,164)

The tile's issue pins are on its east edge, and the ports of columns A and
B started at the west end of their notch segments, so the placer put the
output buffers west of the tiles. The nets then cross the tiles, which
have no horizontal track on the top's layers. The ports now end at the
column's east edge (``flow/top_floorplan.tcl``, floorplan specification,
section 3), which top-r16 tests (section 4).

The vertical markers over the tiles belong to the broadcast nets of the
tiles above the lowest of each column. One copy of the broadcast register
serves each column, so its 920 ``grp_`` nets to a tile cross every tile
below it on M7, the only layer that the tiles leave open. Over tile 0 the
markers read a capacity of 4 tracks per gcell of 0.57 um (about 7 per um)
and a usage of 5 to 7, on nets such as ``grp_count[26]``, ``grp_held[1]``
and ``grp_op[578]``. The tile abstract puts all of its south pins
(``grp_``, ``wake_``, ``issue_wake_``, about 1,000 in all) between x = 40
and 140 um of its 181 um width, so the bus must narrow over the tile below
to reach them, and the overflow gathers in a cross at the middle of each
column. Spreading the south pins over the tile's whole width, or more
vertical track per column, would relieve it. Both change the tile and are
open.

4 top-r16
=========

top-r16 repeats top-r15 with the issue ports of columns A and B ending at
the column's east edge (commit a2a593c). It was placed and routed globally
the same way. Global placement took 6,507 s.

========================= ============ ============
Figure                    top-r15      top-r16
========================= ============ ============
WNS after placement       -42.5 ps     -46.3 ps
TNS after placement       -1.08 ns     -0.72 ns
SLVT share                8.1%         9.7%
Wire length (route)       3.07 m       3.04 m
Horizontal overflow       71,229       35,459
(M2, M4, M6)
Vertical overflow         127,500      126,144
(M3, M5, M7)
Total overflow            198,729      161,603
========================= ============ ============

The horizontal overflow halved, and the vertical overflow, which comes
from the broadcast bus over the lower tiles, stayed. The worst placed path
is again the steer stage to the column A broadcast copy. The map is below.

.. image:: img/top_r16_congestion.png

5 Not run
=========

Clock trees, a global route with 50 passes, detailed routing and sign-off
of these placements.
