Run 06: placement of the merged RTL
===================================

Run 05 met the placement gate on its own branch (worst slack +0.05 ns at commit da2355b). The RTL was then merged
with the fixes of the second review of the plan (slice QP, carried context states, the 8x8 map rate in coding order,
the reset synchronised on both edges, the bank guard from the header beat) and with 48 scan chains. Each placement
below is ``make place`` with 8 threads on cores 0 to 7, so each one repeats exactly for its commit.

.. image:: img/run06_placed.png

The merged netlist has 447,830 synthesized cells and 49,065 registers, about 3 % more than commit da2355b. Most of
the growth is the forward replay of the 8x8 map in lane 3, which reads the rate table eight times a cycle.

Placements
----------

.. list-table::
   :header-rows: 1
   :widths: 9 31 10 10 40

   * - Commit
     - Change
     - WNS (ns)
     - TNS (ns)
     - Failing groups
   * - 9fc7e81
     - merge of run 05 and the second review's fixes
     - -0.70
     - -11
     - lane 3 cost loop, the P8 path cost accumulator (-0.45)
   * - a4a08e7
     - path cost terms summed into one registered delta
     - -0.64
     - -31
     - core reset recovery into imd_regs (-0.63), the candidate cost's saturation and add (-0.64)
   * - d665db2
     - the map replay reads a rate table copy of its own
     - -0.59
     - -12
     - lane 0 cost loop
   * - 8a928a2
     - inner units released by reset stages of their own; candidate cost formed with a saturated sum a stage ahead
     - -0.60
     - -22
     - lane 2 cost loop, reset recovery into the new stages (-0.24)
   * - 88692e7
     - a shared reset stage ahead of the units' stages; trellis edges compared before saturation
     - -1.50
     - -42
     - lane 3 cost loop

Every run left a different lane's cost loop as the worst path, and the other groups were fixed at their cause. In
the last run the reset recovery paths have +0.42 ns and the decision's paths are met, but lane 3 misses by 1.50 ns.
Its worst path has about 4.3 ns of logic: the rest is wire behind weak drivers. The node register node_pair[58]
(sg13g2_sdfrbpq_1) drives 0.14 pF with a slew of 0.86 ns, and a nand2b_1 drives 0.19 pF in 1.34 ns, because the
register of the next pick was placed far from the compare. The same loop passed with +0.05 ns in run 05 and failed
by 0.5 to 0.7 ns in other lanes here, so at this size the loop's slack after placement varies by about 1.5 ns from
one netlist to the next. The hold misses at the SRAM inputs (-0.66 ns with ideal clocks) are unchanged.

.. code-block:: text

   tns max -42.08
   wns max -1.50
   Startpoint: u_trellis.g_lane[3].g_built.u_lane.node_pair[58]$_DFFE_PP_
   Endpoint: u_trellis.g_lane[3].g_built.u_lane.trail_pick7[0]$_DFFE_PP_
      0.137    0.862    0.870    0.870 ^ .../node_pair[58]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
      0.185    1.725    1.335    7.370 v _784653_/Y (sg13g2_nand2b_1)
                                -1.500   slack (VIOLATED)

Result
------

The placement gate of -0.36 ns is missed on the merged RTL: the best of these runs gave -0.59 ns and the last
-1.50 ns. The lane's one-cycle loop needs more margin in its logic, so that wire and driver placement cannot take
it over the period. The likely step is to cut the pick's fanout inside the loop, for example by keeping the rate
pairs and carried states of each node in two register copies, one for the compares and one for the next loads.

On the layout of commit 88692e7, both placement checks, the floorplan checker (48 chains, 49,065 scan flops),
equivalence in both steps (layout and source, EQUIVALENT), the sign-off's crossings check (8 of 8 items) and the
scan shift simulation (48 chains and one capture cycle) pass. The clock tree, routing and the rest of the sign-off
were not run on this netlist.
