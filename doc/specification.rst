=========================================
Tideland-IQ scheduler: specification
=========================================

1 Design
========

Tideland-IQ is the segmented dependence-chain issue scheduler of the server
core. There is one scheduler cluster per core. It takes up to eight renamed,
decoded ops per cycle from rename over a credit-based link and issues up to
eight ops per cycle to the execution lanes, one from each of eight tiles.
Each op is placed in a tile segment by its count, the predicted number of
cycles until its last source is ready. It moves toward segment zero as the
count falls and is selected oldest-first once all its sources are ready.

The block is hardened in the ASAP7 PDK at 1.0 GHz as a top level
(``sched_top``) and eight instances of one hardened tile (``sched_tile``,
instances ``u_tile0`` to ``u_tile7``). All storage is in flip-flops and
there are no macros. The outline is an L that wraps the integer register
file on two sides.

The interface specification gives the ports, the op format, the credit
rules, the control registers and the resets. The microarchitecture
specification gives the rules cycle by cycle. Where this document
summarizes them, those two documents govern.

1.1 Function
------------

The top level receives, resolves and steers ops:

* The dispatch receiver registers each group of eight 112-bit ops and
  returns credits from a pool of 48 on ``disp_credit``.
* The resolve stage finds the producer of each source in the same group,
  in the previous group or in the 256-entry depth scoreboard.
* The count stage computes each op's count, its held bit and its hold
  source. In-group chains of eight dependent ops are thermometer coded, one
  AND-OR level per step, and have this stage to themselves.
* The steer stage assigns each op a tile, at most two per tile per cycle,
  in two parallel passes. The first pass grants an op the tile of its
  previous-group or in-group producer (affinity). The second pass gives the
  remaining ops the places of a rotating slot list. Placed ops are always
  the oldest part of the group, which keeps program order within each tile.
* The broadcast register sends the placed ops with their tiles to all
  tiles, and each tile picks up the ops steered to it.
* The distribution register drives the eight issue tags and the four
  completion tags to all tiles, to the scoreboard and to the steering
  counts.
* A 32-bit AXI4-Lite port holds the steering thresholds and the tile
  disable mask, and reads out the per-tile occupancy counts, which are kept
  in the core domain.

Each tile holds and issues its ops:

* Four segments of ``E`` entries each hold the ops in flip-flops. Segments
  0 to 2 each keep one entry that only the oldest op of the tile can take.
* Counts in segments 1 to 3 fall by one each cycle, and up to two entries
  cross each segment boundary per cycle, oldest first.
* An op whose count rests on an incomplete multiply or load is held and
  waits outside segment zero. The held bit is carried through the
  scoreboard and the in-group chain, and the ops further down such a chain
  are held too. Each held op is released by the wakeup of its own hold
  source.
* A ready table with one bit per tag records the wakeups that pass while
  an op is in flight. It is checked when an op enters the tile and when it
  enters segment zero.
* In segment zero each source tag is matched against thirteen wakeup tags
  (the tile's issue tag, eight distributed issue tags and four completion
  tags). The ready op of lowest rank is selected each cycle onto the
  104-bit issue port.

The rank of an op is the number of older ops in its tile. It falls by one
when an older op issues and cannot wrap, however long an op waits.

1.2 Units
---------

The units are listed below with their planned size in placed instances at
``E`` = 6. The figures were estimated before the count stage and the hold
release in segments 1 to 3 were added, and the first synthesis replaces
them (section 6.4).

====================== ===== ================================================ =======
Unit                   Level Function                                         Planned
====================== ===== ================================================ =======
dispatch receiver      top   input register, 48-credit pool, ``disp_credit``, 7,000
                             steering queue of five groups
depth scoreboard       top   256 entries of count and held bit, 24 reads and  16,000
                             8 writes per cycle, cleared by wakeup tags
resolve, count, steer  top   producer match, counts and held bits, affinity,  4,500
                             two-pass steering, steering counts
broadcast              top   one group register between the column feet       1,200
wakeup distribution    top   completion tag pin register, distribution        300
                             register for 8 issue and 4 completion tags
control and status     top   AXI4-Lite slave on ``axi_clk``, registers,       1,500
                             occupancy read-out
