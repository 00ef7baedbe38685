===============================================
top-r26: the top rebuilt with the mended RTL
===============================================

top-r26 builds the top from synthesis with the RTL and flow of commit
cfef169 (counts one lower for later groups, LEAVE_THRESHOLD reset of 6,
widths that follow ``ENTRIES``; specification, section 9.3), the grid of
commit eba9476 from the grid stage on, and the constraints of commit
ee3156a (``axi_rst_n`` against ``axi_clk`` in shift mode). It places
against the abstract of the placed tile-r12 and takes tile-r12's hand-off
views from the tree on. Every stage ran on six threads on a new machine
with an empty build folder.

1 Synthesis and placement
=========================

Synthesis gives 89,092 cells (88,725 in top-r19 with the RTL of commit
fa81f1b). Global placement took 4,689 s and repair with detailed placement
2,200 s. The placed top reads as listed below, beside top-r23b, the last
top placed with the earlier RTL.

=============================== ============ ============
Figure                          top-r23b     top-r26
=============================== ============ ============
WNS after placement, SS func    -47.4 ps     -59.0 ps
TNS after placement             not kept     -1.27 ns
cells without taps, placed      not kept     113,852
utilization (tiles included)    not kept     45.6%
SLVT share                      5.4%         5.2%
WNS after the trees             -67.6 ps     -45.7 ps
TNS after the trees             -2.2 ns      -4.06 ns
hold after the trees            9.8 ps       9.7 ps
=============================== ============ ============

The worst placed paths run from the steering registers
(``u_steer.remain_q[3]``) to the column copy of the broadcast register
below column B (``u_broadcast.g_copy[2].tile_q``). After the trees
(946 s, with 273 s of hold cells) the worst path is the completion tag
input ``cmpl_tag[0]`` to its pin register in the distribution block. The
clk registers arrive from 596.7 to 850.0 ps at SS, and the tiles' clock
pins from 396.1 to 461.7 ps, with the views' insertion delay of 176.3 ps.
The placement after the trees is ``runs/img/top_r26_cts.png``.

2 Target check
==============

The target check (``flow/check_targets.tcl`` of commit 17f2047) was run
on ``4_place.odb`` in func and shift mode. Both modes give the same
result: every item passes but the chain length::

    PASS   scan chain count   13 expected from scan_in[32], 13 traced, 15191 of 15191 flops on them
    PASS   scan chains        each from its scan_in to its scan_out
    FAIL   scan chain lengths lengths 1258, 1258, 1259, ... 1259, 91, limit 1200
    PASS   scan chain clocks  clocks {axi_clk clk} as planned
    PASS   tile scan ports    scan_in[0] to scan_in[31] through 8 tiles of 4 chains
    PASS   top floorplan      check_top_targets: 0 misses
    check_targets: 1 failed: scan chain lengths

The floorplan targets hold: every channel is 10.800 um, the notch takes
24.0% of the 598.0 x 438.5 um bounding box, the notch is blocked, the pins
are on their sides of the L and no signal pin is above M7. The chains of
1,258 and 1,259 flops are the open item ``scan_chain_length``. The check's
bad-input script (``tests/check_top_targets_negative.sh``) was run on a
copy of this placed top: each of its five spoiled copies (a flop taken off
chain 32, chain 44 clocked from ``clk``, two tile scan inputs swapped,
column B moved 5 um east, the notch's M3 obstruction removed) fails on its
own line, in 33 minutes.

3 Early IR
==========

The early IR check (``tests/top_ir_early.sh``, with the chain storm of
``+power_storm`` on the placed netlist) reads::

    FIGURE VDD top_grid 1.496 % 10.47 mV on M1 at (473.5, 117.5)
    FIGURE VDD tile_pins 2.009 % 14.06 mV on M6 of u_tile6 at (90.5, 351.5)
    FIGURE VSS top_grid 1.328 % 9.29 mV on M1 at (106.5, 117.5)
    FIGURE VSS tile_pins 1.804 % 12.63 mV on M6 of u_tile0 at (278.5, 187.5)
    CHECK VDD top grid 1.496 % against 2.0 %: within
    CHECK VSS top grid 1.328 % against 2.0 %: within

The check judges the top's own cells, which stay within 2.0% (top-r25:
1.482% on VDD). The tiles' supply pins, which the check reports but does
not judge, read 2.009% on VDD at tile 6, the upper middle of the west
column, farthest from the south bumps. The top cells take 67.8 mW and each
tile is counted at 18.44 mW (tile-r11's sign-off power). The maps are
``runs/img/top_r26_ir_vdd.png`` and ``runs/img/top_r26_ir_vss.png``.

4 Global route
==============

The timing-driven global route (``flow/top_global_route.tcl``, six
threads) started at 18:48 on the trees' database. Its congestion markers
after every fifth rip-up pass are listed below.

=========== ======= ======= ======= ======= ======= ======= ======= =======
Pass        5       10      15      20      25      30      35      40
=========== ======= ======= ======= ======= ======= ======= ======= =======
markers     758     210     112     89      10      4       1       1
=========== ======= ======= ======= ======= ======= ======= ======= =======

The passes slowed from about 2 to about 9 minutes each as the last
markers were ripped up. The last marker stayed from pass 35 to pass 40,
and the route was stopped in its 44th pass (of 50), after 3 h, so it has
no result: no timing on its parasitics, no repair stage and
no detailed route. top-r25 reached no
overflow after 22 passes on top-r23b's placement.

5 What is left
==============

top-r26 was placed on tile-r12, whose sign-off failed. The tile that is
signed off is tile-r13, whose placement differs, so the top is placed
again on tile-r13's abstract and views, with this record's RTL and flow,
before its route is judged.

6 The global route run again to its end
=======================================

To learn whether the last marker of section 4 would clear, the route
stage (``flow/top_global_route.tcl`` of commit 2712883, six threads, the
same thread count) was run again on a copy of top-r26's input
(``5_0_tile_obs.odb``, with tile-r12's views) in a build folder of its
own, while top-r27 was placed. It repeated the first run's marker counts
(758, 210, 112, 89 after 5 to 20 passes, 1 after 35 and 40) and ran all
50 passes in 3 h 52 min. The last report, after the 50th pass, is the
same marker as after the 35th::

    violation type: Horizontal congestion
        srcs: net:grp_count\[33\] net:net67164
        comment: capacity:0 usage:2 overflow:2
        bbox = (433.2000, 131.1000) - (433.7700, 131.6700) on Layer -

    [INFO GRT-0018] Total wirelength: 3783067 um
    [WARNING GRT-0115] Global routing finished with congestion.

The two nets join the strip to tile 2's and tile 3's bottom-edge pins at
x = 458 um (``grp_count[33]`` from an inverter under tile 2 to both
tiles' ``grp_count[1]``, ``net67164`` from a repeater under tile 2 to one
in the channel above it) and jog across tile 2, where no horizontal layer
is open (the final report puts the overflow of 2 on M6, which the tiles'
obstruction closes over tile 2). The route's wire
grew to 3,783,067 um against 3,283,891 um for top-r27's route, which ended
without overflow after 26 passes (record top-r27, section 4). top-r26's
placement is not used further.

