Run 17: the scan bypass timed in the layout, and a whole sign-off from an empty build folder
=============================================================================================

Run 16's final layout met the functional mode at every corner at sign-off and missed recovery in the shift mode by
2.728 ns, from core_rst_n through the scan-mode bypass beside the core reset synchroniser: the layout flow's
constraints held scan_mode at 0, so no stage of the flow timed that path. This run makes three flow changes and
builds the layout with them on the frozen RTL (4e1080e), from an empty build folder on a new machine:

- The constraints keep scan_mode live in the layout's own mode (commit 031225f): scan_mode gets the whole
  functional period as its budget, with no hold, so placement, the repairs after the clock tree and global routing,
  and the routed repair time core_rst_n through each bypass against the bound of one core period that the shift
  mode gives it.
- The ECO round resizes in the layout's own mode, as the routed repair does, instead of the functional mode alone
  (commit 570bfc7), so that it also sees the bypass.
- The ECO round stops the sign-off's parasitics check once its SPEF files are written (commit f3a07b8): the check
  then times each mode and corner in turn, six sessions of about 17 minutes each (from 11:12 in this run's
  first round), none of which the round reads.

The whole flow ran in the main checkout with ``make place``, ``make cts`` and ``make finish`` on cores 0 to 14
(``THREADS=0-14``). A first start was stopped in synthesis, because the constraints' first comment line was
changed after its keys had been taken; the flow then started again from an empty folder. The first round's
parasitics check was stopped by hand at the commit of its new recipe, after it had written its SPEF files and run
four of its six timing sessions; its marker file was written from those files, as the recipe writes it, and the
round went on from there. The second round ran with the new recipe.

Placement and clock tree
------------------------

Synthesis, floorplan and placement took about 10 minutes, the clock tree 6, global routing 2 and detailed routing
with the routed repair 4 (the stage logs' elapsed times). After placement (``make place``, ideal clocks):

.. code-block:: text

   tns max -50.30
   wns max -0.77

against the placement gate of -0.36 ns, which stays missed (signoff/pending). Both modes' placement checks passed,
and ``make equivalence`` proved the placed netlist equal to the RTL (``Verdict: EQUIVALENT (exit 0)`` with
scan_en = 0 and scan_mode = 0).

A scratch timing session (not in the repository) of the clock-tree database in the shift mode, on the placement
estimate, read recovery from core_rst_n at -0.86 ns, through 17 buffers to the core reset multiplexer (2.2 ns) and
then a chain of ``buf_1`` and ``buf_2`` to the reset stage of forward lane 1. The same session on the routed
database, on the flow's extraction, read +0.347 ns: the repairs after the clock tree and after routing now see
that path.

Routing
-------

Global routing left 34,683 tracks of overflow after the first route and 5 tracks over the adjusted capacity on 5
gcell edges at the end of the stage, each with free tracks (tightest area 118 % of what detailed routing can fill,
3.1 % of the die above 100 %). Detailed routing ended with 0 violations. The routed repair read setup -0.472 ns
and hold +0.023 ns on the flow's extraction with the LEF's cuts, and kept two rounds: setup +0.230 ns and hold
+0.122 ns, then setup +0.243 ns. The log lines are in tools/logs/run17_route.txt.

ECO rounds
----------

The sign-off's parasitics check on the routed layout (``--only parasitics``, its reports of the four sessions that
ran before it was stopped) read:

.. code-block:: text

   mode   corner             setup (ns)   hold (ns)
   func   slow_1p08V_125C    -0.0289      +0.2291
   func   typ_1p20V_25C      +1.0263      +0.1614
   shift  slow_1p08V_125C    +0.1450      +0.3436
   shift  typ_1p20V_25C      +2.8427      +0.2191

The worst shift path is now core_rst_n to ``g_lane[0].g_fwd.u_fwd.columns4_busy`` at +0.145 ns, where run 16 read
-2.728 ns. The first round, in the layout's own mode:

.. code-block:: text

   before, on the sign-off's parasitics: setup WNS -0.030 ns, TNS -0.059 ns (slow); hold WNS 0.115 ns (fast), 0.230 ns (slow)
   after resizing, on the sign-off's parasitics of the unchanged nets: setup WNS 0.104 ns, TNS 0.000 ns (slow); hold WNS 0.115 ns (fast), 0.230 ns (slow)
   21 cells resized or added, 0 cells moved by legalization, 48 nets routed again

The round's figure before resizing agrees with the sign-off's session within 1 ps. The second round, on the
sign-off's extraction of the first round's result:

.. code-block:: text

   before, on the sign-off's parasitics: setup WNS 0.103 ns, TNS 0.000 ns (slow); hold WNS 0.115 ns (fast), 0.230 ns (slow)
   0 cells resized or added, 0 cells moved by legalization, 0 nets routed again

so the first round's estimate held within 1 ps this time, and the second round's result is the first one's.

.. image:: img/run17_routed.png
   :width: 640

The picture shows the final layout (cells and signal wires, the grid left out).

