Run 07: first clock tree and global route
=========================================

The placed database of run 04 (RTL of commit 878fba9, build/tphys) was taken through the clock tree and global
routing on three threads (cores 8 to 10), without placing it again. The clock tree of the table was built with the
first version of the SRAM branch, and commit 254f760 holds the second (see below). Figures come from
``make check-clock`` and ``make eco-exposure``, which time each corner in a session of its own, on placement estimates
after the tree and on global-route estimates after global routing.

.. image:: img/run07_cts.png

The cells after the clock tree.

Clock tree
----------

With the buffer distance of the placement flow (``CTS_BUF_DISTANCE = 100``) the tree builder raised the distance to
151 um and built core_clk 50 cells deep, with 12,023 buffers and 4.26 to 4.41 ns of insertion delay. Setup fell from
-1.48 to -4.18 ns. Left to its own spacing it built 17 levels, 8,458 buffers and 2.23 to 2.36 ns, so the setting was
dropped. The builder also moved the 60 clock gates towards their sinks, up to 1.2 mm from their enable logic, and left
the enable nets unbuffered (3.88 ns on one ``nand4_1``). The hook after the tree now runs the slew and load repair
before the timing repair.

The SRAM clock pins are kept out of the tree and hung on buffer chains tapped from it (``flow/sram_clock_branch.tcl``).
In the first version each chain began some way from its tap, and the chains built later loaded the tree above the
earlier ones. Three SRAMs then ended 1.06 to 1.08 ns ahead of the mean, over the bound of 1.05:

::

    slow    core_clk  7.25  44438  2.295  2.454  2.580  225  0.107  0.870  1.076  0.161  8  8
    FAIL slow core_clk: SRAM pins 0.870 to 1.076 ns ahead, bounds 0.75 to 1.05

The chain now starts with a buffer at its tap, and every SRAM is timed again once all chains stand and built anew if
it is more than 50 ps off (five of nine were). ``make cts`` with this version passes the check:

::

    slow    core_clk  7.25  44438  2.255  2.314  2.395  225  0.060  0.832  0.976  0.117  8  8
    fast    core_clk  7.25  44438  1.122  1.206  1.291  225  0.055  0.342  0.513  0.100  8  8
    PASS clock trees within bounds

With the load of the old chains gone, the mean insertion delay fell by 0.14 ns and its spread from 0.29 to 0.14 ns.

Port registers drifted with the tree. On a netlist synthesized from commit 6c2acd1, which ``make check-clock`` placed
and built when it was first run without ``-o``, the ``u_src.entry`` registers behind ``src_valid`` were 0.171 ns after
the mean against a bound of 0.145. ``flow/port_clock_leaves.tcl`` moves every leaf that carries a port register more
than 1.5 % of the period from the mean. With the first SRAM branch it moved nine leaves of run 04, and the largest
gap was then 0.107 ns at the slow corner and 0.110 ns at the fast one. With the second it found none to move. Its first version also counted the registers behind ``scan_en``, which the
layout's own mode times, and in a trial on the netlist of commit 6c2acd1 it moved 194 leaves in 30 minutes before it
was stopped.

Repair after the tree took setup from -1.53 ns to +0.03 and +0.05 ns in the two runs, resizing about 75,000 cells and
rebuilding 14,000 to 17,000 cones, and hold from -0.66 ns (ideal clocks) to +0.09 ns or better at both corners with
2,100 to 2,600 hold buffers.

Global route
------------

.. image:: img/run07_congestion.png

Overflow at global route, in 50 um bins (the 20,000 worst gcell edges of the report, brighter for more).

With the floorplan's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) global routing ended over the
adjusted capacity on 60,517 gcell edges by 83,110 tracks, though no edge was over its tracks (the layout tool's line
is in tools/logs/run07_route.txt).

The overflow lies over the trellis lanes, from the south edge at x = 2.5 to 3.2 mm up to mid-height, and in a band at
y = 1.0 to 1.2 mm towards the east edge. These are the darkest, densest areas of the placement. The routability-driven
placer reads the same adjustments, because the floorplan sets them, and is likely to have packed the lanes under
them. A placement without them was not run. Clock wires detoured through these areas, so the core_clk insertion
delay spread from 0.29 to 0.73 ns and the port registers and SRAMs moved out of their bounds at global route.

