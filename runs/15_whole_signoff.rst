Run 15: whole sign-off of run 14's layout
=========================================

``make signoff THREADS=0-9 SIGNOFF_JOBS=4`` ran in a fresh clone at commit a4beaa8, whose flow is run 14's, with an
empty HOME. The clone's build folder was a copy of the main build, so the content keys left every stage as it was,
and the own checks and the whole sign-off (``signoff run signoff/gerda_imd.toml -j 4``) judged run 14's final layout;
nothing was built again. The run started at 03:30 on cores 0 to 9, beside the flow work of run 16 on cores 10 to 14.

Own checks
----------

All passed but the cell count, which failed as listed (514,584 standard cells against 32,000): the scan shift
simulation of the final netlist (48 chains flushed, one capture cycle compared, no miss), the four-state reset check,
the floorplan check (61.4 % placed without fill) and the clock check, which at that commit extracts with the
platform's cut resistances:

.. code-block:: text

   slow: setup WNS 0.101 ns, TNS 0.0 ns, hold WNS 0.277 ns
   fast: setup WNS 1.436 ns, TNS 0.0 ns, hold WNS 0.117 ns
   PASS clock trees within bounds

Sign-off
--------

Checks in the order in which they ended, with the notes that bear on the figures (the mutants' survivor notes and
the lists of outputs not compared are left out here):

.. code-block:: text

   signoff 1.6d: gerda_imd (block, ihp-sg13g2); logs in /var/cache/gerda_imd/build_clean4/signoff/gerda_imd
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 142 s
   OPEN  size         1 of 2 items passed, 180 s
           fail cells: 4.0102e+05 cells (at most 96000), buffers and ties aside; 64000 planned [open: 447,816 synthesized
   PASS  coverage     3 of 3 items passed, 226 s
           note: 41 points in constant functions, or in code that constants switch off, are not counted
   PASS  structure    7 of 7 items passed, 609 s
           note: unread inputs that are listed: 1
   PASS  equiv        6 of 6 items passed, 1511 s
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  gatesim      24 of 24 items passed, 4063 s
   PASS  antenna      1 of 1 items passed, 5380 s
   OPEN  drc          3 of 4 items passed, 10953 s
           fail rule/NW.b1: 55 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (124.
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IH
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 11523 s
   PASS  rtl          7 of 7 items passed, 14023 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: not a full proof: 2014 of 149428 compare points rest on 20000 random cycles (g_lane[0].g_fwd.u_fwd.st1_h
   PASS  placement    3 of 3 items passed, 14127 s
   PASS  crossings    8 of 8 items passed, 14239 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          12 of 12 items passed, 15081 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IH
   PASS  grid         7 of 7 items passed, 15194 s
   PASS  electrical   19 of 19 items passed, 16398 s
   PASS  parasitics   3 of 3 items passed, 16415 s
   PASS  corners      12 of 12 items passed, 16439 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   OPEN  slack        39 of 42 items passed, 16440 s
           fail recovery/func/slow_1p08V_125C: -0.006232 ns (at least 0), u_core_reset_sync.held$_DFF_P_/Q to u_out.half_
           fail setup/func/slow_1p08V_125C: -0.47702 ns (at least 0), u_trellis.g_lane[0].g_built.u_lane.p1_sig_state[2]$
           fail recovery/shift/slow_1p08V_125C: -3.4968 ns (at least 0), core_rst_n to u_out.half_full[1]$_DFF_PP0_/RESET
           note: the worst paths are in /var/cache/gerda_imd/build_clean4/signoff/gerda_imd/timing/MODE/CORNER/setup.rpt 
   PASS  power        4 of 4 items passed, 17012 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  exceptions   3 of 3 items passed, 20454 s
   PASS  constrained  19 of 19 items passed, 20456 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n
   PASS  clocks       16 of 16 items passed, 20457 s
   PASS  sdc          23 of 23 items passed, 20459 s

Each mode and corner's worst slack, from the reports in timing/MODE/CORNER:

.. code-block:: text

   mode   corner             setup (ns)   hold (ns)
   func   slow_1p08V_125C    -0.4770      +0.3858
   func   typ_1p20V_25C      +0.9262      +0.2167
   func   fast_1p32V_m40C    +1.4109      +0.1111
   shift  slow_1p08V_125C    -3.4968      +0.3858
   shift  typ_1p20V_25C      +0.6969      +0.2167
   shift  fast_1p32V_m40C    +3.0095      +0.1111

At 09:55, 6 h 25 min in, the run had printed every check above and was in the routing check, which runs the
router's checker again over the die in strips (four of them done, each 6 to 10 minutes, one at a time), with ir,
macros, goals and record still to report, so it has no verdict at the time of writing. The session's end stops it.

The size and DRC items failed as signoff/pending listed them at that commit (the DRC markers are run 13's, on the
same rows). The slack check failed on three items, which the pending row of that commit covered by its key:

- Setup in the functional mode at the slow corner, -0.477 ns on 40 endpoints of trellis lane 0
  (``p1_sig_state`` to ``p2_sig0``), where weak cells drive long wires; run 14 had no ECO round.
- Recovery in the functional mode at the slow corner, -0.006 ns from the core reset synchroniser to
  u_out.half_full[1] through the core reset's tree, which run 16 found leading far flops' paths out of their way.
- Recovery in the shift mode at the slow corner, -3.497 ns on 214 endpoints from core_rst_n, which in shift reaches
  the flops' reset pins through the scan-mode bypass beside the synchroniser and the same tree, against the bound of
  one core period that the constraints give it. The layout flow's constraints hold scan_mode at 0, so no stage of
  the flow has timed that path.

The rtl check passed with design.json's corrected hresetn (run 13 had failed on it), proving all but 2,014 of 149,428
compare points and comparing those over 20,000 random cycles. The crossings check lists core_rst_n with a reason and
does not verify it. The corners check notes that the kit's extraction rules are nominal only, and that the sign-off
takes maximum and minimum RC as their capacitance times 1.12 and 0.88.
