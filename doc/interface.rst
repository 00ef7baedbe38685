=====================================
Tideland-IQ scheduler: interface
=====================================

1 Overview
==========

``sched_top`` takes up to eight renamed ops per cycle on a credit-based
dispatch link and issues up to eight ops per cycle, one on each issue port.
Issue port ``k`` is driven by tile ``k``. Everything seen at the ports is
given here. The cycle-level rules behind it are in the microarchitecture
specification, and every number that verification needs is stated once,
in one of the two documents.

Cycle numbers count rising edges of ``clk``. "Cycle ``c``" is the clock
period that begins at edge ``c``. A signal "in cycle ``c``" is stable before
edge ``c + 1`` and is sampled there.

2 Ports
=======

2.1 Top level
-------------

The ports of ``sched_top`` are listed below. All are synchronous to the
clock named in the table.

================== ======= ===== =========================================
Port               Width   Dir   Function
================== ======= ===== =========================================
clk                1       in    core clock, 1.0 GHz
axi_clk            1       in    control clock, ``clk`` divided by two
rst_n              1       in    core reset, active low
axi_rst_n          1       in    control reset, active low
disp_valid         8       in    slot ``i`` carries an op (``clk``)
disp_op            896     in    slot ``i`` in bits ``112*i+111 : 112*i``
disp_credit        4       out   credits returned this cycle, 0 or 8
cmpl_valid         4       in    completion tag ``j`` is valid
cmpl_tag           32      in    tag ``j`` in bits ``8*j+7 : 8*j``
issue_valid        8       out   issue port ``k`` carries an op
issue_op           832     out   payload ``k`` in bits ``104*k+103 : 104*k``
s_axi_awvalid      1       in    AXI4-Lite write address (``axi_clk``)
s_axi_awready      1       out
s_axi_awaddr       12      in
s_axi_wvalid       1       in    AXI4-Lite write data
s_axi_wready       1       out
s_axi_wdata        32      in
s_axi_wstrb        4       in
s_axi_bvalid       1       out   AXI4-Lite write response
s_axi_bready       1       in
s_axi_bresp        2       out
s_axi_arvalid      1       in    AXI4-Lite read address
s_axi_arready      1       out
s_axi_araddr       12      in
s_axi_rvalid       1       out   AXI4-Lite read data
s_axi_rready       1       in
s_axi_rdata        32      out
s_axi_rresp        2       out
scan_en            1       in    scan shift enable, 0 in functional mode
test_mode          1       in    test mode, 0 in functional mode
scan_in            45      in    scan chain inputs
scan_out           45      out   scan chain outputs
================== ======= ===== =========================================

Scan chains 0 to 31 belong to the tiles (tile ``k`` owns chains ``4k`` to
``4k+3``), chains 32 to 43 to the top's ``clk`` domain, and chain 44 to the
``axi_clk`` domain. In the RTL the scan outputs are driven low and the scan
inputs are not read. Chains are stitched after placement.

2.2 Tile
--------

``sched_tile`` is hardened once and placed eight times. Its ports are
listed below, all on ``clk``.

================== ======= ===== =========================================
Port               Width   Dir   Function
================== ======= ===== =========================================
clk                1       in    core clock
rst_in             1       in    core reset from the top, active high
tile_id            3       in    tile number, tied at the top
grp_valid          8       in    broadcast group: slot ``i`` holds an op
grp_tile           24      in    tile chosen for slot ``i`` (3 bits each)
grp_op             832     in    104-bit payload of slot ``i``
grp_count          32      in    count of slot ``i`` (4 bits each)
grp_held           8       in    slot ``i`` is held
grp_hold_src       16      in    source index that holds slot ``i``
wake_issue_valid   8       in    distributed issue tags
wake_issue_tag     64      in
wake_cmpl_valid    4       in    distributed completion tags
wake_cmpl_tag      32      in
issue_valid        1       out   issue register holds an op
issue_op           104     out   issued payload
issue_wake_valid   1       out   the issued op wakes its destination
issue_wake_tag     8       out   destination tag of the issued op
scan_en            1       in
test_mode          1       in
scan_in            4       in
scan_out           4       out
================== ======= ===== =========================================

All tile outputs come straight from flip-flops. The ``grp_`` and ``wake_``
inputs come straight from the top's broadcast and distribution registers.

3 Op formats
============

3.1 Dispatch op
---------------

A dispatch op is 112 bits. Bits 103 to 0 are the issue payload, which is
passed to the issue port unchanged. Bits 111 to 104 are read only by the
scheduler. The fields are listed below.

