Run 16: row cut, cut resistances, reset tree from the driver and two ECO rounds
===============================================================================

Run 13 left three things that the flow had to mend: 55 NW.b1 markers beside u_decide.u_nbr_info, setup at the slow
corner 0.36 ns worse at sign-off than on the flow's extraction, and no ECO round on the routed database. This run
makes the flow changes of commits 59fc1ea, f76492d, 69523be, 10c13d6 and b0cdea8 (tools in dc1a861) and builds the
layout with them on the frozen RTL (4e1080e). Every stage ran with ``make finish THREADS=10-14`` (the flow's 8
threads on cores 10 to 14), beside the whole sign-off of run 15 on cores 0 to 9.

Changes
-------

- Rows keep 2.6 um from the sides of every macro (``flow/rows.tcl``, the horizontal halo of the row cut). Beside
  u_nbr_info's east edge the rows now start 2.66 um from the macro in place of 2.18 um; the gaps above and below the
  macros are as before.
- The platform's RC script sets every cut to a tenth of the technology LEF's resistance (2 ohm for Via1 to Via4),
  the layout tool's extraction takes the database's values, and the sign-off extracts with the LEF's (Cont 22 ohm,
  Via1 to Via4 20 ohm, TopVia1 4, TopVia2 2.2). On run 14's layout the flow's extraction read setup +0.008 ns with
  the LEF's cuts against +0.101 ns with the platform's, and hold +0.353 ns against +0.277 ns at the slow corner. The
  routed repair and the layout loader of the own checks now set the LEF's cuts before extracting, and the routed
  repair aims at 0.25 ns of setup in place of 0.05 ns, for the sign-off's maximum RC.
- Global routing derates Metal2 by 0.15 (was 0.2) and Metal4 and Metal5 by 0.05 (was 0.1).
- The reset and scan-enable trees are built from the driver down (``flow/fanout_trees.tcl``), see below.
- The ECO round of ``make eco`` (``flow/eco_setup.tcl``): the sign-off extracts the routed layout, and the round
  resizes cells on its SPEF files, holds every other cell in place, routes the changed nets again and fills anew.

First layout: the reset tree
----------------------------

The first build had the first three changes and the old trees. The routed repair read setup -0.412 ns on the flow's
extraction and kept a round at -0.356 ns (hold +0.127 ns), then stopped short of its aim. The sign-off's extraction
of that layout (``signoff run --only parasitics``) read setup -0.436 ns at the slow corner, in the ECO round's
session on the sign-off's SPEF. The worst path was the recovery check from the core reset synchroniser to
u_out.half_full[0]: 58 ``sg13g2_buf_16`` in a row, 6.5 ns, running from the synchroniser at (1,462, 1,701) um east
to a tree buffer at x = 4,392 um and back west to the flop at x = 2,014 um. Resizing could do nothing there (all
were already the largest buffer), and the ECO round with ``-sequence size,unbuffer`` changed no cell either.

The core reset reaches 372 flops over the whole die. The old tree split its loads into groups of equal counts and
set each buffer at its group's centre, so that a leaf group could hold a far flop beside near ones: one leaf net of
that tree ran 1.7 mm. The new tree halves the widest group at the middle of its box until there are eight, and puts
each group's buffer at the point of its box nearest to the driver above, so that every step leads straight towards
each load below it; the synchroniser moves to the middle of its loads' box. Measured on the first layout's global
placement (``3_3_place_gp.odb``), by a scratch script that sums the Manhattan steps from the reset multiplexer down
to each flop:

.. code-block:: text

   tree          longest path from the driver   largest detour over the flop's own distance   levels
   old (counts)  4,552 um                       3,661 um                                      3
   new           3,123 um                       13 um                                         4

The scan-enable tree (49,134 loads, 9 behind an inverter) has six levels with the new builder. The first layout was
then dropped, and the flow ran again from placement.

Second layout
-------------

The floorplan stage was not run again: the keys of the floorplan and placement stages were written by hand with the
new content of ``flow/config.mk``, since its only change after the floorplan had started was the global-routing
derating, which no stage before global routing reads. A clean build from the commit gives the same floorplan.

