Run 08: clock trees and global route of the merged netlist
==========================================================

The placement of run 06 (commit 88692e7, setup WNS -1.50 ns at placement) was taken through ``make cts`` and
``make grt`` with the clock-tree and routing scripts of run 07, without placing it again. The tree ran on 8 threads
(cores 0 to 7) and global routing on 4 (cores 11 to 14). Figures come from ``make check-clock`` (one session a
corner) and ``make eco-exposure``, on placement estimates after the tree and on global-route estimates after global
routing.

.. image:: img/run08_cts.png

The cells after the clock tree.

Clock trees
-----------

The trees pass the project's check at both corners. The repair after the tree, in the slow and fast corners with a
hold margin of 0.1 ns, took the lane loop's -1.50 ns of run 06 to a met setup.

::

    corner  clock     period  sinks  ins min  ins mean  ins max  port regs  port skew  SRAM ahead min  max    SRAM hold  leaf fo  tree fo
    slow    core_clk  7.25    48977  2.324    2.369     2.465    264        0.041      0.826           0.920  0.132      8        8
    slow    hclk      10.00   88     0.494    0.496     0.500    76         0.004      -               -      -          8        8
    fast    core_clk  7.25    48977  1.132    1.234     1.333    264        0.090      0.337           0.517  0.100      8        8
    slow: setup WNS 0.016 ns, TNS 0.0 ns, hold WNS 0.132 ns
    fast: setup WNS 1.493 ns, TNS 0.0 ns, hold WNS 0.092 ns
    PASS clock trees within bounds

Global route
------------

Global routing with the layer adjustments of run 07 still overflows its adjusted capacity by 1,076 tracks on 913
gcell edges, though no edge is short of its real tracks. The overflow lies almost all in one area of about 400 by
200 um at the east end of the central macro pair, where the context snapshots leave for the lanes, and 11.8 % of the
die is above 100 % of what detailed routing can fill.

.. image:: img/run08_congestion.png

On global-route parasitics the trees still pass their check, and setup and hold are met at both corners:

::

    slow    core_clk  7.25    48977  2.265    2.384     2.600    264        0.083      0.872           1.036  0.182      8        8
    fast    core_clk  7.25    48977  1.076    1.163     1.311    264        0.086      0.345           0.498  0.100      8        8
    slow: setup WNS 0.123 ns, TNS 0.0 ns, hold WNS 0.182 ns
    fast: setup WNS 1.488 ns, TNS 0.0 ns, hold WNS 0.077 ns
    PASS clock trees within bounds

ECO exposure
------------

At global route 20 endpoints have less than 0.25 ns of slack at 7.25 ns, all in the 8x8 reconstruction slice
(u_recon.g_slice[3]), and 672 of the 517,189 standard cells lie on their paths (0.13 %, against the 4 % budget of
the 7.0 ns raise). This is an estimate from global-route parasitics: the exposure must be measured again on the
routed database, and the raise itself asks for every path to gain 0.25 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (run 06)
     - Clock tree
     - Global route
   * - Setup WNS, slow (ns)
     - -1.50 (ideal clocks)
     - +0.016
     - +0.123
   * - Hold WNS, slow and fast (ns)
     - -0.66 (ideal clocks)
     - +0.132, +0.092
     - +0.182, +0.077
   * - Overflow over adjusted capacity
     - not run
     - not run
     - 1,076 tracks on 913 edges
   * - Run time, peak memory
     - 12 minutes, 4 GB
     - 9 minutes, 5.9 GB
     - 2.4 minutes, 4.2 GB

Not run
-------

Detailed routing, antenna repair, fill, GDS and the whole sign-off were not run, because global routing is not free
of overflow. The congested area at the snapshot macros needs its own fix (a channel blockage or a wider spacing at
those macros) before detailed routing. Equivalence after the tree, whose repair rebuilt logic cones, was not run.
