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

Sign-off
--------

The whole sign-off (``make signoff THREADS=0-14 SIGNOFF_JOBS=2`` in the clone) was started on this layout at
14:18 and had not ended when this record was written; its verdict is not recorded here.
