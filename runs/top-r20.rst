=====================================================
top-r20: copies below the tiles, a gate per copy
=====================================================

top-r20 places the top of RTL commit fa81f1b against the placed abstract
of tile-r9 and takes it through the tile grid, the clock trees with hold
cells and a global route, on six threads. It answers the findings of
top-r19 and top-ir2 with four changes:

* the row whose upper edge lies on the notch's south edge ends at the
  notch, so no cell sits under the VSS rail stretch that the grid builder
  leaves out (commit 25af105, ``flow/top_floorplan.tcl``);
* each flop of a column's broadcast copy goes below its ``grp_`` pin on the
  column's lowest tile, into the strip, instead of the channel above that
  tile, where the copies' inputs and outputs overflowed (commit 25af105,
  ``flow/top_wake_copies.tcl``);
* ``scan_en`` gets the whole cycle in implementation mode, since it changes
  only between 100 MHz shift cycles (commit 25af105, constraints
  specification and ``constraints/sched_top_scan.sdc``);
* in the tree stage, each copy of the distribution register gets its own
  reset gate, the reset ports keep their SDC delay in the repair session,
  and setup repair runs 2,000 iterations over every failing endpoint
  (commit 7c8b905, ``flow/top_cts.tcl``, ``flow/top_copy_gates.tcl``).

The placement stages ran with the flow of commit 25af105 and the tree and
route stages with that of commit 7c8b905. The build started from the
synthesized netlist of top-r19 (same RTL and synthesis script).

1 Trials on the placement of top-r19
====================================

Four trials took the placed database of top-r19 through the tree stage,
each in a folder of its own, before top-r20 reached it.

================ =============================================== ====================================
Trial            Change                                          Result after the tree (SS)
================ =============================================== ====================================
top-r19c         tree without ``-repair_clock_nets``              registers 812.6 to 1,142.1 ps, -502.5 ps
top-r19d         tree with ``-distance_between_buffers 100``      registers 508.1 to 719.1 ps, -260.7 ps
top-r19e         setup repair after the tree, 200 passes          stuck at -280.3 ps on the reset
                 then with the reset ports mended                 -248.9 to -188.0 ps in 2,400 iterations
top-r19f         the tree stage of commit 7c8b905                 -76.3 ps, TNS -3.19 ns (func, before hold)
================ =============================================== ====================================

Without the builder's repair of the clock nets the tree is far later and
wider, and buffers every 100 um shorten the tree by 87 ps without
narrowing it, so the tree stays as it was. Trial top-r19e found why setup
repair after the tree never reached the wakeup paths: the repair session
adds the tree's mean arrival to every input delay, also to the reset
ports', whose delay hangs on the bare clock in the SDC, so
``u_core_reset.stage1_n`` read -280 ps there (while the stage report, which
reads the SDC itself, gives it +341 ps), and the four passes on the worst
endpoint of top-r19 went to it. With the reset delays restored it worked
down to the tags and stopped at -188.0 ps on
``u_wake_dist.g_copy[5].issue_valid_q[7]``, whose path ran::

    u_tile7/issue_wake_valid (sched_tile)     584.6  1060.9
    five buffers down to the strip                   1487.6
    _094952_/Y (AND2x2_ASAP7_75t_SL)           83.6  1571.2
    four buffers back up                             1811.6
    u_wake_dist.g_copy[5].issue_valid_q[7]/D          1818.6
    slack                                            -248.9

The AND2 is the valid bit's synchronous reset, one gate shared by all
eight copies and placed in the strip. The tree stage of commit 7c8b905
clones it for each copy (trial top-r19f: 96 clones of 12 gates on the
final flow, 352 of 44 in the trial, which also cloned the inverters
behind the completion pin register and was then narrowed to the reset
gates). The trials ran on four threads, and the figures of top-r19c and
top-r19d are the tree stage's own worst slack in implementation mode.

2 Placement
===========

Global placement took 5,584 s (timing-driven area +14.4%), and repair with
detailed placement 3,451 s. The scan_en paths no longer fail in
implementation mode: the first repair began with 1,232 failing endpoints
against 15,198 in top-r19.

