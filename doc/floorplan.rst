Floorplan and physical design
=============================

Gerda-IMD is laid out flat in IHP SG13G2 as one rectangular block with nine
SRAM macros. Data enters on the west edge, flows east through the source
buffer, the predictor and forward transform, the trellis lanes,
reconstruction and decision, and leaves through the coefficient buffers on
the east edge. The macros stand along the edges and in one pair at mid-height,
each with its pin edge towards the logic that uses it. The flow is
OpenROAD-flow-scripts with the project's own hooks in ``flow/``. The tools
that run each step are listed in the tool notes in ``tools/``.

Outline
-------

The core is sized once from the synthesized netlist, before scan insertion:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.52},
   \qquad W = \sqrt{1.6\,A_\mathrm{core}}, \qquad H = W / 1.6

The nine macros cover :math:`A_\mathrm{macros} = 0.494\ \mathrm{mm^2}`. The
synthesized netlist has about 400,000 cells on 5.5 mm², so the core is
about 11.4 mm², 4,280 by 2,670 um, and follows the netlist as the RTL
changes. The die adds 4.8 um on every side for the pins,
and the core edges snap to the 0.48 um site and the 3.78 um row. There is no
power ring. The macro rules below were drawn up for a reference core of
2.30 mm² (0.70 mm² of cells) and hold unchanged in the larger one, where
the macros take a smaller share of each edge.

Scan flops, buffers and the clock tree are added after the core is fixed,
so the placed utilization is higher than 52 %. The checker reports both
figures.

Macro placement
---------------

``flow/macros.tcl`` finds each macro by its wrapper's instance name and
places it by the rules below. Positions are rounded to the site and row grid,
away from the macro that they are spaced from.

===========  ================================  ==================  ====  ===========  ========================================
Instance     Macro                             Size (um)           Turn  Pins face    Place
===========  ================================  ==================  ====  ===========  ========================================
u_line_buf   RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78     R0    south        north edge, west corner
u_recon_p4   RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36      R0    south        north edge, 40 um east of u_line_buf
u_ctx_p4     RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36      MX    north        mid-height, above u_ctx_p8
u_ctx_p8     RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36      R0    south        mid-height, x of u_recon_p4
u_src_buf    RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36      MX    north        south edge, west corner
u_recon_p8   RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36      MX    north        south edge, east corner
u_nbr_info   RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78     R90   east         west edge, 40 um above u_src_buf
u_coef_cand  RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78     R270  west         east edge, 40 um above u_recon_p8
u_coef_out   RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78     R270  west         east edge, north corner
===========  ================================  ==================  ====  ===========  ========================================

Every SRAM has its pins on the bottom edge of its own outline, so the turn
sets the pin edge. The P4 lanes lie between the snapshot pair and
u_recon_p4, and the P8 lanes between the pair and u_recon_p8.

Macros keep 40 um from each other and 80 um where two pin edges face each
other. Each channel of 80 um or less gets a soft placement blockage, and the
macro placer keeps standard cells 40 um off every macro with soft
blockages of its own.

The north row and the east column meet only if the core is wide enough:

.. math::

   W_\mathrm{min} = 784.48 + 40 + 784.48 + 40 + 118.78 = 1767.7\ \mathrm{um}

which at 52 % and 1.6:1 needs 0.52 mm² of synthesized cells. In a narrower
core u_recon_p4 leaves the north edge and stands in the middle row, 40 um
west of the snapshot pair, whose east end keeps 80 um from the pins of the
coefficient buffers. The script warns when it takes that placement.

Pins
----

The pin placer puts each group on its edge, in the stretch that the macros
leave free, on the routing tracks of Metal2 (south) and Metal3 (west, east).

==================================  =====  =============================================  ====
Group                               Edge   Stretch                                        Pins
==================================  =====  =============================================  ====
source stream (src_*)               west   from the top of u_nbr_info to u_line_buf       67
coder link (enc_*)                  east   between u_coef_cand and u_coef_out             74
AHB-Lite, clocks, resets and test   south  between u_src_buf and u_recon_p8               112
==================================  =====  =============================================  ====

At the smallest legal core (1,768 by 1,105 um) the stretches are 465 um west,
167 um east and 199 um south. Two tracks per pin need 62, 62 and 108 um.

Power grid
----------

The grid has Metal1 follow-pin rails, horizontal Metal5 straps and vertical
TopMetal1 straps, which are the block's supply pins. Nothing is drawn on
TopMetal2, which belongs to the chip grid. ``VDD!`` and ``VDDARRAY!`` of the
SRAMs join VDD, and ``VSS!`` joins VSS.

