=======================================================
top-r27: the top placed on the signed-off tile-r13
=======================================================

top-r27 places the top again, with the RTL of commit cfef169 and the flow
and constraints of commit 2712883, on the abstract of tile-r13's placed
tile and, from the trees on, on tile-r13's hand-off views written from its
ECO database, the tile whose whole sign-off run reads SIGNOFF PASS (record
tile-r13). top-r26 had been placed on tile-r12, whose placement differs.
The tile's abstract was written first (``make abstract LEVEL=sched_tile``,
eight threads, 111 s for its three corners); every top stage ran in a work
tree of commit 2712883 on six threads, on the build folder of top-r26.
Synthesis and the grid did not run again, since their inputs' content was
unchanged (the synthesized netlist is top-r26's, 89,092 cells); the
floorplan stage ran again, since it reads the tile's abstract.

1 Placement and trees
=====================

Global placement took 4,574 s and repair with detailed placement 1,464 s;
the trees took 759 s and their hold cells 266 s. The figures below are at
SS in func on estimated parasitics, beside top-r26's.

=============================== ============ ============
Figure                          top-r26      top-r27
=============================== ============ ============
WNS after placement             -59.0 ps     -53.2 ps
TNS after placement             -1.27 ns     -1.04 ns
cells without taps, placed      113,852      113,850
SLVT share, placed              5.2%         6.0%
utilization after the trees     45.9%        45.9%
cells without taps, after trees 119,745      119,997
WNS after the trees             -45.7 ps     -39.0 ps
TNS after the trees             -4.06 ns     -1.44 ns
hold after the trees            9.7 ps       4.7 ps
=============================== ============ ============

The worst placed paths are as in top-r26: the steering registers
(``u_steer.remain_q[3]``) to the broadcast copy below column B
(``u_broadcast.g_copy[2].tile_q[20]``, -53.2 ps). After the trees the worst
endpoints are the scan outputs of tile 3 in func mode (``u_tile3`` to
``scan_out[13]``, -39.0 ps; ``scan_out[12]``, -38.1 ps), then the
completion tag input ``cmpl_tag[16]`` to its pin register in the
distribution block (-30.9 ps). The clk registers arrive from 601.4 to
845.1 ps at SS and the tiles' clock pins from 396.2 to 462.0 ps, with the
views' insertion delay of 176.0 ps. The placement after the trees is
``runs/img/top_r27_cts.png``.

2 Target check
==============

The target check (``flow/check_targets.tcl`` of commit 2712883) was run on
a copy of ``4_place.odb`` in func and shift mode. Both modes give the same
result as on top-r26: every item passes but the chain length::

    PASS   scan chain count   13 expected from scan_in[32], 13 traced, 15191 of 15191 flops on them
    FAIL   scan chain lengths lengths 1258, 1258, 1259, ... 1259, 91, limit 1200
    PASS   SLVT share         6.0 % of 113850 cells, limit 35 %
    PASS   tile scan ports    scan_in[0] to scan_in[31] through 8 tiles of 4 chains
    PASS   top floorplan      check_top_targets: 0 misses
    check_targets: 1 failed: scan chain lengths

Every channel is 10.800 um, the notch takes 24.0% of the 598.0 x 438.5 um
bounding box and is blocked on M1 to M9, the pins are on their sides and
no signal pin is above M7.

3 Early IR
==========

The early IR check (``tests/top_ir_early.sh``, with the chain storm of
``+power_storm`` on the placed netlist, 1,321 s) reads::

    FIGURE top_cells_mw internal 35.365 switching 32.234 leakage 0.3015 total 67.900
    FIGURE VDD top_grid 1.495 % 10.47 mV on M1 at (95.5, 118.5)
    FIGURE VDD tile_pins 2.009 % 14.06 mV on M6 of u_tile6 at (90.5, 351.5)
    FIGURE VSS top_grid 1.342 % 9.39 mV on M1 at (106.5, 117.5)
    FIGURE VSS tile_pins 1.804 % 12.63 mV on M6 of u_tile0 at (278.5, 187.5)
    CHECK VDD top grid 1.495 % against 2.0 %: within
    CHECK VSS top grid 1.342 % against 2.0 %: within

The top's cells stay within 2.0%. Each tile is counted at the script's
18.44 mW (tile-r11's sign-off power; tile-r13's is 18.504 mW), so the
tiles' supply pins read as in top-r26, 2.009% on VDD at tile 6, which the
early check reports but does not judge. The maps are
``runs/img/top_r27_ir_vdd.png`` and ``runs/img/top_r27_ir_vss.png``.

4 Global route and repair
=========================

The timing-driven global route (``make grt``, six threads) started at
00:51 on the trees' database. After five rip-up passes it reported 761
congestion markers (758 in top-r26): 504 horizontal in the strip, 134
horizontal over tile 2, where no horizontal layer is open (capacity 0),
and 121 vertical over tile 2 in one column at x = 454 um, with 9 nets on
8 M7 tracks. The tile's 1,042 bottom-edge pins (M5) lie from x = 40.4 to
140.4 um of the tile, about ten a micron, and the top's nets to tile 3
cross tile 2 above that band on M7, as the floorplan specification plans;
the rip-up passes spread them into the strip and the channel above tile 2.
From the tenth pass on every marker lay in the strip:

=========== ======= ======= ======= ======= ======= ======= =======
Pass        5       10      15      20      25      26      50
=========== ======= ======= ======= ======= ======= ======= =======
top-r26     758     210     112     89      10      not     1
                                                    kept
top-r27     761     141     56      18      2       0       ended
=========== ======= ======= ======= ======= ======= ======= =======

top-r26's route, run again to its 50th pass on a copy of its input
(record top-r26, section 6), kept its one marker, two nets over tile 2
with no horizontal layer, to the end.

The route ended without overflow after 26 passes (5,658 s for the stage,
1 h 33 min in the router), with 3,283,891 um of wire. The last two markers
lay in the strip's crowded band at x = 444 um. Layer use: M2 32.7%, M3
27.9%, M4 30.5%, M5 15.1%, M6 31.4%, M7 23.8% of the derated tracks.

The repair stage (``flow/top_grt_repair.tcl``, 492 s) then repaired slew
and capacitance on the route's parasitics and routed the changed nets
again. At SS in func, on the route's parasitics::

    func, SS, global route parasitics        before        after
    worst negative slack, ps                  -62.8        -74.5
    total negative slack, ps                -3086.1     -10090.7
    worst hold slack, ps                        0.1        -30.6
    pins above the slew limit                  1107          119
    pins above the cap limit                     33            0
    congestion markers                            0

These compare with top-r25's -79.4 ps, -14.5 ns, -34.6 ps of hold and 64
slew pins after the same stage. The hold misses and the remaining slew
pins are left to the top's ECO stage on the routed database, which has
not run.

5 Detailed route, first pass
============================

The detailed-route stage (``flow/top_detail_route.tcl`` of commit
2712883, twelve threads, ``DRT_PASSES=1``) ran one pass on a copy of the
repaired route in a build folder of its own, so that the flow's
``5_2_route.odb`` was not written. The pass took 52 min (peak 33.9 GB)
and left 251,598 violations, against 285,462 after top-r23b's first pass.
Its progress lines, beside the earlier runs':

================ ============== ============== ==============
First pass       top-r23b       top-r25        top-r27
================ ============== ============== ==============
10% of workers   4,137          3,602          3,490
20% of workers   35,556         32,234         33,644
30% of workers   82,662         74,394         74,046
40% of workers   85,277         not reached    77,177
50% of workers   160,982        not reached    143,092
100%, then       285,462        not reached    251,598
the recheck
================ ============== ============== ==============

The router's table by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   3970      0   2211      0    665      0    802      0
    EOL                  0  15915      0   6107      0   3346      0    396      0    537      0     76
    Metal Spacing      166   8021      0  11168      0   4591      0    465      0    662      0    152
    Recheck              6   5501      0   3971      0   1996      0    746      0    304      0     41
    Short                0  39426   2192  11906    284  11399    195   1126     98   4362     57    269
    eolKeepOut           0  64914      0  19677      0  18487      0   2178      0   2832      0    375

M2 holds 53% of them. The report lists at most 10,000 of each kind
(60,480 entries); of those, 92% lie in the strip (y below 121 um) and
77% between x = 350 and 550 um. Binned by 20 um over the strip below
y = 100 um, against the share of each bin's area that top-r27's cells
take after the trees (the same bins give 17 to 22 cell pins per um2 in
the band's bins above 30%, supply pins included):

=================== ====== ===================================
Cells' area share   Bins   Listed violations per bin (mean)
=================== ====== ===================================
below 10%           61     5
10% to 20%          4      97
20% to 30%          14     244
30% to 40%          11     475
40% to 50%          39     859
=================== ====== ===================================

The worst bins (1,500 to 2,850 listed violations) lie at x = 400 to
460 um, six of seven at 40% to 43%, where the group's routes rise to column B's
broadcast copy and tile 2, so place alone does not account for them. The
strip west of x = 240 um holds no cells below y = 100 um. The tile, which
routes clean, has 23.1 cell pins per um2 of its core counted the same
way, so pin density alone does not explain the band either. The first
pass's count leaves no prospect of a clean route in the passes that
remain, at the pace of top-r23b (196,264 after its second pass).

In 10 um columns of the strip, x = 440 to 450 um holds the most listed
violations (6,246), then 430 to 440 (4,026) and 410 to 420 (3,663), and
the column x = 430 to 460 um has them over the strip's whole height
(y = 10 to 120 um). The cells in x = 435 to 455 um below y = 120 um
(read from the route's database) are about 7,000, among them 1,339
OA222x and 893 OA22x2 cells, with ``u_broadcast``, ``u_dispatch``,
``u_scoreboard`` and ``u_resolve`` registers: the scoreboard's read
network gathers there, inside the scoreboard's field (section 7). Counted
in 20 um columns of the strip (x from 0 um, cells below y = 120 um), the
scoreboard's 1,280 entry registers lie at x = 360 to 600 um as their
field puts them, the OA222x cells of the read network peak at 1,318 to
1,440 a column from x = 440 to 540 um, the resolve stage's registers at
x = 400 to 440 um (195 and 159), the dispatch registers at x = 420 to
580 um, and the broadcast copy of column B at x = 400 to 520 um, so
column B's broadcast copy, the resolve stage and the read network share
x = 400 to 520 um, while the strip west of x = 240 um holds only the west
column's broadcast copy. The map is ``runs/img/top_r27_drc_pass1.png``, drawn by ``flow/drc_map.py``
from the router's report (listed markers per 10 um bin, tiles outlined):

.. image:: img/top_r27_drc_pass1.png

6 Trial: a larger M2 reserve in the global route (stopped)
==========================================================

Since the first pass's violations lie mostly on M2, the route stage of
commit 2712883 was run again on a copy of the trees' database with the
M2 reserve raised from 0.25 to 0.5 (``GRT_ADJUSTMENTS="M2 0.5 M3 0.2 M4
0.15 M5 0.1 M6 0.1 M7 0.0 M8 1.0"``, six threads, its own build folder),
to move horizontal routes from M2 to M4 and M6 before a detailed pass.
M2's derated tracks fell from 2,702,904 to 1,793,462. The route reported
10,153 congestion markers after five passes (761 with the stage's
reserves: 6,675 horizontal in the strip, 3,005 horizontal over tile 2)
and 4,804 after ten (141), and was stopped in its eleventh pass, since it
would not end without overflow within the stage's 50 passes. The strip's
horizontal routes need M2's tracks; the detailed route's load on M2 in
the band is to be lowered by placement, not by the global route's
reserve.

7 Trial: a lower placement density (no effect, stopped)
=======================================================

Since the first pass's listed violations per bin rise with the bins' cell
area share, a trial placed the top from synthesis in a work tree of
commit df5438b with ``place_density`` in ``flow/settings.tcl`` set to 0.42
for the top. Its global placement (4,379 s) reported a target density of
0.45, raised to 0.478 by the timing-driven passes, as top-r27's did: the
top's density is set after the settings, by ``flow/top_anchors.tcl``
(0.45, chosen over 0.62 and 0.35 in top-r21 and top-r23), so the trial's
setting was not read. Its bins equal top-r27's in kind (40% to 58% in
the band, no cells in the strip west of x = 240 um below y = 100 um).
It was stopped in repair and is not used. The same file fixes the
scoreboard's entries to x = 370 to 590 um of the strip, the band where
the detailed route fails.