========== ============== ==============================================
Bits       Field          Use
========== ============== ==============================================
7:0        dest           destination tag (physical register)
15:8       src0           source tag 0
23:16      src1           source tag 1
31:24      src2           source tag 2
32         dest_valid     the op writes ``dest``
33         src0_valid     the op reads ``src0``
34         src1_valid     the op reads ``src1``
35         src2_valid     the op reads ``src2``
37:36      class          0 integer, 1 multiply, 2 load, 3 branch or store
103:38     opaque         passed through unchanged
111:104    latency        predicted cycles from issue to completion
========== ============== ==============================================

Classes 1 and 2 are long-latency ops. Their results are announced on the
completion tag inputs, and their issue wakes nobody. Classes 0 and 3 are
single-cycle ops, and their issue wakes readers of ``dest``. The latency
field is read for long-latency ops only, and values above 15 count as 15.

3.2 Issue payload
-----------------

``issue_op`` carries bits 103 to 0 of the dispatch op, unchanged.

4 Dispatch link
===============

4.1 Credits
-----------

The block has a pool of 48 credits, six groups of eight slots. The sender
holds a credit count, which it sets to zero in its own reset. It adds
``disp_credit`` in every cycle and subtracts 8 in every cycle in which it
sends a group, that is in which any bit of ``disp_valid`` is high, however
many ops the group carries. It must never send a group with fewer than 8
credits. Ops in one cycle form a group, and slot order is program order
within the group (slot 0 is oldest). Any pattern of ``disp_valid`` is
allowed.

A group's 8 credits are freed in the cycle in which its last op leaves the
steering stage, and are shown on ``disp_credit`` in the next cycle.
``disp_credit`` is a flip-flop output and shows 0 or 8. Counting groups
rather than ops bounds the number of groups in flight, which the steering
queue of five groups relies on.

The credit loop is six cycles long for a sender that registers
``disp_credit`` and uses a returned credit two cycles after the cycle in
which it was shown: a group sent in cycle 0 leaves steering in cycle 3 at
the earliest, its credits are shown in cycle 4, and its successor is sent
in cycle 6. Forty-eight credits therefore sustain one full group, eight
ops, per cycle. The sender must not use a credit before the second cycle
after the cycle in which it was shown. An earlier use could make the first
credits freed after a reset fall in the last cycle of the initial return
(4.2), which ``disp_credit`` cannot show together.

4.2 Initial credit return
-------------------------

Let edge ``R`` be the first ``clk`` edge at which ``rst_n`` is sampled high
after a core reset. ``disp_credit`` shows 8 in each of cycles ``R+8`` to
``R+13``, 48 in all, and 0 in every earlier cycle from the start of the
reset. The sender must leave its own reset no later than edge ``R+8``, so
its reset may end up to 8 cycles after the block's. Ops on ``disp_valid``
are ignored in every cycle in which the core reset is seen internally. A
correct sender has no credit then.

4.3 Issue ports
---------------

An op is on ``issue_op`` for exactly one cycle, with ``issue_valid`` high.
There is no back-pressure. At most one op leaves each port per cycle. A port
whose ``issue_valid`` is low drives all zeros on its ``issue_op`` bits.

4.4 Completion tags
-------------------

``cmpl_valid[j]`` and ``cmpl_tag`` announce that the result of a
long-latency op with destination ``cmpl_tag[8j+7:8j]`` is available. A tag
is given once per long-latency op with a destination, after that op has
been on an issue port. The four tags of one cycle may be in any order.

4.5 Renamer assumptions
-----------------------

A tag can be given to a new producer only after (a) its previous producer's
final wakeup has been on the block's ports, that is the producer was on an
issue port (single-cycle class) or its tag was on ``cmpl_tag``
(long-latency class), and (b) every op that reads the previous value has
been on an issue port. This holds after a branch recovery too: a wrong-path
producer's tag is reused only once that producer has issued and, for a
long-latency op, completed. The block has no flush input.

An op never reads a source whose producer has not been dispatched before it
or earlier in its own group. A source with no producer in flight is
ready.

5 Control registers
===================

5.1 Protocol
------------

The control port is an AXI4-Lite slave on ``axi_clk`` with 12 address bits
and 32 data bits, one read and one write outstanding at most.

* A write is accepted at an ``axi_clk`` edge at which ``s_axi_awvalid`` and
  ``s_axi_wvalid`` are both high and no write response is pending.
  ``s_axi_awready`` and ``s_axi_wready`` are high in exactly that case, so
  both channels always complete together. The response is raised at the
  next ``axi_clk`` edge and held until ``s_axi_bready``.
* ``s_axi_arready`` is high while no read response is pending. The
  response is raised at the next ``axi_clk`` edge and held until
  ``s_axi_rready``.
