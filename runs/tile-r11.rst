=====================================================
tile-r11: the group inputs budgeted from the copies
=====================================================

tile-r11 builds the tile of commit 7ff397c in the frozen outline again,
with the constraints of commit dce556e and the flow of tile-r9, on eight
threads, from the floorplan of tile-r9 (synthesis, floorplan and grid
have no input that changed). It then runs the whole sign-off.

1 What changed
==============

The ``tile_id`` and ``grp_*`` inputs had 400 ps outside the tile, the
budget of 350 um of wire from a broadcast register in the middle of the
strip. Since top-r20 each column's broadcast copy sits in the strip below
the column's lowest tile, and its wires rise straight up the column, at
most 260 um to tile 7. The constraints specification (section 4.2) now
derives (117 + 260 x 0.75) x 1.05 = 328 ps, rounded to 330 ps, for both
(``constraints/sched_tile.sdc`` in func and shift mode, and
``signoff/sched_tile.toml``). ``rst_in`` keeps 400 ps.

Implementation mode keeps the former 400 ps on those inputs. Repair stops
at zero slack, and tile-r9 showed what the paths from these inputs to the
pick register lose after placement: -2.7 ps placed, -12.2 ps after the
tree and -56.3 ps on the global route. A first build with 330 ps in
implementation too (same folder, stopped early in its detailed route)
repaired them only to the new budget and read -55.5 ps on the global
route, no better than tile-r9, so implementation now keeps the 70 ps in
hand.

2 Build
=======

With implementation's constraints numerically those of tile-r9, the build
repeated tile-r9: the placed database is byte for byte that of tile-r9
(``4_place.odb``, same MD5), the detailed route took 6,599 s and passed
through the same violation counts to none (33,902, 10,562, 10,193, 735,
100, 17, ... 0), the ECO report reads as tile-r9's (implementation mode,
which the report labels func: -72.5 to -57.7 ps, 1,209 cells to SLVT, 212
hold cells, 1,186 nets routed again, no router violation), and the four
hand-off views (LEF and Liberty at SS, TT and FF) are byte for byte those
of tile-r9. The databases themselves differ in their bytes from the tree
on. Utilization after the tree is 51.8%, SLVT 26.2%, 45,759 cells.

The global route, timed in func mode with the new budget, reads 0.0 ps
(tile-r9: -56.3 ps with 400 ps), with +4.3 ps on the worst register path
(``u_select.issue_op[16]``) and a hold slack of -8.5 ps at SS before the
ECO's hold cells.

3 Whole sign-off
================

The whole sign-off run was made on ``7_eco.odb`` and ``7_eco.gds`` with
``signoff run signoff/sched_tile.toml --record -j 4`` at commit e8fa76a
(constraints of dce556e), beside the top's global route and a CI run. It
took 65 minutes and ends::

    SIGNOFF FAIL sched_tile (not signed off): 25 passed; failed: slack

The one failing item is the pending list itself: every timing check
passed, and the command fails a pending row under which nothing fails::

    fail pending/*: nothing fails under the pending row sched_tile:slack: remove the row

Setup at SS in func is met with 7.6 ps (``u_select.issue_op[1]`` to the
output ``issue_op[1]``), the ``tile_id`` paths to the pick register with
9.7 ps, and hold at every corner with 9.8 ps. Every other item passed as
in tile-r9: routing, DRC, LVS, equivalence, the gate-level bench (24
items), IR drop, power (18.444 mW), mutants, coverage, clocks and SDC.

The row was then taken off ``signoff/pending``, and the slack item alone
was run again (``signoff run signoff/sched_tile.toml --only slack -j 2``,
its own output folder, 766 s)::

    PASS  slack        30 of 30 items passed, 766 s
    figures: period_ns=1 setup_slack_ns=0.007563 hold_slack_ns=0.009823

That run is a part and reads PARTIAL by design. The figures of the whole
run went to ``runs/signoff.csv``.

The top must now bring ``grp_*`` to every tile within 330 ps. Its own
sign-off times those paths against the tile's views, which do not depend
on the budget (they are byte for byte those of tile-r9), and has not been
run.

4 Whole sign-off without the pending row
========================================

The whole run was made again on the same ``7_eco.odb`` and ``7_eco.gds``
at commit fdc6b56, with the row for setup gone from ``signoff/pending``
(``signoff run signoff/sched_tile.toml --record -j 4``, an output folder
of its own, beside two top placements on six threads each). It took 68
minutes and ends::

    PASS  slack        30 of 30 items passed, 2294 s
    PASS  ir           2 of 2 items passed, 2799 s
    PASS  drc          3 of 3 items passed, 3219 s
    PASS  gatesim      24 of 24 items passed, 3245 s
    PASS  mutants      2 of 2 items passed, 3495 s
    figures: bench_issue_rate=8 synth_cells=37475 die_area_um2=12635 core_area_um2=12102
      cell_area_um2=6246.5 wire_length_um=4.3285e+05 power_mw=18.444 period_ns=1
      setup_slack_ns=0.007563 hold_slack_ns=0.009823 timed_endpoints=14000
      exceptions=4 excepted_endpoints=0
    SIGNOFF PASS sched_tile: 26 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record

The tile is signed off: all 26 items pass, among them routing, DRC (the
deck's 36 drawn windows of 144, as in every run), LVS (traced metal and
vias, since the kit has no LVS deck), equivalence (with ``scan_en`` and
``test_mode`` at 0), the gate-level bench, IR drop, power, slack at every
corner in both modes, mutants and coverage. The figures are those of
section 3, and ``runs/signoff.csv`` was rewritten with the same values.
The notes the command prints with its verdicts are those of tile-r9.

The sign-off holds for the tile's budgets: ``grp_*`` and ``tile_id*`` at
330 ps. The top has yet to show that it brings them within that time.
