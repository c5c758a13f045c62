Runs
====

Each run that decided something has a record in this folder. Figures are at the slow corner (1.08 V, 125 C) with
5 % derates and the specification's uncertainty, unless a record says otherwise. Placement figures come from the
layout tool's estimate after global and detailed placement with repair, before the clock tree, so clocks are ideal
and hold is not yet meaningful.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 9 10 9 9 8 10 14

   * - Run
     - What
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area
   * - 01
     - Trial synthesis at COEF_LANES = 4 and 3 (:doc:`01_trial_synthesis`)
     - synthesis
     - -2.34 (estimate)
     - -7,470 (estimate)
     - n/a
     - n/a
     - n/a
     - 400,580 (4), 410,460 (3)
     - 5.65 mm2 cells and macros
   * - 02
     - First placement of the trial netlist at COEF_LANES = 4 (:doc:`02_first_placement`)
     - placement
     - -3.96
     - -6,907
     - -0.68 (ideal clocks)
     - not run
     - not run
     - 402,593 synthesized
     - core 10.99 mm2, 59.0 % placed
   * - 03
     - Register stages for the rate table and lane inputs (:doc:`03_rtl_timing`)
     - placement
     - -1.44
     - -663
     - -0.67 (ideal clocks)
     - not run
     - not run
     - 418,337 synthesized
     - 60 % placed
   * - 04
     - Capture and port flops at their pins, reset and scan-enable trees (:doc:`04_pin_side_flops`)
     - placement
     - -1.48
     - -397
     - -0.66 (ideal clocks, SRAM inputs)
     - not run
     - not run
     - 418,337 synthesized
     - core 4,280 x 2,670 um at 52.1 %
   * - 05
     - Lane loop, table copies and lane front (:doc:`05_lane_loop`)
     - placement
     - 0.00 (worst slack +0.05)
     - 0
     - -0.67 (ideal clocks, SRAM inputs)
     - not run
     - not run
     - 435,092 synthesized
     - 60 % placed
   * - 06
     - Placement of the merged RTL (:doc:`06_merged_placement`)
     - placement
     - -1.50 (best of five -0.59)
     - -42
     - -0.66 (ideal clocks, SRAM inputs)
     - not run
     - not run
     - 447,830 synthesized
     - 60 % placed
   * - 07
     - First clock tree and global route of the run 04 placement (:doc:`07_first_clock_tree`)
     - global route
     - -0.32 (global route), +0.05 (clock tree)
     - -6.2 (global route)
     - +0.015 (fast), +0.116 (slow)
     - 448 tracks over the adjusted capacity
     - not run
     - 418,337 synthesized
     - core 4,280 x 2,670 um
   * - 08
     - Clock trees and global route of the merged netlist (:doc:`08_merged_clock_tree`)
     - global route
     - +0.123 (global route), +0.016 (clock tree)
     - 0
     - +0.077 (fast), +0.182 (slow)
     - 1,076 tracks over the adjusted capacity
     - not run
     - 447,830 synthesized
     - 517,189 standard cells after the tree
   * - 09
     - Split picks, and the first pass through routing and GDS (:doc:`09_first_route`)
     - GDS, sign-off stopped
     - -0.90 (placement)
     - -65 (placement)
     - not timed
     - 159 tracks over the adjusted capacity
     - 0 (router)
     - 447,816 synthesized
     - core 4,533.6 x 2,827.4 um
   * - 10
     - Blockage east of the snapshot pair, placer aimed at 0.9 of routing capacity; whole sign-off killed
       (:doc:`10_whole_signoff`)
     - GDS, sign-off cut short
     - -1.58 (placement), +0.896 (extracted, slow)
     - -204 (placement), 0 (extracted)
     - -0.274 (slow), -0.121 (fast), extracted
     - 19 tracks over the adjusted capacity
     - 0 (router)
     - 514,084 standard cells without fill
     - 61.2 % placed
   * - 11
     - Repair of the routed database (:doc:`11_routed_repair`)
     - GDS, sign-off stopped
     - +0.896 (extracted, slow)
     - 0 (extracted)
     - -0.209 (slow), -0.101 (fast), extracted
     - 18 tracks over the adjusted capacity
     - 0 (router)
     - 520,155 standard cells without fill
     - 61.6 % placed
   * - 12
     - Repairs on the project's constraints, whole sign-off (:doc:`12_signoff_derates`)
     - GDS, sign-off stopped
     - +0.693 (extracted, slow)
     - 0 (extracted)
     - -0.209 (slow), -0.101 (fast), extracted
     - 14 tracks over the adjusted capacity
     - 0 (router)
     - 520,538 standard cells without fill
     - 61.7 % placed
   * - 13
     - Whole sign-off of run 12's layout (:doc:`13_whole_signoff`)
     - sign-off, not ended
     - -0.315 (sign-off, func, slow)
     - not reported
     - +0.353 (sign-off, func, slow)
     - as run 12
     - as run 12
     - as run 12
     - as run 12
   * - 14
     - Extraction read back, port leaves held tighter, setup margin after routing (:doc:`14_port_leaves`)
     - GDS
     - +0.101 (extracted, slow)
     - 0 (extracted)
     - +0.277 (slow), +0.117 (fast), extracted
     - 15 tracks over the adjusted capacity
     - 0 (router)
     - 514,584 standard cells without fill
     - 61.4 % placed
   * - 15
     - Whole sign-off of run 14's layout (:doc:`15_whole_signoff`)
     - sign-off
     - -0.477 (sign-off, func, slow); -3.497 recovery (shift, slow)
     - -10.01 (sign-off, func, slow, 40 endpoints)
     - +0.386 (slow), +0.111 (fast), sign-off
     - as run 14
     - 55 NW.b1 markers (sign-off)
     - as run 14
     - as run 14
   * - 16
     - Rows cut 2.6 um from the macros, the LEF's cut resistances in extraction, reset tree from the driver, two
       ECO rounds on the sign-off's parasitics (:doc:`16_eco_round`)
     - GDS after the second ECO round
     - sign-off, func, slow: -0.236 before the first round, -0.0315 after it; +0.101 after the second (the round's
       estimate); +0.306 (extracted, slow)
     - 0 (round's estimate)
     - +0.118 (fast, sign-off's SPEF); +0.237 (slow), +0.123 (fast), extracted
     - 19 tracks over the adjusted capacity, none short of tracks
     - 0 (router)
     - 521,589 standard cells (the ECO exposure's count)
     - 61.9 % placed
   * - 17
     - scan_mode live in the layout's constraints, ECO round in the layout's own mode, whole sign-off from an empty
       build folder (:doc:`17_scan_bypass`)
     - GDS after the ECO rounds; whole sign-off (no verdict when recorded)
     - -0.77 after placement; sign-off, func, slow: -0.029 before the first round, +0.104 on the final layout;
       shift recovery from core_rst_n +0.145 (sign-off, slow); every slack item met at sign-off
     - -50.30 after placement; 0 at sign-off
     - +0.115 (func, fast), +0.229 (func, slow), sign-off
     - 5 tracks over the adjusted capacity, none short of tracks
     - 0 (router); 0 (sign-off's deck)
     - 520,958 standard cells placed
     - 61.9 % placed
   * - 18
     - Register port mends (RTL 8d2d104), ECO round waits for complete SPEF files, whole sign-off
       (:doc:`18_register_port`)
     - GDS after the ECO rounds; whole sign-off, slack and electrical failed (no verdict when recorded)
     - -1.33 after placement; sign-off, func, slow: -0.208 before the first round, +0.026 after it, +0.100 after the
       second (the round's estimate); -0.0036 on the final layout (one path, sign-off)
     - -310.97 after placement; -0.0036 at sign-off
     - +0.127 (func, fast), +0.244 (func, slow), sign-off
     - 24 tracks over the adjusted capacity, none short of tracks
     - 0 (router); 0 (sign-off's deck)
     - 543,295 standard cells placed
     - 63.4 % placed
   * - 19
     - Capacitance step in each ECO round and a third round, whole sign-off (:doc:`19_eco_capacitance`)
     - GDS after three ECO rounds; whole sign-off FAIL (slack, ir, record), size open
     - -1.33 after placement; sign-off, func, slow: -0.208 before the first round, +0.027 before the second,
       +0.094 before the third, +0.101 after it (the round's estimate); -0.0017 on the final layout (one path,
       sign-off)
     - -310.97 after placement; -0.0017 at sign-off
     - +0.127 (func, fast), sign-off
     - 24 tracks over the adjusted capacity, none short of tracks
     - 0 (router); 0 (sign-off's deck)
     - 543,295 standard cells placed
     - 63.4 % placed
   * - 20
     - Register port launch gate (RTL 6ce121a), ECO rounds to a 0.2 ns margin, whole sign-off with
       ``--record`` (:doc:`20_register_port_reset`)
     - GDS after three ECO rounds; whole sign-off OPEN: 28 checks passed, size open, row of record written
     - -2.09 after placement; sign-off, func, slow: -0.184 before the first round, +0.088 before the second,
       +0.145 before the third, +0.200 after it (the round's estimate); +0.175 on the final layout (sign-off,
       slack check passed)
     - -138.16 after placement; 0 at sign-off
     - +0.102 (func, fast), sign-off
     - 14 tracks over the adjusted capacity, none short of tracks
     - 0 (router); 0 (sign-off's deck), LVS passed
     - 519,199 standard cells placed
     - 61.6 % placed

The extracted figures of runs 10 to 12 came from sessions that timed the routed layout without its wires, because
the extraction was not read back into timing (run 14). On run 12's layout, read back, setup is +0.041 ns and hold
+0.308 ns (slow) and +0.119 ns (fast).
