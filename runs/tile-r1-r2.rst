=====================================
tile-r1 and tile-r2: first placements
=====================================

The first real tile netlist was taken through synthesis, scan flop swap,
floorplan, grid and placement with the outline sized for 52% utilization
and 15% growth. The RTL was a working state between commits 4946b52 and
the next tile commit, so the figures are indicative only.

tile-r1 reached placement with a worst slack of -447 ps and 58.1%
utilization. tile-r2, on a later working state of the same RTL, reached
-110.3 ps and 56.8% (47,548 cells and 1,211 taps, 6,125 um2 in a core of
10,777 um2). The worst paths all ran from the ``wake_`` inputs::

    Startpoint: wake_issue_tag[2] (input port clocked by clk)
    Endpoint: u_select.issue_wake_valid$_DFF_P_
    worst negative slack             -110.3 ps

The second group ran from a segment-1 rank through the crossing decision
to a segment-0 ready bit (-88 ps). Synthesis gave 35,338 cells against the
planned 26,000, and cell area grew 26% from synthesis to placement against
the 15% allowed.

Fix: the tile RTL took the late wakeup tags out of the segment choice and
the ranks (microarchitecture specification, section 4.5), and the outline
now allows 27% growth.

=============== ========== ==========
Figure          tile-r1    tile-r2
=============== ========== ==========
WNS             -447 ps    -110.3 ps
Utilization     58.1%      56.8%
=============== ========== ==========

Not checked: hold, routing and the shift mode.