Whole sign-off
--------------

``make signoff THREADS=0-14 SIGNOFF_JOBS=8`` ran in the main checkout with an empty HOME, on the build that this run
had made from an empty folder (every stage up to date, so nothing was built again), from 13:01. It runs the
project's own checks of the final layout beside ``signoff run signoff/gerda_imd.toml -j 8``.

The own checks ended first (``build/flow/signoff_checks.log``):

.. code-block:: text

   == scan shift through every chain of the final netlist, one capture cycle
      passed
   == four-state reset sequence: no control output unknown after reset
      passed
   == clock trees of the final layout: insertion delay, port skew, SRAM offset, leaf fanout
   FAIL slow core_clk: SRAM pins 0.865 to 1.084 ns ahead, bounds 0.75 to 1.05
      FAILED
   == floorplan, utilisation and scan targets of the final layout
      passed
   == placed standard cells against the planned 32,000
   FAIL  520958 placed standard cells against 32000 (16.28 times, tolerance 10 %)
      failed, listed in signoff/pending as gerda_imd:size
   own checks: 1 failed, known misses: gerda_imd:size

The clock check's figures, on the flow's extraction of the final layout with the LEF's cuts, one corner a session:

.. code-block:: text

   corner  clock     period  sinks  ins min  ins mean  ins max  port regs  port skew  SRAM ahead min  max    SRAM hold  leaf fo  tree fo
   slow    core_clk  7.25    48975  2.186    2.339     2.553    264        0.131      0.865           1.084  0.173      8        8
   slow    hclk      10.00   88     0.395    0.405     0.412    76         0.010      -               -      -          8        8
   fast    core_clk  7.25    48975  1.070    1.178     1.303    264        0.106      0.450           0.507  0.135      8        8
   fast    hclk      10.00   88     0.185    0.194     0.202    76         0.009      -               -      -          8        8
   slow: setup WNS 0.287 ns, TNS 0.0 ns, hold WNS 0.173 ns
   fast: setup WNS 1.446 ns, TNS 0.0 ns, hold WNS 0.130 ns

Two SRAM clock pins are beyond the check's bound of 1.05 ns ahead of the registers' mean at the slow corner (the
plan asks for about 0.9 ns): u_decide.u_coef_cand at 1.084 ns and u_recon.u_recon_p8 at 1.078 ns. A scratch copy
of the check's timing script (not in the repository) printed each pin, on the same extraction:

.. code-block:: text

   SRAM clock pin                          arrival (ns)  ahead of the mean (ns)
   u_decide.u_nbr_info.u_macro/A_CLK       1.473         0.865
   u_src.u_src_buf.u_macro/A_CLK           1.470         0.869
   u_decide.u_ctx_p4.u_macro/A_CLK         1.409         0.930
   u_decide.u_ctx_p8.u_macro/A_CLK         1.392         0.946
   u_decide.u_line_buf.u_macro/A_CLK       1.390         0.948
   u_recon.u_recon_p4.u_macro/A_CLK        1.331         1.008
   u_out.u_coef_out.u_macro/A_CLK          1.298         1.040
   u_recon.u_recon_p8.u_macro/A_CLK        1.261         1.078
   u_decide.u_coef_cand.u_macro/A_CLK      1.255         1.084

After the clock tree, on the placement estimate, the branch builder had put u_coef_cand's pin at 1.426 ns and
u_recon_p8's at 1.452 ns against its target of 1.464 ns, and the check had read 0.866 to 0.939 ns (``make cts``):
on the routed wires these branches arrive 0.17 to 0.19 ns earlier than the estimate gave, while the registers'
mean moved only 0.05 ns. SRAM hold is +0.173 ns at the slow corner and +0.135 ns at the fast one, and the
sign-off times the paths into and out of the SRAMs with their real clock arrivals. The miss stands: the own check
fails and makes ``make signoff`` fail, and the flow has not been changed for it. Port skew is 0.131 ns at the slow
corner, within 2 % of the period (0.145 ns).

Sign-off lines as far as they had been printed at 15:55, 2 h 54 min in (the mutants' survivor notes and the lists of
outputs not compared are left out):

