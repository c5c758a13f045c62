Run 09: split picks, and the first pass through routing and GDS
================================================================

The RTL of commit 4e1080e keeps a second copy of each trellis pick for the pairs, states and trail of the cost loop,
so that the pick that closes the loop drives only the node costs. That netlist was taken through the whole flow,
placement to GDS, with ``make place`` and ``make finish`` on 8 threads (cores 0 to 7 for the chain, 8 to 14 for
the placement), in a build of its own. The flow then still wrote the GDS by hand (``do-gds``, now part of the finish
step), and its clock hooks named each new buffer and its output net alike.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Netlist
     - WNS (ns)
     - TNS (ns)
     - Worst groups
   * - 4e1080e, picks split
     - -0.90
     - -65
     - lane 2 cost loop into the node pairs (-0.90) and states (-0.72); node costs -0.44; core reset recovery
       into imd_out -0.41 over a chain of 40 slew buffers
   * - the same with each pair of candidates compared on its six operands (not kept)
     - -0.88
     - -64
     - lane 1 pair lookup into the node pairs (-0.88), lane choice into the reconstruction (-0.85); node costs
       -0.51

The second row replaced each node's compare of sums by one signed difference of the six operands a pair, so that the
compares no longer wait for the sums. It added 18,339 synthesized cells (466,155) and moved neither the loop's node
costs (-0.51 against -0.44) nor the worst slack, so it was dropped. In both placements the misses are mostly a weak
cell driving a long wire (an ``a22oi_1`` into 0.116 pF took 1.76 ns), which the placement step does not repair. The
placement gate of -0.36 ns stays missed.

Routing
-------

Global routing left 163 tracks over the adjusted capacity on 151 gcell edges, and 159 on 149 after its repair,
each edge with free tracks; its tightest area, (1670.4, 1483.2) to (1699.2, 1512.0) um, asked for 121 % of what
detailed routing fills with ease. Detailed routing ended with no violation. The layout tool's lines for these
figures are in tools/logs/run09_route.txt.

39 of the 128 overflowing gcells of the congestion report lay in the 200 um square at the north-east corner of the
snapshot pair (u_ctx_p8 and u_ctx_p4, which close Metal2 and Metal4 over 784 um), where the vertical routes that
the pair blocks detour round its east end. The layout tool's routability check on the database of run 08 had
already foretold a clean route despite such overflow, with 4,382 first violations among 508,330 nets. Detailed routing ended with no violation in 153 s and 5.4 GB, filling in 8 s, the final report in 52 s and
the GDS merge in 2 minutes 51 s (736 MB).

Sign-off
--------

The whole sign-off was started on this layout and stopped after 42 minutes, once the checks that read the final
netlist had failed on a name that the layout gives both a buffer and its output net (``sram_clock_branch_0_1``);
commit a4a9e48 renames the nets. The checks that ran:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 116 s
   OPEN  size         1 of 2 items passed, 237 s
           fail cells: 4.0102e+05 cells (at most 96000), buffers and ties aside; 64000 planned
   ERROR rtl          0 of 1 items passed, 365 s
   ERROR structure    0 of 1 items passed, 365 s
   ERROR crossings    0 of 1 items passed, 365 s
   ERROR equiv        0 of 1 items passed, 365 s
           error run: yosys exited with 1: .../layout/final.v:2075654: ERROR: Cannot add cell `\sram_clock_branch_0_1'
           because a signal with the same name was already created
   PASS  placement    3 of 3 items passed, 670 s
   PASS  antenna      1 of 1 items passed, 2136 s
   ERROR gatesim      12 of 13 items passed, 2451 s
           (all twelve runs passed on the synthesized netlist from three random starts and from all ones;
            the final netlist did not build, as above)

The rest of the sign-off was left to run 10.