After placement (``make place`` on the second layout, the layout tool's estimate with ideal clocks) setup read
WNS -1.15 ns and TNS -160.9 ns, against the gate of -0.36 ns; the floorplan and scan check passed.

Global routing left 15 tracks over its adjusted capacity after the first route and 19 after the stage's repairs,
each on its own gcell edge and each with free tracks, so the lighter derating gained nothing over run 14 (15 after
the first route, 16 at the end of the stage). Detailed routing ended with 0 violations. The routed repair on the
flow's extraction with the LEF's cuts read setup -0.331 ns and hold +0.043 ns, and kept two rounds: the first (2,957
buffers inserted and 10,787 cells resized for setup, 6,673 hold buffers and 343 cells resized for hold) reached
setup +0.210 ns and hold +0.123 ns, the second (3 buffers, 179 cells resized) setup +0.299 ns. The log lines are in
tools/logs/run16_route.txt.

ECO rounds
----------

``signoff run signoff/gerda_imd.toml --only parasitics`` extracted the routed layout (13 minutes) and wrote its
slow, typical and fast SPEF files; the check's own timing sessions were then stopped, because the machine's memory
was full beside run 15's DRC, and the files were taken as written. The first round (``flow/eco_setup.tcl``, 4
minutes) read:

.. code-block:: text

   before, on the sign-off's parasitics: setup WNS -0.236 ns, TNS -0.713 ns (slow); hold WNS 0.118 ns (fast), 0.270 ns (slow)
   after resizing, on the sign-off's parasitics of the unchanged nets: setup WNS 0.100 ns, TNS 0.000 ns (slow); hold WNS 0.118 ns (fast), 0.270 ns (slow)
   65 cells resized or added, 0 cells moved by legalization, 159 nets routed again

The 21 endpoints under the margin were in trellis lane 2 (``lane_rates`` to ``node_pair``, worst -0.236 ns); the
reset's recovery paths had +0.490 ns. The 65 resized cells were 22 ``inv_1`` and 18 ``buf_1`` made twice as strong,
five scan flops ``sdfrbpq_1`` to ``_2`` and 20 other gates. Detailed routing of the changed nets went from 18
violations to 0 and inserted three antenna jumpers. The figure after resizing times the 159 rerouted nets with their
old parasitics, so it is an estimate until the sign-off extracts the final layout.

