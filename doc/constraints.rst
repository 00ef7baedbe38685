=====================================
Tideland-IQ scheduler: constraints
=====================================

1 Clocks and modes
==================

Both levels are timed at the SS corner (0.63 V, 100 C) with the clocks
below. Times in the SDC files are in ps and capacitances in fF. The clock
``axi_clk`` exists at ``sched_top`` only.

The clocks of each mode are listed below.

========= ========== =========== ==========================================
Mode      ``clk``    ``axi_clk`` Scan controls
========= ========== =========== ==========================================
func      1000 ps    2000 ps     ``scan_en`` = 0, ``test_mode`` = 0
shift     10000 ps   10000 ps    ``scan_en`` = 1, ``test_mode`` = 1
impl      1000 ps    2000 ps     ``scan_en`` free and timed as an input,
                                 ``test_mode`` free in the tile and 0 in
                                 the top
========= ========== =========== ==========================================

The mode is taken from the Tcl variable ``SIGNOFF_MODE``, or else from the
environment variable of that name, and is ``func`` when neither is set.
The ``impl`` mode is used by placement and repair only. With the scan
controls free, repair sees the functional paths and the shift paths in one
pass. The top holds ``test_mode`` at 0 in this mode, because a free
``test_mode`` times the reset ports through the synchronizer bypass into
the AXI outputs and every reset flop, paths that exist in neither sign-off
mode and that stopped setup repair in run top-r7.

``axi_clk`` is a generated clock on its own port, ``clk`` divided by two in
func and undivided in shift. The divider's phase error of 50 ps either way
is added to the uncertainty between ``clk`` and ``axi_clk`` (80 ps setup,
58 ps hold), because a source latency on a generated clock would replace
the latency that the timer measures.

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of
8 ps. Cell and net delays are derated by 0.95 early and 1.05 late. When
the Tcl variable ``clock_tree_built`` is 1 the clocks are propagated.

2 Drivers and loads
===================

Every input, clocks included, is driven by ``BUFx2_ASAP7_75t_L``, and every
output drives 10 fF. The tile's timing views are written with the Tcl
variable ``abstract_view`` set to 1, which leaves ``clk`` without a driver,
because the timing model would otherwise add that driver's delay to every
arc and the top would count it twice.

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off SDC helpers). Every ``-min`` delay is
0. The top's reset ports in func mode are the exception: their input delay
is 0 on the bare clock, with no reference pin, because their bound of
section 5 ignores clock latency but would keep a reference pin's arrival.
Hung on the mean arrival, the ports started about 700 ps late once the
tree was built (runs top-bk1 and top-r17).

Repair sessions after the clock tree read the port delays as numbers
instead of reference pins (``flow/fixed_budgets.tcl``). The mean arrival
at SS is added to every ``-max`` delay and the mean arrival at FF to every
``-min`` delay, so the minimum budgets follow the tree as the maximum ones
do. Because one number serves both corners, hold on port paths is repaired
at FF alone in those sessions. Sign-off and the stage reports read the SDC
itself.

These repair sessions time ideal clocks, so they see no skew. Before the
top's repair, each copy flop of the broadcast and distribution registers
whose input fails is clocked later by one buffer at a time, for as long as
its paths to the tiles keep 65 ps (``flow/top_cts.tcl``). The copies drive
only tile pins, and the tree of run top-r21 clocked the west column's
broadcast copy about 80 ps before the steering registers that feed it.

3 Top-level budgets
===================

The budgets of ``sched_top`` follow the interface specification and the
integration guide. They are listed below as the delay outside the block in
each mode.

======================================== =========== ========= ========== ==========
Ports                                    Modes       Clock     Input max  Output max
======================================== =========== ========= ========== ==========
``disp_valid``, ``disp_op``              all         clk       450 ps
``disp_credit``                          all         clk                  500 ps
``cmpl_valid``, ``cmpl_tag``             all         clk       550 ps
``issue_valid``, ``issue_op``            all         clk                  500 ps
``s_axi_*``                              all         axi_clk   800 ps     800 ps
``scan_in[43:0]``, ``scan_out[43:0]``    func, impl  clk       400 ps     400 ps
``scan_in[43:0]``, ``scan_out[43:0]``    shift       clk       2000 ps    2000 ps
``scan_in[44]``, ``scan_out[44]``        func, impl  axi_clk   400 ps     400 ps
``scan_in[44]``, ``scan_out[44]``        shift       axi_clk   2000 ps    2000 ps
``scan_en``                              impl        clk       0 ps
``rst_n``                                func, impl  clk       0 ps
``rst_n``                                shift       clk       2000 ps
``axi_rst_n``                            func, impl  axi_clk   0 ps
``axi_rst_n``                            shift       axi_clk   2000 ps
======================================== =========== ========= ========== ==========

