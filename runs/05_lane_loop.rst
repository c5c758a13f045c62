Run 05: the trellis lane loop, its table copies and the lane front
==================================================================

The RTL of main (commit 6c2acd1) was placed again with the flow of run 04 (``make place``, 8 threads) as the
reference for this run. It missed the placement gate with WNS -1.41 ns and TNS -496 ns over 1,643 endpoints, and
nearly all of them were inside the trellis lanes.

Cause
-----

In each lane the pick of every node loaded all registers behind that node, that is the cost, the rate pair and the
next context states, but also the rate, the choices of every position and the final context states. A pick drove
up to about 300 flops in an 8x8 lane. The eleven rate table reads of a lane came from one copy per lane, and every
table bit was a single net that also reached the copies of the other lanes, the walker and the pricer. Placement
drew the four copies together and away from their own lanes. In one layout the copy of lane 0 was spread over
1.2 mm by 1.7 mm, about a millimetre from the lane's node registers. The winner selection added the
coded_block_flag cost to every node cost ahead of an eight-way compare. In the lane front the flag rates, the level
suffixes, the best level above 1 and the three-input sums shared one stage, and the level input came straight
from the forward slice. The table walker read its table through a multiplexer decoded from the step counter.

Fix
---

The changes below keep every function bit-exact. The lane takes two more cycles per candidate (an input register
and a stage for the flag reads), so mb_cycles rises from 1,187 to 1,219. The 4x4 loop is unchanged, because
nothing was added between the last trellis update and the winner's edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Change
   * - Lane, cost loop
     - Rates, choices and the final context states follow the loop a cycle later from registered picks, so a pick
       drives only costs, rate pairs and next states. The winner's choices are read from the next value of that
       trail.
   * - Lane, rate table
     - The lanes' copies are refreshed from the walker's copy over a shared bus of eight entries, one group a
       cycle, so that no table bit joins the copies of several lanes. A refresh takes 16 cycles, far less than a
       record needs to reach a lane after the enable write that must follow any table write.
   * - Lane, winner
     - The coded_block_flag costs are folded into the compares. Node 0 keeps its sum beside the loop, and the other
       nodes, which share one cost, compare their own costs below the saturation bound. The choices are selected
       by the one-hot picks, and a second choice register serves the context engine and the level port.
   * - Lane, front
     - The coefficient is registered on entry, the level suffixes come a stage earlier, and the flag rates and the
       best level above 1 are registered before the sums. The block start is kept in several register copies.
   * - Lane, level port
     - Every sign and rounding case of the read is formed beside the others.
   * - Context engine
     - The 8x8 context indices are registered a step ahead.
   * - Table walker
     - Each byte's table index is a register loaded a step ahead.
   * - Reconstruction
     - The 4x4 row and column passes have transforms of their own, so the choice reaches only the row registers.
       Lanes without an 8x8 slice are left out of the 8x8 write multiplexer.
   * - Forward slice
     - The quantiser magnitude has a register copy for each half product.
   * - Pricer
     - The table read is masked after the multiplexer by a registered busy flag.
   * - Reset
     - The walker and three groups of each lane (front, loop, context engine) are released a cycle after the core
       by a flop of their own (imd_reset_stage), bypassed in scan.

The reset stages need scan_mode at the trellis, which is one added port connection in gerda_imd. A four-state run
of the core_reset and config tests, with a temporary check in a copy of the RTL, showed no lane or walker input
active in the added reset cycle.

Result
------

Placement of commit da2355b (build/flow, 8 threads) against main:

.. list-table::
   :header-rows: 1

   * - Figure
     - Main, 6c2acd1
     - Commit da2355b
   * - Synthesized cells
     - 417,425
     - 435,092
   * - Registers
     - 44,529
     - 47,797
   * - Cell area after synthesis (um2)
     - 6,233,652
     - 6,495,647
   * - Worst setup slack at placement (ns)
     - -1.41
     - +0.05
   * - TNS at placement (ns)
     - -496
     - 0
   * - Failing endpoints
     - 1,643
     - 0
   * - Endpoints below 0.25 ns
     - not counted
     - 54
   * - Worst hold slack, ideal clocks (ns)
     - -0.66
     - -0.67
   * - mb_cycles (workload run)
     - 1,187
     - 1,219

