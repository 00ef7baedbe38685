=====================================================
top-ir4: early top IR drop of top-r21
=====================================================

top-ir4 repeats the early IR run of top-ir3 on the placed database of
top-r21 (``make ir-early TILE_BUILD_DIR=build/tile_r9`` with the check of
commit d08431d, two threads, 2,173 s with the bench build). The method is
that of top-ir2, section 1: the bump map's 210 VDD and 210 VSS feed
points, the chain storm on the placed netlist (``BENCH PASS``), 18.44 mW
for each tile and the solver's own model of a tile's current. The tile
folder is given because ``build/sched_tile`` holds the routed tile of
tile-r11, which has no placed abstract; tile-r9's is the same build.

1 Figures
=========

============================== ================ ================
Figure                         top-ir3          top-ir4
============================== ================ ================
database                       top-r20, placed  top-r21, placed
top cells, power               70.26 mW         68.87 mW
VDD, top grid and cells        2.696%           2.186%
VSS, top grid and cells        2.558%           1.951%
worst VDD point (um)           91.5, 118.5      468.5, 115.5
worst VSS point (um)           105.5, 113.5     468.5, 171.5
limit, top                     2.0%             2.0%
============================== ================ ================

top-r21 spreads each column's broadcast copy over 40 to 47 rows at a
quarter of its area (20 to 24 rows at half in top-r20), and the drop on
VDD falls by 0.51 points and on VSS by 0.61. VSS is now within the top's
share; VDD misses it by 0.186 points, worst in the band below column B's
lowest tile (tile 2), where the copy's band meets the scoreboard's
field. The driver ends with a failing status::

    CHECK VDD top grid 2.186 % against 2.0 %: ABOVE
    CHECK VSS top grid 1.951 % against 2.0 %: within

.. image:: img/top_ir4_vdd.png

.. image:: img/top_ir4_vss.png

In the run folder the maps were named ``top_ir2_vdd.png`` and
``top_ir2_vss.png``, a name fixed in ``tests/top_ir_early.sh`` since
top-ir2; they were copied here under this run's name, and the check now
names them ``ir_map_vdd.png`` and ``ir_map_vss.png``.

2 What follows
==============

The VDD map still shows the band below each column's lowest tile and the
columns over the tiles. No strap on M3 to M6 has been added in the strip.
top-r22 places at a lower density, which spreads the scoreboard's field
that meets the copy band under column B; it has not been run through IR.
