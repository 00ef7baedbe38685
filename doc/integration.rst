==============================================
Tideland-IQ scheduler: integration notes
==============================================

1 Design in context
===================

The scheduler sits between rename and the execution lanes of the core and
wraps the integer register file on two sides. Rename drives the dispatch
link, the load and multiply units drive the completion tags, the eight
issue ports feed the lanes, and a control master on ``axi_clk`` reaches the
registers. The interface specification gives the ports and the protocol.

The block does not check any of the rules below. A sender that overruns its
credits, a renamer that reuses a tag too early, or a stray completion tag
gives lost ops, wrong wakeups or a hang, and no error is reported.

2 Dispatch link
===============

2.1 Credits
-----------

The block has a pool of 48 credits, six groups of eight slots. The sender
keeps a credit count, which its reset sets to zero. It adds ``disp_credit``
(0 or 8) in each cycle and subtracts 8 for each group it sends, however
many ops the group carries, and it must not send a group with fewer than 8
credits. Slot 0 of a group is the oldest op, and any pattern of
``disp_valid`` is allowed. A sender that sends partly filled groups
therefore gets fewer ops through, but never more than six groups are in
flight, which the steering queue needs.

``disp_credit`` is a flip-flop output. The sender may register it and use
a returned credit two cycles after the cycle in which it was shown, and the
link still carries one full group per cycle (interface specification,
section 4.1). It must not use a credit earlier than that. Each further
cycle in the sender's loop costs rate. With three cycles from a credit
shown to its use, the loop is seven cycles and 48 credits carry 48 / 7 =
6.9 ops per cycle.

2.2 Credits after a core reset
------------------------------

Let ``R`` be the first ``clk`` edge at which ``rst_n`` is sampled high after
a core reset. The block returns its 48 credits in the cycles listed below.

==================== ===========================================
Cycles               ``disp_credit``
==================== ===========================================
reset to ``R+7``     0
``R+8`` to ``R+13``  8 in each cycle
from ``R+14``        8 in the cycle after a group leaves steering
==================== ===========================================

The sender's reset may end up to eight cycles after the block's, and it
must leave its reset no later than edge ``R+8``. It must not count credits
before its reset ends, because its reset clears the count and any credit
shown until then is lost for good. Ops on ``disp_valid`` are ignored while
the core reset is seen inside the block, when a correct sender has no
credit anyway.

The rule that a credit is used no earlier than two cycles after it was
shown also keeps the first credits freed after a reset clear of the
initial return: they are shown from cycle ``R+14`` at the earliest.

3 Renamer assumptions
=====================

The block keeps no generation number per tag. A wakeup is taken as the
wakeup of whichever producer currently owns the tag, and the renamer must
therefore give a tag to a new producer only after both of these:

* The previous producer's final wakeup has been on the block's ports. The
  producer was on an issue port (integer, branch or store), or its tag was
  on ``cmpl_tag`` (multiply or load).
* All ops that read the previous value have been on an issue port.

This holds after a branch recovery too. A wrong-path producer's tag is
reused only once that producer has issued and, for a multiply or load,
completed. An op reads only sources whose producers were dispatched before
it or earlier in its group, and a source with no producer in flight is
ready. The interface specification, section 4.5, states these rules.

The first rule holds across a core reset as well. A completion tag given
after a core reset for a load or multiply issued before it would wake the
readers of the tag's new producer. The load and multiply units must
therefore be reset with the block, or drop the completion tags of ops
issued before the reset, or the renamer must keep such tags out of use
until their completion has passed.

4 Completion tags and issue ports
=================================

4.1 Completion tags
-------------------

``cmpl_valid[j]`` with ``cmpl_tag[8j+7:8j]`` announces that the result of
a multiply or load is available. A tag is given once for each such op
with a destination, after the op has been on an issue port. Up to four
tags can be given per cycle, in any order, and the block always accepts
them. A reader already waiting in segment zero is selected two cycles
after its tag is on the pins. Completion tags are ignored while the core
reset is seen inside the block.

4.2 Issue ports
---------------

Issue port ``k`` is driven by tile ``k``. An op is on ``issue_op`` for
one cycle with ``issue_valid`` high, and a port whose ``issue_valid`` is
low drives zeros on its ``issue_op`` bits. The payload is bits 103 to 0 of
the dispatch op, unchanged. There is no back-pressure, and each lane must
take an op in any cycle. The issue of a multiply or load wakes no reader,
and its completion tag must follow.

5 Clocks
========

``axi_clk`` must be ``clk`` divided by two from the same source and must
reach its port with each rising edge within 50 ps, early or late, of the
``clk`` rising edge that it coincides with (one in two ``clk`` edges). The
constraints model this window as added uncertainty between the clocks.
There is no synchronizer between the two domains. A larger phase error
shows up as a timing failure on the paths between them and is not caught
by any structure in the block.

Both clocks must run while either reset is asserted, because all
flip-flops are reset synchronously. In shift mode both clock ports run at
100 MHz, and the clock source must then give ``axi_clk`` at the shift
frequency rather than divided.