The sign-off's timing group (``signoff run --only timing``, stopped after the functional mode's slow and typical
sessions to make room for the next round) then read the first round's result at -0.0315 ns of setup at the slow
corner, on two endpoints of trellis lane 0 (``p1_last_state[3]`` to ``p2_last0[1]`` and ``p2_last0[6]``, through an
``a22oi_1`` driving 86 fF in 1.28 ns), and hold +0.270 ns there. Those paths had not been under the margin before
the round. Commit b0cdea8 therefore adds a second round on the first round's result, on the sign-off's extraction of
its DEF (the files of that timing run, whose DEF is byte for byte the second round's input):

.. code-block:: text

   before, on the sign-off's parasitics: setup WNS -0.033 ns, TNS -0.038 ns (slow); hold WNS 0.118 ns (fast), 0.270 ns (slow)
   after resizing, on the sign-off's parasitics of the unchanged nets: setup WNS 0.101 ns, TNS 0.000 ns (slow); hold WNS 0.118 ns (fast), 0.270 ns (slow)
   6 cells resized or added, 0 cells moved by legalization, 13 nets routed again

The round's session and the sign-off's timing agree within 2 ps before the round (-0.033 against -0.0315 ns).
Detailed routing of the 13 nets ended with 0 violations.

.. image:: img/run16_routed.png
   :width: 640

The picture shows the second round's result.

Checks of the final layout
--------------------------

The clock check (``make check-clock`` on the second round's final database, the flow's extraction with the LEF's
cuts, one corner a session):

.. code-block:: text

   corner  clock     period  sinks  ins min  ins mean  ins max  port regs  port skew  SRAM ahead min  max    SRAM hold  leaf fo  tree fo
   slow    core_clk  7.25    48977  2.129    2.221     2.448    264        0.092      0.891           1.016  0.237      8        8
   slow    hclk      10.00   88     0.419    0.423     0.426    77         0.004      -               -      -          7        7
   fast    core_clk  7.25    48977  1.057    1.130     1.212    264        0.072      0.411           0.475  0.136      8        8
   fast    hclk      10.00   88     0.197    0.200     0.203    77         0.003      -               -      -          7        7
   slow: setup WNS 0.306 ns, TNS 0.0 ns, hold WNS 0.237 ns
   fast: setup WNS 1.493 ns, TNS 0.0 ns, hold WNS 0.123 ns
   PASS clock trees within bounds

NWell beside u_nbr_info: a scratch KLayout script merged the NWell layer (31/0) of the GDS in a window from x = 118
to 135 um and y = 110 to 535 um and counted the spaces under 1.8 um that reach past the macro's east edge. On run
14's GDS it found 55, the count of run 13's NW.b1 markers; on the GDS of either round's result it found none. This
is a probe for this record, not the kit's deck: the sign-off's DRC has not read this layout.

The ECO exposure at 7.25 ns (``make eco-exposure`` on the first round's final database) found no endpoint under 0.25
ns on the flow's extraction (setup WNS +0.308 ns, 521,589 standard cells). Timed instead on the sign-off's slow SPEF
of the layout before the round (``LAYOUT_SPEF``, so the 159 rerouted nets keep their old parasitics), it read:

.. code-block:: text

   layout timed on .../eco_round/signoff/parasitics/slow_1p08V_125C.spef parasitics, setup WNS 0.079 ns
   endpoints under 0.25 ns: 241 (0 failing)
   cells on those paths: 7411 of 521589 standard cells, 1.42 % (budget 4.0 %)
   endpoints by block: u_trellis.g_lane[2] 54, u_trellis.u_table 43, u_trellis.g_lane[0] 41, u_trellis.g_lane[3] 27, u_recon.g_slice[3] 25, ...
   PASS ECO exposure within budget

That session loads the slow corner alone and reads setup +0.079 ns, where the round's two-corner session read
+0.100 ns on the same files; the cause of the 0.021 ns was not looked into.

Sign-off timing of the final layout
-----------------------------------

``signoff run signoff/gerda_imd.toml --only timing -j 2`` on the second round's final DEF (started 07:10, beside
run 15), from the reports of each session:

.. code-block:: text

   mode   corner             setup (ns)   hold (ns)
   func   slow_1p08V_125C    +0.1007      +0.2697
   func   typ_1p20V_25C      +1.1001      +0.1717
   func   fast_1p32V_m40C    +1.5200      +0.1173
   shift  slow_1p08V_125C    -2.7277      +0.3469
   worst shift path: core_rst_n -> _401279_ (mux2_1, the scan-mode bypass, 4.09 ns) -> core_reset_tree_98 ...
   core_reset_tree_77 (buf_1 and buf_2) -> u_ctrl.mb_x[6] RESET_B at 9.680 ns, against the bound of 7.25 ns less
   0.298 ns of recovery

The functional mode meets setup and hold at all three corners, and the second round's estimate (+0.101 ns) equals
the sign-off's slow-corner figure. The shift mode misses recovery: in shift, scan_mode passes core_rst_n through the
bypass multiplexer beside the synchroniser, which the new tree puts in the middle of its loads, 1.8 mm from the pin,
and the tree's buffers have been sized down to ``buf_1`` and ``buf_2`` by the flow's repairs. The flow never sees
that path, because its constraints hold scan_mode at 0 in the implementation mode ("scan_mode is static in every
signed-off mode, so the layout times its functional value only"), while the sign-off bounds core_rst_n by one core
period in shift too. The mend is in the constraints (time the bypass in the implementation mode, so that placement
and repair see it) and needs a new synthesis; it is not made in this run. The timing group's lines, as far as they
had been printed when this record was written (clocks, sdc, constrained and exceptions were still running):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 6883 s
   PASS  parasitics   3 of 3 items passed, 6900 s
   OPEN  slack        41 of 42 items passed, 6922 s
           fail recovery/shift/slow_1p08V_125C: -2.7277 ns (at least 0), core_rst_n to u_ctrl.mb_x[6]$_DFFE_PP0P_/RESET_B;
           392 of 1226 endpoints miss, by 540.2 ns in all
   PASS  corners      12 of 12 items passed, 6922 s

Not run on this layout: a whole sign-off (the machine ran run 15's whole sign-off of run 14's layout), the scan
shift simulation and the reset check of the final netlist, and the equivalence of the final netlist. The
equivalence of the placed netlist with the RTL (``make equivalence``) passed both steps on this run's placement.
