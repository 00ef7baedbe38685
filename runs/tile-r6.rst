==================================================
tile-r6: clock gates opened from flops, to the tree
==================================================

tile-r6 ran the tile RTL of commit c355d54, whose segment clock gates open
on any arrival or any entry in the segment above, through synthesis,
placement, the clock tree and hold cells, with the flow of tile-r5. It
stopped after the tree. Placement ended at -0.6 ps, and after the tree
and the hold cells the report reads::

    worst negative slack             -173.8 ps
    total negative slack           -39752.7 ps
    worst hold slack, SS and FF        10.0 ps

The clock gate enables, the worst endpoints of tile-r5 at -198.9 ps after
the tree, no longer appear among the misses. The worst path now starts
at the ``tile_id`` and ``grp_`` inputs, whose budget follows the tree
(683.7 ps at the pin), and ends at the pick registers. It carries two
``HB4xp67`` hold cells (161 ps) that ``flow/hold_cells.tcl`` put in front
of ``u_pick.pick_op`` because the ports' minimum delay of 0 ps makes hold
tight there. Without them the path would miss by about 13 ps. Hold repair
on port paths has to leave setup slack alone, or the ports' minimum
budgets have to follow the tree as the maximum ones do.

================== ============ ============
Figure             tile-r5      tile-r6
================== ============ ============
RTL                3798b90      c355d54
WNS after the tree -198.9 ps    -173.8 ps
Worst endpoint     gate enable  pick register
Hold, SS and FF    9.8 ps       10.0 ps
Cells              not kept     44,653
================== ============ ============

Not run: routing, extraction and sign-off on this database.
