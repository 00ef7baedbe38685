=====================================================
scan-top-r1: scan shift of the whole block
=====================================================

scan-top-r1 runs the block's gate-level scan shift check
(``tests/scan_shift_top.sh``, commit 5d279ab) on the top of top-r21 after
its clock trees (``build/top_r21/4_cts.odb``, written out as Verilog) with
the routed tile netlist of tile-r9 after its ECO (``views/sched_tile.v``).
The routed top does not exist yet, so the check has not run on it.

1 Chains
========

The check traces every chain from its ``scan_in`` port, through the top's
flops and buffers and, where a chain enters a tile, through the tile's own
chain, to its ``scan_out`` port. It found the 45 chains of the interface
specification, each on one clock, and agrees with the stitch report.

========================= ======= ======== ========= ====================
Chains                    Flops   Inverts  Clock     Path
========================= ======= ======== ========= ====================
4k, 4k+1, 4k+2 (k = 0-7)  860     no       clk       tile ``k`` alone
4k+3                      859     yes      clk       tile ``k`` alone
32 to 42                  1,259   yes      clk       top flops
43                        1,260   no       clk       top flops
44                        91      yes      axi_clk   top flops
========================= ======= ======== ========= ====================

2 Shift
=======

With ``scan_en`` and ``test_mode`` at 1, the resets released and both
clocks at 100 MHz in phase, a pattern is shifted through all chains at once
for 2,584 cycles and compared at every output with the chain's inversion.
The default run simulates a copy of both netlists without the cells that
reach only flop D pins, which float to X there. The cell models use only
AND, OR, XOR and NOT, so a removed cone can only turn a compared bit into
X, and the compare fails on X. The full netlists were also run once in
Verilator, which has no X.

============================================== ======= ========= =========
Run                                            Result  Time      Memory
============================================== ======= ========= =========
Icarus, reduced netlists (19,084 of 130,721    PASS    388 s     0.7 GB
top and 4,661 of 108,121 tile instances)
Verilator, full netlists                       PASS    1,820 s   5.9 GB
Icarus, full netlists                          stopped at cycle 1,750 of 2,584 after 40 minutes
============================================== ======= ========= =========

3 Failing inputs
================

``tests/scan_shift_top_negative.sh`` passed in 961 s. The check failed on
each broken input with the expected message:

=================================================== ==================================================
Input                                               Message
=================================================== ==================================================
no tile netlist                                     no tile netlist at ...
top chain 40 cut (SI tied low)                      chain 40 is broken after ... (629 flops so far)
chains 33 and 34 crossed at flop 600                chain 33 ends at scan_out[34], not at scan_out[33]
a piece exchanged between chains 36 and 44          chain 36 mixes clock domains
a ring cut out of chain 41                          20 scan flops off every chain form a loop
tile chain 2 cut in the tile netlist                chain 2 enters u_tile0 at scan_in[2], and in sched_tile chain 2 is broken
SE of one flop on chain 38 tied low                 chains failing: 38
SE of one tile clock gate tied low                  chains failing: 0 to 31
=================================================== ==================================================

4 Not checked
=============

The simulations have zero delay and clocks in phase, so they show the
chains' logic, not shift timing, which sign-off's shift mode judges. The
Verilator run is two-state and cannot show an X. The trace does not check
that each flop's SE is driven by ``scan_en``; only the simulation does.
No failing input was simulated on the full netlists. The check is not in
CI, because CI builds no placed top.