* Responses are OKAY (0) or SLVERR (2). ``s_axi_rdata`` is 0 with SLVERR
  and whenever ``s_axi_rvalid`` is low, and ``s_axi_bresp`` and
  ``s_axi_rresp`` are 0 while their valid is low.
* A read and a write accepted at the same edge to the same register: the
  read returns the value from before the write.
* Every writable register field lives in byte 0. A write changes a field only when
  ``s_axi_wstrb[0]`` is high; the other strobe bits are not used.
* An address with bit 1 or bit 0 set, an unmapped address, and a write to
  a read-only register complete with SLVERR and change nothing.

5.2 Register map
----------------

The registers are listed below. Unlisted bits read as 0.

====== ================ ==== ====== ========================================
Offset Name             Type Reset  Fields
====== ================ ==== ====== ========================================
0x000  TILE_DISABLE     RW   0x00   [7:0] tile ``k`` takes no new op
0x004  FULL_THRESHOLD   RW   21     [4:0] occupancy at which a tile takes no
                                    new op, from bits 4:0 of the written
                                    data, stored as 21 when above 21; bits
                                    31:5 are ignored
0x008  LEAVE_THRESHOLD  RW   6      [4:0] occupancy difference at which an
                                    op leaves its producer's tile
0x00C  CONFIG           RO   note   [7:0] entries per segment (6),
                                    [15:8] admission limit (21),
                                    [23:16] credits (48)
0x010  OCCUPANCY0..7    RO   0      [4:0] occupancy count of tile ``k`` at
+4k                                 offset ``0x010 + 4k``
====== ================ ==== ====== ========================================

The admission limit is ``4 * ENTRIES - 3`` = 21 at the built size of 6
entries per segment. The fields of FULL_THRESHOLD, LEAVE_THRESHOLD and
OCCUPANCY are as wide as the admission limit needs: bits 4:0 up to
``ENTRIES`` = 8, and bits 5:0 at 9 and 10, where the limit is 33 and 37.
The reset value of LEAVE_THRESHOLD keeps a chain of single-cycle ops,
issuing one op per cycle, in its producer's tile, whose steering count
then holds the five ops between the steer stage and the distribution
register.

5.3 Timing between the clocks
-----------------------------

Every ``axi_clk`` edge is also a ``clk`` edge. Control values are copied
into the core domain at every ``clk`` edge. A value written at the
``axi_clk`` edge ``A`` is therefore used by steering from cycle ``A+1``.

An occupancy read returns the tile's count as it stood in the ``clk`` cycle
that ends at the edge accepting the read address. It completes with SLVERR
if the core reset was seen internally in that cycle. The count is kept in the
core domain (see the microarchitecture specification, steering).

6 Resets
========

6.1 Behaviour
-------------

Each reset is synchronized in its own clock by two flip-flops, and every
control flip-flop of the design is reset synchronously. Payload and tag
registers that are read only under a valid bit have no reset. If a reset port is first
sampled low at edge ``F`` of its clock and first sampled high again at edge
``R``, the reset is seen internally in the cycles ``F+1`` to ``R`` of that
clock. The tiles see the core reset one cycle later than the top.

The outcome of each reset is listed below.

=================== ====================================================
Reset               Outcome
=================== ====================================================
``rst_n`` alone     Every tile, the scheduler pipeline, the steering
                    queue, the scoreboard and the occupancy counts are
                    cleared and the credit pool is refilled as in 4.2.
                    ``disp_credit`` is 0 from cycle ``F+2`` and
                    ``issue_valid`` from cycle ``F+3`` until the
                    return of 4.2. The control registers keep their values, and
                    the AXI port stays live: occupancy reads complete with
                    SLVERR while the core reset is seen internally, and
                    every other access completes as usual.
``axi_rst_n`` alone The control registers return to their reset values
                    and the AXI port drops any pending response and takes
                    no request while the reset is seen internally. Ops
                    keep issuing. Steering uses the reset values
                    from the ``clk`` cycle after the ``axi_clk``
                    edge at which the registers are reset.
both                Both outcomes, independently.
=================== ====================================================

An AXI response that has been raised is never withdrawn except by
``axi_rst_n``, which the AXI master shares. A core reset does not touch the
AXI port's handshakes.

6.2 Minimum length
------------------

``rst_n`` must be held low for at least 16 ``clk`` cycles and ``axi_rst_n``
for at least 8 ``axi_clk`` cycles. The core reset reaches the tiles three
edges after it is sampled, and one edge of it clears every flip-flop, so 16
cycles leave a margin of more than a factor of three. A shorter pulse is
not supported.

6.3 Test mode
-------------

With ``test_mode`` high, each reset synchronizer and the tiles' reset
register are bypassed and the reset port drives the internal reset
directly, so scan can control it. With
``scan_en`` high, every segment clock gate is open.