Global routing alone now takes lighter adjustments (``flow/route_layers.tcl``: Metal2 0.2, Metal3, Metal4 and Metal5
0.1), and the placement keeps its own. With these, 432 gcell edges stay 435 tracks over the adjusted capacity after
repair, all with free tracks, so the overflow is not gone. Setup is met on the global-route estimates (+0.108 ns) and
only 66 endpoints are within 0.25 ns. The clock trees still spread at global route: the latest register, in lane 3 in
the congested area, arrives 3.21 ns late against 2.64 on average, and the upper nets of its tree carry 0.24 to
0.39 pF on their global routes. Port registers (0.337 ns) and SRAMs (up to 1.199 ns ahead) are out of bounds there,
and hold misses by 19 ps at the fast corner in the project's one-corner timing, where the flow's two-corner repair
read it as met.

Routing the clock nets on Metal4 and Metal5 alone (``CLOCK_ROUTING_LAYERS``) narrowed the spread to 0.52 ns and
brought the port registers to 0.224 ns and the SRAMs to 0.916 to 1.133 ns ahead, still out of bounds at the slow
corner. Hold is then met at both corners and setup misses by 6 ps, but 1,188 endpoints are within 0.25 ns, against 66
in the run before. These are single runs, and the repair at global route decides much of that figure.

The tree of commit 254f760 with the committed settings (light adjustments, clocks on Metal4 and Metal5) spreads
less, 0.45 ns, but its port registers (0.194 ns) and one SRAM (1.076 ns ahead) are again out of bounds at the slow
corner, setup misses by 0.318 ns (TNS -6.2 ns) and 780 endpoints are within 0.25 ns:

::

    slow    core_clk  7.25  44438  2.140  2.335  2.594  225  0.194  0.898  1.076  0.116  8  8
    FAIL slow core_clk: port registers 0.194 ns from the mean, bound 0.145
    FAIL slow core_clk: SRAM pins 0.898 to 1.076 ns ahead, bounds 0.75 to 1.05

The lasting fix is a placement that the route adjustments do not pack (the floorplan's adjustments moved to the
global-route hook, which changes placement and was not run), and a second pass of the port and SRAM adjustments on
global-route estimates.

Figures
-------

The ECO exposure after placement was 3,318 endpoints within 0.25 ns and 98,623 cells on their paths (21.0 %).

.. list-table:: Clock tree (slow corner unless named)
   :header-rows: 1

   * - Figure
     - Placement, run 04
     - First SRAM branch
     - Commit 254f760
   * - core_clk insertion delay, least, mean, most (ns)
     - ideal
     - 2.295, 2.454, 2.580
     - 2.255, 2.314, 2.395
   * - hclk insertion delay, least to most (ns)
     - ideal
     - 0.662 to 0.667
     - 0.662 to 0.667
   * - Port registers from the mean, slow and fast (ns, bound 0.145 for core_clk)
     - ideal
     - 0.107, 0.110
     - 0.060, 0.055
   * - SRAM clock pins ahead of the mean (ns, bounds 0.75 to 1.05)
     - 0
     - 0.870 to 1.076
     - 0.832 to 0.976
   * - Largest fan-out of a leaf and of any tree net
     - 16,871
     - 8, 8
     - 8, 8
   * - Setup WNS, TNS (ns)
     - -1.48, -397
     - +0.028, 0
     - +0.046, 0
   * - Hold WNS, slow and fast (ns)
     - -0.66, -0.27 (ideal clocks)
     - +0.161, +0.100
     - +0.117, +0.093
   * - Hold at the SRAM inputs, slow and fast (ns)
     - -0.66 (ideal clocks)
     - +0.161, +0.100
     - +0.117, +0.100
   * - Hold buffers, resized cells, rebuilt cones
     - 
     - 2,608, 74,350, 17,187
     - 2,133, 74,929, 13,876
   * - Stage run time, peak memory
     - 
     - 880 s, 5.4 GB
     - 1,476 s, 5.4 GB (beside other runs)
   * - Clock check
     - 
     - fails (SRAM)
     - passes