``disp_credit`` has no budget of its own in the specification. It goes to
the same sender as the issue ports take theirs from, so it is given the
issue budget of 500 ps. The scan ports are used in shift mode only; in
func and impl mode they keep 400 ps both ways, as the tile's do, so that
the chains' end flops reach their ports within an ordinary budget.
``scan_en`` changes only between shift cycles, so in impl mode its tree to
the scan flops is given the whole functional cycle (0 ps outside; with 400
ps it missed by up to 211 ps over the top's scan flops in run top-r19). In
shift mode each reset port is timed against the clock of the flops it
reaches, since ``test_mode`` bypasses the synchronizers: ``rst_n`` against
``clk`` and ``axi_rst_n`` against ``axi_clk``.

4 Tile budgets
==============

4.1 Basis
---------

Every path between a tile and the top is a single register-to-register
path across a channel (integration guide, section 7.1). The tile budgets
are therefore the top's share of each such path. The figures below were
measured at SS on LVT cells and are used for every tile port.

The figures are listed below.

============================================== ==========
Figure                                         Value
============================================== ==========
``DFFHQNx2`` clock to output, 20 fF load        117 ps
``BUFx4`` stage driving 20 fF (about 100 um)    77 ps
repeated wire, M5 and M6, estimate              0.75 ps/um
longest wire from the south strip to a tile     350 um
setup of a top register                         25 ps
late derate                                     1.05
============================================== ==========

4.2 Budgets
-----------

The ``grp_`` inputs leave the column's copy of the broadcast register.
Each copy sits in the strip below the lowest tile of its column, and its
wires rise straight up the column on M7, to at most 260 um for tile 7 at
the top of the west column (three row steps of the frozen outline, 245.4
um, and the copy's rows in the strip). The outside delay is (117 + 260 x 0.75) x
1.05 = 328 ps, rounded to 330 ps. ``tile_id`` is tied at the top and is
compared with ``grp_tile``, so it takes the same budget. ``rst_in``
comes from the strip over up to 350 um of repeated wire, and its outside
delay is (117 + 350 x 0.75) x 1.05 = 399 ps, rounded to 400 ps. Until run
tile-r11 all three had the 400 ps of a broadcast register in the strip's
middle, which the copies below their columns replaced (the floorplan
specification, section 1). Implementation (``impl`` mode) still gives
``tile_id`` and ``grp_*`` 400 ps, so that the tile keeps 70 ps in hand on
those paths: repair stops at zero slack, and the global route read them
about 45 ps slower than placement's estimate, with the tree's skew and
hold cells on top (run tile-r9).

The distribution register has one copy beside the south edge of each
tile, because the wakeup tags are compared and used by select in the cycle
they arrive and cannot also afford the long wire. A ``wake_`` input
crosses about 30 um from its copy, so its outside delay is (117 + 30 x
0.75) x 1.05 = 146 ps, rounded to 150 ps. The long wire moves to the
copies' inputs instead: ``issue_wake_valid`` and ``issue_wake_tag`` reach
every copy, the farthest over two column steps and three row steps of the
frozen outline (floorplan specification, section 2.5), from tile 2 to the
copy of tile 7: 2 x 188.730 + 3 x 81.810 = 623 um. Their outside delay is
(623 x 0.75 + 25) x 1.05 = 517 ps, rounded to 520 ps.

``issue_valid`` and ``issue_op`` go to the top's issue ports, which have
an output budget of 500 ps. With up to 350 um of wire to the port, the
outside delay is 500 + 263 x 1.05 = 776 ps, rounded to 780 ps. This leaves
190 ps in the tile for the issue register and its output buffer.

The budgets of ``sched_tile`` are listed below.

==================================================== ========== ==========
Ports                                                Input max  Output max
==================================================== ========== ==========
``tile_id``, ``grp_*``                               330 ps
``rst_in``                                           400 ps
``wake_*``                                           150 ps
``issue_wake_valid``, ``issue_wake_tag``                        520 ps
``issue_valid``, ``issue_op``                                   780 ps
``scan_in`` (func, impl)                             400 ps
``scan_out`` (func, impl)                                       400 ps
``scan_in``, ``scan_out`` (shift)                    2000 ps    2000 ps
``scan_en``, ``test_mode`` (impl)                    400 ps
==================================================== ========== ==========

The tile's ``scan_out`` ports carry the last flop of each chain, so they
are timed in func and impl mode too, with the 400 ps of the scan inputs.

A ``wake_`` budget of 150 ps leaves about 790 ps inside the tile from
``wake_`` to the issue register, after uncertainty and setup. The top's floorplan must keep every tile within 350 um of wire
from the south strip for these budgets to hold.

5 Exceptions
============

The constraints hold no blanket false path and no clock group. Each
exception has its reason written directly above it in the SDC. They are
listed below.

============================== ========== ==================================
Exception                      Modes      Reason
============================== ========== ==================================
case analysis on ``scan_en``   func,      fixes the mode, scan shift off in
and ``test_mode``              shift      func and on in shift
``set_max_delay 500``          func, impl the resets are asynchronous and
``-ignore_clock_latency`` from            reach only the first synchronizer
``rst_n``, ``axi_rst_n``                  stage
``set_false_path -hold`` from  func, impl as above, a synchronizer input has
``rst_n``, ``axi_rst_n``                  no hold requirement
50 ps more uncertainty         all        phase error of the outside
between ``clk`` and                       divider
``axi_clk``
============================== ========== ==================================

In shift mode ``test_mode`` bypasses the reset synchronizers, so the reset
ports are timed as ordinary inputs there. The paths between ``clk`` and
``axi_clk`` are timed as single-cycle paths of 1 ns, because every
``axi_clk`` edge is also a ``clk`` edge and control values are copied at
every ``clk`` edge (interface specification, section 5.3).

6 Files
=======

The SDC files are listed below. Sign-off reads both files of a level in
each mode.

============================== ============================================
File                           Contents
============================== ============================================
``sched_tile.sdc``             tile clock, modes, drivers, functional ports
``sched_tile_scan.sdc``        tile scan ports and scan controls
``sched_top.sdc``              top clocks, modes, drivers, functional ports
                               and resets
``sched_top_scan.sdc``         top scan ports and scan controls
============================== ============================================

7 Checks
========

``make check LEVEL=...`` runs ``flow/check_targets.tcl`` on the placed
database in func and then in shift mode. ``CHECK_STAGE`` names another
database of the flow (``4_cts``, ``6_final``). It fails on any object query
of the SDC that matches nothing, on any ``check_setup`` warning, on a tile
utilization outside 48% to 56%, on a pin on the wrong edge, on a signal
pin above the top routing layer, on supply pins off their layer, on an
SLVT share above 35%, on a cell without a supply, on a grid that is not
connected, on an illegal macro, on a plain flip-flop, on a scan enable or
clock gate test enable not driven by ``scan_en``, and on the scan chains.
At ``sched_top`` it also runs the top floorplan checks. A missing input
fails the check.

The chains are traced from each ``scan_in`` port through repeaters, SI
and QN to the ``scan_out`` port of the same index. The rules are listed
below.

================================ ==========================================
Rule                             Limit
================================ ==========================================
scan ports                       4 at ``sched_tile``, 45 at ``sched_top``
own chains                       4 at ``sched_tile`` (ports 0 to 3), 13 at
                                 ``sched_top`` (ports 32 to 44)
flops on chains                  every scan flop, on exactly one own chain
chain length                     1 to 1,200 flops
clocks                           one clock port behind every flop of a
                                 chain, ``axi_clk`` for chain 44 of the top
                                 and ``clk`` for the others
last flop                        its D pin is not fed from a port
tile chains at ``sched_top``     ``scan_in[4k+i]`` reaches only
                                 ``scan_in[i]`` of tile ``k``, whose
                                 ``scan_out[i]`` reaches only
                                 ``scan_out[4k+i]``
================================ ==========================================

``tests/check_targets_negative.sh`` shows the check failing on two
copies of the placed tile. In the first, ``clk`` is moved to the east edge
and the check reports ``FAIL pin sides``. In the second, the first flop of
chain 0 is taken off its chain and the check reports ``FAIL scan chain
count`` and ``FAIL scan chains``. The script fails if either copy passes.