.. code-block:: text

   signoff 1.6d: gerda_imd (block, ihp-sg13g2); logs in /var/cache/gerda_imd/build/signoff/gerda_imd
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 103 s
           note: 41 points in constant functions, or in code that constants switch off, are not counted
   OPEN  size         1 of 2 items passed, 179 s
           fail cells: 4.0106e+05 cells (at most 96000), buffers and ties aside; 64000 planned [open: ...]
   PASS  structure    7 of 7 items passed, 566 s
           note: unread inputs that are listed: 1
   PASS  equiv        6 of 6 items passed, 1481 s
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  mutants      2 of 2 items passed, 1655 s
   PASS  gatesim      24 of 24 items passed, 2697 s
   PASS  placement    3 of 3 items passed, 4709 s
   PASS  antenna      1 of 1 items passed, 9365 s
   PASS  rtl          7 of 7 items passed, 9539 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: not a full proof: 1942 of 149424 compare points rest on 20000 random cycles (g_lane[0].g_fwd.u_fwd.st1_high[10], ...
   PASS  power        4 of 4 items passed, 10232 s
           note: activity comes from a run without cell delays, so glitch power is left out

The timing group had not reported, but four of its six sessions had written their reports on the final layout
(the sign-off's extraction at maximum RC for the slow corner):

.. code-block:: text

   mode   corner             setup (ns)   hold (ns)
   func   slow_1p08V_125C    +0.1036      +0.2294
   func   typ_1p20V_25C      +1.0263      +0.1614
   shift  slow_1p08V_125C    +0.1450      +0.3436
   shift  typ_1p20V_25C      +2.8427      +0.2191
   worst func, slow: u_trellis.g_lane[1].g_built.u_lane.ctx0_after_one[14] to node_pair[61]
   worst shift, slow: core_rst_n to g_lane[0].g_fwd.u_fwd.columns4_busy (recovery)

The fast corner's sessions of both modes, DRC, LVS, grid, crossings, the rest of the timing group, routing, ir,
macros and goals were still running or waiting. The process of the sign-off had grown to 42 GB of virtual memory,
and with the kit's DRC (three KLayout processes of up to 17 GB) and a Magic extraction of 10 GB beside it the
machine used 41 GB of swap. A third swap file of 24 GB was added at 15:05, when swap was nearly full. The run has no
verdict at the time of writing.

Later lines (16:31, 3 h 30 min in):

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 11498 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
   FAIL  drc          3 of 4 items passed, 11752 s
           fail pending/*: nothing fails under the pending row gerda_imd:drc: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

The kit's DRC deck found nothing on run 17's layout: the marker files of its front-end, back-end and well runs hold
no item, so the rows cut 2.66 um from u_nbr_info (run 16's flow) cleared the 55 NW.b1 markers of runs 13 and 15. The
check fails only because signoff/pending still listed the DRC item as open; the row is stale and is removed after
this run, so the run's verdict cannot be better than FAIL. The shift mode's session at the fast corner read setup
+4.2028 ns and hold +0.1296 ns.

The timing group then reported (16:46, 3 h 45 min in):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 13059 s
   PASS  electrical   19 of 19 items passed, 13059 s
   PASS  corners      12 of 12 items passed, 13153 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   FAIL  slack        42 of 43 items passed, 13175 s
           fail pending/*: nothing fails under the pending row gerda_imd:slack: remove the row
   PASS  crossings    8 of 8 items passed, 13398 s
           note: mode shift only shifts scan chains, and was not searched
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

Every slack item passes in both modes at every corner; the check fails only on the stale pending row, as DRC does.
The worst setup and hold of each session, from its reports:

.. code-block:: text

   mode   corner             setup (ns)   hold (ns)
   func   slow_1p08V_125C    +0.1036      +0.2294
   func   typ_1p20V_25C      +1.0263      +0.1614
   func   fast_1p32V_m40C    +1.4673      +0.1145
   shift  slow_1p08V_125C    +0.1450      +0.3436
   shift  typ_1p20V_25C      +2.8427      +0.2191
   shift  fast_1p32V_m40C    +4.2028      +0.1296

The ECO exposure of the final layout (``make eco-exposure`` on the second round's database) read, on the flow's own
extraction:

.. code-block:: text

   layout timed on extracted parasitics, setup WNS 0.287 ns
   endpoints under 0.25 ns: 0 (0 failing)
   cells on those paths: 0 of 520940 standard cells, 0.00 % (budget 4.0 %)
   PASS ECO exposure within budget

and on the sign-off's slow SPEF of the final layout (``LAYOUT_SPEF`` set to the whole sign-off's
``parasitics/slow_1p08V_125C.spef``, ``ECO_DIR=build/flow/eco_signoff_spef``), which is the figure that the 7.0 ns
raise will meet:

.. code-block:: text

   layout timed on .../signoff/gerda_imd/parasitics/slow_1p08V_125C.spef parasitics, setup WNS 0.103 ns
   endpoints under 0.25 ns: 176 (0 failing)
   cells on those paths: 6487 of 520940 standard cells, 1.25 % (budget 4.0 %)
   endpoints by block: u_trellis.g_lane[1] 39, u_trellis.g_lane[0] 27, u_recon.g_slice[3] 25, u_recon.g_slice[2] 24, u_trellis.g_lane[3] 20, u_trellis.u_table 18, ...
   PASS ECO exposure within budget

At 18:04, 5 h 3 min in, the timing group's last checks had passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 17443 s
   PASS  constrained  19 of 19 items passed, 17446 s
   PASS  clocks       16 of 16 items passed, 17447 s
   PASS  sdc          23 of 23 items passed, 17449 s

Grid, routing, ir, macros and goals had not reported, and the end of the session stops the run, so it has no
verdict. Of the checks that reported, size is open as listed, and DRC and slack fail only on their stale pending
rows, which are now removed.
