Run 13: whole sign-off of run 12's layout
=========================================

``make signoff THREADS=0-14 SIGNOFF_JOBS=2`` ran in the fresh clone of run 12 (at commit a9b2190, whose flow is run
12's), with an empty HOME and nothing else of size on the machine at first. The content keys left every stage of the
build as it was, so the own checks and the whole sign-off (``signoff run signoff/gerda_imd.toml -j 2``) judged run
12's final layout. The run started at 19:09.

Own checks
----------

The scan shift simulation of the final netlist (48 chains), the four-state reset check and the floorplan check
passed, and the cell count failed as listed (520,538 standard cells). The clock check failed on port skew and SRAM
lead. Those two figures came from timing without the extracted wires, which run 14 found and mended; read back, run
12's layout meets the SRAM lead and hold, and misses only the port skew (0.186 ns against 0.145 ns).

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   OPEN  size         1 of 2 items passed, 164 s
   PASS  structure    7 of 7 items passed, 458 s
   PASS  bench        16 of 16 items passed, 785 s
   PASS  coverage     3 of 3 items passed, 1805 s
   PASS  equiv        6 of 6 items passed, 2770 s
   PASS  placement    3 of 3 items passed, 2805 s
   PASS  grid         7 of 7 items passed, 4680 s
   FAIL  rtl          7 of 8 items passed, 8307 s
           fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
           note: not a full proof: 2352 of 150533 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed, 15780 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist,
           RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
   PASS  antenna      1 of 1 items passed, 19979 s
   PASS  gatesim      24 of 24 items passed, 20185 s
   PASS  power        4 of 4 items passed, 21394 s
           note: activity comes from a run without cell delays, so glitch power is left out
   FAIL  drc          3 of 4 items passed, 21492 s
           fail rule/NW.b1: 55 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
           at (124.66, 502.74) in gerda_imd, (124.66, 487.62) in gerda_imd, (124.66, 510.30) in gerda_imd and 52 more
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  crossings    8 of 8 items passed, 22754 s
   OPEN  mutants      1 of 2 items passed, 24816 s

The rtl check proved the final netlist equal to the RTL but for 2,352 of 150,533 compare points in the forward
slices, which it compared over 20,000 random cycles, and failed one item: design.json called hresetn a synchronous
reset, while the AHB bridge's registers take it asynchronously, as the plan has the fabric domain use it directly.
Commit 0be574c corrects design.json; the design check passes with it, and the rtl check, which took 138 minutes, was
not run again.

All 55 DRC markers lie between x = 123.8 and 125.5 um, from y = 115 to 523 um, along the east edge of
u_decide.u_nbr_info, the only SRAM placed in orientation W (x 4.8 to 123.58 um). The rows beside it start at
125.76 um, so the NWell of the fill cells there begins 1.715 um from the macro's own NWell, against 1.8 um. The other
SRAMs, in orientations N, FS and E, have no marker. The rows beside that edge must be cut wider (at least one more
site); the flow has not been changed for it yet, so run 14 has the same rows.

Timing
------

The timing group had not reported when this record was written, but its static timing of the functional mode at the
slow corner had ended, on the sign-off's own extraction at maximum RC. Its reports show setup missed on core_clk and
hold met:

.. code-block:: text

   Startpoint: u_trellis.lane_rates[131]$_DFFE_PP_
   Endpoint: u_trellis.g_lane[0].g_built.u_lane.p2_sig1[3]$_DFFE_PP_
        6  215.8350    1.1150    1.0480    4.4612 v rebuffer73673/X (sg13g2_buf_1)
        1   87.5233    1.2469    1.5815    9.0096 ^ _691324_/Y (sg13g2_a22oi_1)
                                          -0.3147   slack (VIOLATED)
   worst hold slack                         0.3533

The five worst setup paths (-0.315 to -0.259 ns) run from the rate table's registers into trellis lanes 0 and 2, and
each passes weak cells (sg13g2_buf_1, sg13g2_inv_1, sg13g2_a22oi_1) that drive 90 to 216 fF of wire. The flow's own
extraction had read +0.041 ns on the same layout, so sign-off reads the slow corner about 0.36 ns worse than the
flow. No slew, capacitance or fanout limit is broken at that corner. The functional mode's reports at the other corners
show setup +0.954 ns and hold +0.202 ns (typical) and setup +1.433 ns and hold +0.101 ns (fast). Closing this needs an ECO round on the routed
database against the sign-off's parasitics, which has not been written yet; run 14's layout (+0.101 ns on the flow's
extraction) was not timed by the sign-off.

Still running
-------------

The mutant check was judged against this clone's pending list, which still listed 25 of 30; the same check on the
current testbench caught 26 of 30 and 16 of 20 (``signoff run --only mutants``, commit 8db8471). At the time of
writing the run was 7 hours 20 minutes in, in the static timing of the shift mode, after the kit's DRC deck
(front-end and back-end tables 78 and 85 minutes), with the rest of the timing group, IR drop and the checks that
read their results still to report. Its process had grown to 34 GB, and with the DRC (13 GB) and the LVS extraction
(12 GB) beside it the machine used 11 GB of swap. Its verdict is not in this record.
