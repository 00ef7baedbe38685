==================================
Tideland-IQ scheduler: run records
==================================

1 Runs
======

Each run below decided something. Figures are at the SS corner (0.63 V,
100 C) in ``func`` mode with 5% OCV and 30 ps setup uncertainty, with
ideal clocks before the clock tree and propagated clocks after it. For a
routed run they are sign-off's, on extracted parasitics, and hold is
judged at every corner. Hold, overflow and DRC are not
measured before routing. Area is the standard-cell area including taps.
At the top it leaves out the eight tiles, while utilization counts them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Utilization
   * - tile-r1
     - sched_tile
     - placement
     - -447
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - not kept
     - 58.1%
   * - tile-r2
     - sched_tile
     - placement
     - -110.3
     - -82.1
     - not run
     - not run
     - not run
     - 47,548
     - 6,125
     - 56.8%
   * - tile-r3
     - sched_tile
     - placement
     - -170.7
     - -189.1
     - not run
     - not run
     - not run
     - 47,674
     - 6,126
     - 51.5%
   * - tile-r4
     - sched_tile
     - placement
     - -0.8
     - -0.002
     - not run
     - not run
     - not run
     - 46,456
     - 6,014
     - 50.5%
   * - tile-r5
     - sched_tile
     - GDS
     - -232.9
     - -129.6
     - passes
     - 0
     - 0 router markers, deck not run
     - 44,426
     - 6,057
     - 50.9%
   * - top-r1
     - sched_top
     - global placement
     - -1,546
     - -652.7
     - not run
     - not run
     - not run
     - 71,768
     - not kept
     - not kept

   * - tile-r6
     - sched_tile
     - clock tree
     - -174
     - -39.8
     - 10.0 ps
     - not run
     - not run
     - 44,653
     - 6,073
     - 51.0%

   * - tile-r7
     - sched_tile
     - GDS and ECO
     - -74.1
     - -12.4
     - -10.1 ps (9.4 ps after the ECO)
     - 0
     - 0 router markers, deck passes
     - 44,401 after the tree
     - 6,047 after the tree
     - 50.8%

   * - tile-r8
     - sched_tile
     - GDS and ECO
     - -35.0 (sign-off, after the ECO)
     - -2.1
     - 9.9 ps
     - 0
     - 0 router markers, deck passes
     - 46,236 placed
     - 6,273
     - 50.0% after the tree
   * - tile-r9
     - sched_tile
     - GDS and ECO
     - -60.3 (sign-off, after the ECO)
     - -2.3
     - 9.8 ps
     - 0
     - 0 router markers, deck passes
     - 45,759 after the tree
     - 6,265
     - 51.8% after the tree
   * - tile-r11
     - sched_tile
     - GDS and ECO, whole sign-off: SIGNOFF PASS
     - +7.6 (sign-off, grp_ and tile_id at 330 ps)
     - 0.0
     - 9.8 ps
     - 0
     - 0 router markers, deck passes
     - 45,759 after the tree
     - 6,265
     - 51.8% after the tree
   * - tile-r12
     - sched_tile
     - rebuilt with ``issue_wake_*`` at 520 ps; GDS and ECO, whole sign-off: SIGNOFF FAIL (slack, IR)
     - -2.0 (sign-off, a ``wake_`` input to the issue register)
     - -0.002
     - 3.0 ps
     - 0
     - 0 router markers, deck passes
     - 45,783 after the tree
     - 6,236
     - 51.8% after the tree
   * - tile-r13
     - sched_tile
     - tile-r12 with buffer padding and the sizing ECO; GDS and ECO, whole sign-off: SIGNOFF PASS
     - +10.4 (sign-off)
     - 0.0
     - 0.7 ps
     - 0
     - 0 router markers, deck passes
     - 45,780 after the tree
     - 6,238
     - 51.8% after the tree

   * - top-r2
     - sched_top
     - global placement
     - -1,520
     - -537.5
     - not run
     - not run
     - not run
     - 77,231
     - not kept
     - 26.6%

   * - top-r3
     - sched_top
     - placement
     - -477
     - -904.0
     - not run
     - not run
     - not run
     - 78,643
     - 15,890
     - 52.1%
   * - top-r4
     - sched_top
     - placement
     - -663
     - -947.5
     - not run
     - not run
     - not run
     - 78,837
     - 16,311
     - 52.3%
   * - top-r5
     - sched_top
     - placement
     - -360
     - -287.0
     - not run
     - not run
     - not run
     - 84,019
     - 16,482
     - 52.4%
   * - top-r6
     - sched_top
     - placement
     - -1,660
     - -2,973.0
     - not run
     - not run
     - not run
     - 88,326
     - 20,135
     - 54.0%
   * - top-r7
     - sched_top
     - placement
     - -198.5
     - -43.3
     - not run
     - not run
     - not run
     - 88,418
     - 16,939
     - 52.6%
   * - top-r8
     - sched_top
     - placement
     - -94.7
     - -17.7
     - not run
     - not run
     - not run
     - 88,865
     - 16,970
     - 52.6%
   * - top-bk1
     - sched_top
     - clock tree of top-r5
     - -367.6
     - -369.7
     - 9.8 ps
     - 426,995 (placement, 3 passes)
     - not run
     - 119,552
     - 17,065
     - 52.7%
   * - top-r9
     - sched_top
     - placement
     - 0.0
     - 0.0
     - not run
     - 674,186 (placement, 3 passes)
     - not run
     - 88,865
     - 16,997
     - 52.6%
   * - top-r10
     - sched_top
     - placement
     - -386.7
     - -48.8
     - not run
     - 1,088,046 (placement, 3 passes)
     - not run
     - 88,865
     - 17,988
     - 53.1%
   * - top-r11
     - sched_top
     - placement
     - -41.6
     - -1.0
     - not run
     - 742,854 (placement, 3 passes)
     - not run
     - 88,865
     - 17,278
     - 52.8%
   * - top-r12
     - sched_top
     - placement
     - -8.6
     - -0.01
     - not run
     - 675,623 (placement, 3 passes)
     - not run
     - 88,865
     - 16,979
     - 52.6%
   * - top-r13
     - sched_top
     - placement
     - -58.2
     - -0.4
     - not run
     - 717,505 (placement, 3 passes)
     - not run
     - 88,865
     - 17,551
     - 52.9%
   * - top-r14
     - sched_top
     - placement
     - 0.0
     - 0.0
     - not run
     - 629,174 (placement, 3 passes)
     - not run
     - 88,865
     - 16,936
     - 52.6%
   * - top-r15
     - sched_top
     - placement
     - -42.5
     - -1.1
     - not run
     - 198,729 (placement, 3 passes)
     - not run
     - 88,865
     - 16,956
     - 45.5%
   * - top-r16
     - sched_top
     - placement
     - -46.3
     - -0.7
     - not run
     - 161,603 (placement, 3 passes)
     - not run
     - 88,865
     - 16,930
     - 45.5%
   * - top-r17
     - sched_top
     - clock trees and global route of top-r16
     - -337.7
     - -43.5
     - 8.5 ps
     - 4,705 (tree, 3 passes)
     - not run
     - 117,374 after the tree
     - 17,791
     - 45.9%
   * - top-r19
     - sched_top
     - clock trees and global route
     - -218.7 (global route)
     - -48.4
     - 3.4 ps (SS)
     - 13,643 (tree, 3 passes)
     - not run
     - 118,133 after the tree
     - 17,878
     - 45.8% after the tree
   * - top-r20
     - sched_top
     - clock trees and global route
     - -251.8 (global route)
     - -74.2
     - -46.0 ps (SS)
     - 6,706 (tree, 3 passes)
     - not run
     - 117,628 after the tree
     - 18,206
     - 45.9% after the tree
   * - top-r21b
     - sched_top
     - clock trees and global route (control at density 0.62)
     - -306.5 (global route; -97.0 after the tree)
     - -170.6
     - -20.2 ps (SS)
     - 8,095 (tree, 3 passes)
     - not run
     - 116,802 after the tree
     - 18,027
     - 45.8% after the tree
   * - top-r21
     - sched_top
     - clock trees and global route
     - -357.0 (global route; -123.7 after the tree)
     - -596.2
     - -39.4 ps (SS)
     - 4,824 (tree, 3 passes)
     - not run
     - 119,180 after the tree
     - 18,285
     - 45.9% after the tree
   * - top-r23
     - sched_top
     - placement (density 0.35, stopped)
     - -80.9
     - -1.8
     - not run
     - not run
     - not run
     - 115,257
     - 17,629
     - 45.7%
   * - top-r23b
     - sched_top
     - clock trees; global route of the trees (50-pass stage)
     - -67.6 (after the tree; -47.4 placed); -485.4 on the route's parasitics
     - -2.2; -465.1 on the route's
     - 9.8 ps (SS and FF); -98.4 ps on the route's
     - 0 (trees, 19 passes); 72 (placed, 10 passes)
     - not run
     - 118,935 after the tree
     - 18,227
     - 45.9% after the tree
   * - top-r23b, timing-driven route
     - sched_top
     - global route of the trees, timing-driven and resistance-aware
     - -68.2 on the route's parasitics
     - -3.3
     - -3.4 ps on the route's
     - 0 (20 passes)
     - not run
     - 118,935 after the tree
     - 18,227
     - 45.9% after the tree
   * - top-r23b, detailed route
     - sched_top
     - detailed route capped at two passes, fill, GDS, whole sign-off run reading SIGNOFF FAIL (record top-r23, sections 6 to 10 and 14)
     - -65.8 on the repaired route's parasitics; -188.8 flat, extracted
     - -9.9 on the route's; -159.4 to -180.7 flat (top and one tile)
     - -31.5 ps on the route's; -38.8 to -50.9 ps flat at SS
     - 0
     - 196,264 router violations, in the strip's crowded band
     - 118,935 after the tree
     - 18,227
     - 45.9% after the tree
   * - top-r24
     - sched_top
     - clock trees, with the grid of top-ir6; global route with the repair in its session (not used); global route and repair stage of commit d864619
     - -67.6 (after the tree; -47.4 placed); -1,484.9 after the in-session repair; -60.9 on the route's parasitics, -159.6 after the repair stage
     - -2.2; -280.2 after the in-session repair; -2.4, -6.6 after the repair stage
     - 9.8 ps (SS and FF); -187.2 ps after the in-session repair; -8.6, -31.1 ps after the repair stage
     - 0 (21 passes); 0
     - not run
     - 118,935 after the tree
     - 18,227
     - 45.9% after the tree
   * - top-r25
     - sched_top
     - top-r24's trees with the grid of commit eba9476 rebuilt (the tile's grid below M7); global route and repair; first detailed-route pass stopped at 30%
     - -77.5 on the route's parasitics, -79.4 after the repair stage
     - -4.5, -14.5 after the repair stage
     - -9.6, -34.6 ps after the repair stage
     - 0 (22 passes)
     - 74,394 router markers at 30% of the first pass (82,662 in top-r23b)
     - 118,935 after the tree
     - 18,227
     - 45.9% after the tree
   * - top-r26
     - sched_top
     - rebuilt with the RTL of commit cfef169 and tile-r12's abstract and views; placement, trees, target check, early IR; global route stopped in its 44th pass with 1 marker after 35 and 40, and run again to its 50th pass with that marker left
     - -59.0 placed, -45.7 after the trees
     - -1.3 placed, -4.1 after the trees
     - 9.7 ps after the trees
     - 1 marker after 50 passes
     - not routed
     - 113,852 placed, 119,745 after the tree
     - 18,277
     - 45.9% after the tree
   * - top-r27
     - sched_top
     - placed again with the RTL of commit cfef169 on tile-r13's abstract and views; placement, trees, target check, early IR, global route and its repair, one detailed-route pass on a copy
     - -53.2 placed, -39.0 after the trees, -74.5 after the route's repair
     - -1.0 placed, -1.4 after the trees, -10.1 after the route's repair
     - 4.7 ps after the trees, -30.6 ps at SS after the route's repair
     - 0 (26 passes)
     - 251,598 router violations after one pass
     - 113,850 placed, 119,997 after the tree
     - 18,306
     - 45.9% after the tree
   * - top-r29
     - sched_top
     - trial: top-r27's netlist placed with a density cap of 55% over the scoreboard's field (reverted); placement, trees, global route stopped after 15 passes
     - -33.7 placed, -122.0 after the trees
     - -0.66 placed, -10.84 after the trees
     - 9.2 ps after the trees
     - 505 markers after 15 passes (top-r27: 56)
     - not routed
     - 117,691 placed, 123,738 after the tree
     - 18,859
     - 46.1% after the tree
   * - top-r30
     - sched_top
     - trial: as top-r29 with a cap of 40%; placement, trees, global route stopped after 5 passes
     - -74.7 placed, -127.5 after the trees
     - -1.77 placed, -34.77 after the trees
     - 9.8 ps after the trees
     - 9,743 markers after 5 passes (top-r27: 761)
     - not routed
     - 119,479 placed, 125,168 after the tree
     - 18,986
     - 46.2% after the tree