.. list-table:: Global route (slow corner unless named)
   :header-rows: 1

   * - Figure
     - Floorplan adjustments
     - Light adjustments
     - Same, clocks on Metal4 and Metal5
     - Commit 254f760 tree, committed settings
   * - Tree
     - first SRAM branch
     - first SRAM branch
     - first SRAM branch
     - commit 254f760
   * - core_clk insertion delay, least, mean, most (ns)
     - 2.426, 2.718, 3.156
     - 2.371, 2.640, 3.057
     - 2.268, 2.486, 2.789
     - 2.140, 2.335, 2.594
   * - Port registers from the mean, slow and fast (ns)
     - 0.337, 0.172
     - 0.337, 0.193
     - 0.224, 0.103
     - 0.194, 0.113
   * - SRAM clock pins ahead of the mean (ns)
     - 0.960 to 1.236
     - 0.866 to 1.199
     - 0.916 to 1.133
     - 0.898 to 1.076
   * - hclk insertion delay, least to most (ns)
     - 0.763 to 0.773
     - 0.667 to 0.854
     - 0.600 to 0.638
     - 0.601 to 0.655
   * - Setup WNS, TNS (ns)
     - -0.873, -30.4
     - +0.108, 0
     - -0.006, -0.0
     - -0.318, -6.2
   * - Hold WNS, slow and fast (ns)
     - +0.132, +0.093
     - +0.143, -0.019
     - +0.126, +0.097
     - +0.116, +0.015
   * - Hold at the SRAM inputs, slow and fast (ns)
     - +0.132, +0.094
     - +0.143, +0.099
     - +0.126, +0.100
     - 0.898 to 1.076HOLD
   * - Overflow over the adjusted capacity (tracks on gcell edges)
     - 83,110 on 60,517
     - 435 on 432
     - 451 on 446
     - 448 on 441
   * - Endpoints under 0.25 ns, cells on their paths (budget 4 %)
     - 1,308, 44,671 (9.1 %)
     - 66, 3,678 (0.75 %)
     - 1,188, 56,557 (11.5 %)
     - 780, 31,065 (6.4 %)
   * - Hold buffers added in the stage
     - 8,588
     - 7,576
     - 4,308
     - 2,943
   * - Stage run time, peak memory
     - 1,029 s, 4.6 GB
     - 452 s, 4.4 GB
     - 469 s, 4.3 GB
     - 231 s, 4.2 GB

Figures after global routing are timed on its estimates after the stage's own repair. With the floorplan's
adjustments that repair took its setup changes back (RSZ-9930), because they ended worse than they began, and the
worst paths ran in the table walker (438 endpoints within 0.25 ns) and the four trellis lanes (600). Hold was met
in every run but the one with light adjustments and clock nets on all layers, where it misses by 19 ps at the fast
corner. The tree, the branches and the repairs took the standard cells from 470,322 after placement to 491,963 at
global route with the floorplan's adjustments.

Not run or not checked
----------------------

- The clock check passes after the tree but fails on the global-route estimates (port registers 0.194 ns, one SRAM
  1.076 ns ahead, slow corner). No step adjusts the trees again after global routing.
- Global routing stays 448 tracks over the adjusted capacity on 441 gcell edges, all with free tracks.
- Detailed routing, fill, the final stage, extraction and sign-off were not run: global routing still overflows, and
  less than 90 minutes of run time were left when it first finished.
- The placement with the adjustments moved out of the floorplan was not run.
- Equivalence of the netlist after the tree and global route was not checked. Repair rebuilt 14,000 to 17,000 cones
  after the tree, which lengthens the check.
- Clock slew at the registers was taken from the tree builder's report (83.9 ps at most on the tree before repair),
  not from the project's check.
- Each setting was run once, without a second seed. Run times of the last two runs are on three cores shared with
  another run of this record.
