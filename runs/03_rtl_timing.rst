Run 03: register stages for the rate table and the lane inputs
==============================================================

Run 02 showed that most of the failing paths started at the shared rate table or at combinational block state in
the decision, and crossed the core before entering a trellis lane. The RTL of commit 878fba9 gives every consumer of
the rate table its own registered copy, registers the block-start contexts and pricing tables where they enter each
lane, starts the lane's lookahead reads from registered next states and keeps them apart from the edge selection,
and takes local copies of QP and lambda in the reconstruction, forward and cost units. The table can change only
while the engine is disabled and idle, so a copy one cycle late is never read. The twelve bench runs pass, and
mb_cycles stays at 1,173 (1,395 at COEF_LANES = 3).

The netlist was placed with the flow of that time (build folder build/tlogic, 8 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Synthesized cells
     - 402,593
     - 418,337
   * - Registers
     - 32,957
     - 44,529
   * - WNS at placement (ns)
     - -3.96
     - -1.44
   * - TNS at placement (ns)
     - -6,907
     - -663
   * - Failing endpoints
     - 5,015
     - 2,019
   * - Placed utilization
     - 59.0 %
     - 60 %

.. list-table:: Worst slack by group after the change
   :header-rows: 1

   * - Group
     - Worst (ns)
   * - Inside the trellis lanes (flag-rate and node lookups)
     - -1.44
   * - Inside the decision's bin pricer
     - -1.17
   * - Inside the table walker (a lookup state that operation never uses with the run-cost adder)
     - -0.94
   * - Decision's P4 block state to the pricing table
     - -0.62
   * - Reconstruction slice, and lane to reconstruction
     - -0.48
   * - Forward slice to lane
     - -0.08

The rate table copies and pricing table copies add about 12,900 registers. Keeping the lane's nine lookahead reads
as separate nets costs about 30,000 cells, and without it the lane loop failed at -3.02 ns because synthesis merged
the reads behind the edge selection. The gate of -0.36 ns is still missed. The remaining lane paths start at the one
rate table copy that feeds eleven reads in a lane. Equivalence, hold and routing were not run on this netlist.
