Run 11: repair of the routed database, and the whole sign-off
==============================================================

Run 10's own clock check found, on extracted wires, hold misses of up to 0.27 ns at the snapshot SRAM inputs and a
clock net with nine loads. ``flow/routed_repair.tcl`` now runs after detailed routing (POST_DETAIL_ROUTE_TCL of the
route step, commits 650c8a3 and 59f2b03): it splits each clock net over the fanout limit of eight behind a buffer of
its driver's kind, then calls the layout tool's repair of routed timing on extracted parasitics with a hold margin of
0.1 ns, routing again after each round. The run was made in a fresh clone of the repository with an empty HOME
(``make finish``, then ``make signoff THREADS=0-14 SIGNOFF_JOBS=2``), on the clone's own build; the clone had first
rebuilt run 10 from synthesis to GDS, and its final DEF was byte for byte run 10's (the GDS differs in its time stamp
only), so placement, clock trees and global route repeat exactly at this thread count.

Repair
------

The hook split one clock net (clknet_11_73_0_core_clk, nine loads, two moved behind a new sg13g2_buf_16). On its
extraction the layout tool then read setup -0.219 ns (TNS -2.045 ns) and hold -0.002 ns; it resized 74 cells for
setup, found 206 endpoints under the hold margin, resized 402 cells and inserted 6,070 hold buffers, and kept the
round with setup +0.011 ns and hold +0.116 ns. Global routing of the changed nets left 18 tracks over the adjusted
capacity on 17 edges, each with free tracks, and detailed routing ended with no violation. The log lines are in
tools/logs/run11_routed_repair.txt.

The route step with the repair took 192 s and 6.4 GB. The slacks above are the layout tool's, in the flow's session
with the slow and fast corners loaded together; its worst hold before the repair (-0.002 ns) is not the -0.27 ns
that the clock check read with the slow corner alone, so whether the 0.1 ns margin covers the SRAM inputs at the
sign-off's corners is for the sign-off's slack check to say. The repair added 6,070 hold buffers (0.6 % of area),
because every endpoint under 0.1 ns of hold slack was padded.

Own checks and sign-off
-----------------------

``make signoff`` passed the scan shift simulation and the four-state reset check on this layout, and the floorplan
check (61.6 % placed without fill); the cell count failed as the listed miss (520,155 standard cells). The clock
check now found the tree's fanout within eight, but the slow-corner hold still failing:

.. code-block:: text

   corner  clock     period  sinks  ins min  ins mean  ins max  port regs  port skew  SRAM ahead min  max    SRAM hold  leaf fo  tree fo
   slow    core_clk  7.25    48977  1.110    1.422     1.786    264        0.226      0.554           0.782  -0.209     8        8
   fast    core_clk  7.25    48977  0.499    0.630     0.781    264        0.093      0.248           0.341  -0.075     8        8
   slow: setup WNS 0.896 ns, TNS 0.0 ns, hold WNS -0.209 ns
   fast: setup WNS 1.728 ns, TNS 0.0 ns, hold WNS -0.101 ns
   FAIL slow core_clk: port registers 0.226 ns from the mean, bound 0.145
   FAIL slow core_clk: SRAM pins 0.554 to 0.782 ns ahead, bounds 0.75 to 1.05

The cause: the flow's stages after the clock tree read the constraints that it wrote itself, and those have lost the
5 % derates of the project's constraints, so the repair saw the SRAM inputs 0.2 ns better than the clock check and
the sign-off do. Commit 0e9ed7e reads the project's constraints again before the repairs of global routing and of
the routed database (run 12). The whole sign-off on this layout was stopped after 29 minutes for run 12's; it had
reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   OPEN  size         1 of 2 items passed, 152 s
   PASS  structure    7 of 7 items passed, 503 s
           note: unread inputs that are listed: 1
   PASS  bench        16 of 16 items passed, 908 s
   PASS  coverage     3 of 3 items passed, 1162 s