=========  ==========  ==========  ==================================  =========================================
Layer      Direction   Width (um)  Pitch (um)                          Use
=========  ==========  ==========  ==================================  =========================================
Metal1     horizontal  0.44        7.56 per net                        follow-pin rails
Metal5     horizontal  2.0         60.48 per net, VSS 30.24 from VDD   straps midway between two rails
TopMetal1  vertical    4.0         75.6 per net, VSS 37.8 from VDD     block pins, joined to rails and straps
Metal5     horizontal  3.0         one VDD and one VSS per band        over each upright SRAM
=========  ==========  ==========  ==================================  =========================================

The rails reach the TopMetal1 straps through stacked vias at every crossing.
The Metal5 straps sit midway between two rails so that they never block
those stacks, and join the TopMetal1 straps where they cross.

Each SRAM has its own macro grid, computed from its own pin shapes. Its
supply pins are Metal4 stripes in bands: ``VDD!`` over the periphery (38.8 um
deep), ``VDDARRAY!`` over the array (73.3 um on the 256-word macros, 18.9 um
on the 64x64) and ``VSS!`` across both. On an upright (R0 or MX) macro a
VDD and a VSS strap on Metal5 cross the stripes inside each band, at one and
two thirds of its depth, and the block's TopMetal1 straps pass over them. On a
rotated macro the stripes run east to west, so the block's TopMetal1 straps
cross them and drop through Metal5 to Metal4. Their offset is chosen so that
a VDD strap lies wholly inside every ``VDD!`` and ``VDDARRAY!`` band of the
three rotated macros.

IR drop
~~~~~~~

The limit is 2 % of the supply on each rail, 24 mV at 1.2 V. Sign-off feeds
each net where an assumed chip grid of TopMetal2 straps at 150 um pitch
crosses the TopMetal1 pins. The estimate below takes 100 mW for the whole
block (83 mA) spread over the 2.30 mm² reference core, which is
:math:`J = 3.6 \times 10^{-8}\ \mathrm{A/um^2}`. The measured figure comes
from sign-off's power check.

A strap that collects current :math:`\lambda` per um, has resistance
:math:`r` per um and is fed at both ends of a span :math:`L` drops
:math:`\lambda r L^2 / 8` at its middle.

=======================  =====================  ==============  =======  =========
Path                     Current                Resistance      Span     Drop (mV)
=======================  =====================  ==============  =======  =========
TopMetal1 strap          2.7 uA/um (75.6 um)    5.3 mohm/um     150 um   0.04
Metal1 rail              0.27 uA/um (7.56 um)   0.31 ohm/um     75.6 um  0.06
via stack, rail to pin   21 uA                  about 9 ohm     .        0.19
SRAM strap vias          0.4 mA per array       about 1 ohm     .        0.4
=======================  =====================  ==============  =======  =========

The sum stays under 1 mV, so the widths are set by other needs: TopMetal1
at 4 um takes a via array of four cuts to every strap and rail, and the
Metal5 straps at 2 um every 30.24 um take 6.6 % of that signal layer. The rail
current at a via stack is 21 uA against the 0.44 mA that Metal1's current
density allows.

Placement
---------

Placement keeps the stock order: a first global placement without the pins,
on which the scan chains are stitched, pin placement, the timing-driven and
routability-driven global placement, repair of slew, load and fan-out, and
detailed placement. Two hooks of the project run on either side of the main
global placement.

Flops at the macros and the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro's read data reaches its pins about 5.4 ns after the clock at the
slow corner. The hold multiplexer in front of the capture flop, its setup
time and the clock uncertainty leave about 0.8 ns for the wire, so the
capture flop must stand at the pins. The flops that drive the macro inputs
and the flops of the ports are kept at their pins too, so that the long
wires fall on paths that have a whole cycle.

Before the main global placement ``flow/flop_regions.tcl`` puts these flops
into exclusive regions:

- the flops of each SRAM wrapper (every flop named under its instance, such
  as ``u_out.u_coef_out.read_data``) in a strip along the macro's pin edge,
  just outside the 40 um keep-out (``MACRO_KEEPOUT``);
- the flop behind each output port and the flops that an input port reaches
  through at most three gates, in a strip along the edge of its interface.

Clock, reset and test ports are left out. Every strip is 40 um deep and
long enough for its flops at 50 % density. A port strip is centred on its
pins and kept within the stretch between the macros. Where two strips meet,
the one that loses less of its length is cut back. The regions are exclusive
because neighbouring logic filled inclusive ones and left the flops without
room, and they are 40 um deep because a narrower upright strip at about
half use still left flops without a place.

