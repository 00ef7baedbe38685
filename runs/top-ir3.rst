=====================================================
top-ir3: early top IR drop of top-r20
=====================================================

top-ir3 repeats the early IR run of top-ir2 on the placed database of
top-r20 (``make ir-early`` with the check of commit 7c8b905, two
threads, 2,101 s with the bench build of 930 s). The method is that of
top-ir2, section 1: the bump map's 210 VDD and 210 VSS feed points, the
chain storm on the placed netlist (``BENCH PASS``, eight ops per cycle),
18.44 mW for each tile and the solver's own model of a tile's current.

1 Figures
=========

============================== ================ ================
Figure                         top-ir2          top-ir3
============================== ================ ================
database                       top-r19, placed  top-r20, placed
top cells, power               63.85 mW         70.26 mW
VDD, top grid and cells        2.648%           2.696%
VSS, top grid and cells        2.500%           2.558%
worst VDD cell at (um)         101.5, 196.8     91.2, 118.5
cells without a VSS strap      31               0
limit, top                     2.0%             2.0%
============================== ================ ================

The row under the notch now ends at the notch, and no cell is left
without a VSS path. The worst drop moved with the broadcast copies: from
the channel between tiles 4 and 5 to the band of the strip just below the
lowest tile of each column, where top-r20 puts each copy's 920 flops and
their output inverters in 20 to 24 rows, all switching with every group of
the chain storm. The band below the west column is the worst. The top's
cells draw 6.4 mW more; which cells account for it has not been read. Both rails still miss the top's share of 2.0%, and
the driver ends with a failing status::

    CHECK VDD top grid 2.696 % against 2.0 %: ABOVE
    CHECK VSS top grid 2.558 % against 2.0 %: ABOVE

.. image:: img/top_ir3_vdd.png

.. image:: img/top_ir3_vss.png

2 What follows
==============

Spreading a copy over fewer rows at lower density, or adding straps under
the copies' band, has not been tried. The grid between the M1 and M2 rails
and the M7 straps has no strap in the strip on M3 to M6. The run with the
tiles' current spread over their vias was not repeated here.
