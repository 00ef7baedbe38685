==================================================
Tideland-IQ scheduler: microarchitecture
==================================================

1 Design
========

The scheduler places each op in a tile segment by its count, the predicted
number of cycles until its last source is ready. Ops move toward segment
zero as their counts fall, and segment zero selects the oldest ready op in
each tile every cycle. This document gives the rules cycle by cycle. The
reference model and the RTL follow it exactly, and the testbench compares
them cycle for cycle at the ports.

Cycle numbers and port names are those of the interface specification.
``E`` is the number of entries per segment (``ENTRIES``, 6 as built) and
``A = 4E - 3`` (21) is the admission limit of a tile. Counts are 4 bits
wide and saturate at 15. Steering counts and the threshold registers are
wide enough to hold ``A`` (5 bits up to ``E`` = 8, 6 bits at 9 and 10),
and the tile's ranks take the same width.

2 Pipeline
==========

A ready op on ``disp_op`` in cycle 0 moves through the stages below and is
on ``issue_op`` in cycle 7, against the limit of 8.

===== ================================================================ =====
Cycle Stage                                                            Level
===== ================================================================ =====
0     op on ``disp_op``, captured by the input register                top
1     resolve: scoreboard read, in-group and previous-group match      top
2     count: counts, held bits, scoreboard write, affinity             top
3     steer: tile choice, broadcast register                           top
4     pick: the tile registers its own ops, ready-table clear          tile
5     entry: segment choice, ready-table read, entry write             tile
6     select: wakeup and oldest-first select, issue register           tile
7     op on ``issue_op``                                               tile
===== ================================================================ =====

The input, resolve and count stages never stall. A group that cannot be
placed in full waits in the steer stage, and the groups behind it wait in
the steering queue of five groups, in order. A group holds eight credits
whatever its size, so the 48-credit pool admits at most six groups. While
the steer stage is blocked the stages ahead of it keep moving, so all five
other groups can reach the queue, which therefore has five places and
never overflows.

3 Top level
===========

3.1 Groups and ages
-------------------

The ops captured in one cycle form a group. A group with no valid op is
dropped after the count stage. The previous group of a group ``g`` is
whatever was in the count stage while ``g`` was in the resolve stage,
which is nothing if that stage was empty or held no valid op.

3.2 Scoreboard
--------------

The scoreboard holds, for each of the 256 tags ``r``, a count ``cnt[r]``
and a held bit ``held[r]``. A core reset sets every entry to (0, 0). At the
end of each cycle every entry is updated by the first rule that applies:

1. written by an op of the group in the count stage (the youngest op with
   that destination wins): (``rcnt``, ``dheld`` of that op, 3.4);
2. matched by a valid distributed tag of this cycle (the eight issue tags
   or the four completion tags at the distribution register, 3.8): (0, 0);
3. otherwise ``cnt`` falls by one, stopping at 0, and ``held`` is kept.

An entry therefore holds, in each cycle, the count that a reader in the
count stage in that cycle takes from the producer. The resolve stage reads
the entries as they stand at the start of its cycle, and the count stage
uses the value read one cycle later, one lower.

3.3 Resolve stage
-----------------

For each valid op ``i`` of the group and each valid source ``s``:

* the in-group producer is the youngest valid op ``j < i`` of the group
  with ``dest_valid`` and ``dest == src``;
* failing that, the previous-group producer is the youngest valid op ``k``
  of the previous group with ``dest_valid`` and ``dest == src``;
* failing that, the source takes the scoreboard entry of its tag.

The affinity source of op ``i`` is its lowest-numbered valid source whose
producer is an in-group or previous-group op of a single-cycle class. The
affinity of op ``i`` is then ``ingroup(j)``, ``prev(k)`` or none.

3.4 Count stage
---------------

Each valid source ``s`` of op ``i`` gives a value ``(c_s, h_s)``:

* in-group producer ``j`` of a single-cycle class: ``(min(15, count_j + 1),
  held_j)``;
* in-group producer ``j`` of a long-latency class: ``(lat_j, 1)``, where
  ``lat_j`` is ``j``'s latency field limited to 15;
* previous-group producer ``k``: ``(rcnt_k, dheld_k)`` as ``k`` wrote them;
* otherwise the scoreboard entry as read, ``(max(0, cnt - 1), held)``.

