Design review
=============

The architecture plan was reviewed against the customer's requirements before design work started. Each finding
below was shown with a failing case, and the plan was fixed before the specification was written. The last column
names the testbench run (``+test=...`` in design.json), script or flow run that covers the finding. Findings found
later, while the design was built, follow the review's findings in the second table.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4x4 level of 20 codes 13 prefix bins in one adapting context, about 18 ns of dependent lookups in the
       one-cycle trellis loop, and the lookahead pointed at the wrong position.
     - serious
     - Per-edge pricing, lookahead for the next position in trellis order, prefix runs priced from cumulative
       MPS and LPS cost tables, rates kept in bits (specification, section Trellis).
     - ``+test=model +case=r1`` (QP 0, levels of 15 and more, and an 8x8 block whose lone high level the
       trellis drops), lane unit bench against the model (tests/unit/lane)
   * - R2
     - A macroblock coded Intra 16x16 elsewhere left the engine's own winner in the neighbours, so the next
       macroblock predicted from pixels the decoder never forms.
     - serious
     - Update records carry the right column, bottom row, coded flags and CBP; modes are taken as DC and context
       state is unchanged.
     - ``+test=model +case=r2``
   * - R3
     - Snapshot slots were overwritten before P8 read them, and a per-block write and read back through one port
       took 22 cycles against 14.
     - serious
     - Block-to-block state only in registers; ping-pong slots of each path's final state and a slice-start slot.
     - ``+test=model +case=r3`` at COEF_LANES = 4, and the same run at COEF_LANES = 3 (runs, COEF_LANES choice)
   * - R4
     - 896 accesses a macroblock on u_coef_cand against about 700 cycles, and u_coef_out deadlocked at the second
       macroblock.
     - serious
     - Lanes keep their levels until the block decision; u_coef_cand holds only winners; the winning half is
       copied into a u_coef_out ping-pong half.
     - ``+test=backpressure`` (stalls up to 6,000 cycles), ``+test=workload`` (mb_cycles)
   * - R5
     - A CBP context priced from coded flags instead of CBP bits, and coded_block_flag contexts updated for a
       quadrant that codes none.
     - moderate
     - u_nbr_info keeps CBP bits 2 and 3; P4 restores the coded_block_flag contexts of an all-zero quadrant and
       prices the CBP bin.
     - ``+test=model +case=r5``
   * - R6
     - A core reset after beat 19 left the engine taking beat 20 as a header for good.
     - serious
     - src_first marks headers; after a core reset beats are dropped until a slice-start record; SRAM inputs come
       from flops without reset.
     - ``+test=core_reset``
   * - R7
     - A write waiting for its acknowledge at a core reset held HREADYOUT low for good.
     - serious
     - The core reset is synchronised into hclk, and every transfer ends with ERROR while that copy is asserted,
       except one whose answer had already passed the bridge's synchroniser (interface description, section
       Resets, which bounds each case in hclk edges).
     - ``+test=core_reset``
   * - R8
     - QP and lambda written in two crossings reached one macroblock half old and half new.
     - serious
     - Two banks selected by the header; a write to a bank in use gets ERROR; the link header carries the QP used.
     - ``+test=config``
   * - R9
     - A write in the first cycle after hresetn was answered OKAY by logic still in reset.
     - serious
     - hresetn is used directly in the hclk domain; its recovery and removal are timed.
     - ``+test=ahb_reset``
   * - R10
     - On the first row of a band at column 0 only DC is legal, yet a slot could carry Vertical and win.
     - serious
     - Slots masked against availability; codes 9 to 15 and repeats are empty; DC when nothing is left; ties to
       the lowest slot.
     - ``+test=model +case=r10``, ``+test=random``
   * - R11
     - The first macroblock after reset was priced with an unloaded table, and table writes failed at random.
     - serious
     - An enable bit cleared by core reset holds src_ready low; an idle bit; table writes only while disabled and
       idle.
     - ``+test=config``, ``+test=core_reset``
   * - R12
     - Clock gates forced open by scan_mode left every gate enable untested in capture.
     - moderate
     - SCE is driven by scan_en; scan_mode only bypasses the reset synchronisers.
     - ``make scan-sim`` (shift through every chain of the placed netlist and one capture cycle, in which the
       flops behind closed gates must hold), with ``make scan-sim-gates-bad`` failing on gates opened by scan_mode
   * - R13
     - The rotated SRAMs' Metal4 supply stripes run parallel to the Metal5 straps and were never connected.
     - serious
     - A macro grid for each SRAM from its own coordinates.
     - Sign-off grid and macros checks on the placed database in CI
   * - R14
     - With COEF_LANES = 2 the third 4x4 candidate ends 30 cycles after the first, against 14.
     - serious
     - COEF_LANES ranges over 3 to 8 (specification, section Lanes and schedule).
     - The lane unit bench measures lane_done at 8 cycles and the decision's unit bench the block at 14 (tests/unit);
       the workload at COEF_LANES = 3 gave mb_cycles 1395 (runs, trial netlist). Nothing in the RTL refuses 2.
   * - R15
     - 0.5 ns of early SRAM clock left about -0.18 ns of hold on A_DIN at the slow corner.
     - moderate
     - The SRAM clock branch runs about 0.9 ns early; A_BM tied where writes are full words.
     - ``make cts`` and ``make check-clock`` (runs, run 07: SRAM pins 0.83 to 0.98 ns ahead, hold at the SRAM
       inputs +0.117 ns slow and +0.100 ns fast after repair, on the run 04 placement). On the routed and extracted
       layout the SRAM pins lead by 0.819 to 0.995 ns and hold is +0.277 ns slow and +0.117 ns fast (runs, run 14).
       The misses that runs 10 to 12 reported came from timing without the extracted wires.
   * - R16
     - u_recon_p4 at the north edge's centre overlapped u_line_buf, and the north row did not fit small cores.
     - moderate
     - u_recon_p4 40 um east of u_line_buf, the snapshot pair under it, a stated minimum width and fallback.
     - The floorplan of the trial netlist and ``make check-floorplan`` in CI

