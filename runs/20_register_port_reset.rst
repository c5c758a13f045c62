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
ran twice in the main checkout with an empty HOME.

The first time (from 19:25 on 22 December, after a start at 19:16 that stopped on a full disk) the stage databases
that no later step names, the rounds' SPEF files and part of the swap had been removed to make room, and among them
was the first round's fill database. The clock check then failed without judging the layout: make, asked for the
third round's final database, started the first ECO round again, which stopped at once on its removed SPEF files
(make error 1). Run alone with make told to take that database as it stands (``make check-clock ...
-o .../eco3/6_final.odb``) it passed. That sign-off did not end before the record had to be committed.

The second time (from 02:39 on 23 December) the machine had been replaced again, the flow had been run once more
from committed files into an empty build folder (``make finish THREADS=0-14``, 37 minutes, every figure of the
stages and of the three rounds as above; scripts/power_sources.py on its final DEF wrote the committed supply
points again, byte for byte), and no file of the build had been removed when the own checks ran. Its own checks (``build/flow/signoff_checks.log``):

.. code-block:: text

   == scan shift through every chain of the final netlist, one capture cycle
      passed
   == four-state reset sequence: no control output unknown after reset
      passed
   == clock trees of the final layout: insertion delay, port skew, SRAM offset, leaf fanout
      passed
   == floorplan, utilisation and scan targets of the final layout
      passed
   == placed standard cells against the planned 32,000
      failed, listed in signoff/pending as gerda_imd:size
   own checks: 0 failed, known misses: gerda_imd:size

The cell count reads 519,199 placed standard cells against 32,000 (16.22 times, tolerance 10 %). The clock check
(``build/flow/clock_final/check.txt``) gave the same table as the run alone of the first time:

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

The first whole sign-off (from 19:25 on 22 December, four checks at a time, 47 GB of memory and 62 GB of swap outside
the project) had passed lock, design, bench, structure, coverage, equiv, antenna, placement, crossings, lvs, drc,
grid, rtl, gatesim and mutants, with size open as listed, when the record had to be committed at 00:40; its timing
checks had not reported, and it was stopped with the machine.

