Run 10: routed gerda_imd and the whole sign-off
================================================

The frozen RTL (commit 4e1080e) was taken from synthesis to GDS with ``make finish`` on 8 threads (cores 8 to 14),
twice: first with the blockage east of the snapshot pair alone (the floorplan of commit 54f32b9, "10a"), then with
the placer's swelling aimed at 0.9 of routing capacity as well (commit 6be5916; the layout of this record). ``make
signoff`` (commit 1d6a614 and later, THREADS=0-12, four checks side by side) then ran the project's own checks of the
final layout and the whole sign-off on it; the build was up to date, so it rebuilt nothing.

.. image:: img/run10_routed.png

The routed block, with its signal wires.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 09
     - 10a (blockage)
     - Run 10 (blockage and swelling)
   * - Setup WNS, TNS after placement (ns, ideal clocks)
     - -0.90, -65
     - -1.97, -60
     - -1.58, -204
   * - Placer's routing estimate, top 1 % of gcells against its aim
     - 1.135 (aim 1.0)
     - not read
     - 1.140 (aim 0.9), so 1.03 of capacity
   * - Global route: gcell edges over adjusted capacity, tracks
     - 149, 159
     - 91, 92
     - 18, 19
   * - Share of the die above what detailed routing fills with ease
     - 12.9 %
     - 9.1 %
     - 3.3 %
   * - Detailed route violations, time
     - 0, 153 s
     - 0, 150 s
     - 0, 140 s
   * - Setup WNS on the flow's extraction, slow corner (ns)
     - not run
     - +0.692
     - see ECO exposure

Every gcell edge over its adjusted capacity (Metal2 derated by 20 %, Metal3 to Metal5 by 10 %) still has free
tracks, so no edge is short of real tracks, and the detailed router left no violation; but global routing is not
free of overflow over the adjusted capacity: 19 tracks on 18 edges remain, scattered over the lanes and four at the
corners of the snapshot pair. Stage times of run 10: floorplan 45 s, placement 7 minutes, clock trees 10 minutes,
global route with its repair 3 minutes, detailed route 2 minutes 20 s, fill and final report 1 minute, GDS merge
3 minutes; at most 5.4 GB.

Own checks of the final layout
------------------------------

``make signoff`` ran the project's own checks beside the sign-off command. The scan shift simulation (49,065 scan flops on 48 chains
of the final netlist, 2,215 cycles, one capture cycle: SCAN SHIFT PASS) and the four-state reset check (235 core_clk
and 170 hclk samples: RESET CHECK PASS) passed, and so did the
floorplan check on the final DEF (starting utilisation 52.1 %, core 4,533.6 by 2,827.4 um, ratio 1.603, 61.2 %
placed without fill, every macro, pin side and chain as planned). The placed cell count failed as the listed miss
gerda_imd:size (514,084 standard cells without fill against 32,000, 16.07 times). The clock-tree check failed, on parasitics
that the layout tool extracted from the routed wires, one corner a session:

.. code-block:: text

   corner  clock     period  sinks  ins min  ins mean  ins max  port regs  port skew  SRAM ahead min  max    SRAM hold  leaf fo  tree fo
   slow    core_clk  7.25    48977  1.110    1.421     1.782    264        0.225      0.554           0.782  -0.274     8        9
   slow    hclk      10.00   88     0.276    0.297     0.307    77         0.019      -               -      -          7        7
   fast    core_clk  7.25    48977  0.499    0.630     0.779    264        0.093      0.248           0.341  -0.103     8        9
   slow: setup WNS 0.896 ns, TNS 0.0 ns, hold WNS -0.274 ns
   fast: setup WNS 1.729 ns, TNS 0.0 ns, hold WNS -0.121 ns
   FAIL slow core_clk: port registers 0.225 ns from the mean, bound 0.145
   FAIL slow core_clk: tree fanout 9 over 8
   FAIL slow core_clk: SRAM pins 0.554 to 0.782 ns ahead, bounds 0.75 to 1.05
   FAIL fast core_clk: tree fanout 9 over 8

On extracted wires the tree is about 0.95 ns shorter at the slow corner than the global-route estimate of run 08
gave (insertion 1.42 against 2.37 ns on average), the SRAM branches lead by less than planned, the port registers
spread by 0.225 ns, one net of the tree (clknet_11_73_0_core_clk) drives nine buffers, and the SRAM data and mask
inputs of the snapshot pair miss hold by up to 0.27 ns at the slow corner (u_ctx_p8 A_DIN[2], u_ctx_p4 A_DIN[54]
and A_BM[13] among the worst). The repair of the routed database of run 11 answers the fanout and the hold misses;
the port-register spread and the SRAM lead are not repaired.

ECO exposure
------------

``flow/eco_exposure.tcl`` on the routed database, timed at the slow corner on the layout tool's extraction: setup WNS
+0.896 ns, no endpoint below 0.25 ns of slack, so no cell within an ECO's reach (0 of 514,071 standard cells against
the budget of 4 %). On layout 10a the same gave +0.692 ns and no endpoint either. These figures come from the
layout tool's extraction with the platform's rules, not from the sign-off's extraction at maximum RC.

Sign-off
--------

The whole sign-off (``signoff run signoff/gerda_imd.toml -j 4``) ran for 91 minutes and was then killed by the
machine's out-of-memory killer: its own process had grown to 33.5 GB, and a sign-off subset of run 11 (slack, clocks
and electrical, about 10 GB) ran beside it. It had judged these checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 175 s
   OPEN  size         1 of 2 items passed, 208 s
           fail cells: 4.0102e+05 cells (at most 96000), buffers and ties aside; 64000 planned
   FAIL  structure    5 of 6 items passed, 766 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
   PASS  equiv        6 of 6 items passed, 1715 s
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  placement    3 of 3 items passed, 2390 s
   PASS  antenna      1 of 1 items passed, 4532 s
   PASS  gatesim      24 of 24 items passed, 4989 s

The unread htrans[0] is by design (AHB-Lite's slave needs only htrans[1]); commit 650c8a3 lists it under
``[[allow]]`` with that reason. The other checks of the sign-off (rtl, crossings, mutants, grid, routing, power, ir,
drc, lvs, and the timing group) did not report on this layout. No verdict was given, so run 10 is not a whole
sign-off; the whole sign-off was started again on the layout of run 11, alone on the machine and two checks at a time.
