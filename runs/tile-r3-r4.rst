===============================================
tile-r3 and tile-r4: wakeup budget at the tile
===============================================

tile-r3 ran the committed tile RTL of commit b48295a ("Tile: keep late
wakeup tags out of placement and ranks") with the outline allowing 27%
growth. Utilization came to 51.5%, within the 52% target, but the worst
slack fell to -170.7 ps. Every worst path started at a ``wake_`` input::

    400.0  400.0 v input external delay
     83.1  483.1 v wake_issue_tag[34] (in)
    ...
             1115.6   data arrival time
              944.9   data required time
             -170.7   slack (VIOLATED)
    Endpoint: u_select.issue_op[12]$_DFF_P_

The path is the wakeup compare, the all-sources-ready AND, oldest-first
select and the payload mux, about 630 ps of logic after a 400 ps input
budget, which allowed for 350 um of wire from the distribution register in
the south strip. That budget and the one-cycle cross-tile wakeup cannot
both be kept with one distribution register.

Fix: each tile gets its own copy of the distribution register beside its
south edge. The ``wake_`` budget becomes 150 ps, and the long wire moves to
the copies' inputs, where ``issue_wake_`` gets 420 ps of a whole cycle
(constraints specification, section 4.2). tile-r4 ran the same RTL with
the new budgets: the worst slack is -0.8 ps, from the ready table through
segment choice to a segment-2 payload flip-flop, and the worst output path
``issue_op`` is at 0.0 ps.

============== ========== ==========
Figure         tile-r3    tile-r4
============== ========== ==========
WNS            -170.7 ps  -0.8 ps
TNS            -189.1 ns  -0.002 ns
Cells          47,674     46,456
Utilization    51.5%      50.5%
SLVT share     3.7%       2.9%
============== ========== ==========

The top's distribution copies are not built yet, so the tile's budget now
rests on a top change that is still open. Not checked: hold, routing,
shift mode.

.. image:: img/tile_r4_place.png
   :width: 600
