=============================================
top-r4: placements counted from the places
=============================================

Commit 1b5ef90 counts each tile's placements for the steering counts from
the free places and the grants instead of from every op's tile choice.
The netlist had 78,837 cells. Floorplan, global placement (1,320 s on
four threads), the copy move and placement with repair ran as in top-r3.
Placement ended at::

    worst negative slack             -662.9 ps
    total negative slack          -947460.5 ps

The worst path still ran from ``prev_tile_q`` to ``occupancy_q`` through
45 cells in series, about 30 ps each, with almost no wire delay. The
change removed the per-op tile multiplexer and the prefix over the ops
from the loop, but the binary popcounts and comparisons of the ranks
remained, so the depth hardly fell. The 186 ps that top-r4 lost against
top-r3 came with a different global placement, which also moved the
resolve stage from -365 to -547 ps. The run decided that the adders had
to go, which commit 72e660d does with thermometer codes (top-r5).

================ ========== ==========
Figure           top-r3     top-r4
================ ========== ==========
Cells (synth)    78,643     78,837
WNS              -477 ps    -663 ps
Resolve stage    -365 ps    -547 ps
Overflowed tiles 54.3%      54.4%
================ ========== ==========
