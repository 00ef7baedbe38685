==================================================
top-r3: steer loop without the queue's head select
==================================================

The top RTL of commit f1d5d63 was synthesized flat with the tile as a
black box (78,643 cells in 906 s) and placed on six threads with the
abstract of the placed tile (176.4 x 70.5 um). The steer stage now reads
its group's preferences from registers loaded with the group, the
affinity check is a cycle old and registered, and each tile has its own
copy of the distribution register, moved below its ``wake_`` pins after
global placement. A fence around each copy made the global placer
diverge::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

so the copies are moved by ``flow/top_wake_copies.tcl`` instead (2,378
cells with their repeaters). Global placement took 1,193 s and left the
routability estimate where top-r2 had it::

    [INFO GPL-0042] Number of overflowed tiles: 372531 (54.27%)

Placement with repair ended at::

    worst negative slack             -477.0 ps
    total negative slack          -904033.5 ps

The worst endpoints by group were the following.

=================================== ========= =========
Endpoints                           Worst ps  Count
=================================== ========= =========
``u_steer.occupancy_q``, ``cap_*``  -477      56
``u_resolve.cs_fixed_count``        -365      120
``u_tile7/grp_op``                  -337      186
``u_steer.u_queue.data_q``          -305      5,086
``u_broadcast.grp_op``              -300      340
``u_scoreboard.entry_q``            -111      74
``u_tile7/wake_issue_tag``          -61       33
=================================== ========= =========

The steer path runs from ``pref_index`` through the first pass and then
through seven XNOR2 cells in series, which is how the binary rank adders
and comparators of the second pass were mapped. The queue's data slots
waited for the count stage's valid bits, which fan out to 5,664 enables.
The broadcast register reached tile 7 through nine repeaters (800 ps).
The resolve stage's scoreboard read spends about 600 ps in repeaters
across the scoreboard. The copies of the distribution register brought
the tiles' ``wake_`` pins to within 63 ps of their budget, from their
absence in top-r2.

Fixes that followed in commit 72e660d: thermometer counts from sorting
networks in the steering loop and a one-hot rotation pointer, a steer
group register ahead of a five-group queue whose free tail slot is
written every cycle, and a broadcast register copy for each tile column.
The resolve stage is still open.

================ ========== ==========
Figure           top-r2     top-r3
================ ========== ==========
Cells (synth)    77,231     78,643
WNS              -1,520 ps  -477 ps
Overflowed tiles 53.3%      54.3%
================ ========== ==========

Not checked: hold, global routing, IR. The congestion estimate has not
been compared with a global route yet.
