Run 20: the register port's launch gate through the layout, and a whole sign-off
================================================================================

With the bridge's state machine cleared at an hclk edge (run 18), a reset that fell in the data phase of a write
left the state at LAUNCH for the rest of that cycle, and the next edge, with hresetn low, launched the write with the
hwdata of the master in reset. The RTL of this run (commit 6ce121a) clocks the bridge's request, address, write and
data registers through one clock gate (``sg13g2_slgcp_1``, instance ``u_ahb.u_launch_gate``), enabled by the launch
decision qualified with hresetn, or by a pending clear of the request. The decision itself is still made of flops
alone and never changes between edges (design review, finding C12). The testbench's ahb_reset run gained 32 writes
cut by hresetn inside their data phase (commit 47d2060), which fail with the RTL of run 18 and pass with this one;
the sign-off's design and bench checks passed on this RTL (design 14 of 14, bench 16 of 16, 1,226 cycles per
macroblock).

The ECO rounds now resize to a setup margin of 0.2 ns on the sign-off's parasitics, where run 19's rounds used 0.1 ns
(commit cb81d14): run 19's third round estimated +0.101 ns on the path that its sign-off then read at -0.0017 ns, once
the round's own new wires were in. No other setting of the flow changed.

The flow ran twice from committed files with the same figures at each stage: first in a separate work tree of the
same commits, and then, after the machine had been replaced and the build folder was empty, in the main checkout
(``make finish THREADS=0-14``, cores 0 to 14). The figures below are those of the second run; the log lines of the
route step and of the rounds are in tools/logs/run20_eco.txt, and both runs gave them line for line.

Synthesis, placement and clock tree
-----------------------------------

Synthesis gave 448,095 cells, 49,065 of them registers, 551 cells more than run 18's RTL; its estimate misses
7.25 ns by 0.14 ns. After placement (ideal clocks) the worst path is at -2.09 ns (TNS -138.16 ns) against the
placement gate of -0.36 ns, which stays missed; it ends on a reset pin of the trellis lanes (recovery, through the
reset tree). After the clock tree the flow's estimate read setup -0.028 ns and hold +0.103 ns at the slow corner.

Routing
-------

Global routing ended with 6 tracks over the adjusted capacity on 6 gcell edges, 14 after its repair, each with free
tracks (tightest area 119 % of what detailed routing can fill, 6.7 % of the die above 100 %). Detailed routing ended
with 0 violations. The routed repair read setup -0.537 ns and hold +0.051 ns on the flow's extraction, inserted
6,516 hold buffers, and kept two rounds, at setup +0.094 ns and +0.296 ns, each routed again to 0 violations.

ECO rounds
----------

Each round's summary (``build/flow/eco_round*/eco.txt``, the lines of single resized cells left out but the
capacitance step's); the tool's lines are in tools/logs/run20_eco.txt.

.. code-block:: text

   first round
   before, on the sign-off's parasitics: setup WNS -0.184 ns, TNS -2.661 ns (slow); hold WNS 0.102 ns (fast), 0.168 ns (slow)
   after resizing, on the sign-off's parasitics of the unchanged nets: setup WNS 0.200 ns, TNS 0.000 ns (slow); hold WNS 0.102 ns (fast), 0.168 ns (slow)
     capacitance: u_ctrl.mb_y[1]$_DFFE_PP0P_/Q drives 301.6 fF against 300.0 fF; sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   capacitance: 1471 pins above 291.0 fF, 1 drivers resized for their load
   760 cells resized or added, 1 cells moved by legalization, 1834 nets routed again

   second round
   before, on the sign-off's parasitics: setup WNS 0.088 ns, TNS 0.000 ns (slow); hold WNS 0.102 ns (fast), 0.168 ns (slow)
   after resizing, on the sign-off's parasitics of the unchanged nets: setup WNS 0.200 ns, TNS 0.000 ns (slow); hold WNS 0.102 ns (fast), 0.168 ns (slow)
   capacitance: 1470 pins above 291.0 fF, 0 drivers resized for their load
   191 cells resized or added, 2 cells moved by legalization, 464 nets routed again

   third round
   before, on the sign-off's parasitics: setup WNS 0.145 ns, TNS 0.000 ns (slow); hold WNS 0.102 ns (fast), 0.168 ns (slow)
   after resizing, on the sign-off's parasitics of the unchanged nets: setup WNS 0.200 ns, TNS 0.000 ns (slow); hold WNS 0.102 ns (fast), 0.168 ns (slow)
   capacitance: 1470 pins above 291.0 fF, 0 drivers resized for their load
   59 cells resized or added, 0 cells moved by legalization, 141 nets routed again

