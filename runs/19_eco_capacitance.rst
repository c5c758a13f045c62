Run 19: a capacitance step and a third ECO round, and a whole sign-off
======================================================================

Run 18's whole sign-off failed on two small misses of its final layout: one path of the functional mode at the slow
corner at -0.0036 ns, which the second ECO round had estimated at +0.100 ns on the first round's parasitics, and one
output pin (``_635303_/Y``) at 301.2 fF against its Liberty limit of 300 fF, on a cell that no round had looked at.
This run changes only the stages after detailed routing (commit d7a67a9):

* each ECO round, after its resizing for slack, lists the output pins above 97 % of the smallest capacitance
  limit on the sign-off's slow parasitics, and gives each driver whose load is over 97 % of its own cell's limit
  the smallest cell of the same function that holds the load with that margin (``ECO_CAP_MARGIN``). Clock nets
  and ports are listed and left as they are;
* a third round times the second round's result on its own extraction and resizes on it, so that the final layout
  is resized on the parasitics of its own wires but those of the third round's few changes.

The RTL is that of run 18 (commit 8d2d104). The machine had been replaced again and the build folder was empty, so
the whole flow ran from committed files in the main checkout (``make place``, ``make cts`` and ``make finish`` on
cores 0 to 14, ``THREADS=0-14``).

Placement, clock tree and routing
---------------------------------

Synthesis, placement, the clock tree, global and detailed routing and the routed repair repeated run 18 exactly at
the same thread count: placement -1.33 ns (TNS -310.97 ns) against the gate of -0.36 ns, 24 tracks over the adjusted
capacity after global routing, each with free tracks, 0 violations after detailed routing, and the routed repair at
+0.302 ns on the flow's extraction. The layout tool's log lines of the route step are those of
tools/logs/run18_route.txt, line for line.

ECO rounds
----------

Each round's summary (``build/flow/eco_round*/eco.txt``); the tool's lines are in tools/logs/run19_eco.txt.

.. code-block:: text

   first round
   before, on the sign-off's parasitics: setup WNS -0.208 ns, TNS -0.868 ns (slow); hold WNS 0.127 ns (fast), 0.246 ns (slow)
   after resizing, on the sign-off's parasitics of the unchanged nets: setup WNS 0.100 ns, TNS 0.000 ns (slow); hold WNS 0.127 ns (fast), 0.246 ns (slow)
     capacitance: _635303_/Y drives 301.2 fF against 300.0 fF; sg13g2_inv_1 -> sg13g2_inv_2
     capacitance: rebuffer77314/Y drives 292.6 fF against 300.0 fF; sg13g2_inv_1 -> sg13g2_inv_2
   capacitance: 2056 pins above 291.0 fF, 2 drivers resized for their load
   129 cells resized or added, 1 cells moved by legalization, 325 nets routed again

   second round
   before, on the sign-off's parasitics: setup WNS 0.027 ns, TNS 0.000 ns (slow); hold WNS 0.127 ns (fast), 0.246 ns (slow)
   after resizing, on the sign-off's parasitics of the unchanged nets: setup WNS 0.100 ns, TNS 0.000 ns (slow); hold WNS 0.127 ns (fast), 0.246 ns (slow)
   capacitance: 2056 pins above 291.0 fF, 0 drivers resized for their load
   11 cells resized or added, 0 cells moved by legalization, 33 nets routed again

   third round
   before, on the sign-off's parasitics: setup WNS 0.094 ns, TNS 0.000 ns (slow); hold WNS 0.127 ns (fast), 0.246 ns (slow)
   after resizing, on the sign-off's parasitics of the unchanged nets: setup WNS 0.101 ns, TNS 0.000 ns (slow); hold WNS 0.127 ns (fast), 0.246 ns (slow)
   capacitance: 2055 pins above 291.0 fF, 0 drivers resized for their load
   8 cells resized or added, 0 cells moved by legalization, 20 nets routed again

The round's own reading of the pin that run 18's sign-off found, 301.2 fF, is the sign-off's figure. The pins above
291 fF that were not resized are drivers whose own limit is 600 fF or more (among them 16 clock tree buffers, which
the step leaves to the tree). The changed nets of each round were routed again to 0 violations. Unlike run 18, the
second round's result read +0.094 ns on its own extraction (run 18's had read -0.0036 ns at sign-off), and the
third round resized 8 cells at 3 endpoints, among them ``u_trellis.u_table.run_cost[9]``, the endpoint that failed
in run 18.

The first start of the third round stopped on a full disk (``ODB-0172 ... No space left on device``) while it
wrote its database: the machine's disk held the swap for the sign-off besides the build. The stage databases that
no later step of the Makefile names and the first two rounds' SPEF files were deleted, the swap was cut from 80 to
68 GB, and ``make finish`` went on from the third round, which gave the figures above.