Changes made while the design was built were reviewed in the same way, against the requirements, the plan and the
changed sections only. The findings stand below. Those marked open are not fixed yet.

.. list-table:: Review of the changes
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The specification's size went from the requirement's 32,000 cells to about 420,000, so six engines need about
       72 mm2 of core instead of about 14.
     - serious
     - Open. The size needs the customer's decision before RTL freeze, with the split by unit (runs, run 01), and
       every figure that rests on it re-derived.
     - runs 01 and 03; size stands in signoff/pending
   * - C2
     - A core reset pulse of about 15 ns lets the core perform a request that the bridge already ended with ERROR,
       and its late acknowledge then completes the next transfer, a read returning old data with OKAY.
     - moderate
     - The core takes a request only after it has seen the request line low since its reset began, and core_rst_n
       must stay low for at least 30 ns with both clocks running (interface description, section Resets).
     - ``+test=core_reset`` (pulses of the minimum length at each wait state of a write, then transfers that must
       complete with their own data), the pulse sweep of tests/unit/ahb
   * - C3
     - At the release of a core reset the interface table calls transfers at hclk edges 3 and 4 ERROR, but at some
       clock phases they are accepted.
     - moderate
     - The edges were derived again for the synchronizers of S3: edges 1 and 2 ERROR, edge 3 either outcome, edge 4
       and later accepted.
     - ``+test=core_reset`` (transfers back to back across the release), the phase sweep of tests/unit/ahb
   * - C4
     - At about 45,000 registers the ten scan chains hold about 4,500 flops each, against one chain per 1,000 flops.
     - moderate
     - SCAN_CHAINS is 48 (47 core chains of about 1,000 flops and the hclk chain), set before RTL freeze.
     - the scan target of ``make check-floorplan``, ``make scan-sim``
   * - C5
     - The flop strips along the two south-corner macros run into the neighbouring macro's keep-out, since only
       strip against strip is cut back.
     - moderate
     - Open. Clip each strip at neighbouring macros and keep-outs, and check regions against blocked areas.
     - placement checks after the change
   * - C6
     - In the real core u_recon_p8 sits about 1,900 um east of the snapshot pair, so the P8 lanes no longer lie
       between them and the snapshot broadcast spans about 3 mm.
     - moderate
     - Open. Re-derive the macro positions for the real core, or give the P8 lanes a region.
     - floorplan of the frozen netlist
   * - C7
     - Read literally, "every transfer ends with ERROR" during a core reset includes IDLE transfers, which AHB-Lite
       answers with a zero-wait OKAY.
     - minor
     - The rule names transfers with hsel, hready and htrans[1] at 1 only (interface description, section Resets).
       The bench's port checks require a zero-wait OKAY for idle transfers.
     - port checks in every run
   * - C8
     - The SRAM capture strips keep out the hold multiplexer in front of each capture flop, so read data crosses
       the strip twice.
     - minor
     - Open. Put the multiplexer in the flop's region, or use enable flops.
     - run 04 shows positive read slack meanwhile
   * - C9
     - The outline quoted for the corrected size (11.4 mm2, 4,280 by 2,670 um) is slightly below (5.5 + 0.494) / 0.52.
     - minor
     - The core is quoted for the netlist frozen at RTL freeze: 4,533.6 by 2,827.4 um, die 4,543.21 by 2,843.105 um
       (12.92 mm2), in the specification, section Outline and RTL freeze.
     - the floorplan of the frozen netlist and ``make check-floorplan`` on the final layout (runs, run 10:
       starting utilisation 52.1 %, ratio 1.603)
   * - C10
     - A record left its bank's in-use bit and idle for one core cycle at its acceptance, because imd_src stopped
       counting it as partly received at the edge at which imd_regs only began to count it as a user. A bank write,
       or a rate table write with enable at 0, whose request reached the core in that cycle got OKAY and took effect,
       and a STATUS read showed idle with both banks free.
     - moderate
     - A bank is busy also in the cycle of a record's acceptance, which covers the bank bits, idle and the rate table
       rule (interface description, section Register map).
     - ``+test=acceptance``
   * - C11
     - A core reset cleared the core's acknowledge at once while the synchronized request stayed high, so at the first
       core_clk edge of the reset the core performed the answered request again, with enable at 0 and both banks
       free. A refused rate table write then took effect and ended with OKAY, and a CONTROL read at enable 1 returned
       0 with OKAY.
     - serious
     - The access decode is gated with the core reset, so the core performs no request while its reset is asserted
       (interface description, section Resets). A reset asserted inside the setup and hold window of a core_clk edge
       can still let that edge perform a request that was not yet performed, whose write may then take effect behind
       an ERROR, as the interface description allows.
     - ``+test=reset_sweep`` (core_rst_n swept across the data phase after the answer)
   * - C12
     - hresetn cleared the bridge's state machine between hclk edges. Asserted inside the setup and hold window of the
       edge that ends the launch cycle, it could leave the request, address, write and data registers, which have no
       reset, each with its old or its new value, so the core received a request mixed from two transfers. With the
       state machine cleared at an edge instead, a reset that fell after a write's address phase still launched the
       write at the next edge, with the hwdata of the reset manager.
     - serious
     - hresetn clears the bridge's state machine at an hclk edge, so the launch decision never changes between edges.
       The launch edge reaches the request, address, write and data registers through one clock gate, whose enable
       also holds hresetn, so a request is launched whole or not at all, and nothing is launched or taken from hwdata
       at an edge at which hresetn is low. hreadyout, hresp and hrdata still take their reset values at once, and a
       transfer in the first cycle after the release is accepted. hresetn is a data input of the state machine and
       of the gate's enable, timed by the AHB input budget of the constraints (half an hclk period).
     - ``+test=ahb_reset_write`` (hresetn falls at random points of a write's data phase, and hwdata changes with
       it), the unchanged ``+test=ahb_reset``, and the sign-off's timing of the hresetn paths as AHB inputs. No
       simulation shows a fall inside a flop's setup and hold window.

