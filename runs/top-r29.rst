=====================================================================
top-r29 to top-r34: trials against the strip's detailed-route band
=====================================================================

The first detailed-route pass of top-r27 left 251,598 violations, most
of them in the strip's band at x = 400 to 540 um (record top-r27,
section 5). The trials below each changed one thing to lower the load
there and were judged at placement or at the global route, before any
detailed route. None of them is kept in the flow; the flow of the
README's figures is that of top-r27.

1 What the band's markers touch
===============================

``flow/drc_nets.py`` (commit 15fd9c9) read top-r27's first-pass report
and its global route's database (the same netlist) and classed the nets
that the listed markers in x = 400 to 520 um, y = 0 to 121 um name::

    35421 of 60480 listed markers in (400.0 0.0) to (520.0 121.0) um, 66589 marker-net pairs on 14364 nets
    read mux in                     37936  57.0%  nets 5975
    supply                           3739   5.6%  nets 2
    read mux out                     3571   5.4%  nets 1814
    driven by BUFx2                  3258   4.9%  nets 748
    driven by BUFx6f                 2941   4.4%  nets 703
    driven by BUFx3                  2519   3.8%  nets 519

57% of the marker-net pairs are on nets that reach an OA22* cell of the
scoreboard's read network. In top-r27's trees' database the band
x = 400 to 540 um of the strip holds 6,928 um2 of cells on 16,940 um2
(41%): 7,727 of the top's 11,204 OA222x2 cells, 5,185 of its 6,528
OA22x2, 2,415 OA33x2, 2,653 OA211x2 and 2,976 AND4x1 among about 50,000
cells. A read path from a scoreboard entry passes two BUFx12 repeaters
of a long wire before its first OA222x2 (placed timing of top-r27,
``u_scoreboard.entry_q[92]`` to ``u_resolve.cs_fixed_count[65]``, +44.1
ps): the read network's first level sits in the band, not beside the
entries.

The scoreboard's read for port ``p`` is two-level (``rtl/top_scoreboard.sv``):
the first level selects within each group of sixteen entries by the
one-hot ``read_lower`` of the dispatch stage, the second among the sixteen
groups by ``read_upper``. Of the 10,903 OA222x2, OA22x2 and OA33x2 cells
of top-r27's trees' database with an input from an entry register (traced
back through buffers and inverters), each read port's 441 to 463 cells
lie in a column a few micrometres wide, the port's own: the middle half
of each port's cells spans 2 to 21 um in x, and the 24 columns lie at
x = 439 to 541 um (medians 444 to 533 um), while the entries lie from
x = 372 to 588 um (``flow/read_network_map.tcl``, which prints these
figures). Each entry register therefore drives a net across all
24 columns. The anchor field fills its grid 48 registers a row in the
order of the names compared as strings (``entry_q[0]``, ``entry_q[1]``,
``entry_q[10]``, ``entry_q[100]``, ``entry_q[1000]``, ...), so the 80
registers of group 0 (indices 0 to 79) lie from x = 372 to 588 um and
y = 4 to 116 um, over the whole field, and a first-level cell, which
takes three entries of one group, has no place beside all three.

2 top-r29 and top-r30: a density cap over the scoreboard's field
================================================================

Commit d2d6604 put a partial placement blockage over the scoreboard's
field (x = 370 to 590 um of the strip) during global placement, with a
largest density of 55% of the top's (top-r29); top-r30 was the same with
40% (``scoreboard_cap_percent`` in ``flow/top_anchors.tcl`` of that
commit). The blockage was removed after global placement. Both were placed
from top-r27's synthesized netlist and grid (the stamps of synthesis,
floorplan and grid unchanged) in work trees of their own on six threads,
side by side. Global placement took 5,816 s and 5,919 s (top-r27: 4,574
s alone).

Share of the strip's area (y below 121 um) in cells after placement, in
20 um columns, with the OA22* cells a column:

======== =============== =============== ===============
x (um)   top-r27         top-r29 (55%)   top-r30 (40%)
======== =============== =============== ===============
200      1.7%, 0         8.3%, 71        17.6%, 172
240      7.2%, 19        37.6%, 248      45.2%, 582
280      36.3%, 290      40.7%, 830      46.0%, 646
320      18.6%, 188      40.9%, 496      42.8%, 2,256
340      21.4%, 183      40.6%, 1,318    42.0%, 2,597
380      30.9%, 578      24.4%, 1,387    18.7%, 824
440      42.0%, 2,403    28.0%, 1,201    22.4%, 941
500      41.6%, 2,146    28.1%, 1,398    22.0%, 503
540      38.0%, 1,447    22.5%, 280      12.5%, 65
======== =============== =============== ===============

(top-r30's columns are read from its scan-stitched global placement.)
The cap held the field's columns to 22 to 29% (top-r29) and 12 to 23% (top-r30),
and what it pushed out went west of the field, to x = 240 to 370 um at
37 to 46%. In 20 um bins of the strip, 37 bins lie above 35% in top-r29
against 63 in top-r27.

=============================== ============ ============ ============
Figure (SS, func, estimated)    top-r27      top-r29      top-r30
=============================== ============ ============ ============
WNS after placement             -53.2 ps     -33.7 ps     -74.7 ps
TNS after placement             -1.04 ns     -0.66 ns     -1.77 ns
SLVT share, placed              6.0%         9.2%         15.4%
cells without taps, placed      113,850      117,691      119,479
WNS after the trees             -39.0 ps     -122.0 ps    -127.5 ps
TNS after the trees             -1.44 ns     -10.84 ns    -34.77 ns
hold after the trees            4.7 ps       9.2 ps       9.8 ps
=============================== ============ ============ ============

After the trees top-r29's worst path runs from ``disp_op[471]``, whose
pin lies on the east edge at (598.0, 234.0) um, to
``u_dispatch.group_equal[105]``: its comparator sits at x = 372.7 um
(493.9 um in top-r27) and the wire from the port's buffer reaches its
next buffer with 531 ps of slew. The dispatch stage's registers lie at a
median x of 453 um against 546 um in top-r27. The scoreboard's read
paths to the resolve stage kept +16.0 ps after placement (top-r27:
+44.1 ps).

The global route of the trees' database (``make grt``, six threads)
reported, after 5, 10 and 15 rip-up passes:

=========== ======= ======= =======
Pass        5       10      15
=========== ======= ======= =======
top-r27     761     141     56
top-r29     2,459   573     505
top-r30     9,743   stopped
=========== ======= ======= =======

All but 7 of top-r29's 505 markers after 15 passes lie at x = 360 to
440 um, 419 in the strip and 79 above it, in the channel between
columns A and B and over tile 2's west end, and all but one are
horizontal: the routes between the
pushed-out logic west of the field and the field, the dispatch stage and
column B's copies cross there, and the strip's horizontal tracks at the
cap's west edge do not hold them. top-r30's route, with 4,760 and 1,719
markers at x = 320 to 360 um in and above the strip after five passes,
was stopped there. The maps of the fifteenth pass (5 um bins, the
darker the more overflow) are:

.. image:: img/top_r27_grt15.png

.. image:: img/top_r29_grt15.png

The cap is reverted (commit 5905c1b): it trades the band's density for
horizontal demand across the strip at the cap's edge, which the strip's
height cannot carry, and it moved the dispatch logic away from its ports.

3 top-r31 (stopped)
===================

top-r31 ended the cap at x = 545 um (``runs/patches/top-r31.patch`` on
commit d2d6604), so that the dispatch stage could stay beside its ports. It was stopped during global placement once
top-r29's route showed that the congestion gathers at the cap's west
edge, which top-r31 keeps.

4 Padding the read network in detailed placement (not routed)
=============================================================

top-r27's trees' database was legalized again with two sites of padding
on each side of every OA222x2, OA22x2, OA33x2, OA211x2 and AND4x1 cell
(``set_placement_padding -masters``, then ``detailed_placement``).
Legalization moved 17,338 of 119,997 cells by 0.19 um on average (total
displacement 3,317 um): at 41% the band's cells already stand that far
apart, so the padding changes neither the cells per bin nor the pins per
bin, and the database was not routed. (Global placement reads no
per-master padding: with it set, ``global_placement`` reported the same
movable area, 16,018.042 um2, as without.)

5 top-r33: larger route reserves over the band
==============================================

top-r27's trees' database was routed again (flow of commit 9ba72bc in a
work tree with the trial hook ``runs/patches/top-r33.patch`` in
``flow/top_route_layers.tcl``) with region reserves over x = 400 to 540 um, y = 0 to 121 um
of M2 0.45, M3 0.35 and M4 0.3 (the stage's layer reserves are 0.25,
0.2 and 0.15), so that the global route leaves the detailed route more
room in the band.

The route reported 16,326 congestion markers after five passes (top-r27:
761), 6,565 of them inside the region and most of the rest above it,
horizontal and vertical over tile 2 (x = 400 to 520 um), where only M7
is open: the band's routes find no room outside it.

After ten passes 13,584 markers were left, and the route was stopped in
its eleventh.

6 top-r34: the scoreboard's groups in blocks
============================================

Section 1 suggests that the first level would sit beside its entries if
each group's registers lay together. top-r34 places from top-r27's
netlist and grid with the scoreboard's field cut into 4 x 4 blocks of
55 x 28.7 um, each holding one group of sixteen entries (80 registers,
by their index) in a grid of its own (7 rows of 12), the other anchors
and fields unchanged, in a work tree of commit 5905c1b with
``runs/patches/top-r34.patch`` applied, six threads.

top-r35 is the same with 8 x 2 blocks of 27.5 x 57.5 um
(``runs/patches/top-r35.patch``), placed beside it. Their global
placements took 4,229 s and 4,158 s.

``flow/read_network_map.tcl`` on their scan-stitched global placements:
each read port's first-level cells now spread over its groups, the
middle half of a port's cells spanning 60 to 109 um in x (top-r34) and
70 to 109 um (top-r35), against 2 to 21 um in top-r27, with the quartiles
at x = 418 to 549 um. The cells did not leave the band: the 20 um columns
of the strip at x = 420 to 540 um hold 38 to 43% of their area in cells
and 1,686 to 2,188 OA22* cells each in both (top-r27 after placement: 38
to 42%, 1,074 to 2,403), and 67 and 61 bins of 20 um lie above 35%
(top-r27: 63). The global placement's wire length is 2,257,579 um and
2,242,243 um against 2,229,563 um in top-r27 (top-r29: 2,540,857 um).
Laying the groups together spread each port's first level toward its
groups' entries but kept it in the band, and did not shorten the wire.

After repair and detailed placement (1,248 s) top-r34 reads -87.2 ps
(TNS -2.39 ns) at SS in func on estimated parasitics, with 114,399 cells
and 6.6% SLVT, against top-r27's -53.2 ps (TNS -1.04 ns); its worst
paths are of top-r27's kind, from the steering registers
(``u_steer.remain_q[1]``) to column B's broadcast copy
(``u_broadcast.g_copy[2].tile_q[12]``). top-r35 reads -79.7 ps (TNS
-2.15 ns) after its placement (1,493 s), with 114,727 cells and 6.6%
SLVT, its worst path of the same kind (to ``tile_q[15]``). After its
trees top-r34 reads -88.1 ps (TNS -5.67 ns, hold 9.6 ps, 120,225 cells;
top-r27: -39.0 ps, TNS -1.44 ns). Their global routes had not run when
this record was last written; the
layouts are in their build folders only, and a trial of this kind is
judged by its global route and a first detailed-route pass.

7 What follows
==============

The band's load is the scoreboard's read network, whose first level
gathers by read port in 24 columns across which every entry's net runs;
spreading it in x raises the horizontal demand across the strip, which
is 121 um high, a larger reserve leaves its routes no room, and spacing
it locally does not change the pins per bin. Laying each group's entries
together (top-r34) is the trial that addresses where the first level
sits; it is to be judged at its global route and first detailed-route
pass. What remains open for the detailed route is listed in the
README and in ``signoff/pending`` (``sched_top:drc``).