clock and reset        top   reset synchronizers and distribution, clock gate 200
                             wrappers
pick                   tile  takes its own ops from the group, at most two    1,800
segment storage        tile  four segments of ``E`` entries, one clock gate   8,500
                             per segment
promotion              tile  counts, holds and release, two crossings per     3,800
                             boundary per cycle
ready table            tile  256 bits, set by wakeups, cleared by group       7,000
                             destinations
wakeup and select      tile  segment zero, 3 sources by 13 tags per entry,    3,800
                             lowest-rank select
issue register         tile  104-bit payload to ``issue_op``, tag to the top  1,000
====================== ===== ================================================ =======

2 Ops and tags
==============

A dispatch op is 112 bits. Its low 104 bits are the issue payload, which is
passed to the issue port unchanged and from which the scheduler reads the
destination tag, three source tags, their valid bits and the execution
class. The high 8 bits hold the predicted latency and are read only by the
scheduler. The interface specification, section 3, gives the fields.

Tags are 8-bit physical register numbers. Integer ops and branches or
stores are single-cycle ops, and their issue wakes the readers of the
destination. Multiplies and loads are long-latency ops. Their issue wakes
nobody, and their readers are woken by the four completion tag inputs.
Within a group, slot 0 is the oldest op.

The block relies on the renamer to reuse a tag only after the previous
producer's final wakeup has been on the ports and every reader of the
previous value has issued, including after a branch recovery. The interface
specification, section 4.5, states the assumption in full.

3 Pipeline
==========

A ready op passes seven stages. The input, resolve, count and steer stages
are in the top and the pick, entry and select stages are in the tile. The
latencies are listed below, each counted in cycles from the first event to
the second.

=================================================================== ====== =====
Path                                                                Cycles Limit
=================================================================== ====== =====
op on ``disp_op`` to op on ``issue_op``, ready op, idle tile        7      8
select of a producer to select of a dependent, same tile            1
select of a producer to select of a dependent, other tile           2
completion tag on the pins to select of a dependent in segment zero 2
op sent to the next op sent on its credit (credit loop)             6
=================================================================== ====== =====

The one-cycle loop from select to wakeup in a tile lets a chain of
single-cycle ops in one tile issue on consecutive cycles. A wakeup across
tiles passes the tile's issue register and the top's distribution register,
and takes two cycles. A held dependent normally waits in segment ``s`` of 1
to 3 and crosses one segment per cycle after its release. It is selected
``s + 3`` cycles after the completion tag is on the pins when each
crossing finds room.

A group that cannot be placed in full waits in the steer stage, and up to
five groups wait behind it in the steering queue. The stages ahead of the
steer stage never stall.

4 Clocks, resets and modes
==========================

The clocks are listed below. Each clock has a port.

========= =========== ========== ============================================
Clock     func        shift      Source
========= =========== ========== ============================================
clk       1.0 GHz     100 MHz    core clock
axi_clk   500 MHz     100 MHz    ``clk`` divided by two and synchronous to it
========= =========== ========== ============================================

In functional mode ``axi_clk`` is a generated clock of ``clk``, and each
``axi_clk`` edge is also a ``clk`` edge. Transfers between the two are timed
as synchronous paths and there is no synchronizer between them. The
divider's phase error at the ports, 50 ps either way, is added to the
uncertainty between ``clk`` and ``axi_clk``.

The two modes are listed below.

====== ====================================== ===============================
Mode   Clocks                                 ``scan_en``, ``test_mode``
====== ====================================== ===============================
func   ``clk`` 1.0 ns, ``axi_clk`` 2.0 ns     both low
shift  both 10 ns                             both held at 1
====== ====================================== ===============================

``rst_n`` resets the core domain and ``axi_rst_n`` the control registers.
Each is synchronized by two flip-flops in its clock and used as a
synchronous reset, and the tiles register the core reset once more. No
flip-flop has an asynchronous reset. Either reset can be asserted alone.
A core reset alone empties the block, while the control registers keep
their values and the AXI port stays live. An AXI reset alone leaves ops
issuing. The interface specification, section 6, gives the outcomes and
the minimum lengths.