.. list-table:: Worst setup slack by group (ns)
   :header-rows: 1

   * - Group
     - Main
     - da2355b
   * - Lane cost loop and its table reads
     - -1.41
     - +0.05
   * - Lane pricing stages and trail registers
     - -0.95
     - +0.32
   * - Lane winner selection
     - -0.78
     - +0.10
   * - Level port, decision to lane
     - -0.72
     - +0.20
   * - Table walker
     - -0.71
     - +0.07
   * - Reconstruction
     - -0.56
     - +0.14
   * - Lane to reconstruction
     - -0.50
     - +0.26
   * - Core reset recovery
     - -0.37
     - +1.22
   * - Forward slice
     - -0.16
     - +0.14
   * - Decision pricer
     - -0.04
     - +0.30

The groups were formed by a script over the placed database that lists every endpoint below a bound. Lines of the
flow's timing report (build/flow/place_timing.rpt)::

    tns max 0.00
    wns max 0.00
    worst slack max 0.05
    worst slack min -0.67
    Startpoint: u_trellis.g_lane[1].g_built.u_lane.p3_one_cost[1]$_DFFE_PP_
    Endpoint: u_trellis.g_lane[1].g_built.u_lane.node_cost[42]$_DFFE_PP_
                                         0.045   slack (MET)
    Design area 7435730 um^2 60% utilization.

Both placement checks and the floorplan checker passed. A second synthesis and placement of da2355b in a fresh build folder gave the same
timing report line for line. The twelve testbench runs pass at da2355b (``signoff run --only lock,design,bench``),
and so do the lane's unit benches, in which lane_done of a 4x4 candidate still comes 8 cycles after the last trellis
update.

.. image:: img/run05_placed.png

Spread between placements
-------------------------

The same flow moved the lane paths by more than a nanosecond between RTL versions that differed only in unrelated
places, so a single placement shows only where a change stands, not its margin. The placements of this run:

.. list-table::
   :header-rows: 1

   * - Commit
     - Worst setup slack (ns)
     - What it added
   * - 2f8bb85
     - -0.78
     - trail registers, lane input register, registered flag reads
   * - ec549c0
     - -1.60
     - winner compares, suffixes a stage earlier, reset stages, separate 4x4 transforms (worst path through a
       first form of the pricer change, withdrawn later)
   * - 72da394
     - -2.62
     - a table copy per node group
   * - 4b7b527
     - -1.71
     - every rate pair read an update ahead (521,011 cells)
   * - 6dffa60
     - -1.30
     - both of the above removed, lane copies chained
   * - 6d0284f
     - -0.68
     - lane copies refreshed over the bus
   * - 500e32c
     - -1.21
     - context engine, 8x8 write multiplexer, pricer mask
   * - da2355b
     - +0.05
     - one-hot choice select, second choice register, reset groups

The copies per node group and the reads an update ahead were removed again, because they grew the lanes and lost
slack. After da2355b the first-bin costs of the edges out of nodes 0 to 2 were added in the stage before the loop,
which saves one adder input on those edges. That placement gave -1.55 ns in the lane loop, and the change was not
kept.

Equivalence
-----------

The script of the equivalence target (then named after the checker) was run with 4 threads on the placed netlist of da2355b from the repeated build.
Both steps ended equivalent, the layout step in under a minute and the source step in about 3.5 minutes. On the RTL
of main the source step had stopped at its budget of 1,500 s with points open.

Not run
-------

Sign-off early, the grid and macro checks, the clock tree, routing and hold repair were not run on this layout. The testbench was not run at COEF_LANES = 3, and the mutant check was not run. The
P4 block schedule and the P8 candidate schedule of the specification still give the figures from before the two
added lane stages (first update in cycle 18, S = 33 and 47 cycles a P4 block, now 20, 35 and 49).