============================= ============== ==============
Figure                        top-r19        top-r20
============================= ============== ==============
worst negative slack          -9.4 ps        -154.5 ps
total negative slack          -53.0 ps       -5,815.0 ps
cells without taps            110,824        111,251
utilization                   45.4%          45.5%
SLVT share                    8.9%           10.4%
``clk`` chains                1,259-1,260    1,259-1,260
============================= ============== ==============

All 100 worst endpoints are broadcast copy flops, the worst in the west
column's copy (``u_broadcast.g_copy[2].tile_q[21]``). The steering logic
ahead of them is 834 ps deep from ``u_steer.remain_q[3]`` and sits where
global placement put it for copies in the channels; the copy's flops now
lie under the pins of tile 4, up to 300 um west of the steering field,
and the wire after the last gate took 250 ps. Moving the copies after
global placement left their input cone behind. Fixing the copies below
their tiles before global placement, so that the cone is placed against
them, has not been run.

3 Clock trees
=============

The tree stage took 2,239 s with its repair and the hold stage 561 s
(4,620 hold cells). The clock report at SS reads as follows.

============================ ============== ==============
Sinks                        top-r19        top-r20
============================ ============== ==============
``clk`` registers            598.9-792.6    597.2-781.2
``axi_clk`` registers        619.0-691.5    615.5-673.7
tile clock pins              418.9-484.1    411.7-475.5
tile registers (pin + delay) 595.0-660.2    587.7-651.6
============================ ============== ==============

Setup repair after the tree took the worst slack from -293.4 to -176.4 ps
and the failing endpoints' total from -66.0 to -31.2 ns (impl mode). The
stage report (func, SS) reads::

    worst negative slack             -175.7 ps
    total negative slack           -25485.6 ps
    worst hold slack, SS and FF         9.5 ps

============================================== ========= ===========
Worst 100 endpoints                            Count     Worst (ps)
============================================== ========= ===========
broadcast copies                               94        -175.7
``scan_out``                                   2         -72.0
``u_tile3/scan_in``                            1         -67.4
steering queue                                 1         -60.3
tile 7 ``wake_issue_tag`` and ``wake_cmpl_tag`` 2         -57.4
============================================== ========= ===========

The wakeup paths, -248.9 ps after the tree of top-r19, are at -57.4 ps,
and the reset synchronizer has +341.3 ps. The broadcast copies' inputs
(section 2) are now the worst. Hold is met at both corners with 9.5 ps.

4 Global route
==============

The tree's database was routed with three rip-up passes in a folder of
its own (``GRT_ITERATIONS=3``, as for top-r19), with the flow of commit
7c8b905. The last lines of the route::

    M2             2701099        807073           29.88%             5 /  0 / 1491
    M3             3367108        872181           25.90%             1 /  3 / 1000
    M4             2986948        909319           30.44%             5 /  0 / 810
    M5             2766629        569180           20.57%             1 /  2 / 231
    M6             2368928        517947           21.86%             4 /  1 / 2857
    M7             4856319       1197552           24.66%             2 /  2 / 317
    Total         19047031       4873252           25.59%            18 /  8 / 6706

The overflow is 6,706 against 13,643 for top-r19, and M6 carries 2,857
against 9,496. The channels of the west column are clear. What is left
lies over the east half of tiles 0 and 1 next to the channel between
columns A and B, along the channel between tiles 0 and 1, and in the strip
under column B, where it rises over tile 2 in vertical bands above the
scoreboard's field (x = 400 to 590 um). Which nets fill those bins has not
been read.

.. image:: img/top_r20_congestion.png

Timing on the route's parasitics (func, SS)::

    worst negative slack             -251.8 ps
    total negative slack           -74212.0 ps
    worst hold slack, SS              -46.0 ps

Of the 100 worst endpoints, 78 are broadcast copies (worst -251.8 ps), 21
in the resolve stage (-157.3 ps) and one in the steering stage (-125.8
ps). The route reads the copies' inputs 76 ps slower than the tree's
estimate, and hold at SS misses by 46.0 ps, which the tree's estimate had
met. The full route of the stage (50 passes, ``make grt``) was still
running when this record was written, and its result is not part of it.

5 Not run
=========

Detailed route, GDS, views, sign-off and flat timing of this database:
the timing after the tree is -175.7 ps.