.. image:: img/run19_routed.png
   :width: 640

The picture shows the final layout (cells and signal wires, the grid left out).

Own checks of the final layout
------------------------------

``make signoff THREADS=0-14 SIGNOFF_JOBS=4`` ran in the main checkout with an empty HOME, from 08:24. Its own
checks (``build/flow/signoff_checks.log``):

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

The clock tree is run 18's, so the SRAM clock pin is still 1.078 ns ahead of the registers' mean at the slow corner
against the check's bound of 1.05 ns, and ``make signoff`` fails on it.

Whole sign-off
--------------

The sign-off (``build/flow/signoff_run.log``, notes left out but those quoted) ran from 08:24 to about 12:32 with
four checks at a time, 47 GB of memory and 68 GB of swap outside the project, and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 78 s
   OPEN  size         1 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 318 s
   PASS  coverage     3 of 3 items passed, 552 s
   PASS  equiv        6 of 6 items passed, 770 s
   PASS  antenna      1 of 1 items passed, 1255 s
   PASS  gatesim      24 of 24 items passed, 2456 s
   PASS  grid         7 of 7 items passed, 3260 s
   PASS  placement    3 of 3 items passed, 3277 s
   PASS  mutants      2 of 2 items passed, 3289 s
   PASS  crossings    8 of 8 items passed, 3970 s
   PASS  rtl          7 of 7 items passed, 4006 s
   PASS  electrical   19 of 19 items passed, 6175 s
   PASS  parasitics   3 of 3 items passed, 6189 s
   FAIL  slack        41 of 42 items passed, 6208 s
           fail setup/func/slow_1p08V_125C: -0.001729 ns (at least 0), u_trellis.u_table.zero_index[2]$_DFFE_PP_/Q to u_trellis.u_table.run_cost[9]$_DFFE_PP_/D; 1 of 98682 endpoints miss, by 0.001729 ns in all
   PASS  corners      12 of 12 items passed, 6209 s
   PASS  power        4 of 4 items passed, 6632 s
   PASS  exceptions   3 of 3 items passed, 8440 s
   PASS  constrained  19 of 19 items passed, 8441 s
   PASS  clocks       16 of 16 items passed, 8442 s
   PASS  sdc          23 of 23 items passed, 8443 s
   PASS  macros       15 of 15 items passed, 8448 s
   ERROR ir           1 of 2 items passed, 9529 s
           error drop/VSS: power.sources: ['TopMetal1', 813.14, 2812.5] lies on no wire of VSS
   PASS  drc          3 of 3 items passed, 12354 s
   PASS  routing      6 of 6 items passed, 14332 s
   PASS  lvs          12 of 12 items passed, 14835 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gerda_imd: run once with --record, and commit it
   figures: ... power_mw=307.2 period_ns=7.25 setup_slack_ns=-0.001729 hold_slack_ns=0.12684 ...
   SIGNOFF FAIL gerda_imd (not signed off): 26 passed; failed: ir, slack, record; open: size; not applicable: frozen, rebuilt, levels, faults

The capacitance step mended run 18's electrical miss: electrical passes every item. Setup at the slow corner in
the functional mode still misses, by 1.7 ps, on the same path as in run 18 (``zero_index[2]`` through the run-cost
adder of the trellis's shared table to ``run_cost[9]``), although the third round had resized the endpoint's flop
(``sdfrbpq_1`` to ``sdfrbpq_2``) and estimated +0.101 ns on the second round's parasitics. The third round's own
rerouted wires are not in that estimate; which part of the 0.1 ns between estimate and sign-off they account for
was not traced. Hold is +0.127 ns at the fast corner.

Two checks that had not reported in run 18's sign-off failed here for reasons of the project's own files, not of
the layout's drawing:

* ir: the committed supply points (signoff/power_sources.toml, written by scripts/power_sources.py) hold a point
  at (813.14, 2812.5) um on TopMetal1 that lies on no VSS wire of this layout. The file was generated from an
  earlier layout, and the die outline follows each synthesis (a known miss), so its straps have moved. The
  generator was not run again on run 19's layout in this session.
* record: runs/signoff.csv has no row for the block. The sign-off asks for one run with ``--record``, whose row is
  committed; that run was not made.

After the sign-off, scripts/power_sources.py was run on run 19's final DEF (commit 73cba25) and ``signoff run
--only ir`` on the same layout passed both drop items (VDD at 1140 points, VSS at 1141), failing only on the
pending row for ir, which was then removed. The record miss is listed in signoff/pending with the slack miss. The ECO exposure of run 19's final layout was not measured.