The second whole sign-off of the same layout, rebuilt as above, ran from 02:39 to 07:21 on 23 December, four checks
at a time, with 47 GB of memory and 56 GB of swap outside the project (at most 29 GB of it in use, while the DRC
deck, the LVS extraction and the sign-off's own process ran side by side). The signoff/pending row for the record
was removed before it started, as the run was to write the row. Its report (``build/flow/signoff_run.log``, notes
left out here but those quoted below):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   OPEN  size         1 of 2 items passed, 88 s
           fail cells: 4.0055e+05 cells (at most 96000), buffers and ties aside; 64000 planned [open: 448,095 synthesized cells at COEF_LANES = 4 against 1.5 x 64,000 (the sign-off counted 4.005e+05 without buffers and ties in run 18); the plan's 32,000 cells cannot hold the eight-node trellis with exact pricing (runs, runs 01, 03, 06, 09 and 20)]
   PASS  bench        16 of 16 items passed, 173 s
   PASS  structure    7 of 7 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 576 s
   PASS  equiv        6 of 6 items passed, 705 s
   PASS  crossings    8 of 8 items passed, 896 s
   PASS  gatesim      24 of 24 items passed, 4739 s
   PASS  lvs          12 of 12 items passed, 4886 s
   PASS  mutants      2 of 2 items passed, 6229 s
   PASS  antenna      1 of 1 items passed, 6417 s
   PASS  rtl          7 of 7 items passed, 6668 s
   PASS  placement    3 of 3 items passed, 7003 s
   PASS  grid         7 of 7 items passed, 7249 s
   PASS  drc          3 of 3 items passed, 7405 s
   PASS  power        4 of 4 items passed, 7735 s
   PASS  electrical   19 of 19 items passed, 11495 s
   PASS  parasitics   3 of 3 items passed, 11512 s
   PASS  macros       15 of 15 items passed, 11527 s
   PASS  slack        42 of 42 items passed, 11542 s
   PASS  corners      12 of 12 items passed, 11546 s
   PASS  ir           2 of 2 items passed, 12003 s
   PASS  exceptions   3 of 3 items passed, 14391 s
   PASS  constrained  19 of 19 items passed, 14392 s
   PASS  clocks       16 of 16 items passed, 14393 s
   PASS  sdc          23 of 23 items passed, 14394 s
   PASS  routing      6 of 6 items passed, 16951 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_mb_cycles=1226 synth_cells=4.4809e+05 die_area_um2=1.292e+07 core_area_um2=1.282e+07 cell_area_um2=7.4039e+06 wire_length_um=3.6261e+07 power_mw=292.7 period_ns=7.25 setup_slack_ns=0.17533 hold_slack_ns=0.10196 timed_endpoints=1.9904e+05 exceptions=8 excepted_endpoints=7396 max_delays_ns=7.25
   SIGNOFF OPEN gerda_imd (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

The run ended with SIGNOFF OPEN: 28 checks passed, and the one failing item, the size check's cell count, is the
open item listed in signoff/pending. Nothing else failed. The slack check passed every item in both modes at every
corner: setup at 7.25 ns is met on this layout with +0.175 ns at least (functional mode, slow corner, from
``u_trellis.lane_rates[4044]`` to ``u_trellis.g_lane[3].g_built.u_lane.node_pair[4]``) and hold with +0.102 ns
(functional mode, fast corner). The ECO rounds' 0.2 ns margin left +0.175 ns once their own wires were extracted.
The record check had nothing to compare: the run wrote its 14 figures to runs/signoff.csv, the block's first row,
which is committed with this record, and the signoff/pending row for the record is gone. The design is not signed
off, because size is open.

Notes of the run that say what a check left out or estimated:

* equiv and rtl compared the netlists with scan_en and scan_mode at 0, and left the scan outputs out; rtl is not a
  full proof: 2,006 of 149,428 compare points rest on 20,000 random cycles.
* crossings: core_rst_n is listed with a reason and not verified.
* lvs and drc: the kit's SRAMs are black boxes, not checked inside.
* drc: the kit's extra rules were not run (decks.extra_rules is false, as the sign-off sets it at a release of over
  10,000 cells), and the density rules were not checked (decks.density is not set in the configuration).
  Both are skipped here, not passed.
* power: the activity comes from a run without cell delays, so glitch power is left out; the RC corners are the
  nominal extraction rules scaled by 1.12 and 0.88.
* ir: static, with ideal supplies at the 1,140 VDD and 1,141 VSS points of signoff/power_sources.toml.
* mutants: eight survivors, as listed in the testbench notes (four over all modules, four in control logic).

While the sign-off ran, once its extraction had written the slow SPEF, ``make eco-exposure`` was run on the final database with
``LAYOUT_SPEF`` set to this sign-off's ``parasitics/slow_1p08V_125C.spef`` (``ECO_DIR=build/flow/eco_signoff_spef``),
and once on the flow's own extraction (``ECO_DIR=build/flow/eco_final``):

.. code-block:: text

   layout timed on .../signoff/gerda_imd/parasitics/slow_1p08V_125C.spef parasitics, setup WNS 0.175 ns
   endpoints under 0.25 ns: 146 (0 failing)
   cells on those paths: 4289 of 519163 standard cells, 0.83 % (budget 4.0 %)
   endpoints by block: u_trellis.g_lane[3] 72, u_trellis.g_lane[1] 36, u_trellis.u_table 19, u_trellis.g_lane[0] 9, u_trellis.g_lane[2] 5, ...
   PASS ECO exposure within budget

   layout timed on extracted parasitics, setup WNS 0.294 ns
   endpoints under 0.25 ns: 0 (0 failing)
   PASS ECO exposure within budget

The 7.0 ns raise itself (the ECO configuration gerda_imd_eco) was not run. ``make views`` (commit 6dc4f77) built the
hand-off views of this layout in 4 minutes, each corner's timing view in a session of its own; the Liberty model's
clock-to-output from core_clk reads 3.03 ns at the slow corner and 1.47 ns at the fast one for the first table entry.
