Integration notes
=================

Gerda-IMD is delivered as one flat hard block, gerda_imd, for the encoder's six engine slots. This page gives what
the chip needs to place, supply, clock and test it. Ports, records, registers and reset behaviour are defined in the
interface description, and the floorplan and grid in the floorplan description.

Outline and pins
----------------

The die of run 20's final layout is 4,543.715 by 2,843.425 um, the core at 52 % starting utilization and 1.6:1
plus 4.8 um on every side. The flow still sizes the core from each synthesis, so the outline follows the netlist
(runs, run 20); the abstract LEF of the hand-off views gives the outline of the layout that it was written from.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - Source stream (src_valid, src_first, src_data, src_ready)
   * - East
     - Coder link (enc_valid, enc_data, enc_ready), facing the entropy coder at die centre
   * - South
     - AHB-Lite, core_clk, core_rst_n, hclk, hresetn, scan_en, scan_mode, scan_in, scan_out

Signal pins and wires use Metal2 to Metal5. Nothing of the block lies on TopMetal2.

Supplies
--------

VDD and VSS are the vertical TopMetal1 straps of the block grid (4 um wide, 75.6 um pitch per net, VSS 37.8 um from
VDD). The chip grid is assumed to be horizontal TopMetal2 straps at a pitch of 150 um for each net, VDD straps at
37.5 um + k x 150 um and VSS straps at 112.5 um + k x 150 um above the block's lower edge, dropping to every TopMetal1
strap of their net that they cross. The block's static IR-drop budget of 2 % of the supply on each rail counts from
those crossings, so the drop of the chip grid above them is the chip's share and comes on top. The sign-off's IR-drop
check takes the crossings as its feed points, from signoff/power_sources.toml, which scripts/power_sources.py
generates from the final layout. A chip grid at another offset moves the feed points by up to 75 um along the
TopMetal1 straps. The SRAMs' VDD! and VDDARRAY! are joined to
VDD inside the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - core_clk
     - 7.25 ns for the base revision and 7.0 ns for the ECO revision; every unit but the AHB front end
   * - hclk
     - 10 ns, asynchronous to core_clk; the AHB-Lite front end only
   * - core_rst_n
     - Asynchronous, active low; synchronised inside in each domain
   * - hresetn
     - Active low, released synchronously to hclk as AHB-Lite requires; timed as an hclk input at 50 %

Input and output delays count from the mean clock arrival at the block's registers: 45 % of the core period on the
source stream, 65 % on the coder link and 50 % of the fabric period on AHB-Lite. Every output comes from a flop.
enc_ready steers only the load enable of the link's output register.

Test
----

Every flop is a scan flop. The chains are stitched after placement, one clock domain per chain, the last chain in
the hclk domain. scan_en opens every clock gate and selects the scan inputs, and scan_mode bypasses the reset
synchronisers. Both must be 0 in functional operation. Shift runs both clocks at 40 ns. The SRAMs' BIST inputs are
tied inactive, and their enables are held off while scan_en is 1.

Hand-off views
--------------

``make views`` writes the views of the final layout to build/flow/views: the GDS, the netlist, an abstract LEF (pins
and obstructions), and for the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C) the SPEF extracted
from the routed wires, a Liberty model of the block and the constraints as read at that corner, with the port
budgets resolved to numbers. Each corner's SPEF, model and constraints come from a session of their own, so that
one corner's delays never stand in the other's model. The models are of the functional mode (scan_en and
scan_mode at 0); no model of the shift mode is written, and the shift mode's constraints are constraints/gerda_imd.sdc
read with SIGNOFF_MODE set to shift. The models leave out the path exceptions given with -through or -to, so they
may be tighter than the block. On run 20's layout the models give 3.03 ns (slow) and 1.47 ns (fast) from core_clk to
an output in their first table entry.