The records are in this folder, one file per run, but top-r10 and top-r11,
which are trials in the record of top-r9, top-r13 and top-r14, which share the
record of top-r12, top-r16, which shares the record of top-r15, top-r18, a
trial in the record of top-r17, tile-r10, a trial in the record of
tile-r9, top-r19c to top-r19f, trials in the record of top-r20, top-r21b, a
control in the record of top-r21, and top-r30 to top-r34, trials in the
record of top-r29. Each names the commit
or the working state it was made from.

2 IR runs
=========

The static IR runs are listed below. Power is that of the chain-storm
workload at the TT corner, and each drop is the worst instance's share of
the 0.70 V supply. At the top it is the worst of the top's own grid and
cells, which the top's share of the limit covers, and leaves out the
drop inside the tiles.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Database
     - Power (mW)
     - VDD drop
     - VSS drop
     - Limit
   * - top-ir1
     - sched_tile
     - tile-r5, routed
     - 12.47
     - 0.430%
     - 0.367%
     - 0.4%
   * - top-ir1, storm window
     - sched_tile
     - tile-r5, routed
     - 13.05
     - 0.435%
     - 0.371%
     - 0.4%
   * - top-ir1
     - sched_top
     - top-r5, placed
     - not run
     - not run
     - not run
     - 2.0%
   * - top-ir2
     - sched_top
     - top-r19, placed
     - 63.85 (top cells) and 8 x 18.44 (tiles)
     - 2.648%
     - 2.500%
     - 2.0%
   * - top-ir2, tile current over its vias
     - sched_top
     - top-r19, placed
     - 63.85 and 8 x 18.44
     - 2.078%
     - 2.081%
     - 2.0%
   * - top-ir3
     - sched_top
     - top-r20, placed
     - 70.26 (top cells) and 8 x 18.44 (tiles)
     - 2.696%
     - 2.558%
     - 2.0%
   * - top-ir4
     - sched_top
     - top-r21, placed
     - 68.87 (top cells) and 8 x 18.44 (tiles)
     - 2.186%
     - 1.951%
     - 2.0%
   * - top-ir5
     - sched_top
     - top-r23b, placed
     - 68.04 (top cells) and 8 x 18.44 (tiles)
     - 2.192%
     - 1.962%
     - 2.0%
   * - top-ir6
     - sched_top
     - top-r23b, placed, grid laid again with M8 and M9 straps of 2.0 um (M8 pitch 6.25 um, M9 12.5 um)
     - 68.04 (top cells) and 8 x 18.44 (tiles)
     - 1.287%
     - 1.312%
     - 2.0%
   * - top-r25, early
     - sched_top
     - top-r24, placed (equal to top-r23b), grid of commit eba9476 rebuilt (the tile's grid below M7, M8 and M9 as top-ir6)
     - 68.04 (top cells) and 8 x 18.44 (tiles)
     - 1.482%
     - 1.415%
     - 2.0%
   * - top-r26, early
     - sched_top
     - top-r26, placed, RTL of commit cfef169, grid of commit eba9476 from the grid stage; the tiles' supply pins read 2.009% on VDD
     - 67.84 (top cells) and 8 x 18.44 (tiles)
     - 1.496%
     - 1.328%
     - 2.0%
   * - top-r27, early
     - sched_top
     - top-r27, placed on tile-r13's abstract, RTL of commit cfef169, grid of commit eba9476; the tiles' supply pins read 2.009% on VDD
     - 67.90 (top cells) and 8 x 18.44 (tiles)
     - 1.495%
     - 1.342%
     - 2.0%

3 Comparisons
=============

The records below compare figures of one database taken in two ways.

.. list-table::
   :header-rows: 1

   * - Record
     - Database
     - Result
   * - tile-r5-power
     - tile-r5 and tile-r7, routed
     - 2.51 mW in scan shift against 12.4 mW in the chain storm (sign-off 12.47 mW) on tile-r5, 2.71 against 16.9 mW (sign-off 16.96 mW) on tile-r7, TT
   * - flat-r1
     - tile-r5, routed
     - flat timing equals sign-off's in func and shift at SS and FF (-232.9 ps at SS in func); the whole block not run, top not routed
   * - scan-top-r1
     - top-r21 after the trees, with tile-r9's routed netlist
     - scan shift of all 45 chains passes on reduced netlists in Icarus (388 s) and on the full netlists in Verilator (1,820 s); eight broken inputs fail

4 Sign-off figures
==================

``runs/signoff.csv`` is written by the sign-off command itself
(``signoff run CONFIG --record``), one row a figure of the level's last
recorded whole run. It holds the tile's run on the ECO database of tile-r13
with the sizing step (record tile-r13, section 3), which reads SIGNOFF
PASS. It also holds the top's whole run on the routed top-r23b (record
top-r23, section 14), which reads SIGNOFF FAIL.