6 Resets
========

``rst_n`` resets the core domain and ``axi_rst_n`` the control registers.
Both are active low and are synchronized inside the block. They can be
asserted and released at any time and in either phase of ``axi_clk``. Each
must be held low for at least its minimum length (interface specification,
section 6.2). A shorter pulse is not supported.

Either reset can be used alone. The outcomes are listed below, and the
interface specification, section 6.1, gives them in full.

=================== ======================================================
Reset               Outcome seen by the neighbors
=================== ======================================================
``rst_n`` alone     ``issue_valid`` and ``disp_credit`` are 0 and the
                    credits return as in section 2.2. The AXI port stays
                    live, and occupancy reads complete with SLVERR until
                    the reset ends.
``axi_rst_n`` alone The control registers return to their reset values
                    and any pending AXI response is dropped. Ops keep
                    issuing.
=================== ======================================================

The AXI master must share ``axi_rst_n``, because that reset is the only
thing that withdraws a raised response. At power-up both resets are
asserted with both clocks running. The sender must leave its reset within
the window of section 2.2 after ``rst_n`` is released, and the load and
multiply units must follow section 3. A control write accepted at
``axi_clk`` edge ``A`` is used by steering from cycle ``A+1``.

7 Physical integration
======================

7.1 Tiles
---------

``sched_tile`` is hardened once and placed eight times, as ``u_tile0`` to
``u_tile7``, all at R0. All tiles have the same pin plan, with the
broadcast and wakeup bus on the south edge and the issue payload on the
east edge, and no instance is mirrored. ``tile_id`` of tile ``k`` is tied to
``k`` at the top, and tile ``k`` drives issue port ``k``. All tile outputs
come from flip-flops and all ``grp_`` and ``wake_`` inputs from top
registers. Each path between a tile and the top is therefore a single
register-to-register path across a channel.

7.2 Outline and pins
--------------------

The block is an L. The long arm runs along the south and the short arm up
the west side, and the integer register file sits in the notch at the
north-east. The floorplan specification gives the outline, the notch, the
tile positions and the channels.

The block edges of the interfaces are listed below.

================= ============================================ ===============================
Interface         Ports                                        Block edge
================= ============================================ ===============================
dispatch link     ``disp_valid``, ``disp_op``, ``disp_credit`` east end of the long arm,
                                                               facing rename
completion tags   ``cmpl_valid``, ``cmpl_tag``                 inner edges
issue ports       ``issue_valid``, ``issue_op``                inner edges, toward the
                                                               register file and the lanes
control           ``s_axi_*``                                  outer edges
test              ``scan_en``, ``test_mode``, ``scan_in``,     outer edges
                  ``scan_out``
clocks and resets ``clk``, ``axi_clk``, ``rst_n``,             outer edge, as the floorplan
                  ``axi_rst_n``                                specification places them
================= ============================================ ===============================

The block routes signals on M1 to M7 and uses M8 and M9 for power only.
Neighbors cannot route signals over the block.

7.3 Power
---------

The package gives a 50 um checkerboard of VDD and VSS bumps, and the
block's grid takes its supply from the bumps over its outline on M9. The
sites over the notch belong to the register file, so tiles 1, 3, 6 and 7
beside the notch draw from fewer bumps, and tiles 1 and 6 at the inner
corner from the fewest. The bump map must not take further sites from the
block without a new IR run of the top.

The block's static drop budget is counted from the bump pads and is given
in the scheduler specification, section 6.6. The peak power is that of the
chain-storm run, and the supply is planned for 1.25 times that figure. The
scan shift power stays below it.

8 Test access
=============

The block has 45 scan chains on ``scan_in`` and ``scan_out``. Tile ``k``
owns chains ``4k`` to ``4k+3``, chains 32 to 43 belong to the top's
``clk`` domain, and chain 44 to the ``axi_clk`` domain. Each chain has one
clock domain, and no lockup latch is needed between domains. The chains are
stitched after placement, and their lengths are taken from the stitched
netlist. In the RTL the scan outputs are driven low and the scan inputs are
not read. ``tests/scan_shift_top.sh`` shifts a pattern through every chain
of the top's and the tile's gate-level netlists together and checks it at
every scan output.

In shift mode ``scan_en`` and ``test_mode`` are held at 1 and both clock
ports run at 100 MHz. ``scan_en`` opens all segment clock gates. With
``test_mode`` high the reset ports drive the internal resets directly, as
the interface specification, section 6.3, gives, and the tester controls
them.

9 What the block does not do
============================

The block has these limits:

* There is no flush input. Wrong-path ops issue like any other op, and the
  lanes discard their results. Tag reuse after a recovery follows
  section 3.
* There is no back-pressure on the issue ports or the completion tags.
* An op issues once and is never replayed. A load miss only delays the
  completion tag, and the readers wait for it.
* The control port is AXI4-Lite with one read and one write outstanding.
  Every writable register field is in byte 0.
* Only the functional and shift modes are timed.
