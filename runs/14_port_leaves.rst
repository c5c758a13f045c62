Run 14: extraction read back, port leaves held tighter
======================================================

The clock check of run 12 failed on port skew (0.226 ns) and SRAM lead (0.55 to 0.78 ns), and a scratch session
found hold misses of up to 0.21 ns at the slow corner that the flow's own session did not see. The cause was in the
checks, not in the layout: the layout tool's extraction reaches timing only through a SPEF file that is written and
read back, and ``flow/load_layout.tcl`` had never done so, so the clock check, the ECO exposure and the scratch
session had timed the routed wires as if they were not there. Commit 8b0aeec writes and reads the SPEF. On run 12's
layout, timed with its wires, the check then read:

.. code-block:: text

   corner  clock     period  sinks  ins min  ins mean  ins max  port regs  port skew  SRAM ahead min  max    SRAM hold  leaf fo  tree fo
   slow    core_clk  7.25    48977  1.956    2.163     2.454    264        0.186      0.823           1.006  0.308      8        8
   fast    core_clk  7.25    48977  0.923    0.991     1.096    264        0.063      0.383           0.420  0.146      8        8
   slow: setup WNS 0.041 ns, TNS 0.0 ns, hold WNS 0.308 ns
   fast: setup WNS 1.444 ns, TNS 0.0 ns, hold WNS 0.119 ns
   FAIL slow core_clk: port registers 0.186 ns from the mean, bound 0.145

So hold and the SRAM lead were met, and the port skew was the one real miss. Its worst registers were in four
leaves (lane 1's q_bank and sign_bank on a gated branch, and u_src entries) that the tree's step had left 0.06 to
0.08 ns early, inside its share of 1.5 % of the period, and that routing moved another 0.11 ns early. Commit 8d18254
lowers the share to 0.8 % (PORT_CLOCK_SHARE = 0.008), so that the step puts buffers in front of those leaves, and
gives the repair of the routed database a setup margin of 0.05 ns, because sign-off extracts the slow corner at
maximum RC.

Flow
----

``make finish`` on 8 threads (cores 8 to 14) redid every stage from the floorplan, since the flow settings changed.
The tree's step moved 16 port leaves (12 in run 12): the four early ones went behind an sg13g2_buf_2 or
sg13g2_buf_4 and read 0.040 to 0.051 ns from the mean. Global routing left 15 tracks over the adjusted capacity on
15 gcell edges, each with free tracks; its repair of setup was taken back as worse, and it inserted 1,367 hold
buffers. After detailed routing (0 violations) the layout tool read setup -0.119 ns and hold -0.032 ns on its
extraction, resized 461 cells, inserted 5,961 hold buffers and kept the round with setup +0.101 ns and hold
+0.116 ns. The log lines are in tools/logs/run14_route.txt. A first build with 100 rounds of rip-up in global routing
(in place of the stock 30) gave a byte-identical final DEF, so that setting was dropped.

.. image:: img/run14_routed.png
   :width: 640

Checks
------

The clock check on the final layout, timed with its wires, one corner a session:

.. code-block:: text

   corner  clock     period  sinks  ins min  ins mean  ins max  port regs  port skew  SRAM ahead min  max    SRAM hold  leaf fo  tree fo
   slow    core_clk  7.25    48977  1.962    2.167     2.454    264        0.130      0.819           0.995  0.277      8        8
   slow    hclk      10.00   88     0.348    0.356     0.362    77         0.006      -               -      -          7        7
   fast    core_clk  7.25    48977  0.926    0.993     1.099    264        0.048      0.382           0.416  0.145      8        8
   fast    hclk      10.00   88     0.153    0.155     0.156    77         0.002      -               -      -          7        7
   slow: setup WNS 0.101 ns, TNS 0.0 ns, hold WNS 0.277 ns
   fast: setup WNS 1.436 ns, TNS 0.0 ns, hold WNS 0.117 ns
   PASS clock trees within bounds

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (read back)
     - Run 14
   * - Setup WNS, slow (ns)
     - +0.041
     - +0.101
   * - Hold WNS, slow and fast (ns)
     - +0.308, +0.119
     - +0.277, +0.117
   * - Port skew, slow (ns, bound 0.145)
     - 0.186
     - 0.130
   * - SRAM pins ahead, slow (ns, bounds 0.75 to 1.05)
     - 0.823 to 1.006
     - 0.819 to 0.995
   * - Endpoints under 0.25 ns, slow
     - 226
     - 30
   * - Standard cells on those paths
     - 7,077 (1.36 %)
     - 1,128 (0.22 %)
   * - Standard cells without fill
     - 520,538
     - 514,584
   * - Placed utilisation without fill
     - 61.7 %
     - 61.4 %

The ECO exposure (``make eco-exposure``, slow corner, the flow's extraction) put 30 endpoints under 0.25 ns at
7.25 ns, in lane 0 (14), reconstruction slice 3 (11), lane 3's input (2), lane 3 and two output registers, with
1,128 of 514,567 standard cells on their paths, against the budget of 4 %. The floorplan and scan targets were met
(61.4 % placed without fill), and the cell count failed as listed (514,584 standard cells).

Not run on this layout: the sign-off command (its whole run of this session judged run 12's layout, run 13), the
scan shift simulation and the reset check of the final netlist. The slacks above are from the flow's extraction with
the platform's rules; the sign-off's extraction at maximum and minimum RC has not timed this layout.
