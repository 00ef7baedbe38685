====================================================
top-r5: thermometer counts and column broadcast copies
====================================================

The top RTL of commit 72e660d was synthesized flat with the tile as a
black box (84,019 cells, 13,243 flops, 1,561 s) and placed on eight
threads with the abstract of the placed tile. Against top-r3 it has
thermometer counts from sorting networks in the steering loop, a steer
group register ahead of a five-group queue that writes its free tail slot
every cycle, and a broadcast register copy for each tile column. The scan
chains were stitched as ten ``clk`` chains of about 1,315 flops, which
led to the twelve chains of commit 21b924e. Global placement took
1,734 s::

    [INFO GPL-0042] Number of overflowed tiles: 373547 (54.42%)

Placement with repair ended at::

    worst negative slack             -360.2 ps
    total negative slack          -287040.3 ps

The worst endpoints by group are listed below.

=================================== ========= =========
Endpoints                           Worst ps  Count
=================================== ========= =========
``u_resolve.cs_fixed_count``        -360      120
``u_steer.occupancy_q``, ``cap_*``  -356      56
``u_steer.u_queue.steer_q``         -300      826
``u_scoreboard.entry_q``            -277      110
``u_broadcast.g_copy``              -271      89
``u_tile6/wake_cmpl_tag``           -62       29
``u_tile7/grp_op``                  -56       2
=================================== ========= =========

The tiles' ``grp_`` pins, 337 ps short in top-r3, are now within 56 ps,
and the queue's data slots within 21 ps. The steering loop is still about
35 cells deep with little wire. Its grants and slot ranks now pass
through AO222 and OR4 trees where the adders were, and the per-op tile
choice feeds both the broadcast copies and the steer group register's
load. The resolve stage still spends about 600 ps in repeaters between
the input register in the east region and the scoreboard in the strip.

================ ========== ========== ==========
Figure           top-r3     top-r4     top-r5
================ ========== ========== ==========
Cells (synth)    78,643     78,837     84,019
WNS              -477 ps    -663 ps    -360 ps
TNS              -904 ns    -947 ns    -287 ns
Overflowed tiles 54.3%      54.4%      54.4%
================ ========== ========== ==========

Open for the next run: the steering decision needs fewer levels (the
first pass's grants can be computed for the next group in the cycle
before), the scoreboard read needs its tags decoded ahead of the input
register or the input register beside the scoreboard, and the congestion
estimate has still to be compared with a global route. Not checked: hold
and IR.

.. image:: img/top_r5_place.png
