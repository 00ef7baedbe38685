=====================================================
top-r23: anchor fields as grids, copy clock offsets
=====================================================

top-r23 and top-r23b place the top of RTL commit fa81f1b against the
placed abstract of tile-r9 (``TILE_BUILD_DIR=build/tile_r9``) on six
threads, with synthesis, floorplan and grid of top-r20. top-r23 ran the
flow of commit 09f3994 at density 0.35 in ``build/sched_top``. top-r23b
ran beside it from a work tree of the same commit with the density line
set to 0.45 and the tree stage of commit c44c971. Its flow equals that of
commit 20c1ff8 but for comments. Changes against top-r21:

* the registers of the steering and scoreboard fields are spread over
  their fields in a grid of equal pitch in x and y, filled in name order
  (``flow/top_anchors.tcl``); they used to go round every row of the field,
  which put the scoreboard's 1,280 registers into four columns of 424 rows;
* the scoreboard's field is 30 um wider to the west (x = 370 to 590 um);
* the tree stage lifts ``test_mode``'s case analysis for its design repair
  (commit 01bd87e), and clocks the copy flops whose input fails later, one
  buffer at a time, while their paths to the tiles keep 65 ps (commit
  c44c971; constraints specification, section 2).

top-r22, at density 0.35 with the old fields, was stopped in global
placement when the cause below was found, and has no figures.

1 Cause
=======

The three-pass route of top-r21 overflowed in 10 um bands running the
whole height of the strip at x = 400, 440 to 450 and 490 to 500 um, 400
to 450 of its 4,808 horizontal overflow in each 10 x 20 um bin of them
and nearly none between. In those bands about 440 scoreboard registers
stood one above the other (``u_scoreboard.*`` in 10 um slices of the
placed database), the four columns that the field's row-by-row fill
made. Every read network of the scoreboard converged on them.

2 Placement
===========

============================= ============== ============== ==============
Figure                        top-r21        top-r23        top-r23b
============================= ============== ============== ==============
density                       0.45           0.35           0.45
fields                        columns        grid           grid
global placement              6,225 s        9,596 s        9,011 s
timing-driven area            +18.0%         +18.9%         +16.9%
repair and detailed placement 3,106 s        2,390 s        2,331 s
worst negative slack          -89.2 ps       -80.9 ps       -47.4 ps
total negative slack          -2,029.8 ps    -1,781.2 ps    -751.0 ps
cells without taps            114,075        115,257        112,813
SLVT share                    6.0%           8.4%           5.4%
============================= ============== ============== ==============

Global placement took 45% longer with the grid fields at 0.45 (9,011 s
against 6,225 s), most of it in the timing-driven repair that
starts at 63% overflow, and longer still at 0.35. top-r23b meets the
placement target of -50 ps. top-r23 was stopped after
placement, since it placed 33 ps worse at more run time.

.. image:: img/top_r23b_place.png

In slices of 10 um across the strip at x = 400 to 510 um, top-r23b's
cells now fill 38 to 42% of each slice, with the scoreboard's cells
spread evenly among them.

3 Global route of the placed database
=====================================

Before the tree, copies of top-r23b's placed database and of its global
placement were routed by hand with the flow's obstruction and route
scripts (``flow/top_tile_obstructions.tcl``, ``flow/top_global_route.tcl``
with ``GRT_ITERATIONS`` of 3 and 10), to judge the fields. Tree buffers and hold cells are
missing there, and the timing of those routes is meaningless, since the
clock nets have no tree.

=============================== ============ ============ ============
Layer                           global       placed,      placed,
                                placement,   3 passes     10 passes
                                3 passes
=============================== ============ ============ ============
M2                              667          359          15
M3                              474          368          2
M4                              351          368          24
M5                              36           50           0
M6                              3,773        776          31
M7                              38           135          0
Total                           5,339        2,056        72
=============================== ============ ============ ============

.. image:: img/top_r23b_congestion_place.png

.. image:: img/top_r23b_congestion_place10.png

The bands are gone. After three passes the overflow lies in scattered
bins of the strip at x = 410 to 440 um and in two spots over tile 2,
where column B's broadcast copy climbs to tile 3 on M7 beside the tile's
``grp_count`` pins; with ten passes 72 remain, in the strip at x = 420 to
430 um, owned by the steering queue (17.5), the scoreboard's entries
(10.4) and the dispatch register (5.9). The global placement alone overflowed on M6 over tiles 0 and 2 as well,
on the nets of the tiles' issue outputs, which no longer overflow on the
placed database.

.. image:: img/top_r23b_congestion_gp.png

4 Clock trees
=============

============================== ============== ==============
Figure (SS, func)              top-r21        top-r23b
============================== ============== ==============
tree stage with its repair     2,829 s        2,518 s
copy offset buffers            none           255
hold cells                     3,306          3,948
``clk`` registers (ps)         596.5-774.1    598.9-771.0
tile clock pins (ps)           389.7-455.6    396.2-462.1
worst negative slack           -123.7 ps      -67.6 ps
total negative slack           -6,930.7 ps    -2,196.6 ps
worst hold slack, SS and FF    7.0 ps         9.8 ps
============================== ============== ==============

The copy offsets took the failing copy flops through six levels (233
flops behind 88 buffers at the first). The worst 100 endpoints after the
tree: the tiles' ``scan_in`` from the top's chains 6 (-67.6 ps), the
distribution copies 31 (-48.2 ps), the broadcast copies 9 (-40.3 ps), the
dispatch registers 52 (-33.8 ps) and two ``scan_out`` ports (-30.2 ps).

With ``test_mode``'s case analysis lifted for the tree stage's design
repair, the port net has its buffers: the worst slew after the tree falls
from 3,515 ps at the reset gates' test inputs (top-r21) to 782 ps. Still,
387 pins are above the 320 ps limit after the tree (401 in top-r21), the
worst at the inputs of distribution copy flops and their buffers; no
repair after the tree has reached them yet.

5 Global route of the tree
==========================

The trees' database went to the route stage with its default of up to 50
rip-up passes (``make grt``), since three passes on the placed database
left 2,056 overflow and ten left 72. It was stopped in its sixteenth pass,
after an hour, with the overflow not yet cleared, so it has no figures
here.

A three-pass route of the trees, which the stage's chained ``make`` had
started, was stopped at its start in favour of that run. A slip while
stopping top-r23 also ended top-r23b's first tree stage after its tile
grid; the stage was run again from the same placed database.

6 What follows
==============

The route of the trees decides whether detailed routing can start. Left
in the strip are the steering queue's nets and the scoreboard's entries
at x = 420 to 430 um. The tiles' ``scan_in`` pins fed by the top's chains
and the copies' inputs lead the timing, and 387 pins exceed the slew
limit after the tree. The copy bands set the top's IR drop (top-ir5).

7 Not run
=========

Detailed route, GDS, views, sign-off and flat timing of these databases,
and a global route of top-r23b's trees to the end.
