=====================================================
top-r21: copies fixed through global placement
=====================================================

top-r21 places the top of RTL commit fa81f1b against the placed abstract
of tile-r9 (``TILE_BUILD_DIR=build/tile_r9``; tile-r11 is the same build)
with the placement flow of commit bba9193, and takes it through the tile
grid, the clock trees with hold cells and a three-pass global route
(``GRT_ITERATIONS=3 make grt``) with the flow of commit 2be564f, on six
threads. Synthesis, floorplan and grid are those of top-r20 (no input
changed). A control, top-r21b, ran beside it from a work tree of the same
commit in which only the top's density line was taken out, so that it
placed at the tile's 0.62. Changes against top-r20:

* the distribution and broadcast copies and their output chains are fixed
  below their tiles before global placement (``flow/top_copy_places.tcl``,
  sourced by ``flow/top_anchors.tcl``) and freed afterwards, so that the
  timing-driven placer puts their input cones against them; top-r20 moved
  them only after global placement;
* each column's broadcast copy is spread over as many rows as hold it at a
  quarter of its area (half in top-r20), against the hot band of top-ir3;
* the steering field moves from x = 300-350 um to 260-310 um, where the
  longest wire to the west column's and column B's copies is about equal;
* the top places at a density of 0.45 instead of 0.62 (top-r21 only).

1 Placement
===========

Global placement fixed 7,248 copy cells (864 distribution flops, 2,760
broadcast flops and their inverters). After it, with the placer's buffers
on the chains, 8,351 cells went to the same places in 40, 40 and 47 rows
below the three columns.

============================= ============== ============== ==============
Figure                        top-r20        top-r21b       top-r21
============================= ============== ============== ==============
density                       0.62           0.62           0.45
global placement              5,584 s        5,934 s        6,225 s
timing-driven area            +14.4%         +16.5%         +18.0%
repair and detailed placement 3,451 s        2,459 s        3,106 s
worst negative slack          -154.5 ps      -61.3 ps       -89.2 ps
total negative slack          -5,815.0 ps    -1,341.8 ps    -2,029.8 ps
cells without taps            111,251        111,939        114,075
SLVT share                    10.4%          6.4%           6.0%
``clk`` chains                1,259-1,260    1,259-1,260    1,259-1,260
============================= ============== ============== ==============

Fixing the copies before global placement took the placed worst slack
from -154.5 ps to -61.3 ps at the same density. Every failing endpoint of
top-r21 after placement (44) is a broadcast copy flop of the west column,
``u_broadcast.g_copy[2]``, the worst ``tile_q[19]``; top-r21b has 39 of
those and one dispatch register at -0.5 ps.

.. image:: img/top_r21_place.png

2 Clock trees
=============

============================== ============== ============== ==============
Figure (SS, func)              top-r20        top-r21b       top-r21
============================== ============== ============== ==============
tree stage with its repair     2,239 s        2,206 s        2,829 s
repair after the tree          -293.4 to      -287.0 to      -195.2 to
                               -176.4 ps      -91.4 ps       -125.4 ps
hold cells                     4,620          3,092          3,306
``clk`` registers (ps)         597.2-781.2    589.9-755.8    596.5-774.1
tile clock pins (ps)           411.7-475.5    389.8-455.6    389.7-455.6
worst negative slack           -175.7 ps      -97.0 ps       -123.7 ps
total negative slack           -25,485.6 ps   -6,527.0 ps    -6,930.7 ps
worst hold slack, SS and FF    9.5 ps         9.8 ps         7.0 ps
============================== ============== ============== ==============

The repair figures are the tree stage's own, in implementation mode. The
worst 100 endpoints of top-r21 after the tree: broadcast copies 56
(-123.7 ps), the tiles' ``scan_in`` from the top's chains 5 (-73.3 ps),
distribution copies 19 (-44.6 ps), dispatch registers 19 (-35.9 ps) and
one ``scan_out`` (-27.6 ps). In top-r21b the worst is the path from the
port ``scan_in[43]`` to its chain's first flop,
``u_dispatch.in_payload[409]`` (-97.0 ps): 250 um of wire and eight
buffers after the port's 400 ps, to a flop whose clock arrives 111 ps
before the tree's mean, which the port delay follows.

