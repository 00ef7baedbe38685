=====================================================
top-ir2: early top IR drop with the real bump map
=====================================================

top-ir2 is the early static IR run of the top that the design review's
finding R17 (the IR split at the top) asks for before the grid is frozen.
It reads the placed database of top-r19 (RTL of commit fa81f1b, flow of
commit 0d68909) with ``tests/top_ir_early.sh`` and ``flow/top_ir_early.tcl``
on two threads. The figures below come from the working state that was
committed with this record; the only change since is that the driver now
ends with a failing status where a check is missed (section 5).

1 Method
========

* Feed points: the 210 VDD and 210 VSS sites of the 50 um checkerboard in
  the ``[power]`` section of ``signoff/sched_top.toml`` (the sites over the
  notch are left out there), each a square source of 1.6 um, the M9
  strap's width, on M9. Every point is checked to lie on an M9 strap of its
  own net before the solve, since the solver ties a stray point to the
  nearest node without a word.
* Power of the top's cells: the chain-storm workload of the bench on the
  placed netlist written from the database, with the tiles as RTL
  (Verilator, bench build 906 s, run 26 s: ``BENCH PASS``, eight ops per
  cycle, completion tags in 1,000 of 1,000 cycles). The activity is read at
  TT with every pin of the top annotated.
* Power of each tile: 18.44 mW, the tile's sign-off power in the whole
  sign-off run of tile-r9 (record tile-r9, section 5).
* Wire resistance: the platform's values, with M8 and M9 at the sheet
  resistance of the kit's extraction rules.
* Supply 0.70 V at TT. The limit is the top's share, 2.0%, of the static
  drop limit (architecture, section 5).

Two models of a tile's current were run. In the solver's own model
(``instance``) a tile's current enters at the centres of its 13 M6 pin
shapes of each net. In the second (``vias``) it is spread evenly over the
top's M6 to M7 vias on that tile's pins.

2 Figures
=========

============================== ================ ================
Figure                         instance model   vias model
============================== ================ ================
top cells, power               63.85 mW         63.85 mW
tiles, power                   8 x 18.44 mW     8 x 18.44 mW
VDD, top grid and cells        2.648% (18.5 mV) 2.078% (14.5 mV)
VSS, top grid and cells        2.500% (17.5 mV) 2.081% (14.6 mV)
VDD, tiles' M6 pins            3.056% (u_tile5) 1.091% (u_tile4)
VSS, tiles' M6 pins            2.515% (u_tile0) 1.373% (u_tile7)
limit, top                     2.0%             2.0%
============================== ================ ================

The top's cells drew 32.96 mW internal, 30.54 mW switching and 0.35 mW
leakage. Left out, and listed by the run: the clock nets, which the placed
top drives straight from their ports (``clk`` 11.44 pF, 5.61 mW), and the
switching of the 956 top nets that the tiles drive (8.07 pF, 0.65 mW).

The worst cell of both rails lies in the channel between ``u_tile4`` and
``u_tile5`` of the west column (VDD at 101.5, 196.8 um; VSS, vias model,
``u_broadcast.g_copy[2].op_q[206]``). That channel held the west column's
broadcast copy, 455 of its flops among about 1,550 cells (count on the
tree database of top-r19), toggling with every group of the chain storm, and it is fed only by the M1 and
M2 rails between the tiles and the M7 straps above them. The other two
columns' channels between their lower and upper tiles show the same peak,
lower. Over the tiles, the bands follow the M7 straps that carry the
tiles' current to their pins.

.. image:: img/top_ir2_vdd.png

.. image:: img/top_ir2_vss.png

3 Open VSS rail under the notch
===============================

The solver found 31 cells with no path to a VSS strap (PSM-0069): 16 taps,
one end cap and 14 of the ``issue_*`` output buffers, all in the row whose
upper edge lies on the notch's south edge (``ROW_1049_2``), east of the
notch corner. That row's upper rail runs half inside the notch, and the
grid builder leaves that stretch out where the notch obstructs M1 and M2,
from x = 189.79 um on. The run lists these cells and solves VSS again
without them (their STA power is 0.0000 mW at four digits). The floorplan
now ends that row at the notch corner as it ends the rows inside the notch
(``flow/top_floorplan.tcl``, committed with this record, first built in
top-r20).

4 Verdict
=========

Both rails miss the top's share of 2.0% in both models, by 0.65 and 0.50
points in the solver's model and 0.08 points in the spread model, and the
worst lies in the channels where the broadcast copies sat. The copies now
go below the lowest tile of their column, into the strip
(``flow/top_wake_copies.tcl``, from top-r20). The run is not a sign-off
figure: the top has no clock tree in it and no routed signal wires, and
the tiles' own drop (0.337% VDD, 0.357% VSS in tile-r9's sign-off) is
added to it only in the sign-off check of the top, which needs a routed and
extracted top.

5 Check against bad inputs
==========================

``tests/top_ir_early_negative.sh`` reuses the activity of the run. Four
cases stop before the solve, each seen to fail with its own message: a
VDD feed point moved 4 um off its strap, a missing activity file, an
activity file whose top has another name, and one with a cell's records
taken out (2 pins without activity). The fifth runs the whole analysis
against a limit of 0.1% and failed on it with the driver's failing status
(``CHECK VDD top grid 2.648 % against 0.1 %: ABOVE``). All five were run
with the committed scripts on the database and activity of this run. The
top-r19 run itself misses the 2.0% limit, so the driver now fails on it.

6 Not run
=========

The bench was built once, and the second and third analyses reused its
activity. The run on the routed top with extracted parasitics and the
clock tree, and the sign-off IR check of the top, have not been run.
