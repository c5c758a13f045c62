Run 18: the register port mends through the layout, and a whole sign-off
=========================================================================

Three faults at the register port were mended in one RTL change (commit 8d2d104, design review findings C10 to
C12). A record's bank now counts as in use also in the cycle of its acceptance, the core's access decode is gated
with the core reset, and hresetn clears the bridge's state machine at an hclk edge instead of between edges. The
change adds a data path from hresetn to the three state flops of the bridge, which the AHB input budget of the
constraints times, and one from the core reset to the register file's access decode, which the bound of
core_rst_n times. The testbench's config and core_reset runs gained the parts that show the first two faults; with
the RTL before the change the sign-off's bench fails both runs, and with this RTL it passes.

The machine had been replaced again and the build folder was empty, so the whole flow ran from committed files in
the main checkout (``make place``, ``make cts`` and ``make finish`` on cores 0 to 14, ``THREADS=0-14``), with the
flow settings of run 17.

Placement and clock tree
------------------------

Synthesis gave 447,544 cells, 49,065 of them registers. Synthesis took about 1.5 minutes, floorplan and placement
2, the clock tree 3.5, global routing 1.5 and detailed routing with the routed repair 2 (the stage files' times).
After placement (``make place``, ideal clocks):

.. code-block:: text

   tns max -310.97
   wns max -1.33

against the placement gate of -0.36 ns, which stays missed. The worst paths are in the trellis lanes
(``u_trellis.g_lane[3]``, ``node_cost`` to ``settled``), as in runs 09 to 17, and the figure lies within the spread
of earlier placements of the same RTL (-0.77 to -1.97 ns). Both modes' placement checks passed. After the clock
tree (``make cts``) the clock check passed, with the SRAM clock pins 0.870 to 0.929 ns ahead of the registers' mean
at the slow corner, and the repairs read setup -0.890 ns at the slow corner on the estimate.

Routing
-------

Global routing left 44,995 tracks of overflow after the first route and 24 tracks over the adjusted capacity on 24
gcell edges at the end of the stage, each with free tracks (tightest area 120 % of what detailed routing can fill,
7.2 % of the die above 100 %). Detailed routing ended with 0 violations. The routed repair read setup -0.678 ns and
hold +0.030 ns on the flow's extraction and kept two rounds: setup +0.226 ns and hold +0.131 ns, then setup
+0.302 ns. The log lines are in tools/logs/run18_route.txt.

ECO rounds
----------

The first round, on the sign-off's extraction of the routed layout:

.. code-block:: text

   before, on the sign-off's parasitics: setup WNS -0.208 ns, TNS -0.868 ns (slow); hold WNS 0.127 ns (fast), 0.246 ns (slow)
   after resizing, on the sign-off's parasitics of the unchanged nets: setup WNS 0.100 ns, TNS 0.000 ns (slow); hold WNS 0.127 ns (fast), 0.246 ns (slow)
   127 cells resized or added, 1 cells moved by legalization, 321 nets routed again

The second round's first start stopped on a cut SPEF file (``STA-1670 ... syntax error at the end of the file``):
the parasitics check had started its first timing session while it was still writing the slow and typical files
(698 and 304 of 700 MB), and the round's recipe stopped the check at that start. The recipe now waits until no
process holds a SPEF file open for writing (commit d7ab7ad), and the second start got three complete files:

.. code-block:: text

   before, on the sign-off's parasitics: setup WNS 0.026 ns, TNS 0.000 ns (slow); hold WNS 0.127 ns (fast), 0.246 ns (slow)
   after resizing, on the sign-off's parasitics of the unchanged nets: setup WNS 0.100 ns, TNS 0.000 ns (slow); hold WNS 0.127 ns (fast), 0.246 ns (slow)
   12 cells resized or added, 0 cells moved by legalization, 30 nets routed again

.. image:: img/run18_routed.png
   :width: 640

The picture shows the final layout (cells and signal wires, the grid left out).

Own checks of the final layout
------------------------------

``make signoff THREADS=0-14 SIGNOFF_JOBS=8`` ran in the main checkout with an empty HOME. Its own checks
(``build/flow/signoff_checks.log``):

.. code-block:: text

   == scan shift through every chain of the final netlist, one capture cycle
      passed
   == four-state reset sequence: no control output unknown after reset
      passed
   == clock trees of the final layout: insertion delay, port skew, SRAM offset, leaf fanout
   FAIL slow core_clk: SRAM pins 0.921 to 1.078 ns ahead, bounds 0.75 to 1.05
      FAILED
   == floorplan, utilisation and scan targets of the final layout
      passed
   == placed standard cells against the planned 32,000
   FAIL  543295 placed standard cells against 32000 (16.98 times, tolerance 10 %)
      failed, listed in signoff/pending as gerda_imd:size
   own checks: 1 failed, known misses: gerda_imd:size

.. code-block:: text

   corner  clock     period  sinks  ins min  ins mean  ins max  port regs  port skew  SRAM ahead min  max    SRAM hold  leaf fo  tree fo
   slow    core_clk  7.25    48977  2.490    2.614     2.795    264        0.090      0.921           1.078  0.238      8        8
   slow    hclk      10.00   88     0.596    0.609     0.618    76         0.009      -               -      -          8        8
   fast    core_clk  7.25    48977  1.182    1.259     1.402    264        0.050      0.408           0.476  0.143      8        8
   fast    hclk      10.00   88     0.274    0.280     0.287    76         0.007      -               -      -          8        8
   slow: setup WNS 0.241 ns, TNS 0.0 ns, hold WNS 0.238 ns
   fast: setup WNS 1.514 ns, TNS 0.0 ns, hold WNS 0.131 ns

As in run 17, an SRAM clock pin is further ahead of the registers' mean at the slow corner than the check's bound of
1.05 ns (1.078 ns, 0.929 ns after the clock tree on the estimate), so ``make signoff`` fails on it. The flow has not
been changed for it. The floorplan check passed with the core at 4,532.2 x 2,827.4 um (ratio 1.603), 52.1 %
starting utilisation and 63.4 % placed without fill; the die is 4,541.955 x 2,842.32 um.

Whole sign-off
--------------

The first start (``make signoff THREADS=0-14 SIGNOFF_JOBS=8``, from 01:52) failed its design check at once,
``fail bench/runs: 14 runs (at most 12)``, because the two new testbench runs had been added as runs of their own.
It was stopped, the two parts were moved into the config and core_reset runs (commit b84dc9d), and the sign-off was
started again from 02:00 with the same command. That start passed lock, design, bench, coverage, structure,
antenna, equiv, placement, grid, mutants, gatesim and crossings, with size open as listed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 49 s
   OPEN  size         1 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 312 s
   PASS  antenna      1 of 1 items passed, 644 s
   PASS  equiv        6 of 6 items passed, 789 s
   PASS  placement    3 of 3 items passed, 980 s
   PASS  grid         7 of 7 items passed, 1256 s
   PASS  mutants      2 of 2 items passed, 1353 s
   PASS  gatesim      24 of 24 items passed, 1375 s
   PASS  crossings    8 of 8 items passed, 2930 s

The mutant check's eight survivors are those that the testbench's description lists. At about 03:07 the machine's
out-of-memory killer stopped the sign-off's own process (``total-vm:48708016kB``), while its DRC and LVS tools ran
beside it (two tiled DRC runs of 6 and 12 GB, the kit's deck 4 GB, the LVS extraction 10 GB), with 53 GB of swap
outside the project. The run gave no verdict. Its leftover tools were stopped, 16 GB more swap was added, and the
sign-off was started a third time from 03:12 with four checks at a time (``SIGNOFF_JOBS=4``).

The third start reported, one check at a time (``build/flow/signoff_run.log``, notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   OPEN  size         1 of 2 items passed, 92 s
   PASS  bench        16 of 16 items passed, 202 s
   PASS  structure    7 of 7 items passed, 319 s
   PASS  coverage     3 of 3 items passed, 612 s
   PASS  antenna      1 of 1 items passed, 678 s
   PASS  equiv        6 of 6 items passed, 758 s
   PASS  placement    3 of 3 items passed, 1012 s
   PASS  crossings    8 of 8 items passed, 5115 s
   PASS  drc          3 of 3 items passed, 5164 s
   PASS  gatesim      24 of 24 items passed, 5254 s
   PASS  mutants      2 of 2 items passed, 6594 s
   PASS  rtl          7 of 7 items passed, 7287 s
   PASS  lvs          12 of 12 items passed, 8627 s
   PASS  grid         7 of 7 items passed, 9499 s
   PASS  power        4 of 4 items passed, 9944 s
   FAIL  electrical   17 of 19 items passed, 10807 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _635303_/Y 301.2 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _635303_/Y 301.2 fF (at most 300)
   PASS  parasitics   3 of 3 items passed, 10820 s
   FAIL  slack        41 of 42 items passed, 10851 s
           fail setup/func/slow_1p08V_125C: -0.003637 ns (at least 0), u_trellis.u_table.zero_index[2]$_DFFE_PP_/Q to u_trellis.u_table.run_cost[9]$_DFFE_PP_/D; 1 of 98682 endpoints miss, by 0.003637 ns in all
   PASS  corners      12 of 12 items passed, 10853 s

The worst path of each timing session (the sessions' setup.rpt and hold.rpt):

.. code-block:: text

   mode   corner             setup (ns)   hold (ns)
   func   slow_1p08V_125C    -0.0036      +0.2442
   func   typ_1p20V_25C      +1.1009      +0.1836
   func   fast_1p32V_m40C    +1.5359      +0.1268
   shift  slow_1p08V_125C    +0.5692      +0.3172

The failing path runs from ``zero_index[2]`` through the run-cost adder of the trellis's shared table to
``run_cost[9]``. Both ECO rounds resized cells on it (``_506594_`` and ``_750760_`` in the first), and the second
round's estimate of +0.100 ns was made on the first round's parasitics, with the second round's own new wires left
out, as in run 16. The pin over the capacitance limit is a cell that neither round looked at, since the rounds
resize for slack only. Both misses are listed in signoff/pending, but the rows were added while the run was going
and the run had read that file at its start, so it reports them as failures. A third ECO round on the final
layout's parasitics was not run, because it would have changed the layout that this sign-off judges.

The ECO exposure of run 18's final layout was not measured, because its timing session would have run beside the
sign-off, which already used the machine's memory and swap.

At 06:21, 3 h 9 min in, ir, routing, macros, clocks, sdc, constrained, exceptions, and
goals had not reported, so the run had no verdict when this was recorded. With slack and electrical failed, it
cannot end better than FAIL.