5 Timing targets
================

The timing targets of both levels are listed below. Input and output delays
are the parts of the period spent outside the block.

=================================== =========================================
Item                                Target
=================================== =========================================
setup corner                        SS, 0.63 V, 100 C
hold corners                        SS as above, and FF
setup uncertainty                   30 ps
hold uncertainty                    8 ps
on-chip variation                   5% derate, early and late
``disp_*`` input delay              450 ps against ``clk``
``cmpl_*`` input delay              550 ps against ``clk``
``issue_*`` output delay            500 ps against ``clk``
``s_axi_*`` input and output delay  800 ps against ``axi_clk``
=================================== =========================================

The completion tags have the largest input delay because the load unit is
far away. The longest internal paths are expected to be the distributed
tags into select in the farthest tile and the scoreboard read. The issue
registers sit in the tiles, and the top clock tree must therefore balance
each tile's insertion delay against its port registers. The constraints
specification gives the SDC and its exceptions.

6 Sizes and margins
===================

6.1 Tiles and issue rate
------------------------

A tile selects at most one op per cycle and drives one issue port. The
required rate of eight ops per cycle therefore takes eight tiles. At the
full rate each tile takes one op per cycle on average. Steering may place
two in a tile in one cycle and two entries may cross each boundary per
cycle, which absorbs an uneven spread of ops over the tiles. This crossing
bandwidth bounds the design.

The full rate holds for eight chains of single-cycle ops, one op of each
in every group, whose links are one, two or more groups apart: affinity
keeps each chain in its tile, and each link issues one cycle after its
producer, seven cycles after its dispatch. It also holds for the chain
storm of section 9.1. A lone chain of single-cycle ops issues one op per
cycle in its tile at the reset values of the control registers.

6.2 Credit pool
---------------

A group sent in cycle 0 leaves the steer stage in cycle 3 at the
earliest. Its eight credits are shown on ``disp_credit`` in cycle 4, and a
sender that registers ``disp_credit`` sends the next group on them in
cycle 6. The loop is six cycles, and one group of eight ops per cycle
needs 6 x 8 = 48 credits.

A group holds eight credits whatever its size, so at most six groups are
in flight. The input, resolve and count stages never stall, so while the
steer stage is blocked the other five groups all reach the steering queue,
which has five places and cannot overflow. With credits per op, 48 groups
of one op could be in flight.

6.3 Entries and admission limit
-------------------------------

A tile holds ``4E`` ops. The planned size is ``E`` = 6 (24 entries per
tile, 192 in the block), and the accepted range is 6 to 10. ``E`` is chosen
after the first synthesis, with the tile's instance count against the
requirements' estimate. The capacity scales with ``E`` and the issue rate
does not. ``ENTRIES`` is a package parameter, and the widths of ranks,
steering counts and the threshold and occupancy registers follow it, so
every size in the range builds.

The three kept entries are reserved for the oldest op, which leaves
``A = 4E - 3`` = 21 ordinary entries. Steering counts the ops it has placed
in each tile and not yet seen issue, and places none beyond ``A``. An
arriving op therefore always finds an ordinary entry, and the oldest op
always finds a kept entry to cross into.

6.4 Instance counts
-------------------

The requirements estimate 26,000 instances per tile and 19,000 at the top,
about 227,000 in all. The tile is planned at 26,000 with ``E`` = 6 (about
31,000 at ``E`` = 8). The top is expected above its estimate, at about
31,000, because the scoreboard needs 24 reads of 256 entries and the
library has no multiplexer cell. The planned figures are corrected from
the first synthesis without padding or cutting function.

The counts are listed below. The synthesized figures are cells of the
first synthesis of each level (the top with the tile as a black box).

=============================== ============ ============ ============
Figure                          Tile         Top          Block
=============================== ============ ============ ============
requirements estimate           26,000       19,000       227,000
planned, ``E`` = 6              26,000       31,000       239,000
synthesized, ``E`` = 6          35,338       71,536       354,240
synthesized, ``E`` = 8          43,774       71,536       421,728
placed, ``E`` = 6 (tile-r4)     46,456       not placed   not placed
corrected plan, ``E`` = 6       47,000       95,000       471,000
=============================== ============ ============ ============

