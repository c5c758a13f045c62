Run 04: capture and port flops at their pins, reset and scan-enable trees
=========================================================================

In runs 02 and 03 the SRAM read paths, the coder-link ports and the core reset failed for placement reasons. Each
SRAM's capture flop sat up to about 1.5 mm from its macro behind five to seven inverters, the port flops were far
from their pins, the core reset (about 1,040 flops with a reset pin) was a chain 42 buffers deep, and scan_en a chain
of 20 to 25. The flow of commit 9581ca9 puts each wrapper's flops in an exclusive 40 um strip along its macro's pin
edge and each port's flop in a strip along its edge before the main global placement, and rebuilds the reset and
scan_en nets as balanced trees of at most eight loads after it. In the layout's own mode scan_en now has the whole
period, because it is timed there only to keep hold repair on both scan inputs.

.. image:: img/run04_placed.png

The comparison on one frozen netlist (build/tphys/an, slack in ns, seed 1; "after" is the flow as committed):

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - u_coef_out read
     - -0.47
     - +0.74
   * - u_recon_p8 read
     - -0.73
     - +0.36
   * - u_recon_p4 read
     - -0.29
     - +0.43
   * - enc_data output
     - -0.53
     - +0.91
   * - enc_ready input
     - -0.09
     - +0.47
   * - core reset recovery
     - -1.01
     - +0.67

A second placement seed moved the unchanged flow's WNS by 0.7 ns and its TNS by a factor of 2.5, so the overall
WNS and TNS of single runs are noise at this level. The same flow on the RTL of commit 878fba9 (build/tphys, make
place) gives WNS -1.48 ns and TNS -397 ns, with reset recovery at -0.52 ns: the slew repair puts repeaters on the
long upper nets of the reset tree. The remaining failures are the trellis lane, pricer and table walker paths of
run 03. Both placement checks and the floorplan checker pass on this layout. Equivalence, sign-off early and the
grid and macro checks were not run on it, nor anything after placement. The hold misses at the SRAM inputs
(-0.48 to -0.66 ns with ideal clocks) are left to the early SRAM clock branch of the clock tree.