The review found the 14-cycle 4x4 loop, the two-cycle ERROR responses, the reset and scan-enable tree depths and the
IR-drop estimate at the new size sound. The cycle counts of a decide record are derived from the RTL's schedule in
the specification, section Macroblock cycle count.

A second review of the plan against the requirements found the cases below. Each held for the plan as written. The
last column names the test that shows the case, and each of those tests failed on the design before its fix, except
S6, for which the design had nothing to fix.

.. list-table:: Second review of the plan
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The 8x8 significance map shares contexts between positions, and CABAC codes it in forward scan order, but the
       decision priced it from block-start states. Two last flags in one context at state 20 were priced
       T[20][0] + T[20][1] instead of T[20][0] + T[21][1], which chose another mode and P4 instead of P8.
     - moderate
     - The trellis still prices map bins from block-start states. The lane's forward replay of the winner's map
       prices each bin both ways and corrects the candidate's rate by the difference, and its end states are
       committed (specification, section Final context states). The only remaining difference from the coded rate
       lies in the context 9 prefix runs, which the specification states.
     - ``make bench-case CASE=map8``, ``+test=random`` (both seeds play map8), the model's self-check against
       bin-by-bin coding
   * - S2
     - A QP or lambda write to the bank named by a partly received record got OKAY and changed a macroblock already
       bound to that bank, because a bank was in use only from the record's last beat. A record cut short by a
       cleared enable was already taken to its end.
     - moderate
     - A bank is in use from the header beat of a record that names it until the record is finished or discarded,
       and STATUS shows it (interface description, section Register map).
     - ``+test=config`` (enable cleared after the header and nine beats, writes to both banks, a record cut by a new
       header), tests/unit/src, tests/unit/reset
   * - S3
     - core_rst_n has no timing relation to either clock. Falling just before a core_clk edge, it cleared enc_valid,
       enc_data and src_ready between clock edges, inside the coder's setup window, and the bridge's handshake lines
       likewise, with no timed path from that edge.
     - serious
     - Both edges of core_rst_n pass two flops in each domain, so every port-facing flop changes only at its own
       clock's edge. The clocks must run during reset, and core_rst_n must stay low for at least 30 ns.
     - port checks in every run (outputs change only just after their own clock's edge), ``+test=core_reset``
       (core_rst_n edges 0.1 ns before clock edges), tests/unit/reset
   * - S4
     - Contexts were initialised from the bank QP, not from SliceQPY. With SliceQPY 30 and the first macroblock at
       QP 24, prev_intra4x4_pred_mode_flag started at preCtxState 60 (state 3, MPS 0) instead of 65 (state 1,
       MPS 1).
     - moderate
     - Every slice-start header carries SliceQPY (values above 51 are taken as 51), used only for the initial
       states. The bank QP stays for quantisation.
     - ``make bench-case CASE=slice_qp``, ``+test=random`` (both seeds play slice_qp)
   * - S5
     - An inter macroblock (P_L0_16x16 with luma CBP 15 and the 8x8 transform, for example) codes CBP bins,
       transform_size_8x8_flag and 8x8 residual in contexts that the engine tracks, but its update record left the
       engine's states unchanged. P and B slices also started from the I-slice tables.
     - serious
     - An update record can carry the 87 tracked states after its macroblock, which become the committed state, and a
       states-only record opens every slice of another type whose first macroblock is intra NxN (interface
       description, sections Update record and Slices of other types).
     - ``make bench-case CASE=inter``, ``+test=random`` (both seeds play inter and states_p8, in which P8 wins
       right after states records)
   * - S6
     - In the plan a core reset in the middle of a rebuild of the derived run-cost tables would leave them half new
       behind an intact rate table.
     - moderate
     - Nothing to fix in this design. It stores no derived table (specification, section Rate table and derived
       tables): the lanes tabulate each block's prefix costs from the rate table, whose copies reload every cycle,
       and a core reset clears only the walker of the block that it discards.
     - ``+test=core_reset`` (case reset_table: core resets after the last table write and inside a record, then
       enable without reloading, and the next slice exact)
