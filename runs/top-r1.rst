=======================================
top-r1: first placement of the top
=======================================

The top netlist of a working state of the top RTL (after commit c257b06,
while its steer stage was being rewritten) was synthesized with the tile
as a black box, floorplanned as the L with the tile abstract of tile-r2,
given its grid and globally placed on four threads. Synthesis took 913 s,
almost all of it in ABC on the flat top. Global placement converged
(overflow 0.194 at the last timing-driven iteration). Timing repair
started from::

    WNS -1545.872  TNS -652678.8  endpoint u_steer.occupancy_q[19]/D

The worst endpoints are the steering counts, whose update closes a loop
through capacity, both placement passes and the in-order prefix within
one cycle. The run was stopped in repair, since the steer stage was being
restructured in the RTL at the time.

Not checked: detailed placement, hold, the early IR run.
