=========================================
top-r2: top placement after the steer rework
=========================================

The top RTL of commit 36ec9e7 (steer stage without ripple sums, scoreboard
writes one cycle later behind a bypass, five-group steering queue) was
synthesized flat with the tile as a black box: 77,231 cells in 1,063 s.
Floorplan, grid and global placement ran on four threads with the tile
abstract of tile-r2. Global placement converged to an overflow of 0.194
at 26.6% utilization of the L, but its routability estimate reported
congestion::

    [INFO GPL-0041] Total routing overflow: 22466.8277
    [INFO GPL-0042] Number of overflowed tiles: 337964 (53.32%)

Timing repair started from::

    WNS -1519.831  TNS -537545.6  endpoint u_steer.occupancy_q[9]/D

against -1,546 ps in top-r1. The unplaced trial of the same RTL with
repair had reached -617 ps, so most of the loss is wire in the steer
stage's loop through the steering counts, which spans the strip. The run
was stopped during repair to free the machine.

============== ========== ==========
Figure         top-r1     top-r2
============== ========== ==========
Cells (synth)  71,768     77,231
WNS at repair  -1,546 ps  -1,520 ps
============== ========== ==========

Open: the steer stage's timing, the congestion estimate (not yet looked
at on a picture or a global route), and the copies of the distribution
register beside each tile, on which the tile's 150 ps ``wake_`` budget
rests. Not checked: detailed placement, hold, IR.
