Run 02: first placement of the trial netlist
============================================

``make place`` took the COEF_LANES = 4 netlist (402,593 cells) through the floorplan, the block and macro grids,
scan flop swap, global placement with scan stitching, repair and detailed placement in 9 minutes on 8 threads.
The core came out at 10.99 mm2 for 52 % starting utilization and 1.6:1, and 59.0 % after scan and repair. All nine
macros are legal, both supplies pass the grid check, and both modes' constraints are clean (build/flow/check_place_*.log).

.. image:: img/run02_placed.png

Setup misses the placement gate of -0.36 ns (5 % of 7.25 ns) by far: WNS -3.96 ns, TNS -6,907 ns, with over 5,000
failing endpoints. Grouped by start and end (build/trial/tim/ends.txt, from a script over the placed database):

.. list-table::
   :header-rows: 1

   * - Worst (ns)
     - Endpoints
     - From, to
   * - -3.96
     - 840
     - decision's P4 block index, to the P4 pricing table's run costs
   * - -3.87
     - 876
     - inside the trellis lanes (node state to node update)
   * - -3.75
     - 120
     - forward slices, to the trellis lanes
   * - -3.51
     - 220
     - the rate table registers, to the trellis lanes
   * - -1.95
     - 7
     - inside the decision's bin pricer
   * - -1.45
     - 904
     - inside the reconstruction slices
   * - -1.17
     - 32
     - u_coef_out's DOUT, to its read register
   * - -0.94
     - 6
     - core reset recovery into the forward slices
   * - -0.64
     - 24
     - enc_data output budget

The trellis and table paths are deep logic made slower by long wires: the 128-entry rate table sits in one place
and is read by four lanes, two pricing tables and the decision's pricer across a 4.1 mm wide core, and the worst
path drives 0.16 pF through a minimum-size gate (1.25 ns). The SRAM read and port paths are placement: the capture
flops are not next to their macro or pin.

The fixes that follow are RTL stages for the table and lane inputs (local copies of the rate table, registered block
state into the pricing tables) and flow changes that place SRAM capture flops and port flops at their pins. Hold
(-0.68 ns with ideal clocks) and routing were not looked at in this run.