The op's ``count`` is the largest ``c_s`` (0 with no valid source), its
``held`` bit is the OR of the ``h_s``, and ``hold_src`` is the lowest
``s`` with ``h_s`` set (0 if not held). A reader of its destination in
the same group takes ``dcnt = min(15, count + 1)`` and ``dheld = held``
for a single-cycle class, and ``dcnt = lat``, ``dheld = 1`` for a
long-latency class. A reader in a later group reaches the count stage at
least one cycle later, when the source is one cycle nearer, so the op
records ``rcnt = max(0, dcnt - 1)`` with ``dheld`` for the next group and
writes them to the scoreboard when ``dest_valid`` is set. A chain of
single-cycle ops whose links are one or more groups apart thus keeps its
counts from growing, and each link issues one cycle after its producer.

A long-latency destination counts its predicted latency only: a reader
waits for the completion tag in any case, and the count just chooses the
segment in which it waits. This keeps long-latency ops out of the in-group
chain of counts, which is seven steps deep for eight dependent ops.

The affinity root of op ``i`` follows ``ingroup`` links back to the first
op of the chain that has no ``ingroup`` affinity. The preferred tile of op
``i`` is:

* ``prev(k)``: the tile that op ``k`` of the previous group was placed in;
* ``ingroup(j)``: the preferred tile of the root, if the root has
  ``prev(k')`` affinity, else none;
* none otherwise.

3.5 Steer stage
---------------

The steer stage holds one group and places some or all of its remaining
ops each cycle. Let ``cnt_t`` be the steering count of tile ``t`` at the
start of the cycle, ``D`` the disable mask, ``F`` the full threshold and
``L`` the leave threshold as copied into the core domain.

1. Capacity: ``cap_t = min(2, max(0, min(F, A) - cnt_t))`` for an enabled
   tile and 0 for a disabled one.
2. Affinity check: a preferred tile ``p`` is kept only if, in the previous
   cycle, it was enabled and ``cnt_p - m < L``, where ``m`` is the least
   ``cnt_t`` over enabled tiles, all as they stood at the start of that
   cycle. Otherwise the op has no preference. After a core reset every tile
   counts as kept. The check is one cycle old so that the loop through the
   steering counts holds only the capacity and the two passes; capacity
   itself is exact, so the admission limit is never exceeded.
3. First pass: an op with a preference is granted its tile if fewer than
   ``cap_p`` remaining ops older than it in the group prefer the same tile.
   The first pass is skipped when the group has more remaining ops than
   the sum of ``cap_t``, so every remaining op then takes part in the
   second pass.
4. Remainder: ``rem_t`` is ``cap_t`` less the grants to tile ``t``. The
   slot list has 16 places, in the order (tile ``b``, first), (``b+1``,
   first) up to (``b+7``, first), then the same tiles second, tiles taken
   modulo 8, where ``b`` is the rotation pointer. A core reset sets ``b``
   to 0. Place (``t``, first) is free if ``rem_t >= 1`` and (``t``,
   second) if ``rem_t = 2``.
5. Second pass: the remaining ops that were not granted, in slot order,
   take the free places of the list in order, one each, while places last.
6. Placement: an op is placed if it has a tile from either pass and every
   older remaining op of the group has one too. Placed ops therefore form
   the oldest part of the group, so program order is kept in every tile.
   A group that fits is placed whole. Of a group that does not fit, the
   oldest remaining ops are placed, one in each place of the list, and
   every place is used. This keeps the steering counts of such a cycle
   independent of the first pass, which the steering loop could not
   otherwise meet at 1.0 GHz.
7. Updates at the end of the cycle: the placed ops go to the broadcast
   register with their tiles, ``b`` advances by the number of ops placed in
   the second pass (modulo 8), ``cnt_t`` rises by the ops placed in tile
   ``t`` and falls by one if the distribution register shows an issue by
   tile ``t`` in this cycle, the tiles of placed ops are recorded for the
   next group's ``prev`` affinity, and if the last remaining ops of the
   group are placed, ``disp_credit`` shows 8 in the next cycle.

When every op of the steer stage is placed, it takes the next group at the
end of the cycle: the head of the steering queue, or, with the queue
empty, the group leaving the count stage. Otherwise a group leaving the
count stage joins the tail of the queue. ``cnt_t`` is the occupancy that
the ``OCCUPANCYk`` registers show.

3.6 Broadcast
-------------

The broadcast register holds, for each slot, the valid bit (placed this
cycle), the tile, the 104-bit payload, ``count``, ``held`` and
``hold_src``. It drives the ``grp_`` ports of every tile in the next cycle.
Each tile column (tiles 0 and 1, tiles 2 and 3, tiles 4 to 7) has its own
copy of the register, placed among its tiles, and the copies hold the same
values in every cycle.

3.7 Credits
-----------

``disp_credit`` is 8 in the cycle after a group's last ops are placed, and
in cycles ``R+8`` to ``R+13`` after a core reset, and 0 otherwise.

3.8 Wakeup distribution
-----------------------

The completion tags are registered at the pins. The distribution register
captures, each cycle, each tile's ``issue_wake_valid``, ``issue_wake_tag``
and ``issue_valid`` and the registered completion tags. Its outputs drive
the scoreboard clear and the steering count decrement. Each tile has its
own copy of the wakeup part of the register, placed beside the tile's
``wake_`` pins, which drives those pins. The copies hold the same values
as the register in every cycle. A completion tag on the pins in cycle ``t`` is therefore
at the tiles in cycle ``t+2``, and a tile's own issue tag on its port in
cycle ``t`` is at the tiles in cycle ``t+1``.

3.9 Control
-----------

The AXI registers live in the ``axi_clk`` domain. A register written at
the ``axi_clk`` edge that accepts the write takes its new value at that
edge. Each ``clk`` edge copies the registers into the core domain, so
steering uses a value from the cycle after the ``axi_clk`` edge that wrote
it. An AXI reset seen internally in an ``axi_clk`` cycle resets the
registers at the edge ending that cycle.

3.10 Resets
-----------

Internally the core reset is high in cycles ``F+1`` to ``R`` at the top
(interface specification, 6.1) and one cycle later in each tile, which
registers ``rst_in`` once. Every top flip-flop takes its reset value at an
edge that ends a cycle in which the reset is high, and likewise in each
tile. The input register ignores ``disp_valid`` and the completion pin
register ignores ``cmpl_valid`` in such cycles.

4 Tile
======

4.1 Segments and entries
------------------------

A tile has four segments of ``E`` entries. Segments 0, 1 and 2 each keep
one entry that only the tile's oldest op can take, by crossing, so each of
them has ``E - 1`` ordinary entries and one kept entry. Segment 3 has
``E`` ordinary entries. New ops never take a kept entry. Each entry holds
the payload, its rank, and in segments 1 to 3 its count, held bit and
``hold_src``, or in segment 0 a ready bit for each source. Physical
positions are not visible at the ports.

The segment of a count is ``seg(c) = min(3, c / 2)``, rounded down.

The wakeup tags of a cycle are up to thirteen: the tile's own issue tag
(``issue_wake_tag`` while ``issue_wake_valid``, that is the op on the
tile's issue port in this cycle), the eight distributed issue tags and the
four distributed completion tags. ``match(x)`` means that tag ``x`` equals
one of them in the current cycle.

4.2 Rank
--------

The rank of an op is the number of older ops in the tile, so rank 0 is the
tile's oldest op. If an op of rank ``q`` is selected in a cycle, every op
of higher rank loses one at the end of the cycle. An op written in a
cycle takes the rank ``n - u + a``, where ``n`` is the number of valid
entries at the start of the cycle, ``u`` is 1 if an op is selected in the
cycle, and ``a`` is 0 for the older and 1 for the younger arrival.

4.3 Ready table
---------------

The ready table has one bit per tag and is all ones after reset. At the
end of each cycle it sets the bit of every wakeup tag of the cycle, then
clears the bit of every ``dest`` with ``dest_valid`` of every valid op
arriving on ``grp_`` in this cycle, for any tile. A clear wins over a set
of the same tag, which the renamer's assumptions rule out anyway.

4.4 Pick (cycle 4)
------------------

The tile takes the valid ``grp_`` ops whose ``grp_tile`` equals
``tile_id``, at most two, older slot first, into its pick register.

The read of the ready-table bit of each picked op's hold source is split
over the pick and entry cycles. In the pick cycle, the pick register
stores the 16-bit row of the table's present state that the tag's high
half selects, the tag's low half as a one-hot, and two bits that tell
whether a wakeup tag of this cycle sets the tag or a ``grp_`` op of this
cycle clears it. The set and clear compares are made for each slot ahead
of the slot choice, which comes late from the ``grp_tile`` compares. In
the entry cycle, the bit is the OR over the row ANDed bit by bit with
the one-hot, ORed with the set bit and cleared by the clear bit. That is
the same as a read of the table in the entry cycle, with one AND-OR level
left there.

4.5 Entry (cycle 5)
-------------------

For each picked op, older first:

1. Hold check: a held op whose hold source tag has its ready-table bit set
   is released: its held bit clears and its count becomes 0.
2. Target: ``seg(count)`` if not held, ``max(1, seg(count))`` if held.
3. Search order: the target, each higher segment up to 3, then each lower
   segment down to 0. The op takes an ordinary entry of the first segment
   in that order that has one free. Entries count as free if they were
   free at the start of the cycle and were not taken by the older arrival.
   The admission limit guarantees that one is found.
4. An op written into segment 0 sets each source ready bit to
   ``not src_valid or table bit or match``. An op written into segments 1
   to 3 keeps its count, held bit and ``hold_src``, except that a held op
   whose hold source tag ``match``\ es in this cycle is written with its held
   bit clear and a count of 0. It then crosses from the next cycle on.

The wakeup tags of the entry cycle reach only the stored bits, never the
choice of segment, because they arrive late in the cycle from the top.

4.6 Crossing
------------

Each cycle, for each boundary from segment ``s`` to ``s - 1`` (``s`` = 1,
2, 3), using the state at the start of the cycle:

1. An entry of segment ``s`` is eligible if it is not held and its count is
   at most ``2s``. It crosses one cycle before its count would place it in
   segment ``s - 1``.
2. The room in segment ``s - 1`` is its free ordinary entries less those
   that arrivals take in this cycle.
3. Up to two eligible entries cross, oldest (lowest rank) first. The rank 0
   op takes the kept entry of ``s - 1`` if that is free, otherwise an
   ordinary one. Any other op takes an ordinary entry while room lasts. An
   eligible entry that finds none stays and tries again next cycle.
4. An entry crossing into segment 0 sets its source ready bits as an
   arrival does (4.5, step 4).

Entries freed by a crossing or a select are free from the next cycle.

4.7 Counts and holds
--------------------

At the end of each cycle, for each entry in segments 1 to 3, including one
that crosses in this cycle:

* a held entry whose hold source tag ``match``\ es is released: held
  clears and the count becomes 0;
* another held entry keeps its count;
* an entry that is not held counts down by one, stopping at 0.

4.8 Select (cycle 6)
--------------------

In segment 0 a source is ready in a cycle if its ready bit is set or its
tag ``match``\ es in that cycle. An entry requests if all its sources are
ready. The requesting entry of lowest rank is selected, and at the end of
the cycle it moves to the issue register and its entry is freed. Ready
bits of the entries that stay take the cycle's matches.

The issue register drives ``issue_valid`` and ``issue_op``, and
``issue_wake_valid`` is set when the op has a single-cycle class and
``dest_valid``. A dependent in the same tile is therefore selected one
cycle after its producer, and a dependent in another tile two cycles
after, through the distribution register. A dependent in segment 0 of a
completion tag is selected two cycles after the tag is on the pins.

4.9 Clock gating
----------------

The payload registers of each segment share one clock gate, enabled when
the pick stage holds an op, when the segment above holds an entry, when
the tile is in reset, and when ``scan_en`` is high. That covers every
cycle in which an entry of the segment is written and is read from flops,
because the exact write enables come too late for a gate that the clock
tree reaches ahead of the registers. An entry that is not written keeps
its payload through its own multiplexer.

5 Why nothing hangs
===================

The oldest op in the block is the oldest op in its tile. All its producers
are older, so they have issued, and a held op is released either by a
later wakeup or, if the wakeup passed before the op reached the tile, by
the ready-table check at entry, because the renamer does not reuse a tag
that the op still reads. Once released, its count reaches the crossing
bound, and as rank 0 it always finds the kept entry of the next segment
free. In segment 0 its sources are all ready, so it is selected. Ranks fall
only when an older op leaves, so they never wrap. Steering never places
more than ``A`` ops in a tile, so an arriving op always finds an ordinary
entry.
