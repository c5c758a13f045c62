Run 01: trial synthesis and the choice of COEF_LANES
====================================================

The complete RTL was synthesized at the slow corner with the layout-aware wire estimate, registers kept as written,
at COEF_LANES = 4 and again at 3. The RTL was the working tree between commits b82d8f9 and 98ad23b. Build folders: build/trial/synth4 and build/trial/synth3.

.. list-table::
   :header-rows: 1

   * - COEF_LANES
     - Cells
     - Registers
     - Area (um2)
     - Estimated WNS (ns)
     - mb_cycles (workload run)
   * - 4
     - 400,580
     - 32,955
     - 5,651,918
     - -2.34
     - 1,173
   * - 3
     - 410,460
     - 34,607
     - 5,796,667
     - -2.32
     - 1,395

After the predictor's rows were rebuilt from constant indices (commit 98ad23b) the counts were 402,593 at 4 and
411,531 at 3, so that change saved nothing after optimization.

COEF_LANES = 3 is larger than 4, because at 3 lanes 0 and 1 must carry both block sizes, each with the 8x8
transform, reconstruction and level store, while at 4 three lanes are 4x4 only and one is 8x8 only. COEF_LANES = 4
is therefore nearest the planned 32,000 cells, and it stays the default. Both settings meet 1,700 cycles per
macroblock.

No setting comes within 10 % of 32,000 cells, so the planned size is corrected in the specification (section Size).
Synthesizing units alone shows where the cells are: each 4x4 trellis lane is about 40,000 cells, the two block
pricing tables about 21,000, the four reconstruction slices about 84,000 and the four forward slices about 46,000.
By the synthesis tool's own rough count, eleven 8-bit reads of the 128-entry rate table per lane cost about 18 % of
the gates. The eight-node trellis
with exact per-edge CABAC pricing at one position a cycle cannot be built in the 4,000 to 6,000 cells per lane that
the plan assumed. Nothing was padded and no function was cut.

The locked sign-off limit ``cells = 64000`` (a ceiling of twice the plan) is therefore missed, and the sign-off
size check will fail. That item stands in signoff/pending.