The first round found 206 endpoints below the margin, the second 68 and the third 25. The first two rounds' own new wires
took 0.112 and 0.055 ns of the 0.2 ns margin (the next round's figure before resizing); what the third round's 141
rerouted nets took is read only by the sign-off below. The capacitance pins above 291 fF that were not
resized are clock tree drivers, which the step leaves to the tree, or drivers whose own limit is higher. The changed
nets of each round were routed again to 0 violations.

.. image:: img/run20_routed.png
   :width: 640

The picture shows the final layout (cells and signal wires, the grid left out).

Equivalence
-----------

``make equivalence`` (the placed netlist against the RTL) passed in the first run, in the work tree, with the
verdict equivalent. The second run's synthesis gave the same counts and was not checked again by that target; the
sign-off's equiv and rtl checks below judge the second run's final netlist.

Own checks of the final layout
------------------------------

``bash scripts/signoff_checks.sh build/flow build/flow/orfs/results/ihp-sg13g2/gerda_imd/eco3 0-14 4 --record`` (the
recipe of ``make signoff`` with ``SIGNOFF_ARGS=--record``, called without make so that no stage is judged again)
ran in the main checkout with an empty HOME. Its first start, at 19:16, stopped on a full disk: the machine's disk
held 72 GB of swap for the sign-off beside the build, and the sign-off's first checks failed to write. The stage
databases that no later step names, the rounds' SPEF files and 10 GB of the swap were removed, and the run started
again at 19:25. The own checks of that run (``build/flow/signoff_checks.log``):

.. code-block:: text

   == scan shift through every chain of the final netlist, one capture cycle
      passed
   == four-state reset sequence: no control output unknown after reset
      passed
   == clock trees of the final layout: insertion delay, port skew, SRAM offset, leaf fanout
      FAILED, see build/flow/signoff_checks.log
   == floorplan, utilisation and scan targets of the final layout
      passed
   == placed standard cells against the planned 32,000
   FAIL  519199 placed standard cells against 32000 (16.22 times, tolerance 10 %)
      failed, listed in signoff/pending as gerda_imd:size
   own checks: 1 failed, known misses: gerda_imd:size

The clock check failed without judging the layout: among the files removed was the first round's fill database, so
make, asked for the third round's final database, started the first ECO round again, which stopped at once on its
removed SPEF files (make error 1); no result of the layout was changed by it. The same check was then run alone with
make told to take that database as it stands (``make check-clock ... -o .../eco3/6_final.odb``), and passed
(``build/flow/clock_final/check.txt``):

.. code-block:: text

   corner  clock     period  sinks  ins min  ins mean  ins max  port regs  port skew  SRAM ahead min  max    SRAM hold  leaf fo  tree fo
   slow    core_clk  7.25    48977  2.220    2.315     2.498    264        0.092      0.906           1.021  0.156      8        8
   slow    hclk      10.00   88     0.591    0.598     0.604    76         0.007      -               -      -          8        8
   fast    core_clk  7.25    48977  1.086    1.166     1.273    264        0.055      0.403           0.473  0.122      8        8
   fast    hclk      10.00   88     0.260    0.265     0.269    76         0.004      -               -      -          8        8
   slow: setup WNS 0.294 ns, TNS 0.0 ns, hold WNS 0.156 ns
   fast: setup WNS 1.547 ns, TNS 0.0 ns, hold WNS 0.119 ns
   PASS clock trees within bounds

Unlike runs 18 and 19, the SRAM clock pins are within the check's bound at the slow corner (1.021 ns ahead of the
registers' mean at most, against 1.05 ns). The floorplan check read a core of 4,534.1 x 2,827.4 um (ratio 1.604),
a starting utilisation of 52.1 % and 61.6 % placed without fill; the die is 4,543.715 x 2,843.425 um.

Whole sign-off
--------------

The sign-off (``build/flow/signoff_run.log``, notes left out) ran from 19:25 with four checks at a time, 47 GB of
memory and 62 GB of swap outside the project. It had not ended when this record was written at 00:40; the checks
that had reported by then:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   OPEN  size         1 of 2 items passed, 155 s
           fail cells: 4.0055e+05 cells (at most 96000), buffers and ties aside; 64000 planned [open: 448,095 synthesized cells at COEF_LANES = 4 against 1.5 x 64,000 (the sign-off counted 4.005e+05 without buffers and ties in run 18); the plan's 32,000 cells cannot hold the eight-node trellis with exact pricing (runs, runs 01, 03, 06, 09 and 20)]
   PASS  bench        16 of 16 items passed, 220 s
   PASS  structure    7 of 7 items passed, 556 s
   PASS  coverage     3 of 3 items passed, 570 s
   PASS  equiv        6 of 6 items passed, 1574 s
   PASS  antenna      1 of 1 items passed, 2597 s
   PASS  placement    3 of 3 items passed, 2648 s
   PASS  crossings    8 of 8 items passed, 12616 s
   PASS  lvs          12 of 12 items passed, 12701 s
   PASS  drc          3 of 3 items passed, 14670 s
   PASS  grid         7 of 7 items passed, 14688 s
   PASS  rtl          7 of 7 items passed, 15866 s
   PASS  gatesim      24 of 24 items passed, 16131 s
   PASS  mutants      2 of 2 items passed, 16800 s

The checks not listed (electrical, parasitics, slack, corners, power, exceptions, constrained, clocks, sdc, macros,
ir, routing and record) had not reported. The sign-off's timing sessions had written their reports for the functional mode at the slow and typical corners
and for the shift mode at the slow corner, and were working on the fast corner. In those reports (``timing/func/slow_1p08V_125C/setup.rpt`` and ``hold.rpt`` of the sign-off's work folder) the least setup slack
listed is +0.1753 ns, from ``u_trellis.lane_rates[4044]`` to ``u_trellis.g_lane[3].g_built.u_lane.node_pair[4]``,
and the least hold slack +0.1674 ns in the functional mode at the slow corner; in the shift mode at the slow corner
+0.2898 ns setup and +0.3273 ns hold. These are the timing sessions' reports as written, not the slack check's
judgement, which had not reported. The row of record in runs/signoff.csv is written only when the run ends.

The timing sessions ran one at a time, about 20 minutes each, with 20 to 25 GB of swap in use, and the run could not
end before this record had to be committed, so run 20 has no verdict of the sign-off yet and runs/signoff.csv no row.
The next step is a whole sign-off of this layout with ``--record`` that is let run to its end (above five hours here).