===================  =======  =========================================
Region               Flops    Place
===================  =======  =========================================
each 64x64 wrapper   153-201  along the pin edge of its macro
u_line_buf           203      south of the macro
u_nbr_info           98       east of the macro
u_coef_cand          107      west of the macro
u_coef_out           107      west of the macro
source port          140      west edge, above u_nbr_info
coder link port      74       east edge, between the coefficient buffers
AHB port             73       south edge, between the south macros
===================  =======  =========================================

Reset and scan enable trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset leaves ``u_core_reset_sync`` through its scan bypass
multiplexer and reaches about 1,000 flops. Every other flop has its reset
pin tied off. ``scan_en`` reaches every scan flop and clock gate, over
40,000 loads. Timing-driven placement buffers such nets as long chains
(42 buffers deep on the reset), so ``flow/fanout_trees.tcl`` rebuilds both
after global placement. It takes out every buffer and inverter below the
net, moves the reset synchroniser to the middle of its loads, and builds a
tree from the driver. Each net of the tree drives as few buffers as keep the
levels below it full, at most eight, the library's fan-out limit. The loads
are split by halving the widest group across the middle of its box until
there are enough groups, and each group gets its buffer at the point of its
box nearest the driver above, so that every step leads straight towards its
loads (run 16). This gives the reset four levels and ``scan_en`` six. The buffers are ``sg13g2_buf_16`` near the root and down to
``sg13g2_buf_2`` at the leaves. Loads that sat behind an odd number of
inverters (the SRAM enables on ``scan_en``) get an inverter of their own
beside them, fed from the tree. The repair step after global placement
sizes the buffers and puts repeaters on the long upper nets, and detailed
placement legalises them.

In shift, ``scan_mode`` passes ``core_rst_n`` through the bypass
multiplexer straight into this tree, and the shift mode bounds that path by
one core period without clock latency. The layout's own constraints keep
``scan_mode`` live, so that the repairs from placement on and the ECO round
time it (run 17); before run 17 they held ``scan_mode`` at 0, and the path
missed its bound by 2.73 ns at sign-off (run 16).

Settings
~~~~~~~~

==========================  ======  =====================================================
Setting                     Value   Reason
==========================  ======  =====================================================
``CORE_UTILIZATION``        52      the outline of the synthesized netlist (52.1 %)
``PLACE_DENSITY``           0.62    a few points over the 57 % that cells fill before repair
``GPL_TIMING_DRIVEN``       1       weights late nets and repairs during placement
``GPL_ROUTABILITY_DRIVEN``  1       the most crowded 1 % of the die is estimated at 14 %
                                    over capacity even so
``MACRO_KEEPOUT``           40      halo of the macros, and the offset of the flop strips
==========================  ======  =====================================================

The routing layer adjustments of ``flow/fastroute.tcl`` are set with the
floorplan, so placement sees them as well as the router. Placement without
them gave 2 % shorter wires but more total negative slack, so they stay.

Scan
----

Every flop is a scan flop. Synthesis maps to ``sg13g2_dfrbp*``, and
``flow/scan_swap.tcl`` rebuilds each one as its ``sg13g2_sdfrbp*`` twin
after the floorplan, with ``SCE`` on ``scan_en``. The grid is built after
the swap because the stock replacement command fails on this kit once the
grid exists.

``flow/scan_stitch.tcl`` stitches the chains after the first global
placement. Each flop is assigned to the clock port behind its clock gates.
The block has 48 chains (SCAN_CHAINS), about one for every 1,000 of its
roughly 47,700 flops. The core domain is cut into 47 vertical strips of
equal flop count, one chain each, and the hclk domain forms chain 47. Inside a chain the flops are
taken in 20 um bands from south to north, alternately west to east and east
to west. A chain never ends on the first stage of a synchroniser, so such a
flop is moved back from the end. The scan outputs, tied low in the RTL, are
driven from the last flop through a buffer. The buffer tree of ``scan_en``
is built after global placement (see Placement).

Clock tree
----------

Each clock gets one tree from its port with leaves of at most eight sinks,
the library's fan-out limit (``CTS_CLUSTER_SIZE``). The tree builder keeps
its own spacing between buffers, because a set spacing of 100 um gave a
core_clk trunk 50 cells deep with 4.3 ns of insertion delay (run 07).

