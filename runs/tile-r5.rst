==================================================
tile-r5: scan chains, clock tree and routed tile
==================================================

tile-r5 ran the tile from the scan netlist through placement, the clock
tree, routing and fill to GDS, with the flow of commits 3798b90 to
254ea3d. The stages and their run times on 8 threads are listed below.

================= ============================================ ==============
Stage             Script                                       Time
================= ============================================ ==============
global placement  ``flow/global_place.tcl``                    295 s
scan stitch       ``flow/scan_stitch.tcl``                     1 s
repair, legalize  ``flow/place.tcl``                           296 s
clock tree        ``flow/cts.tcl``                             88 s
hold cells        ``flow/cts_hold.tcl``                        86 s
global route      ``flow/global_route.tcl``                    139 s
detailed route    ``flow/detail_route.tcl``                    3,093 s
fill, views, GDS  ``flow/finish.tcl``                          45 s
================= ============================================ ==============

1 Scan chains
=============

The four chains are stitched after global placement. Each chain takes one
band of the core, runs east in its lower half and back west in its upper
half, and so starts and ends near the scan ports on the west edge. From
``reports/scan_chains.txt``::

    chain  clock     flops  wire (um)
    0      clk         859       2355
    1      clk         859       2377
    2      clk         859       2453
    3      clk         858       2205

The target check traces every chain from ``scan_in`` to its own
``scan_out`` and passes in func and shift mode. In shift mode OpenSTA
passes no clock through an ICG whose SE is held at 1, so 2,496 shift
endpoints behind the four segment clock gates are untimed in the flow and
are counted by the check. Sign-off times them.

The RTL ties every clock gate's test enable to ``scan_en``
(``tile_ready_segment`` and ``tile_count_segment``), which the check
confirms on the netlist.

2 Clock gate enables
====================

After the tree the worst setup path ends at a clock gate's enable::

    Startpoint: u_pick.pick_hold_low[3]$_DFF_P_
    Endpoint: u_segment0.u_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
                          270.3  270.3   clock network delay (propagated)
    ...
                                1214.1   data arrival time
                          109.9 1109.9   clock network delay (propagated)
                         -64.7  1015.1   library setup time
                                -198.9   slack (VIOLATED)

The enable ``(|write) || reset`` of each segment gate is about 880 ps of
logic from the pick registers. With ideal clocks it just fitted. The gate
drives 624 flops through its own subtree, so the tree clocks it about
160 ps before the registers that launch its enable. The miss is in the RTL
and cannot be closed by the back end. The enable must be computed a cycle
earlier, or taken from a register.

One trial cloned each gate into 64 copies of about ten flops each, placed
at their clusters, and built the tree on the root net only. The copies were
clocked 54 ps before the launching flops instead of 160 ps, but the
enable then had to reach 64 copies spread over the segment, which cost
about 190 ps of buffering. The worst slack was -260 ps after design
repair, so the trial was dropped.

3 Repair after the tree
=======================

``repair_timing`` did not finish its first iteration after the tree: 20
minutes with SS and FF loaded, more than 10 minutes with SS alone, and
again for hold at FF alone. Port delays with a reference pin were ruled
out as the cause (``flow/fixed_budgets.tcl`` gives them as numbers in the
repair sessions, and the stall remained). Setup is therefore not repaired
after placement. Hold is mended by ``flow/hold_cells.tcl``, which puts
``HB4xp67`` delay cells in front of every pin within 10 ps of a hold miss
at FF. It inserted 1,138 cells in two rounds, and the worst hold slack after
the tree was 9.8 ps.

4 Routing
=========

Global routing ends with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              321305        198168           61.68%             0 /  0 /  0
    M3              425545        219243           51.52%             0 /  0 /  0
    M4              329137        147401           44.78%             0 /  0 /  0
    Total          1592855        681122           42.76%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 496200 um

The detailed router left 31,129 violations after its first pass, 9,560
after the second, 8,269 after the third and 417 after the fourth, and none
after three short passes more. It
took 52 minutes on 8 threads and up to 21 GB. Fill, the final database,
netlist, SPEF and GDS followed (``flow/stream_gds.py`` kept 713,012 vias of
10 kinds).

An ECO on the routed tile (``flow/eco.tcl``, not part of the flow yet)
found 167 pins within 10 ps of a hold miss at FF on extracted parasitics
and put delay cells in front of them. Its incremental detailed route then
reported 1.7 million violations at 70% of its first pass and was stopped.
The extraction earlier in the same session may have dropped the router's
patches. The final database is therefore the routed one without the ECO.

5 Sign-off
==========

A whole sign-off run could not be made in the time left. The checks below
were run on the final database (``signoff run signoff/sched_tile.toml
--only placement,grid,routing,slack,clocks,electrical``). Routing is clean,
and every hold item passes at every corner. The results are listed below.

=========== ========= ==================================================
Check       Result    Figure
=========== ========= ==================================================
placement   pass      4 of 4 items
grid        pass      7 of 7 items
routing     pass      no router marker, open, short or pin outside
slack       open      setup -232.9 ps at SS, -6.2 ps at TT in func
electrical  fail      slew 0.3224 ns at three SE pins, limit 0.32 ns
clocks      not ended still running after 10 minutes, stopped
=========== ========= ==================================================

The setup miss at SS is the clock gate enable path of section 2
(``ready_table[200]`` to ``u_segment0.u_gate.u_icg/ENA``), and 2,300 of
6,874 endpoints miss because setup is not repaired after the tree. The
slew misses are on the ``scan_en`` tree of segment 0. The early run on the
tree (``--early build/sched_tile/4_cts.odb``) had failed ``sdc`` on the
func budget of 0 ps at ``scan_out``, which the chains now drive. The SDC
and the sign-off limit now give ``scan_out`` 400 ps in func and impl, and
the early run on the placed tile passes again (PARTIAL).

The clock report of the tree (``reports/clock_4_cts_*.txt``) is listed
below. The registers that drive output ports lie within 10.9 ps of the
mean at SS and 7.4 ps at FF, against the sign-off bar of 30 ps.

====== ============== ============== ===============================
Corner Mean (ps)      All registers  Output registers off mean (ps)
====== ============== ============== ===============================
SS     261.5          245.9 to 278.6 10.9
FF     148.4          138.2 to 160.0 7.4
====== ============== ============== ===============================

6 Results
=========

The figures of tile-r4 and tile-r5 are compared below, at SS in func mode.

============================ ============ ===================
Figure                       tile-r4      tile-r5
============================ ============ ===================
stage                        placement    GDS
clocks                       ideal        propagated
WNS                          -0.8 ps      -194.8 ps
TNS                          -0.002 ns    -48.8 ns
worst hold, SS and FF        not run      9.8 ps
scan chains                  none         4 of 858 to 859
cells                        46,456       44,426
cell area with taps          6,014 um2    6,057 um2
utilization                  50.5%        50.9%
global route overflow        not run      0
============================ ============ ===================

The tile-r4 figures are after placement with ideal clocks. Those of
tile-r5 are after the tree and its hold cells (``reports/4_cts_*.txt``).
At placement tile-r5 had a WNS of -12.0 ps and 49.2% utilization.

Not done or not checked: setup repair after the tree, the ECO, the views
for hand-off, a whole sign-off run (function, logic, power, IR, DRC and LVS
checks were not run), and the count of registers fed by input ports in
the clock report (939, exactly the ungated registers), which has not been
checked against a timing trace.

.. image:: img/tile_r5_route.png
   :width: 600
