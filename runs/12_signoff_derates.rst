Run 12: repairs on the project's constraints, and the whole sign-off
=====================================================================

Commit 0e9ed7e has the repairs of global routing and of the routed database read the project's constraints again,
with their 5 % derates, which the constraints that the flow writes after the clock tree had lost (run 11). Global
routing, detailed routing with the repair of the routed database, fill and GDS were made again with ``make finish``
(8 threads, cores 8 to 14) in a fresh clone, on a copy of run 11's build; the content keys left synthesis,
floorplan, placement and the clock trees as they were. ``make signoff THREADS=0-14 SIGNOFF_JOBS=2`` then ran the own
checks and the whole sign-off, with nothing else on the machine.

Flow
----

With the derates, the repair at global routing found 720 endpoints under its hold margin (inserting 1,431 hold
buffers) and resized 13,425 cells for setup. Global routing ended with 15 tracks over the adjusted capacity on 15
gcell edges, each with free tracks (10 on 10 before its repair; tightest area 119 % of what detailed routing fills
with ease, 3.3 % of the die above 100 %). After detailed routing the hook split the same clock net as in run 11; the
layout tool then read setup -0.086 ns and hold -0.028 ns on its extraction, inserted 6,136 hold buffers and resized
386 cells, and kept the round with setup +0.040 ns and hold +0.119 ns. Detailed routing ended with no violation;
global routing of the changed nets left 14 tracks over the adjusted capacity on 14 edges. The layout tool's lines
are in tools/logs/run12_route.txt. Global routing took 113 s and 4.6 GB, the route step with the repair 197 s and
6.9 GB.

Own checks and sign-off
-----------------------

``make signoff`` passed the scan shift simulation (49,065 scan flops on 48 chains, 2,215 cycles: SCAN SHIFT PASS), the
four-state reset check (235 core_clk and 170 hclk samples: RESET CHECK PASS) and the floorplan check (61.7 % placed
without fill). The cell count failed as the listed miss (520,538 standard cells, 16.27 times 32,000). The clock
check failed:

.. code-block:: text

   corner  clock     period  sinks  ins min  ins mean  ins max  port regs  port skew  SRAM ahead min  max    SRAM hold  leaf fo  tree fo
   slow    core_clk  7.25    48977  1.110    1.422     1.786    264        0.226      0.554           0.782  -0.209     8        8
   slow    hclk      10.00   88     0.276    0.297     0.307    77         0.019      -               -      -          7        7
   fast    core_clk  7.25    48977  0.499    0.630     0.781    264        0.093      0.248           0.341  -0.075     8        8
   fast    hclk      10.00   88     0.121    0.130     0.134    77         0.008      -               -      -          7        7
   slow: setup WNS 0.693 ns, TNS 0.0 ns, hold WNS -0.209 ns
   fast: setup WNS 1.641 ns, TNS 0.0 ns, hold WNS -0.101 ns
   FAIL slow core_clk: port registers 0.226 ns from the mean, bound 0.145
   FAIL slow core_clk: SRAM pins 0.554 to 0.782 ns ahead, bounds 0.75 to 1.05

So the derates were not the whole cause. A scratch session with both corners loaded as the flow loads them, the
project's constraints and full extraction of the routed wires (``extract_parasitics`` with the platform's rules)
found 236 endpoints below zero hold slack, the worst at the slow corner: SRAM byte-mask and data inputs of
u_ctx_p4 (A_BM[30] -0.21 ns), u_ctx_p8, u_src_buf, u_line_buf and u_recon_p4 (-0.12 to -0.16 ns), and two scan
inputs of the trellis tables (-0.16 and -0.12 ns). The SRAM's hold time at the slow corner is about 1.0 ns (0.4 ns at
the fast one), so these pins are where the slow corner binds. One of the pins that run 11 missed, u_ctx_p8 A_DIN[2],
now has +0.040 ns slow and +0.030 ns fast behind a new hold delay cell. The repair of the routed database reads
+0.119 ns on its own extraction, which prices most nets quickly rather than exactly; the 0.3 ns between the two
readings was not traced further. A last pass that pads each pin still under the margin on full extraction, with a
delay cell and a route of the changed nets, was written but not run, and is not part of the flow.

The whole sign-off (``signoff run signoff/gerda_imd.toml -j 2``, started by ``make signoff`` at 14:48) judged these
checks in 104 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   OPEN  size         1 of 2 items passed, 175 s
   PASS  structure    7 of 7 items passed, 607 s
   PASS  equiv        6 of 6 items passed, 1823 s
   PASS  bench        16 of 16 items passed, 3527 s
   PASS  coverage     3 of 3 items passed, 4034 s
   PASS  antenna      1 of 1 items passed, 4354 s

Its own process had grown to 33.7 GB of the machine's 47 GB (a swap file of 24 GB was added outside the project so
that it would not be killed as run 10's was), it was then in the kit's DRC deck, 25 minutes into the layer
derivations of the front-end rules, and at that pace the rest (rtl, crossings, mutants, gatesim, placement, macros,
grid, routing, drc, lvs, power, ir and the timing group) would not have ended within the session. It was stopped at
16:32, so it gave no verdict. A run of the timing group, power and ir alone (``--only timing,power,ir -j 3``) was
started in its place; its static timing at the fast corner of the functional mode took 11 minutes, and it had not
reported when this record was written.

A last pass that pads each pin under the hold margin on full extraction with a delay cell was tried in a copy of
this build as part of the repair hook: in the flow's session, after its own full extraction, it found no pin under
0.1 ns at either corner, while the scratch session above, on the same layout, finds 236 endpoints under zero at the
slow corner, with the test controls held by the functional mode or left live as the flow leaves them. The two
sessions load the same libraries by corner and the same constraints with their derates; what separates them was not
found. The pass is not part of the flow.

CI
--

``.ci/run`` in a fresh clone with an empty HOME at commit 0fb3ff2 ended "17 passed, 1 failed" in about 48 minutes,
beside the sign-off run above. The failed step was the sign-off's mutant check (25 of 30 caught over all modules,
against 85 %; control 16 of 20): a new survivor sticks one compare bit of the trellis pick's second copy. Commit
f8807d2 lists it in signoff/pending, with the directed case that it is owed. Synthesis, floorplan, placement,
equivalence and its bad case, the early sign-off, the grid and macros checks, the floorplan and scan targets and
their bad case, the three scan shift simulations and the clock-tree bad case passed.

Correction
----------

The clock check and the scratch session above timed the routed layout without its wires: the layout tool's
extraction reaches timing only through a SPEF file that is written and read back, and neither session did so. Commit
8b0aeec reads the extraction back. On the same layout the slow corner then reads 2.163 ns of mean insertion delay
(not 1.422), SRAM pins 0.823 to 1.006 ns ahead (not 0.554 to 0.782), hold +0.308 ns and setup +0.041 ns, and the
fast corner hold +0.119 ns. The hold misses and the disagreement between the sessions reported above do not exist;
the port skew still failed at 0.186 ns (run 14). The ECO exposure of runs 10 to 12 came from the same kind of
session; on this layout, timed with its wires, 226 endpoints and 7,077 standard cells (1.36 %) lie under 0.25 ns.