The SRAM clock pins are taken off the clock net before the tree is built
(``flow/sram_clock_detach.tcl``) and hung on an early branch after it
(``flow/sram_clock_branch.tcl``). Each SRAM is then clocked
``SRAM_CLOCK_AHEAD`` = 0.9 ns ahead of the mean arrival at the registers
at the slow corner, so the SRAM input hold (0.99 ns on ``A_DIN`` and
0.85 ns on ``A_ADDR`` at the slow corner) is met without long delay chains,
and the read paths gain the same time. For each SRAM the hook ranks the
nets of the ungated tree that carry the clock's own phase by the estimated
arrival of a buffer chain from their nearest pin to the SRAM's clock pin,
with one ``sg13g2_buf_8`` every 400 um or one ``sg13g2_buf_16`` every
700 um. Each chain starts with a buffer at its tap, so that the tree above
sees one more input and no long wire. The hook times up to twelve such
chains and keeps the one that lands nearest the target. Once all chains
stand it times every SRAM again against the new mean and builds a chain
anew where it is more than 50 ps off. The chains are marked dont_touch.

Port registers must stay within 2 % of the period of the mean clock
arrival, because the port budgets count from it. They are the registers
that start or end a timed path of a port. ``core_rst_n`` has only a bound
without clock latency, and ``scan_en`` and ``scan_mode`` are held in every
signed-off mode, so these three have no port registers.
``flow/port_clock_leaves.tcl``
finds every leaf that drives a port register more than
``PORT_CLOCK_SHARE`` = 0.8 % of the period (0.008) from the mean at the
slow corner. The share is well inside the 2 % bound because routing moved
some port registers another 0.11 ns from the mean (run 14). A late leaf's
driver is hung one to three levels higher in the tree and an early one
gets a buffer in front, whichever lands nearest the mean.

Once the tree is built, the constraints are read again with
``::clock_tree_built`` set, so that the port delays count from the mean
arrival, and slew, load, setup and hold are repaired at both corners with
a hold margin of 0.1 ns (``HOLD_SLACK_MARGIN``).

Routing
-------

Signals use Metal2 to Metal5, and nothing of the block is routed on
TopMetal2. The tracks follow the cell grid (0.48 um across and 0.42 um up
on Metal1 to Metal5). The floorplan sets layer adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above, which the routability-driven placer
reads. Global routing takes lighter ones (``flow/route_layers.tcl``: 0.15
on Metal2, 0.1 on Metal3 and 0.05 on Metal4 and Metal5), because with the
floorplan's values the dense trellis lanes overflowed the adjusted capacity
on about 60,000 gcell edges while every edge still had free tracks
(run 07). The gaps between cells
are filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` alone, since decap
cells side by side break rule M1.b.

Checks
------

``make place`` stops if the constraints of either mode name anything that
does not exist or leave an endpoint untimed, if a macro is unfixed, turned
other than R0, MX, R90 or R270, off the manufacturing grid, outside the
core or overlapping another, if placement is illegal, or if a supply pin or
part of the grid is not connected.

``scripts/check_floorplan.py`` holds the placed DEF and ``flow/config.mk``
to the targets of this chapter:

- utilization at 52 % within one point, core at 1.6:1 within 1 %;
- each macro's turn and edge, the spacings, and a soft blockage over each
  channel;
- no standard cell over a macro;
- pins on their edges, on tracks, and on Metal2 to Metal5, with nothing of
  the grid on TopMetal2;
- SCAN_CHAINS chains from ``scan_in`` to ``scan_out``, each in one clock domain,
  with the hclk domain in the last, shifting on ``scan_en`` without
  inversion, not ending on a synchroniser's first stage, and covering every
  flop.

``tests/flow/floorplan_bad`` holds a floorplan with known faults, on which
the checker must fail.

``make cts`` ends with the project's check of the trees,
``scripts/check_clock_tree.py`` on the figures that ``flow/clock_figures.tcl``
writes in one session for each corner. It prints the insertion delay of each
clock (least, mean and most), the largest gap of a port register from the
mean, the SRAM clock pins' lead on the mean and the largest fan-out of a leaf
and of any net of the tree, and it fails if a figure is missing or if

- a clock has no tree, or a net of a tree drives more than eight pins;
- a port register lies more than 2 % of the period from the mean, at either
  corner;
- fewer than nine SRAM clock pins are clocked by core_clk, or one of them is
  less than 0.75 ns or more than 1.05 ns ahead of the mean at the slow
  corner.

``tests/flow/clock_no_tree`` holds the figures of a layout without a tree,
on which the check must fail.

``make eco-exposure`` lists the endpoints with less than 0.25 ns of setup
slack at 7.25 ns and the slow corner, and the standard cells on their paths
(every cell with an output on such a path), from the latest stage unless
``ECO_DB`` names a database. ``scripts/eco_exposure.py`` fails if those cells
are more than 4 % of the standard-cell instances, which are all instances
with an output except the SRAMs.
