=====================================================
top-ir6: early top IR drop with wider M8 and M9 straps
=====================================================

top-ir6 lays the top's grid again on the placed database of top-r23b with
other M8 and M9 straps, and repeats the early IR run of top-ir5 on each
(``tests/top_ir_early.sh`` with ``TILE_BUILD_DIR=build/tile_r9``, two
threads, the chain storm's activity of top-ir5 given by
``TOP_IR_ACTIVITY``, the check unchanged since commit 7e29b07). Each variant's grid was
made by an uncommitted script that removes the grid (``pdngen -ripup``) and
builds it with the commands of ``flow/top_pdn.tcl``, changing only the M8
and M9 straps. Variant v4 is the grid that ``flow/top_pdn.tcl`` builds from
this record's commit on; no top has yet been placed or routed with it.

1 Why
=====

The drop maps of top-ir5 per layer read 11.7 mV of the worst 15.3 mV
already on M9 (worst at 95, 308 um, between bumps) and 12.3 mV on M8, so
most of the drop lies in the two top layers, which carry no signal at the
top. Both were 1.6 um wide, M8 at a pitch of 12.5 um and M9 at 25 um (one
pair under each bump column and one halfway). The technology LEF allows
M8 2.0 um at most, the deck's M9.W.5 states the same for M9, and two wide
straps of 2.0 um need 1.0 um between them.

2 Figures
=========

============ ================== ================== ========= ========= ============== ==============
Variant      M8                 M9                 VDD       VSS       VDD tile pins  VSS tile pins
============ ================== ================== ========= ========= ============== ==============
top-ir5      1.6 um, 12.5 um    1.6 um, 25 um      2.192%    1.962%    2.93% (PSM)    2.52% (PSM)
v1           2.0 um, 6.25 um    3.0 um, 12.5 um    1.302%    1.363%    2.010%         1.793%
v2           2.0 um, 6.25 um    1.6 um, 25 um      1.490%    1.482%    2.133%         1.895%
v3           1.6 um, 12.5 um    3.0 um, 12.5 um    1.906%    1.715%    2.731%         2.293%
v4           2.0 um, 6.25 um    2.0 um, 12.5 um    1.287%    1.312%    2.012%         1.807%
============ ================== ================== ========= ========= ============== ==============

The pitch of M8 is that of one VDD and one VSS strap; M9 keeps its pairs 8
um apart under the bump columns (VDD at x = 21 um, VSS at 29 um) and gets a
second pair 12.5 um over. The VDD and VSS columns are the drop of the
top's grid and cells against the top's limit of 2.0%. The tile-pin
columns are the solver's node at each tile's M6 pins, where the tile's
whole current enters at the pin shapes' centres (top-ir5 gave only the
solver's worst, 2.93% and 2.52%, which is that node); they are a figure of
the model, not of the check. Doubling M8 is most of the gain; widening M9
alone gives little.

v4's worst VDD point is still the input buffer of column B's broadcast
copy band below tile 2 (``place49218`` at 478.2, 113.7 um, 9.01 mV); its
worst VSS point is an input buffer at the east edge (``input659`` at
596.4, 176.6 um, 9.18 mV). The driver ends::

    CHECK VDD top grid 1.287 % against 2.0 %: within
    CHECK VSS top grid 1.312 % against 2.0 %: within

.. image:: img/top_ir6_vdd.png

.. image:: img/top_ir6_vss.png

3 What follows
==============

top-r23b and its global routes keep the old grid. top-r24, built from
this record's commit, has grid v4 from ``flow/top_pdn.tcl`` (record
top-r24); its early IR run and the sign-off check on a routed database are
not yet run.
