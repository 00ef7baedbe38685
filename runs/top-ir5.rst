=====================================================
top-ir5: early top IR drop of top-r23b
=====================================================

top-ir5 repeats the early IR run of top-ir4 on the placed database of
top-r23b (``tests/top_ir_early.sh`` on its ``4_place.odb`` with
``TILE_BUILD_DIR=build/tile_r9``, the check of commit 20c1ff8, two
threads, 1,901 s with the bench build). The method is that of top-ir2,
section 1: the bump map's 210 VDD and 210 VSS feed points, the chain storm
on the placed netlist (``BENCH PASS``), 18.44 mW for each tile and the
solver's own model of a tile's current.

1 Figures
=========

============================== ================ ================
Figure                         top-ir4          top-ir5
============================== ================ ================
database                       top-r21, placed  top-r23b, placed
top cells, power               68.87 mW         68.04 mW
VDD, top grid and cells        2.186%           2.192%
VSS, top grid and cells        1.951%           1.962%
worst VDD point (um)           468.5, 115.5     478.5, 113.5
worst VSS point (um)           468.5, 171.5     468.5, 171.5
limit, top                     2.0%             2.0%
============================== ================ ================

Spreading the scoreboard's entries over their field left the drop where it
was. The worst VDD point lies in the rows of column B's broadcast copy,
just below tile 2. The worst cell, ``place49218`` at 477.9, 113.4 um, is a
buffer on the input of a copy flop of that column
(``u_broadcast.g_copy[1].op_q[249]``), so the copy band and its input
buffers, not the scoreboard's field beside them, set the drop there. The driver ends with a
failing status::

    CHECK VDD top grid 2.192 % against 2.0 %: ABOVE
    CHECK VSS top grid 1.962 % against 2.0 %: within

.. image:: img/top_ir5_vdd.png

.. image:: img/top_ir5_vss.png

2 What follows
==============

The copy bands take a quarter of their rows' area. Spreading them over
more rows, or straps on M3 to M6 over the band, are the next changes; none
has been run. The sign-off IR check needs a routed and extracted top.