``E`` = 6, the smallest size the architecture accepts, comes nearest to
26,000 instances per tile and is the built size. The tile is larger than
planned mainly because every held entry in segments 1 to 3 compares its
hold source with all thirteen wakeup tags (624 tag compares, about 8,000
cells) and the ready table's set and clear logic takes about 5,000. The
top is larger mainly because the 24 five-bit scoreboard reads of 256
entries take about 25,000 cells and its updates about 13,500. The
corrected plan adds the growth from synthesis to placement measured in
tile-r4 (about 32%) to the synthesized counts. It is the planned size from
here on, with no function cut and nothing added to reach it. The top's
synthesized count stays above the 57,000 cells that the sign-off limit
allows (1.5 times the specification's 38,000), and that miss is listed as
open.

6.5 Utilization and cell mix
----------------------------

The tile outline is sized for 52% utilization after the growth from the
scan netlist to routing, because the tag rows are wire-bound. The outline
is fixed at RTL freeze from the routed growth of the frozen tile (floorplan
specification, section 2.5). SLVT cells are kept to 35%
of the cells at each level. The floorplan specification gives the outline,
the channels and the block's bounding box.

6.6 IR drop budget
------------------

The static drop limit is 3% per rail at 1.25 times the chain-storm power.
Static drop scales with current, and the limit is therefore
3% / 1.25 = 2.4% at the measured power. A tile's drop adds to the drop in the top grid
that feeds it, and the 2.4% is shared between the two levels. The top takes
the larger share because it carries the current of all eight tiles from the
bumps and its worst case is at the starved inner corner.

The shares are listed below at the measured power and a 0.63 V supply.

============== ========== ==========
Level          Share      Drop
============== ========== ==========
tile           0.4%       2.5 mV
top            2.0%       12.6 mV
block          2.4%       15.1 mV
============== ========== ==========

7 Layers and power grid
=======================

The use of the metal layers is listed below.

========= ======================================= ===========================
Layers    ``sched_tile``                          ``sched_top``
========= ======================================= ===========================
M1 to M6  signals and power, power pins on M6     signals and power
M7        not used                                signals, power straps
M8, M9    not used                                power only
========= ======================================= ===========================

The top grid is made of M5 and M6 straps outside the tiles, as in the
tile's grid, M7 straps over the whole block, crossing the tiles' M6
straps, and of M8 and M9. It is fed from the package bumps, a 50 um
checkerboard of VDD and VSS modeled at their pad footprint on M9. The bump
sites over the notch belong to the neighbor, so the tiles beside the notch
(tiles 1, 3, 6 and 7) draw from fewer bumps, and tiles 1 and 6 at the inner
corner from the fewest. An early IR run of the top with the real bump map
checks the split of section 6.6 before the grid is frozen.

In each tile the match and select rows of segment zero are the densest
power. Their straps are placed so that the 108 wakeup tag bits keep their
tracks on M2 to M6. The floorplan specification gives the strap pitches
and widths.

8 Test
======

Every flip-flop is on a scan chain. Each tile has four chains and the top
has thirteen (twelve on ``clk`` and one on ``axi_clk``). Each chain has
one clock domain and at most about 1,200 flops. The top's own ``clk``
domain holds about 15,100 flops (top-r8), about 5,700 of them in the
ring of the steer group and the steering queue, so it needs twelve chains
of up to 1,260 flops. Scan flops replace plain flops
after synthesis and the chains are stitched after placement. The interface
specification, section 2.1, assigns the 45 chains to the scan ports.

Clock gates are kit ICG cells behind a wrapper, one per segment at least,
with their test enable on ``scan_en``. With ``test_mode`` high the reset
ports control the internal resets directly (interface specification,
section 6.3).

The shift power is taken from a gate-level simulation that shifts through
all chains, and it must stay under the chain-storm power.

9 Verification and sign-off
===========================

9.1 Testbench
-------------

A cycle-level reference model of the top and all eight tiles is written
from the specification. The self-checking top-level testbench compares
all outputs of the RTL with the model in each cycle. It also checks,
independently of the model, that each dispatched op issues once with its
payload unchanged, that no op issues before the wakeups of its producers,
that the sender keeps within its credits, and that a ready op on an idle
tile issues seven cycles after it is dispatched.

The runs are listed below with their plusargs.

=========================== ==================================================
Run                         Content
=========================== ==================================================
``+test=workload``          eight chains of single-cycle ops with links one
                            and then two groups apart, then the chain storm
                            with all tiles full and each issuing in each
                            cycle, all tag buses toggling, sender that
                            registers ``disp_credit``
``+test=mixed``             eight chains with links one group apart and
                            in-group links, single-cycle chains in one tile
                            and across tiles, long completion delays with
                            ready ops behind
``+test=admission``         a tile held at its admission limit with two ops
                            per cycle for it
``+test=control``           disable and threshold changes in mid-traffic
``+test=resets``            each reset alone and both, at minimum length in
                            mid-traffic, released in each phase of
                            ``axi_clk``, late sender release
``+test=cmpl_race``         completion tags while the consumer is in flight
``+test=old_op``            a long-lived old op while later ops pass it
``+test=tag_reuse``         tag reuse after a wrong-path long-latency op
``+test=group_chain``       a lone chain at the reset register values, then
                            eight dependent ops in one group
``+test=random +seed=N``    random traffic with back-to-back AXI accesses
=========================== ==================================================

The workload run prints ``FIGURE issue_rate``, the lowest of the rates of
its three storms over their steady windows, and each must be at least 8.0.
The lone chain must issue one op per cycle. The chain storm with full
tiles sets the power for the IR and power checks (``+power_storm`` runs it
alone). The design review lists the run that
covers each finding.

9.2 Sign-off
------------

Each level is signed off with the installed ``signoff`` command, whose
configuration includes the level's locked limits. The limits that differ
between the levels are listed below. The periods, uncertainties and port
delays are those of sections 4 and 5.

=================================== ============== ==============
Limit                               ``sched_tile`` ``sched_top``
=================================== ============== ==============
cell count setting                  52,000         38,000
synthesized cells, at most          78,000         57,000
static IR drop per rail             0.4%           2.0%
highest signal layer                M6             M7
highest supply layer                M6             M9
``issue_rate`` from the chain storm none           at least 8.0
=================================== ============== ==============

The cell count setting is twice the requirements' estimate, and the
sign-off allows 1.5 times the setting after synthesis. Project scripts
cover the scan shift simulation, a four-state reset simulation,
timing flat across the hierarchy, utilization, channel width, the SLVT
share, and the notch fraction and pin sides.

9.3 RTL freeze
--------------

The RTL is frozen at commit fa81f1b. The last changes before the freeze
came from placed timing of the top (runs top-r5 to top-r8, design review
V2) and left the behavior that the model and the testbench check
unchanged, except for the steer stage rule of design review V2. From the
freeze on, an RTL change needs a reason from a report, a review or a
failing test, given in its commit message.

One change has been made since the freeze, in the tile's pick and entry
stages, for the tile's routed setup miss on the path from the ready table
and the pick register to the segment op registers (run tile-r7). The
hold source's ready-table bit is now read over the pick and entry cycles
(microarchitecture specification, section 4.4). The behavior that the
model and the testbench check is unchanged.

A second change, at commit cfef169, mends three behaviors that the
testbench did not exercise, with the model and the testbench changed with
it. Counts taken from a producer one or more groups earlier are one lower
(microarchitecture specification, sections 3.2 and 3.4), because eight
chains of single-cycle ops with links one or two groups apart issued 5.0
and 6.36 ops per cycle as their counts grew by one per link.
``LEAVE_THRESHOLD`` resets to 6 (interface specification, section 5.2),
because at 4 a lone chain left its tile every few links and issued 0.91
ops per cycle. The widths of ranks, steering counts and the threshold and
occupancy registers follow ``ENTRIES`` (section 6.3), because at 9 and 10
entries the top's 5-bit fields could not hold the admission limit. The
netlist of the tile is unchanged. The top was synthesized and placed
again with it (run top-r26), and placed and globally routed again on the
tile that is signed off (run top-r27); it has not been detail-routed or
signed off with this RTL.