3 Global route
==============

Each tree database was routed with three rip-up passes. Overflow by
layer (the horizontal layers are M2, M4 and M6):

======= ============ ============ ============
Layer   top-r20      top-r21b     top-r21
======= ============ ============ ============
M2      1,491        2,667        2,060
M3      1,000        500          15
M4      810          1,514        1,015
M5      231          343          2
M6      2,857        2,663        1,669
M7      317          408          63
Total   6,706        8,095        4,824
======= ============ ============ ============

.. image:: img/top_r21_congestion.png

.. image:: img/top_r21b_congestion.png

The route stage now says which logic owns the nets of the overflowed bins
(``flow/congestion_nets.tcl``, commit 2be564f: each net traced back to
its nearest register or port, each bin's overflow shared among its nets).
The largest owners:

=============================== ========== ========== ==========
Owner                           top-r20    top-r21b   top-r21
=============================== ========== ========== ==========
``u_steer.u_queue``             1,798      1,877      833
``u_dispatch.read_lower``       631        1,517      690
``u_scoreboard.entry_q``        529        1,121      683
``u_dispatch.read_upper``       344        666        353
``u_scoreboard.pending_lower_q`` 211       522        314
``u_wake_dist.pin_tag_q``       26         63         249
``u_broadcast.g_copy``          1,357      298        183
port ``test_mode``              315        312        0
=============================== ========== ========== ==========

With the copies fixed, the overflow over the tiles of columns A and B is
gone, and the broadcast copies' share falls from 1,357 to 183-298. What
is left lies in the scoreboard's field, x = 400 to 500 um and y = 0 to
150 um: the one-hot read selects (``read_lower`` and ``read_upper``, 24
reads of 16 bits each, every bit reaching its entries across the field),
the entries and their pending bits, and the steering queue's nets, which
leave the queue's ring near the dispatch ports in the east region and run
west along the strip's top. The lower density spreads the field and
takes the overflow from 8,095 to 4,824.

Timing on the route's parasitics (func, SS):

=============================== ============== ============== ==============
Figure                          top-r20        top-r21b       top-r21
=============================== ============== ============== ==============
worst negative slack            -251.8 ps      -306.5 ps      -357.0 ps
total negative slack            -74,212 ps     -170,592 ps    -596,183 ps
worst hold slack, SS            -46.0 ps       -20.2 ps       -39.4 ps
=============================== ============== ============== ==============

The route reads far worse than the tree's estimate: in top-r21, 94 of the
worst 100 endpoints are the steering queue's ring registers
(``u_steer.u_queue.ring_q``, -320.1 ps) and 6 are broadcast copies
(-357.0 ps, from ``u_steer.u_queue.head_q[3]`` through the steering
select, where one repeater on the route's wire takes 350 ps). The detours
of an overflowed route make these figures; they are read as a sign of
where the congestion lies, not as the timing of a finished route.

The route's slew report names the port ``test_mode``: it drives its 12
sinks (the reset gates' test bypass and the tiles' ``test_mode`` pins)
across the die without a buffer, at up to 3.8 ns of slew against
0.32 ns. Case analysis holds it in every mode, so no timing path runs
through it, and repair has left it alone in every top run so far; it is
a slew violation all the same, and in top-r20 and top-r21b its one long
net lay along y = 150 um over the west column's lowest tile, where no
horizontal track is free.

4 What follows
==============

top-r22 keeps the copies fixed and lowers the density to 0.35, and
widens the scoreboard's field by 30 um to the west (commit 01a5435). A
global route of top-r21's tree database with 50 passes runs in a folder
of its own (``build/top_r21g50``); it had reached its eleventh pass after
half an hour and is not part of this record. From commit 01bd87e the tree
stage lifts ``test_mode``'s case analysis for its design repair: in a
trial session on top-r21's placed database that repair put a buffer on
the port and inserted 15 buffers in all (219 slew and one capacitance
violation found over the whole design); the slews left after it were not
read, and no tree stage has run with it yet.

5 Not run
=========

Detailed route, GDS, views, sign-off and flat timing of these databases:
the route overflows.
