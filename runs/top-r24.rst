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

2 Global route with the repair in its session
=============================================

The trees' database went to the route stage of commit 9ff597d
(``make grt``, six threads), whose session routes, then repairs slew and
capacitance on the route's parasitics and routes the changed nets again:

=================================== ==============
Figure                              top-r24
=================================== ==============
rip-up passes                       21
overflow                            0
global route runtime                7,097 s
wire length                         3,205,930 um
pins above the slew limit, before   850
pins above the cap limit, before    22
buffers inserted, cells resized     524, 423
repair and incremental route        5,250 s
pins above the slew limit, after    1,975
pins above the cap limit, after     17
worst negative slack, after         -1,484.9 ps
total negative slack, after         -280,239.1 ps
worst hold slack, SS, after         -187.2 ps
=================================== ==============

The route itself repeats top-r23b's timing-driven route (3,206,827 um).
The repair made it worse: the 20 worst endpoints are broadcast copies
(``u_broadcast.g_copy[1].op_q[216]`` at -1,484.9 ps, arrival 2,667.3 ps),
and the incremental route of the changed nets took 5,250 s against 421 s
for the same steps in a session of their own on top-r23b's saved route
(record top-r23, section 5). The in-session result was not traced
further; the database is kept as ``5_1_grt_insession.odb`` and is not
used. From commit d864619 the repair is a stage of its own
(``flow/top_grt_repair.tcl``) that reads the saved route, as the trial
did, and top-r24's route is run again with it.

3 Global route and the repair in a session of its own
=====================================================

The route and repair stages of commit d864619 (``make grt``, six threads)
ran again on the trees' database:

=================================== ============== ==============
Figure (func, SS, route parasitics) before repair  after repair
=================================== ============== ==============
worst negative slack                -60.9 ps       -159.6 ps
total negative slack                -2,400.4 ps    -6,605.3 ps
worst hold slack                    -8.6 ps        -31.1 ps
pins above the slew limit           850            67
pins above the capacitance limit    22             0
=================================== ============== ==============

The route took 7,029 s (stage) with no overflow, and the repair stage
571 s, of which 329 s repair and incremental route, with no congestion
marker. Setup after the repair is worse than top-r23b's trial (-65.8 ps)
at a few endpoints only: column C's broadcast copy ``tile_q[13]`` at
-159.6 ps, then -92.2 ps and below, with ``u_tile7/scan_in[3]`` at
-63.4 ps. The route before the repair is kept as ``5_1_grt_route.odb``
and the repaired one as ``5_1_grt.odb``.

4 What follows
==============

The repaired route (``build/top_r24/5_1_grt.odb``) is the start for the
detailed route once the strip's crowded band, where top-r23b's router
left its violations (record top-r23, section 6), has been given room. Its early IR run (``make ir-early`` on its placed database) and
the sign-off IR check on its routed database are not yet run; top-ir6
measured the same grid on the same placement.

5 Not run
=========

Detailed route, GDS, sign-off, flat timing and IR of top-r24.
