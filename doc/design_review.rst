==========================================
Tideland-IQ scheduler: design review
==========================================

1 Reviews
=========

The architecture plan was reviewed before design work began. The reviewers
had only the requirements and the plan, and they worked concrete cases
through it, each looking for one class of fault: ordinary operation,
limits and mode changes, and budgets. Their findings are R1 to R18. A second
review of the plan followed, and its findings S1 to S5 are resolved in this
design. Findings made later, while the specification was verified, are V1
onwards.

Bench runs are named by their plusargs. Flow runs and sign-off checks are
named by what they measure, and those that have not produced a result yet
are marked "not yet run".

2 Findings
==========

The findings are listed below with the case that fails, its severity, the
fix in this design or the reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At 8 entries per segment, a tile at 28 of its 29 usable entries is
       given two ops in one group,
       and the second op finds no entry. Counting entries in the tile is
       too late, because up to three groups lie between steering and the
       entry write.
     - serious
     - Steering keeps a count per tile, raised on placement and lowered by
       the tile's issue tag, and places at most ``A`` less that count (and
       no more than two) per cycle. New ops never take a kept entry, and
       ``FULL_THRESHOLD`` is clamped to ``A``.
     - ``+test=admission``
   * - R2
     - A load misses for 200 cycles while its scoreboard count runs down to
       0. Its readers fill segment zero, and a ready op behind them in
       segment 1 waits about 200 cycles.
     - serious
     - Readers of an incomplete multiply or load are held outside segment
       zero until the completion tag. S4 carries the hold down the chain.
     - ``+test=mixed``
   * - R3
     - A credit freed at the end of cycle 2 is used by a registering sender
       in cycle 5. The loop is five cycles, and 32 credits sustain only 6.4
       ops per cycle.
     - serious
     - The pool was raised to 40 credits, and to 48 with the count stage of
       S5. The interface specification, section 4.1, states the sender's
       latency from credit to send.
     - ``+test=workload`` (``FIGURE issue_rate`` at least 8.0)
   * - R4
     - A tag is reused once its old producer completes. A consumer still in
       segment 2 reads the ready bit after the new producer's group has
       cleared it and is later woken by the new producer.
     - serious
     - The renamer reuses a tag only after every reader of the previous
       value has issued. S3 widens the assumption.
     - renamer assertion in all runs, ``+test=tag_reuse``
   * - R5
     - The consumer of a count-0 producer is placed in segment 1 and
       crosses only after the producer is selected, so a single-cycle
       chain in one tile issues at half rate.
     - serious
     - Segment zero holds counts 0 and 1, and an entry crosses one cycle
       before its count would place it in the next segment.
     - ``+test=mixed``, compared with the model cycle for cycle
   * - R6
     - An older op that crosses from segment 1 after a younger op was
       written directly into segment zero loses the oldest-first select.
     - minor
     - Select follows each op's rank in its tile, which is program order.
       The sequence number first chosen for this was replaced by ranks
       (S2).
     - model comparison in all runs, ``+test=random +seed=N``
   * - R7
     - With occupancy counted on ``axi_clk``, a core reset alone leaves
       empty tiles reading full and the block hangs, an AXI reset alone
       leaves full tiles reading 0, and the counter misses events on alternate
       core cycles.
     - serious
     - The occupancy registers show the steering counts, which are kept in
       the core domain, reset by ``rst_n`` only and read over the
       synchronous path.
     - ``+test=resets`` (reads right after each reset alone)
   * - R8
     - A read response raised before ``rst_n`` asserts can neither be
       withdrawn nor completed if the port stops during the reset, and the
       master hangs.
     - serious
     - The AXI port stays live during a core reset alone, and occupancy
       reads complete with SLVERR. A raised ``RVALID`` or ``BVALID`` is
       withdrawn only by ``axi_rst_n``.
     - ``+test=resets`` (read outstanding with ``RREADY`` low across a
       core reset)
   * - R9
     - An asynchronously asserted ``axi_rst_n`` clears the disable mask in
       mid-cycle. Steering captures a mix of old and new bits and steers an
       op twice or drops it.
     - serious
     - Both resets are synchronized at assertion and at release and are
       used as synchronous resets only. No flip-flop has an asynchronous
       reset.
     - ``+test=resets`` (releases in each phase of ``axi_clk``), crossings
       check (not yet run)
   * - R10
     - With an activity-driven enable, a segment with waiting entries gets
       no clock edge during reset and keeps stale valid bits.
     - minor
     - Each segment clock gate is enabled during reset.
     - ``+test=resets`` (reset while segment zero waits on a completion
       tag)
   * - R11
     - A sender released one cycle after the block misses the first eight
       credits for good.
     - minor
     - Credits are returned in cycles ``R+8`` to ``R+13``, and the sender
       may leave its reset up to eight cycles after the block.
     - ``+test=resets`` (late sender release)
   * - R12
     - Paths between ``clk`` and ``axi_clk`` lose the divider's phase error
       from their hold margin.
     - minor
     - The SDC adds the 50 ps phase window, either way, to the uncertainty
       between ``clk`` and ``axi_clk``, as the integration notes require of
       the clock source. A source latency on the generated clock, as first
       planned, would replace the latency that the timer measures.
     - sdc and slack checks in both modes (not yet run)
   * - R13
     - The top comes to 43,000 instances or more against 19,000, with a
       32-op pool beside the input register and 1,920 flops of column-foot
       copies.
     - serious
     - The column-foot copies are removed and the pool counts the pipeline
       registers. The top is planned at about 31,000. The rest of the excess
       is the scoreboard's 24 reads of 256 entries (about 16,000 cells),
       which cannot be cut without cutting function.
     - first synthesis: 71,536 cells at the top (specification, section
       6.4), still above the limit and listed as open
   * - R14
     - Registering the whole group in each tile (960 flops), comparing each
       entry's predicted producer with 13 tags, and the ready table put the
       tile at 33,500 instances at 8 entries and 28,900 at 6.
     - serious
     - Each tile registers only its own ops, and the outline is sized for
       52% after growth. Promotion was cut to compare completion tags only,
       but the hold release of S1 and S4 compares each held entry's hold
       source with all thirteen wakeup tags again, which takes that part of
       the saving back.
     - first synthesis sets ``ENTRIES`` = 6 (35,338 cells), utilization
       check of the placed tile (50.5%, run tile-r4)
   * - R15
     - 1,113 horizontal wires need more than the 956 usable M4 and M6
       tracks of a 35 um south strip.
     - serious
     - The strip height is set from its track count, and the broadcast
       register sits near the middle of the three tile columns to keep
       each riser short (floorplan specification).
     - global route of the top with no overflow: reached on the trees'
       database of top-r23b after 19 rip-up passes, and timing-driven after
       20 at -68.2 ps (record top-r23, section 5)
   * - R16
     - Cross-tile wakeup was counted as three cycles, which needs a register
       on ``wake_`` and slows cross-tile chains to one op every three
       cycles. The two-cycle path closes at about 760 ps.
     - serious
     - ``wake_`` has no register in the tile. Distributed tags are compared
       and used by select in the cycle they arrive, and the specifications
       and the model give two cycles.
     - ``+test=mixed`` (dependent in another tile two cycles after its
       producer), placed timing of the tag path in the tile (run tile-r4,
       with a copy of the distribution register beside each tile); the
       top's side placed in run top-r5, where tiles 6 and 7 still miss
       their 150 ps budget by up to 62 ps
   * - R17
     - With each rail's bumps 70.7 um apart in the checkerboard, the top's
       drop is estimated at 2.6% to 5.4% at 1.25 times the power, against a
       share of 2.375%.
     - serious
     - The split is 0.4% in a tile and 2.0% at the top at measured power.
       Bumps are modeled at their pad footprint on M9, and an early IR run
       of the top with the real bump map comes before the grid is frozen.
     - early IR run of the top, then the ir check at both levels (not yet
       run)
   * - R18
     - A notch of 215 x 120 um in a 382 x 330 um box is 20.5% of the
       bounding box, not a quarter.
     - minor
     - The outline is derived to give a notch of 22% to 28% (floorplan
       specification).
     - notch fraction check of the top floorplan (26.8% on the planned
       tile size; not yet run on the real netlist)
   * - S1
     - A completion tag that passes while its held consumer is between the
       scoreboard read and tile entry is lost, and the consumer hangs.
     - serious
     - A held op's hold source is one of its own sources, so the renamer
       cannot reuse that tag before the op issues. At entry the tile checks
       the ready table, which has recorded all wakeups since the
       producer's group cleared the bit, and the wakeups of that cycle, and
       releases the hold. After entry each held entry compares its hold
       source with all thirteen wakeup tags each cycle.
     - ``+test=cmpl_race`` (a completion tag in each of cycles 1 to 5 after
       the consumer is dispatched, and while it waits in the steering
       queue)
   * - S2
     - The free-running sequence number of a tile wraps while an old op
       waits. The op looks youngest, cannot take the kept entry, and the
       tile deadlocks.
     - serious
     - Ranks replace the sequence number. A rank is the number of older ops
       in the tile and falls by one when an older op issues, and it cannot
       wrap.
     - ``+test=old_op``
   * - S3
     - The tag-reuse assumption omits the previous producer, and a
       wrong-path load's late completion tag wakes a consumer of the tag's
       new producer.
     - serious
     - A tag is reused only after its previous producer's final wakeup has
       been on the ports and every reader of the previous value has issued,
       including after a branch recovery (interface specification, section
       4.5). The testbench renamer obeys and asserts it.
     - ``+test=tag_reuse``
   * - S4
     - Ops further down a chain from a load miss count down anyway and fill
       segment zero, and a ready op waits about 200 cycles.
     - serious
     - The held bit is carried through the scoreboard and the in-group
       chain. Each op down such a chain waits outside segment zero until
       its own hold source wakes.
     - ``+test=mixed`` (long completion delays with ready ops behind)
   * - S5
     - Counts and steering for eight dependent ops in one group do not fit
       in one cycle.
     - serious
     - A separate count stage computes the counts, with thermometer-coded
       in-group chains of one AND-OR level per step, and the steer stage
       that follows is parallel. Dispatch to issue becomes seven cycles and
       the pool grows from 40 to 48 credits.
     - ``+test=group_chain``, placed timing of the count and steer stages
       (run top-r5: the count stage misses by 21 ps at the queue slots, the
       steer stage's loop by 356 ps)
   * - V1
     - With credits counted per op, 48 groups of one op can be in flight, and
       while the steer stage is blocked every group behind it reaches a
       steering queue of two groups, which overflows and loses groups.
       Found while writing the reference model.
     - serious
     - A group holds eight credits whatever its size, so at most six groups
       are in flight, and the steering queue has five places (interface
       specification, 4.1; microarchitecture specification, 2).
     - ``+test=admission``, ``+test=control``, ``+test=random``; the model
       fails a run on a queue overflow
   * - V2
     - The steering counts of the next cycle depend on which ops are placed,
       and in a group that does not fit, on whether each granted op has an
       unplaced waiting op before it. That chain from the capacities through
       both passes back to the capacities was 356 ps too long after
       placement in run top-r5. Found in the placed timing.
     - serious
     - A group with more remaining ops than places skips the first pass and
       fills every place in list order, so its placements and counts come
       from the registers alone. Only a group that fits runs both passes,
       and it is placed whole (microarchitecture specification, 3.5).
     - ``+test=admission``, ``+test=control``, ``+test=resets``,
       ``+test=random``, which fail against the earlier model; placed
       timing of the steer stage (run top-r6)
