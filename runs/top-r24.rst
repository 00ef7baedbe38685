=====================================================
top-r24: the top with the grid of top-ir6
=====================================================

top-r24 builds the top from commit ae9f8fd, whose grid has M8 and M9
straps of 2.0 um (record top-ir6), in a work tree of that commit
(``make cts LEVEL=sched_top NUM_THREADS=6`` with
``TILE_BUILD_DIR=build/tile_r9``). Synthesis and floorplan were taken from
top-r23b's build folder, since their inputs are unchanged and their stamps
matched; every stage from the grid on ran.

1 Figures
=========

============================== ============== ==============
Figure                         top-r23b       top-r24
============================== ============== ==============
grid stage                     1.6 um M8, M9  2.0 um M8, M9 (9 s)
global placement               9,011 s        9,133 s
WNS after placement            -47.4 ps       -47.4 ps
WNS after the trees            -67.6 ps       -67.6 ps
TNS after the trees            -2,196.6 ps    -2,196.6 ps
hold after the trees, SS, FF   9.8 ps         9.8 ps
cells without taps             118,935        118,935
SLVT share                     5.7%           5.7%
============================== ============== ==============

The global placement log and the placed timing report of top-r24 are
those of top-r23b line for line, and after the trees the timing report
differs only in the insertion delay of ``axi_clk`` by 0.1 ps (mean
register arrival 642.6 against 642.7 ps). The new straps on M8 and M9 do
not change placement or the trees, and the flow repeats exactly at six
threads.

2 What follows
==============

The database after the trees (``build/top_r24/4_cts.odb``) goes to the
timing-driven route stage of commit 54a66ee, and then to the detailed
route. Its early IR run (``make ir-early`` on its placed database) and
the sign-off IR check on its routed database are not yet run; top-ir6
measured the same grid on the same placement.

3 Not run
=========

Global and detailed route, GDS, sign-off, flat timing and IR of top-r24.
