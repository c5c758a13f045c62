Gerda-IMD specification
=======================

Gerda-IMD decides, for each luma macroblock of an H.264 High-profile intra picture that the upstream stage marks as
intra NxN, whether it is coded as intra 4x4 or intra 8x8 and with which prediction modes. Each candidate mode that the
upstream SATD stage proposes is predicted, transformed, quantised by a trellis that prices every level with CABAC bit
costs, reconstructed and measured by pixel-domain SSD. The cheaper of the two paths (P4, sixteen 4x4 blocks, and P8,
four 8x8 blocks) wins the macroblock, and its levels, modes and transform-size flag go to the entropy coder.

Records, beats and registers are defined in the interface description, Gerda-IMD interfaces. This specification defines
the algorithm, its fixed-point numerics and the micro-architecture. The reference model in model/ implements it bit
for bit, and where the two disagree the model is wrong.

References to "the standard" mean ITU-T Recommendation H.264, Advanced video coding for generic audiovisual services.

Costs and units
---------------

Every cost is expressed in units of 1/32 bit. A rate R is a sum of rate-table entries and of bypass bits at 32 units
each. A distortion enters the cost only after it has been scaled by the lambda factor of the macroblock's bank.

The lambda factor is F = M / 2^E, the number of cost units that one unit of SSD is worth, so F = 32 / lambda for the
usual mode-decision lambda in SSD per bit. Software writes it as one word per bank:

.. list-table:: Lambda factor word (BANK0_LAMBDA, BANK1_LAMBDA)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - M
     - mantissa, unsigned
   * - 15:12
     - reserved
     - written as 0, ignored
   * - 20:16
     - E
     - exponent, 0 to 31
   * - 31:21
     - reserved
     - written as 0, ignored

For example lambda = 0.85 x 2^((QP - 12) / 3) at QP 28 is 34.3, so F = 0.933, which is written as M = 3822 and
E = 12. The range covers every QP from 0 (F about 600) to 51 (F about 0.0046) with 11 or more significant bits when M
is kept at 2048 or above.

The cost of a block candidate is::

    J = D + R,  D = min(2^20 - 1, floor(SSD x M / 2^E))

where SSD is the sum of squared differences between the source and the clipped reconstruction over the block, and R is
the block's rate as defined in the section Decision. D is 20 bits, R is at most 19 bits, J is 21 bits. Every shift in
this specification is an arithmetic shift, and every division by a power of two rounds towards minus infinity unless a
rounding term is written.

A context state has 7 bits, valMPS in bit 6 and pStateIdx in bits 5:0 (0 to 62 in use). The rate table holds 128
entries of 8 bits. Entry 2 x pStateIdx + b is the cost of coding one bin in a context of state pStateIdx, with b = 1 when
the bin is the LPS (bin differs from valMPS) and b = 0 when it is the MPS. This specification writes that entry as
T[s][b].

Prediction
----------

Prediction follows the standard's Intra_4x4 sample prediction (clause 8.3.1.2) and Intra_8x8 sample prediction with
its reference sample filtering (clauses 8.3.2.2 and 8.3.2.2.1) exactly, and uses the standard's mode numbers.

.. list-table:: Prediction modes and the neighbours that they need
   :header-rows: 1

   * - Code
     - Mode
     - Needs
   * - 0
     - Vertical
     - above
   * - 1
     - Horizontal
     - left
   * - 2
     - DC
     - nothing
   * - 3
     - Diagonal_Down_Left
     - above
   * - 4
     - Diagonal_Down_Right
     - above, left, above-left
   * - 5
     - Vertical_Right
     - above, left, above-left
   * - 6
     - Horizontal_Down
     - above, left, above-left
   * - 7
     - Vertical_Left
     - above
   * - 8
     - Horizontal_Up
     - left

Above, left and above-left refer to the samples next to the block. Above-right samples are never required, because
the standard substitutes them when they are missing. For a 4x4 block p[x, -1] with x = 4..7 takes the value of
p[3, -1], and for an 8x8 block p[x, -1] with x = 8..15 takes the value of p[7, -1].

Neighbour samples
~~~~~~~~~~~~~~~~~

Inside the macroblock, a block predicts from the reconstruction of the earlier winners of its own path. P4 and P8 never
mix. P4 block 6 predicts from the P4 winners of blocks 1, 3, 4 and 5, and P8 block 1 from the P8 winner of block 0.
Samples outside the macroblock come from the neighbour store (line buffer, left column and corner registers) and are
available when the header's flag for that neighbour macroblock is set.

The above-right samples of a block are available in these cases only (4x4 block numbers in the standard's order, in
which block 5 is at x = 12, y = 0):

.. list-table:: Above-right availability
   :header-rows: 1

   * - Blocks
     - Above-right samples
   * - 4x4 blocks 0, 1, 4
     - available when the above macroblock is available
   * - 4x4 block 5
     - available when the above-right macroblock is available
   * - 4x4 blocks 2, 6, 8, 9, 10, 12, 14
     - always available
   * - 4x4 blocks 3, 7, 11, 13, 15
     - never available
   * - 8x8 block 0
     - available when the above macroblock is available
   * - 8x8 block 1
     - available when the above-right macroblock is available
   * - 8x8 block 2
     - always available
   * - 8x8 block 3
     - never available

The above-left sample of a block at (x, y) inside the macroblock is available when x > 0 and y > 0, comes from the left
macroblock when x = 0 and y > 0, from the above macroblock when x > 0 and y = 0, and from the above-left macroblock at
(0, 0).

Candidate masking
~~~~~~~~~~~~~~~~~

Each 4x4 block has three candidate slots and each 8x8 block has two. A slot is empty when its code is 9 to 15, when its
mode needs a neighbour that is not available for that block, or when the same code stands in a lower slot of the same
block. An empty slot takes no lane and no cycle. When every slot of a block is empty, DC is evaluated in slot 0. When two
candidates of a block have equal cost J, the lower slot wins.

Forward transforms
------------------

The residual is source minus prediction, 9 bits signed. The 4x4 transform is the standard's core transform
W = Cf X Cf^T with Cf rows (1, 1, 1, 1), (2, 1, -1, -2), (1, -1, -1, 1) and (1, -2, 2, -1), computed rows first. Its
outputs fit in 15 bits signed (the largest magnitude is 9180).

The 8x8 transform is applied to rows first and then to columns, each pass with the following butterfly on eight inputs
s0 to s7, in which every shift is arithmetic and is applied to the intermediate value exactly as written:

::

    a0 = (s0 + s7) + (s3 + s4)        a4 = (s1 - s6) + (s2 - s5) + ((s0 - s7) + ((s0 - s7) >> 1))
    a1 = (s1 + s6) + (s2 + s5)        a5 = (s0 - s7) - (s3 - s4) - ((s2 - s5) + ((s2 - s5) >> 1))
    a2 = (s0 + s7) - (s3 + s4)        a6 = (s0 - s7) + (s3 - s4) - ((s1 - s6) + ((s1 - s6) >> 1))
    a3 = (s1 + s6) - (s2 + s5)        a7 = (s1 - s6) - (s2 - s5) + ((s3 - s4) + ((s3 - s4) >> 1))

    d0 = a0 + a1                      d4 = a0 - a1
    d1 = a4 + (a7 >> 2)               d5 = a6 - (a5 >> 2)
    d2 = a2 + (a3 >> 1)               d6 = (a2 >> 1) - a3
    d3 = a5 + (a6 >> 2)               d7 = (a4 >> 2) - a7

The row pass output fits in 13 bits signed and the final output in 16 bits signed. In both sizes W[v][u] denotes the
coefficient of vertical frequency v and horizontal frequency u, and the scan is the standard's frame zig-zag scan.

Quantisation
------------

Let m = QP mod 6 and k = floor(QP / 6), with QP from the macroblock's bank. A coefficient is first quantised to the
nearest level::

    X = floor(abs(W) x MF / 2^(qbits - 8)),  q = floor((X + 128) / 256),  delta = X - 256 q

with qbits = 15 + k for 4x4 and 16 + k for 8x8. X carries 8 fraction bits, so delta is the rounding error in 1/256 of a
level (-128 to 127). q fits in 12 bits. The sign of the level is the sign of W, and q = 0 gives level 0 whatever the
sign. The multipliers MF are the usual flat-matrix values:

.. list-table:: 4x4 multipliers MF by m and position class
   :header-rows: 1

   * - m
     - u, v both even
     - u, v both odd
     - other
   * - 0
     - 13107
     - 5243
     - 8066
   * - 1
     - 11916
     - 4660
     - 7490
   * - 2
     - 10082
     - 4194
     - 6554
   * - 3
     - 9362
     - 3647
     - 5825
   * - 4
     - 8192
     - 3355
     - 5243
   * - 5
     - 7282
     - 2893
     - 4559

The 8x8 position classes are those of the standard's normAdjust8x8. Class 0 applies when u mod 4 = 0 and v mod 4 = 0, class 1
when u and v are odd, class 2 when u mod 4 = 2 and v mod 4 = 2, class 3 when one of u, v is 0 mod 4 and the other odd,
class 4 when one is 0 mod 4 and the other 2 mod 4, and class 5 otherwise.

.. list-table:: 8x8 multipliers MF by m and class
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 0
     - 13107
     - 11428
     - 20972
     - 12222
     - 16777
     - 15481
   * - 1
     - 11916
     - 10826
     - 19174
     - 11058
     - 14980
     - 14290
   * - 2
     - 10082
     - 8943
     - 15978
     - 9675
     - 12710
     - 11985
   * - 3
     - 9362
     - 8228
     - 14913
     - 8931
     - 11984
     - 11259
   * - 4
     - 8192
     - 7346
     - 13159
     - 7740
     - 10486
     - 9777
   * - 5
     - 7282
     - 6428
     - 11570
     - 6830
     - 9118
     - 8640

Level choices and their distortion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trellis chooses, for each coefficient, among at most three magnitudes, 0, q - 1 and q. When q = 0 only 0 exists,
and when q = 1 the choices q - 1 and 0 are the same, so only 0 and 1 exist. The choices are numbered by a 2-bit code:
0 for level 0, 1 for q - 1 and 2 for q.

Distortion enters the trellis relative to choice q. Subtracting the same amount from every choice at a position moves
every path by the same total, so the trellis decision is unchanged, and the block's true distortion is measured later
in the pixel domain. The increments are computed in imd_fwd from a per-class weight G (16 bits, 4 fraction bits, in
1/32 bit per squared level)::

    dD(q)     = 0
    dD(q - 1) = min(65535, floor(G x (256 + 2 delta) / 2^12))
    dD(0)     = min(65535, floor(G x q x (256 q + 2 delta) / 2^12))   for q <= 15
    dD(0)     = 65535                                                for q >= 16

For q = 1 both formulas give the same dD(0). Each increment is 16 bits and saturates as written.

The weight of a position class is the SSD that one level step adds at that class, converted with the lambda factor::

    G = min(65535, floor(L x M x 4^k / 2^(10 + E)))

where L is the SSD of one squared level at k = 0, in units of 2^-14, from the table below. The product L x M is 27 bits.
When 10 + E < 2k the quotient is a left shift, and it saturates like any other value. G depends only on the bank and
the transform size, so the up to nine weights of a macroblock are computed once, before its first coefficient.

.. list-table:: Level-step SSD L, 4x4
   :header-rows: 1

   * - m
     - u, v both even
     - u, v both odd
     - other
   * - 0
     - 6400
     - 6400
     - 6760
   * - 1
     - 7744
     - 8100
     - 7840
   * - 2
     - 10816
     - 10000
     - 10240
   * - 3
     - 12544
     - 13225
     - 12960
   * - 4
     - 16384
     - 15625
     - 16000
   * - 5
     - 20736
     - 21025
     - 21160

.. list-table:: Level-step SSD L, 8x8, by class
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 0
     - 6400
     - 6607
     - 6400
     - 6521
     - 6250
     - 6503
   * - 1
     - 7744
     - 7361
     - 7656
     - 7966
     - 7840
     - 7631
   * - 2
     - 10816
     - 10787
     - 11025
     - 10404
     - 10890
     - 10849
   * - 3
     - 12544
     - 12744
     - 12656
     - 12210
     - 12250
     - 12294
   * - 4
     - 16384
     - 15986
     - 16256
     - 16256
     - 16000
     - 16301
   * - 5
     - 20736
     - 20880
     - 21025
     - 20880
     - 21160
     - 20873

L is V^2 x N_u x N_v x 2^14 / 2^s, where V is the standard's dequantisation scale of the class, N is the squared norm
of the inverse transform's basis vector (4 and 2.5 for 4x4, 8, 9.03125 and 5 for 8x8) and s is 12 for 4x4 and 16 for
8x8. The 4x4 values are exact. The 8x8 values are rounded to the nearest integer, with halves rounded up.

Reconstruction
--------------

A level c is dequantised with the standard's flat scaling lists (weightScale = 16), which gives exactly:

- 4x4: d = c x V4 x 2^k
- 8x8, k >= 2: d = c x V8 x 2^(k - 2)
- 8x8, k < 2: d = (c x V8 + 2^(1 - k)) >> (2 - k)

V4 and V8 are the standard's normAdjust4x4 and normAdjust8x8 values for m and the position class (4x4: 10, 16, 13 for
both even, both odd, other at m = 0, and so on). The dequantised value fits in 16 bits signed for every level that the
quantiser can produce.

The inverse transforms are those of the standard (clause 8.5.12.2 for 4x4 and 8.5.13.2 for 8x8), rows first, each
followed by r = (h + 32) >> 6. With the largest dequantised value of every position taken independently, the row-pass
values fit in 18 bits signed for 4x4 and 19 bits for 8x8, and the column-pass values in 20 and 22 bits. These widths
are safe rather than tight, and no intermediate value needs saturation.

The reconstruction is Clip1(p + r), clipped to 0..255, and SSD is the sum of (source - reconstruction)^2 over the block
(20 bits for 4x4, 22 bits for 8x8).

Rate table and derived tables
-----------------------------

The rate table is written by software. Its default contents, which the testbench loads and the model computes, are::

    T[s][1] = min(255, floor(32 x -log2(pLPS(s)) + 1/2)),   T[s][0] = floor(32 x -log2(1 - pLPS(s)) + 1/2)

with pLPS(s) = 0.5 x a^s and a = (0.01875 / 0.5)^(1/63), the probability model on which the standard's state machine is
built. State 0 costs 32 for both bins and state 62 costs 181 for the LPS and 1 for the MPS.

Prefix runs are defined below through two cumulative tables of the rate table::

    CM[0] = 0,  CM[x] = CM[x - 1] + T[min(x - 1, 62)][0]            x = 1..63   (14 bits)
    CL[0] = 0,  CL[x] = T[x][1] + CL[transIdxLPS(x)]                 x = 1..62   (12 bits)

CM[x] is the cost of x MPS bins starting at state 0. CL[x] is the cost of LPS bins starting at state x and following the
standard's LPS transitions down to, but not including, state 0. CL[63] is T[63][1] and is never used. transIdxLPS is
the standard's state transition table (Table 9-45). Two fixed tables come from it, the chain end LPSN(s, n) (transIdxLPS
applied n times to s, for n = 1..13) and the depth D(s), the number of LPS transitions from s to state 0 (at most 13).

The tables define the prices. They are not stored, because every prefix is priced from a block-start state and the
lanes tabulate the 14 prefix costs of each prefix context once per block, bin by bin from the rate table, which gives
the same values.

Trellis
-------

The trellis quantises one candidate block. It visits the scan positions in reverse order, from N - 1 (15 or 63) down
to 0, one position per cycle. In every cycle each of its eight nodes takes the cheapest edge from the nodes of the
previous position. A node stands for the context class of coeff_abs_level_minus1 that the next level, in coding
order, will use. Coding order is reverse scan order for levels, so the trellis visits the levels in the order in which
CABAC codes them.

.. list-table:: Nodes
   :header-rows: 1

   * - Node
     - Path so far (in reverse scan order)
     - First-bin context
     - Prefix context
   * - 0
     - no nonzero level
     - 1
     - 5
   * - 1
     - one level of 1, none above 1
     - 2
     - 5
   * - 2
     - two levels of 1, none above 1
     - 3
     - 5
   * - 3
     - three or more levels of 1, none above 1
     - 4
     - 5
   * - 4
     - one level above 1
     - 0
     - 6
   * - 5
     - two levels above 1
     - 0
     - 7
   * - 6
     - three levels above 1
     - 0
     - 8
   * - 7
     - four or more levels above 1
     - 0
     - 9

Contexts are numbered by ctxIdxInc of coeff_abs_level_minus1 (0 to 9). A level of 1 moves node 0, 1, 2 to node 1, 2, 3
and leaves nodes 3 to 7 where they are. A level above 1 moves nodes 0 to 3 to node 4, node 4 to 5, 5 to 6 and nodes 6
and 7 to node 7. A level of 0 leaves the node unchanged.

Node state
~~~~~~~~~~

Each node carries a cost (20 bits), a rate (19 bits), the context states that its path has changed, and the choices
of its path. Costs saturate at 2^20 - 1. At the start of a block node 0 has cost 0 and rate 0, and nodes 1 to 7 have
cost 2^20 - 1. A saturated node can never be chosen at the end, because the path that takes choice q everywhere costs
at most 294,000.

Contexts 1, 2, 3, 5, 6, 7 and 8 are used at most once on any path, so whenever a node prices them they still hold
their block-start state. The first bin is priced from the path's own state, which differs between paths only for
context 4 at node 3 and context 0 at nodes 4 to 7. These two are carried per node for pricing.

Every prefix run, including the runs in context 9 at node 7, is priced from the block-start state of its context.
Context 9 is the only prefix context that a path can use more than once, and pricing it from its moving state would
chain two run lookups in the one-cycle node update. The cost of that simplification is confined to blocks with six
or more levels above 1.

The final states of all ten contexts must be exact, so a node also carries what its path did to the others. One
sufficient encoding is the node from which the path left nodes 0 to 3 (2 bits) together with the states of contexts
0, 4, 5, 6, 7, 8 and 9 where the path has changed them.

Edge rate
~~~~~~~~~

An edge from node p at position i with level L costs, in 1/32 bit:

- L = 0 from node 0: nothing, because the position lies after the last significant coefficient.
- L = 0 from nodes 1 to 7: significant_coeff_flag = 0 at position i.
- L > 0 from node 0 at i < N - 1: significant_coeff_flag = 1 and last_significant_coeff_flag = 1 at position i.
- L > 0 from nodes 1 to 7 at i < N - 1: significant_coeff_flag = 1 and last_significant_coeff_flag = 0.
- L > 0 at i = N - 1: no flag, because both are inferred at the last scan position.
- L > 0: the first bin of coeff_abs_level_minus1 (0 for L = 1, 1 otherwise) in the first-bin context of node p.
- L > 1: the prefix bins 1 to 13 in the prefix context of node p, that is min(L - 2, 13) ones followed by a zero when
  L <= 14.
- L >= 15: the Exp-Golomb (k = 0) suffix of L - 15, 2 floor(log2(L - 14)) + 1 bypass bits at 32 each.
- L > 0: the sign, 32.

The significant and last flags are priced from the block-start states of their contexts. CABAC codes the significance
map in forward scan order before the levels, so the trellis, which runs backwards, cannot know how a shared context
has moved by the time a flag is coded. For 4x4 every position has its own contexts, so the price is exact. For 8x8 the
positions share contexts through the standard's mapping for ctxBlockCat 5 (frame coded), and the trellis uses the
price of the block-start state. The lane then reprices the winner's map in coding order for the decision, and the
final states are exact in both sizes (section Final context states).

A single bin b in a context of state (s, valMPS) costs T[s][b != valMPS]. After it, an MPS moves s to min(s + 1, 62),
and an LPS moves s to transIdxLPS(s) and inverts valMPS when s was 0.

Prefix runs
~~~~~~~~~~~

The n ones of a prefix (n = min(L - 2, 13)) are priced in one step from the derived tables. With the block-start
state (s, valMPS) of the prefix context:

- valMPS = 1: the end state is e = min(s + n, 62), valMPS stays 1, and the cost is
  CM[e] - CM[s] + (s + n - e) x T[62][0].
- valMPS = 0 and n <= D(s): the end state is e = LPSN(s, n), valMPS stays 0, and the cost is CL[s] - CL[e].
- valMPS = 0 and n > D(s): the path reaches state 0, codes one more LPS there and inverts valMPS, and then codes
  n2 = n - D(s) - 1 MPS bins from state 0. The end state is e = n2 with valMPS = 1, and the cost is
  CL[s] + T[0][1] + CM[n2].

For L <= 14 the terminating zero is then priced as a single bin at the end state. The cost of a prefix is at most
13 x 255 and fits in 12 bits. Because every prefix depends only on the block-start state and on L, the prefix costs of
contexts 5 to 9 can be tabulated once per block for L = 2 to 15 (L above 15 costs the same prefix as 15). The same
formulas, applied to the path's own state, give the state that a node carries after the run.

Edge selection
~~~~~~~~~~~~~~

The cost of an edge is the predecessor's cost plus dD of its level choice plus its rate, saturated at 2^20 - 1. The
node's new rate is the predecessor's rate plus the edge rate. Each node takes the cheapest incoming edge. On equal
cost the edge from the lower predecessor node wins, and between edges from the same predecessor the smaller level
wins. Because an edge's cost into node 4 from nodes 0 to 3 is a sum of a part that depends only on the predecessor and a
part that depends only on the level, taking the best predecessor and the best level separately gives the same edge.
Ties among saturated costs may be broken in any order, because a saturated node never reaches the result.

After position 0, a 4x4 block adds the coded_block_flag bin to every node (0 for node 0, 1 for nodes 1 to 7) in the
context that imd_decide selects for the block, saturating at 2^20 - 1 as before. The node with the lowest cost wins,
the lowest node index on equal cost.
The block's rate is that node's rate plus, for 4x4, its coded_block_flag bin. An 8x8 block adds nothing, and its
coded_block_pattern bin is priced in the decision.

The largest rate of a block is below 2^19 for any rate table. The rate is never compared inside the trellis.

Traceback
~~~~~~~~~

The trellis result is the winning node's path, one choice per position, which gives the levels from q and the signs
of W. The lanes use register exchange for both sizes. Every node carries its path's 2-bit choice codes, which are
copied from the chosen predecessor and extended by one code each cycle, so the levels are known in the cycle after the
winner is chosen. This is what lets the 4x4 loop close in 14 cycles.

Final context states
~~~~~~~~~~~~~~~~~~~~

The context states after a block are those that CABAC would leave after coding the block's winner in standard order:
coded_block_flag (4x4), then the significant and last flags in forward scan order, then the levels in reverse scan
order. The level contexts come from the winning node. For 4x4 each significant and last context is used at most once,
so its final state is its start state advanced by its own bin, if it was coded. For 8x8 the flags that share a context
must be applied in forward scan order.

The 8x8 replay also gives the map's exact rate. Each coded significant and last bin is priced twice, from the state
that the replay has reached (the rate in coding order) and from the block-start state of its context (the price
inside the trellis). The trellis rate of the candidate is corrected by the difference of the two sums, so that R
contains the map's rate in coding order. For example, with nonzero levels only at scan positions 1 and 2, both last
flags use one context. At state 20 with valMPS 0 the trellis prices them T[20][0] + T[20][1], and the replay
T[20][0] + T[21][1], because the first flag moves the state to 21. The second flag, an LPS, leaves state 16. The
choice of levels inside the trellis still rests on the block-start price, so the winner of the trellis is not always
the cheapest choice under the exact rate.

Decision
--------

Block candidates
~~~~~~~~~~~~~~~~

The cost of a candidate is J = D + R (section Costs and units). Its rate R is:

- P4: the trellis rate including coded_block_flag, plus the mode bins.
- P8: the trellis rate with the map repriced in coding order, plus the mode bins, plus the coded_block_pattern bin
  of the block (1 when any level is nonzero).

R is then the rate at which CABAC, using the rate table, codes the candidate's chosen levels and modes, except for
prefix runs in context 9 of coeff_abs_level_minus1. These are priced from the block-start state of the context, so R
can differ from the coded rate in blocks with six or more levels above 1, where context 9 codes two or more prefixes.

The mode bins are priced from the path's current states of contexts 68 and 69. With the predicted mode
predMode, a mode equal to predMode costs prev_intra_pred_mode_flag = 1. Any other mode costs the flag 0 and then
rem = mode (when mode < predMode) or mode - 1, as three bins in context 69, least significant bit first, each priced
from the state that the previous bin left.

predMode is min(modeA, modeB), where modeA and modeB are the modes of the 4x4 blocks that contain the sample left of
and the sample above the block's top-left sample. A neighbour in an 8x8-coded macroblock has the mode of its 8x8
block, and a neighbour sent as an update record has DC (2). When either neighbouring macroblock is not available,
predMode is DC (2) whatever the other neighbour holds.

The candidate with the lowest J wins the block, the lowest slot on equal cost. The winner's context states, its mode
bins and (for P8) its coded_block_pattern bin become the path's current state. The winner's reconstruction becomes the
neighbour of the path's later blocks.

Coded flags and coded_block_pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coded_block_flag context of a 4x4 block is 93 + condA + 2 condB. condN is the coded flag of the neighbouring 4x4
block, taken from the path's own winner inside the macroblock and from the neighbour store outside it. condN is 1 when the
neighbouring macroblock is not available. A macroblock coded with 8x8 transforms stores, for each 4x4 block, the
nonzero flag of its 8x8 block. Update records supply their 16 flags directly.

The coded_block_pattern bin of 8x8 quadrant b8 uses context 73 + condA + 2 condB, where condN is 1 when the neighbouring
quadrant (left or above, inside the macroblock from the path's own results) has its CBP bit clear, and 0 when its bit
is set or the neighbouring macroblock is not available.

In P4 the bin of a quadrant is priced after its fourth block. When all four winners of the quadrant are zero, their
coded_block_flag bins are not in the bitstream. The four coded_block_flag contexts are then restored to the values they
held before the quadrant's first block, the four winners' coded_block_flag rates are subtracted from the path cost,
and the bin is priced as 0. Otherwise it is priced as 1 and the contexts stay as they are.

Macroblock
~~~~~~~~~~

Each path's cost is the sum of its four or sixteen block costs, with the coded_block_pattern bins and corrections
above, plus transform_size_8x8_flag (0 for P4, 1 for P8) in context 399 + condA + condB, where condN is the neighbouring
macroblock's transform-size flag (0 when it is not available). The bin moves its context, and the committed state
holds the state after it. Path costs are 25 bits. P8 wins only when its cost is lower than that of P4. The winning
path's states become the committed state, and the other path's are dropped.

mb_type, the chroma syntax and mb_qp_delta are not priced. mb_type is the same on both paths, and chroma and the QP
are decided elsewhere.

Macroblock state
----------------

The engine keeps, from one macroblock to the next, the neighbour store and the committed context state. The neighbour
store holds the bottom pixel row of every macroblock column (line buffer), the right pixel column of the last
macroblock, the pixel above-left of the next macroblock, and for each column and for the last macroblock the modes
and coded flags of the four 4x4 blocks along the bottom edge (or the right edge), the CBP bits and the transform-size
flag. Availability is taken only from the header flags, so the store is read only where a flag allows it.

A decide record writes its winner's reconstruction edges, modes, coded flags, CBP and transform-size flag into the
store and its winning path's final states into the committed state. Like a decide record, an update record first
keeps pixel 15 of the line-buffer word of its column as the above-left pixel of the next macroblock. It then writes
the edges, coded flags, CBP and transform-size flag from its data beats, with DC for all sixteen modes. Without states
it leaves the committed state unchanged, and with states the carried states become the committed state. A states-only
record changes only the committed state. A record with slice_start = 1 that carries no states first sets the committed
state to the initial states of the slice QP in its header. The output levels are the winner's trellis levels, the
modes are sent as prev_intra_pred_mode_flag and rem_intra_pred_mode against predMode, and the CBP is the winning
path's CBP.

Context state
-------------

The engine tracks 87 contexts, listed below in slot order. At a slice start every one is set from its (m, n) pair of
the standard's initialisation tables for I slices (Tables 9-12 to 9-33, Values of variables m and n for ctxIdx)::

    preCtxState = Clip3(1, 126, ((m x SliceQPY) >> 4) + n)
    pStateIdx = 63 - preCtxState,  valMPS = 0     when preCtxState <= 63
    pStateIdx = preCtxState - 64,  valMPS = 1     otherwise

SliceQPY is the slice_qp field of the slice-start record's header, and a value above 51 is taken as 51. It serves
only this initialisation. Every macroblock is quantised with the QP of its bank, which can differ from SliceQPY
because the coder sends mb_qp_delta, and no bank QP enters the initial states. For example, with SliceQPY 30 and a
first macroblock at QP 24, prev_intra4x4_pred_mode_flag (m = 13, n = 41) starts at preCtxState 65 (pStateIdx 1,
valMPS 1), as in the coder.

.. list-table:: Tracked contexts, slot order and initialisation values (I slices)
   :header-rows: 1

   * - Slot entries
     - ctxIdx
     - Syntax element
     - (m, n) in ctxIdx order
   * - 0 to 14
     - 134 to 148
     - significant_coeff_flag, 4x4 (ctxBlockCat 2)
     - (-13, 108), (-15, 100), (-13, 101), (-13, 91), (-12, 94), (-10, 88), (-16, 84), (-10, 86), (-7, 83), (-13, 87), (-19, 94), (1, 70), (0, 72), (-5, 74), (18, 59)
   * - 15 to 29
     - 195 to 209
     - last_significant_coeff_flag, 4x4
     - (26, -19), (22, -17), (26, -17), (30, -25), (28, -20), (33, -23), (37, -27), (33, -23), (40, -28), (38, -17), (33, -11), (40, -15), (41, -6), (38, 1), (41, 17)
   * - 30 to 39
     - 247 to 256
     - coeff_abs_level_minus1, 4x4
     - (-12, 92), (-15, 55), (-10, 60), (-6, 62), (-4, 65), (-12, 73), (-8, 76), (-7, 80), (-9, 88), (-17, 110)
   * - 40 to 43
     - 93 to 96
     - coded_block_flag, 4x4
     - (-3, 70), (-8, 93), (-10, 90), (-30, 127)
   * - 44 to 58
     - 402 to 416
     - significant_coeff_flag, 8x8 (ctxBlockCat 5, frame)
     - (-17, 120), (-20, 112), (-18, 114), (-11, 85), (-15, 92), (-14, 89), (-26, 71), (-15, 81), (-14, 80), (0, 68), (-14, 70), (-24, 56), (-23, 68), (-24, 50), (-11, 74)
   * - 59 to 67
     - 417 to 425
     - last_significant_coeff_flag, 8x8
     - (23, -13), (26, -13), (40, -15), (49, -14), (44, 3), (45, 6), (44, 34), (33, 54), (19, 82)
   * - 68 to 77
     - 426 to 435
     - coeff_abs_level_minus1, 8x8
     - (-3, 75), (-1, 23), (1, 34), (1, 43), (0, 54), (-2, 55), (0, 61), (1, 64), (0, 68), (-9, 92)
   * - 78 to 81
     - 73 to 76
     - coded_block_pattern, luma prefix
     - (-17, 127), (-13, 102), (0, 82), (-7, 74)
   * - 82
     - 68
     - prev_intra4x4_pred_mode_flag and its 8x8 form
     - (13, 41)
   * - 83
     - 69
     - rem_intra4x4_pred_mode and its 8x8 form
     - (3, 62)
   * - 84 to 86
     - 399 to 401
     - transform_size_8x8_flag
     - (31, 21), (31, 31), (25, 50)

These tables serve I slices only. A slice of another type starts from the states that an update record carries
(interface description, section Slices of other types), and inside it every macroblock coded elsewhere that codes a
tracked context arrives with the states that follow it. The engine then needs nothing else of the slice type,
because mb_type and the other syntax elements that differ from I slices are the same on both paths and are not
priced. The 8x8 significance contexts are those of frame coding, so field pictures and MBAFF frames are not
supported.

A context-state slot holds the 87 states in 10 words of 64 bits, grouped so that no word mixes the contexts of the two
paths. Words 0 to 4 hold the 4x4 residual contexts (entries 0 to 43), words 5 to 8 the 8x8 residual contexts (entries
44 to 77) and word 9 the shared contexts (entries 78 to 86). Within its group, entry j with offset k from the group's
first entry is placed in the group's word floor(k / 9), in field k mod 9 at bits 7f + 6 down to 7f. Unused fields and
bit 63 are 0.

P4 changes only words 0 to 4 and 9, and P8 only words 5 to 9. Each path therefore keeps its own words and the shared
word in its own snapshot macro, and the committed state is the P4 words of u_ctx_p4's committed slot, the P8 words of
u_ctx_p8's committed slot and the shared word of the last winner.

Micro-architecture
------------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - imd_src
     - Record framing, u_src_buf (two halves of 32 words), header fields and candidate masking
   * - imd_ctrl
     - Macroblock and block sequencing, lane dispatch, the two front-end beat buses, and imd_pred (u_pred)
   * - imd_fwd
     - One per lane. Residual, forward transforms, quantiser, trellis weights and distortion increments
   * - imd_trellis
     - COEF_LANES trellis lanes (imd_trellis_lane), the per-block pricing tables of each path, final context states
   * - imd_recon
     - COEF_LANES reconstruction slices (imd_recon_slice), u_recon_p4 and u_recon_p8
   * - imd_decide
     - Candidate costs, block and macroblock decisions, both paths' neighbour and state registers, u_line_buf,
       u_nbr_info, u_coef_cand, u_ctx_p4, u_ctx_p8, slice-start initialisation, the copy into u_coef_out
   * - imd_out
     - u_coef_out and the link beats
   * - imd_ahb, imd_regs
     - AHB-Lite subordinate and bridge (hclk), registers, banks and the rate table (core_clk)

Every unit except imd_ahb runs on core_clk. The rate table (128 x 8 bits) is wired from imd_regs to imd_trellis and
imd_decide and must not change while a record runs, which the write rule of the interface description guarantees.

Lanes
~~~~~

A lane is one imd_fwd instance with its trellis lane and reconstruction slice. It keeps its candidate's levels until
imd_decide has read them. P4 slot s always runs on lane s, and the three candidates of a P4 block start in the same
cycle, so the block's winner is known 14 cycles after the trellis settles. With two lanes the third candidate would
settle 16 cycles after the first, which is why COEF_LANES is at least 3.

.. list-table:: Lane use
   :header-rows: 1

   * - COEF_LANES
     - Lanes 0 to 2
     - Lane 3
     - Lane 4
     - Lanes 5 to 7
   * - 3
     - P4, then P8 on lanes 0 and 1 after the last P4 block
     - not present
     - not present
     - not present
   * - 4
     - P4 only
     - P8, both candidates of a block in turn
     - not present
     - not present
   * - 5 to 8
     - P4 only
     - P8 slot 0
     - P8 slot 1
     - not built

A lane that can only take 4x4 candidates carries no 64-entry storage, which keeps the P4 lanes small at COEF_LANES of
4 and above.

P4 block schedule
~~~~~~~~~~~~~~~~~

Cycles count from the blk_done_p4 of the previous block (mb_loaded for block 0), with all three slots used.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Event
   * - 0
     - imd_ctrl, imd_decide
     - imd_pred samples the neighbour registers, p4_ctx_valid starts the P4 pricing table
   * - 1 to 4
     - imd_ctrl
     - slots 0 to 2 predicted, fe4 beats to lanes 0 to 2, lane_start with the last beat
   * - 5 to 16
     - imd_fwd
     - transform, quantiser pipeline, first coefficient ready
   * - 16
     - imd_trellis
     - pricing table ready (16 cycles after p4_ctx_valid)
   * - 18, 19
     - imd_trellis
     - coefficient registered at the lane's input, flag rates registered
   * - 20 to 35
     - imd_trellis
     - one trellis update per scan position, 15 down to 0, settling in cycle S = 35
   * - S + 1
     - imd_trellis
     - coded_block_flag added, winning node and its choices registered
   * - S + 2 to S + 7
     - imd_recon, imd_trellis
     - dequantisation, inverse transform, prediction added and clipped, SSD, final context states
   * - S + 8
     - imd_recon
     - lane_done with rate, SSD, edges, states and levels
   * - S + 9 to S + 14
     - imd_decide
     - mode bins priced, costs compared, the winner's edges, mode, flags and states loaded, blk_done_p4

The 4x4 loop therefore takes 14 cycles from S, 8 in the lane and 6 in imd_decide, and a P4 block takes 49 cycles.
The front end takes 20 cycles, not the 8 that prediction and the forward transform alone would need, because the
pricing table of the next block can only be built from the states that the previous winner leaves.

P8 candidate schedule
~~~~~~~~~~~~~~~~~~~~~

The rows of an 8x8 candidate reach its lane one a cycle, and lane_start comes with the last row. It comes 13 cycles
after mb_loaded or after the lane_release that frees the lane, and 14 cycles after blk_done_p8 (at COEF_LANES = 3, after
the last blk_done_p4 for block 0). Counted from the last row, the column transform takes 8 cycles, the first trellis
update is in cycle 22 and the trellis settles in cycle 85. The winner is known at S + 2, and the lane asks for the rows
again (lane_replay, S + 14) to reconstruct them, because an 8x8 lane does not keep its source and prediction. lane_done
comes at S + 38, when the final states of the shared significance contexts are done (two positions a cycle) and the
map's rate has passed its two-stage lookup, and imd_decide releases the lane at S + 46, once it has the candidate's
cost. A P8 candidate thus holds its lane for 131 cycles from lane_start.

With one P8 lane (COEF_LANES = 4) the two candidates of a block take turns, and the block takes
13 + 131 + 13 + 131 + 1 = 289 cycles to blk_done_p8. With two P8 lanes the second candidate's rows follow the first's on
bus B after one idle cycle, so its lane_start comes 9 cycles later and the block takes 13 + 9 + 131 + 1 = 154 cycles. P4
source reads go first on u_src_buf, and the first row of a candidate also waits while P4 predicts, so a P8 candidate
that starts while P4 runs can start a few cycles late.

Macroblock cycle count
~~~~~~~~~~~~~~~~~~~~~~

A decide record takes 11 cycles from mb_start to mb_loaded (slot and neighbour reads), then the longer path, then 3
cycles to mb_decide. The next mb_start follows mb_decide by 24 cycles, one in FINISH, 20 in COMMIT (neighbour and slot
writes, left-column read-back) and three for mb_done and the start of the next record. The left-column read-back must
start after the last winner's rows are in the reconstruction memory, which for an 8x8 winner is eight cycles after its
win, so FINISH waits until seven cycles have passed since the last win_valid. At COEF_LANES of 3 and 4 this adds 3
cycles when the second candidate of the last P8 block wins, and at 5 to 8 it always adds 4, because the last P4 block is
the last win.

A slice start without states adds 94 cycles before mb_loaded. imd_decide_ctx_init computes the initial states one slot
field a cycle (90 cycles for ten words of nine fields), its pipeline takes three more, and LOAD starts in the cycle
after. A record with a slice start therefore takes 94 cycles more, back to back as well as alone.

.. list-table:: Cycles per decide record, every candidate used, every neighbour available, link never stalled
   :header-rows: 1

   * - COEF_LANES
     - P4
     - P8
     - Record
     - With slice start
     - FIGURE mb_cycles
   * - 3
     - 16 x 49 = 784
     - after P4, 1 + 4 x 154 + 3 = 620
     - 1,442 to 1,445
     - 1,536 to 1,539
     - 1,481
   * - 4
     - 784
     - beside P4, 4 x 289 + 3 + 14 = 1,173
     - 1,211 to 1,214
     - 1,305 to 1,308
     - 1,250
   * - 5 to 8
     - 784
     - beside P4, 4 x 154 + 3 + 22 = 641
     - 826
     - 920
     - 862

Record counts from mb_start to the next mb_start with decide records back to back. The P8 candidates that start while
P4 runs lose 14 cycles in all at COEF_LANES = 4, and 22 at 5 to 8, where P4 is the longer path. Every setting meets the
1,700 cycles of the requirement.

FIGURE mb_cycles, printed by the testbench's workload run, is the largest spacing of header beats on the source port,
and it is held to the last column of the table. That column bounds the spacing for records sent back to back in which
every decide record meets the conditions of the table and has no slice start. Update and states records may stand
between the decide records.

A header moves once the record ahead of it has been received, and that record is received after the rec_release of the
record two places ahead of it (mb_decide for a decide record). Its data beats enter u_src_buf while imd_ctrl reads the
buffer for the record that has just started, and the reads win. A header therefore follows the one before by the
spacing of the rec_release pulses of the third and fourth records ahead of it, plus the beats that the record ahead of
it has beyond the record before that, plus the cycles that its beats waited for reads beyond those of that record.

For decide records that meet the conditions, mb_start to mb_decide is fixed at 1,418, 1,187 and 798 cycles at
COEF_LANES = 3, 4 and 5 to 8. The pixels, QP, lambda, the rate table, the levels and the winning path do not change it.
A candidate mode that equals the predicted mode takes one bin in the pricer instead of four, which delays no cost, and
the copy into u_coef_out and the link beats of a record end long before FINISH or mb_decide of a later record waits for
them. Only the gap from mb_decide to the next mb_start varies, as given above. After a gap of 24 cycles the beats wait
for the reads of the first two P4 blocks, and at COEF_LANES = 4 also for the rows of the first P8 candidate, 8 and 16
cycles in all. After 27 they wait only for the four reads of block 0, and after 28, at 5 to 8, always 21 cycles. Between
decide records alone a header thus follows the one before by at most 27 + 1,418 + 8 - 4 = 1,449,
27 + 1,187 + 16 - 4 = 1,226 and 28 + 798 = 826 cycles.

An update record between two decide records has 6 beats against 37, and its five reads delay the beats of the decide
record after it, which adds 31 + 5 = 36 cycles to the spacing of the header that follows that decide record. A states
record (16 beats, 15 reads) adds 21 + 15 = 36 as well. The bound is therefore 27 + 1,418 + 36 = 1,481,
27 + 1,187 + 36 = 1,250 and 28 + 798 + 36 = 862. A slice start without states raises the bound by its 94 cycles, and by
188 when an update record with a slice start comes directly before a decide record with one.

The testbench's workload run gives FIGURE mb_cycles 1,226, at COEF_LANES = 4 only. The workload case in a copy of the
testbench with COEF_LANES overridden gave 1,449 at 3 and 826 at 5 and 8. Study cases outside the repository, written
with the reference model, sent decide records with every candidate used and every neighbour available, with the
pixels, QP, lambda, rate table, candidate modes and winning P8 candidate varied, and placed update records, states
records and slice starts between them. Every decide record took the fixed time above, 94 cycles more with a slice
start, and the largest spacings are listed below. COEF_LANES = 7 was not simulated.

.. list-table:: Largest spacing of header beats in the study cases
   :header-rows: 1

   * - COEF_LANES
     - Decide records only
     - With update or states records
     - With one slice start
     - With an update and a decide record that both start a slice
   * - 3
     - 1,449
     - 1,481
     - 1,575
     - 1,630
   * - 4
     - 1,226
     - 1,250
     - 1,344
     - 1,399
   * - 5, 6 and 8
     - 826
     - 862
     - 956
     - 1,011

Identical decide records that use every candidate, sent one at a time, take 94 cycles more from their last source beat
to their first link beat with a slice start than without (1,423 against 1,329 cycles at COEF_LANES = 4, 1,671 against
1,577 at 3 and 1,038 against 944 at 5). Sent back to back, a slice start delays the record's first link beat by 94
cycles, and the first link beat of the record ahead of it comes 16 cycles early. The copy of a record's levels into
u_coef_out gives way for 16 cycles to the level writes of the next record's first two P4 blocks, and a slice start moves
those writes past the copy. With slice_start set on every second record, the first link beats are therefore 1,321 and
1,195 cycles apart at COEF_LANES = 4 (1,552 and 1,426 at 3, 936 and 810 at 5), where records without slice start are
1,211 apart (1,442 at 3, 826 at 5).

Size
~~~~

The plan expected about 32,000 placed cells at COEF_LANES = 4, with 4,000 to 6,000 cells a lane. Trial synthesis of
the complete RTL gave 400,580 cells at COEF_LANES = 4 and 410,460 at 3 (runs, run 01). At 3, lanes 0 and 1 carry both
block sizes, so 3 is the larger setting. COEF_LANES stays at 4, the value nearest the planned size, and the planned
size is corrected to about 450,000 cells, of which about 49,000 are registers. That figure includes the register
stages that timing closure added after the trial and the forward replay of the 8x8 map (runs, run 09: 447,816
cells and 49,065 registers, run 18: 447,544 cells and run 20: 448,095 cells, each with 49,065 registers).

The trellis lanes and their shared tables take about half of it. Each lane prices 23 incoming edges a cycle, every
edge with its own flag, first-bin and prefix-run costs from the predecessor's carried states, and reads the rate
table eleven times a cycle for the contexts whose states differ between paths. The reconstruction and forward slices
take most of the rest, because each handles a whole block at once to keep the 4x4 loop within 14 cycles. No function
was cut to reduce the count and nothing was added to reach it.

Outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 6ce121a, the RTL of the layout of run 20. A later change of the RTL needs a reason from a
report, a review finding or a failing test, named in its commit message and in the design review or the run record
that shows it.

The core is sized from the netlist of run 10 at 52 % starting utilisation (synthesized cells and the nine macros) and
an aspect ratio of 1.6:1: 4,533.6 um x 2,827.4 um on the site grid (runs, run 10). With the margin of 4.8 um on each
side the die outline is 4,543.21 um x 2,843.105 um (12.92 mm2), from (0, 0) to (4,543.21, 2,843.105) in the block's
coordinates. Placed standard cells fill about 62 to 63 % of the core after scan, the clock trees and repair (runs 17
and 18).

The flow still sizes the core from each synthesis rather than from this outline. Run 18's die came out at
4,541.955 um x 2,842.32 um, 1.255 um narrower and 0.785 um lower than the outline above. Fixing the flow's core and
die to this outline is open.

Memories
~~~~~~~~

Each macro has one owner, which schedules every access. Where two requests can meet, the rule is given in the last
column. Pixel x of a pixel word is in bits 8x + 7 down to 8x, and a level word holds two levels of 16 bits, the lower
scan position in bits 15:0.

.. list-table::
   :header-rows: 1

   * - Instance
     - Owner
     - Address
     - Word
     - Accesses and order
   * - u_src_buf
     - imd_src
     - {half, beat}, beat 0 to 31
     - one source beat (pixel beat or update data beat)
     - Reads by imd_ctrl win. Incoming beats wait in a two-entry buffer, and src_ready falls while it is full.
   * - u_line_buf
     - imd_decide
     - {mb_x, h}
     - pixels 8h to 8h + 7 of the bottom row of column mb_x
     - At mb_start the two words above and the above-right word are read, and pixel 15 of the above row is kept as
       the next macroblock's above-left pixel before the commit overwrites it with the record's bottom row.
   * - u_nbr_info
     - imd_decide
     - mb_x
     - bits 15:0 modes of the bottom 4x4 blocks (bx in 4bx + 3:4bx), 19:16 their coded flags, 21:20 CBP bits 2 and 3,
       22 transform_size_8x8_flag
     - One read at mb_start, one write at the commit or at the update record's fifth data beat.
   * - u_coef_cand
     - imd_decide
     - {0, block, k} for P4 (k 0 to 7), {1, block, k} for P8 (k 0 to 31)
     - levels at scan positions 2k and 2k + 1
     - Winner level writes win, and the copy into u_coef_out reads in the remaining cycles. The copy of one
       macroblock always runs ahead of the next macroblock's writes into the same half.
   * - u_coef_out
     - imd_out
     - {half, index}, index as in u_coef_cand without the path bit
     - as u_coef_cand
     - Copy writes from imd_decide win, and the link reads in the remaining cycles. A half is written again only
       after its last beat has left.
   * - u_recon_p4
     - imd_recon
     - {half, block, w}
     - rows 2w (bits 31:0) and 2w + 1 (bits 63:32) of a 4x4 winner
     - Reads by imd_decide win, and a winner's write waits one cycle.
   * - u_recon_p8
     - imd_recon
     - {half, block, row}
     - one row of an 8x8 winner
     - As u_recon_p4.
   * - u_ctx_p4, u_ctx_p8
     - imd_decide
     - {slot, word}, slots 0 and 1 in turn, slot 2 slice start
     - one slot word (section Context state)
     - The committed slot is read at mb_start, the winner's words go to the path's other slot at the commit, and a
       slice start writes slot 2 before the load. An update record with states writes its words to slot 2 as they
       arrive, and slot 2 becomes the committed slot of both paths.

Unit interfaces
~~~~~~~~~~~~~~~

Signals run on core_clk, are active high and come from flops. A pulse is high for one cycle. Pixel i of a packed
vector is in bits 8i + 7 down to 8i, and a 4x4 block is packed in raster order. Per-lane signals are arrays indexed by
lane.

.. list-table:: imd_src to imd_ctrl
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - rec_valid
     - 1
     - an accepted record is complete, held until rec_release
   * - rec_kind, rec_slice_start, rec_bank
     - 1, 1, 1
     - header bits 0, 1 and 2
   * - rec_slice_qp
     - 6
     - header bits 29:24, 51 for a value above 51
   * - rec_states, rec_states_only
     - 1, 1
     - header bit 3 of an update record, and bit 30 when bit 3 is set
   * - rec_avail
     - 4
     - left, above, above-right, above-left in bits 0 to 3
   * - rec_mb_x, rec_mb_y
     - 7, 8
     - macroblock address
   * - rec_cand4, rec_cand8
     - 192, 32
     - masked slots, slot s of 4x4 block b in bits 12b + 4s + 3:12b + 4s, of 8x8 block b in 8b + 4s + 3:8b + 4s
   * - rec_release
     - 1
     - pulse from imd_ctrl, the record's half may be reused
   * - src_read, src_read_index, src_read_data
     - 1, 5, 64
     - source-buffer read by imd_ctrl, data three cycles after the request

The rec fields are stable from rec_valid to the cycle after rec_release. After masking every slot holds a legal mode
or a code above 8, and a block with no legal slot has DC in slot 0.

.. list-table:: imd_ctrl to imd_decide and the lanes
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - mb_start
     - 1
     - pulse, a record starts. mb_kind, mb_slice_start, mb_bank, mb_avail, mb_x, mb_y, mb_qp and mb_lambda are
       valid with it and held to the next mb_start
   * - mb_lambda
     - 17
     - {E, M} of the record's bank
   * - update_valid, update_index, update_data
     - 1, 4, 64
     - update record data beats 1 to 5, or 1 to 15 with states, index k in cycle mb_start + 4 + k
   * - blk4_start, blk4_block, blk4_modes, blk4_used
     - 1, 4, 12, 3
     - pulse with the lane_start of a P4 block, its luma4x4BlkIdx, the mode of slot s in bits 4s + 3:4s, the slots
       in use
   * - cand8_start, cand8_lane, cand8_block, cand8_slot, cand8_mode, cand8_last
     - 1, 3, 2, 1, 4, 1
     - pulse with the lane_start of a P8 candidate, its lane, block, slot, mode, and whether it is the block's last
   * - mb_decide
     - 1
     - pulse, every block of both paths is done and a half of u_coef_out is free
   * - fe4_valid, fe4_source, fe4_pred
     - lanes, 128, 128
     - bus A, a whole 4x4 candidate to one lane
   * - fe8_valid, fe8_replay, fe8_row, fe8_source, fe8_pred
     - lanes, 1, 3, 64, 64
     - bus B, one row of an 8x8 candidate, forward or replay, rows in order 0 to 7 with possible gaps
   * - lane_start, lane_path
     - lanes, lanes
     - pulse with a candidate's last forward beat, and its path (0 P4, 1 P8)

.. list-table:: imd_decide to imd_ctrl and the lanes
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - mb_loaded
     - 1
     - pulse, both paths' registers hold the macroblock's start values
   * - blk_done_p4, blk_done_p8
     - 1, 1
     - pulse, the path's registers hold the winner of the block last started
   * - lane_release
     - lanes
     - pulse, the lane may take a new candidate
   * - mb_done
     - 1
     - pulse, the next mb_start may follow
   * - nbr_p4_top, nbr_p4_left, nbr_p4_corner
     - 24, 16, 4 pixels
     - row above (x 0 to 15, then the above-right macroblock's pixels 0 to 7), column left, and the above-left
       pixel of the next block of each block row
   * - nbr_p8_top, nbr_p8_left, nbr_p8_corner
     - 24, 16, 2 pixels
     - the same for P8
   * - p4_ctx, p4_ctx_valid
     - 41 x 7, 1
     - slot entries 0 to 39 and the coded_block_flag context chosen for the next P4 block
   * - p8_ctx, p8_ctx_valid
     - 34 x 7, 1
     - slot entries 44 to 77 for the next P8 block
   * - lane_level_read
     - 6 per lane
     - even scan position to read

.. list-table:: Lanes to imd_decide
   :header-rows: 1

   * - Signal
     - Width per lane
     - Meaning
   * - lane_done
     - 1
     - pulse, the fields below are valid until lane_release
   * - lane_rate
     - 19
     - trellis rate including the coded_block_flag bin of a 4x4 block, with the map of an 8x8 block repriced in
       coding order
   * - lane_ssd
     - 22
     - SSD of the reconstruction
   * - lane_nonzero
     - 1
     - some level is nonzero
   * - lane_ctx
     - 41 x 7
     - final states in the p4_ctx or p8_ctx order, entry 40 the coded_block_flag context after its bin
   * - lane_edge_right, lane_edge_bottom
     - 8 x 8 bits each
     - right column and bottom row of the reconstruction (4x4 in entries 0 to 3)
   * - lane_level
     - 2 x 16
     - levels at scan positions lane_level_read and lane_level_read + 1, one cycle after the address

Inside a lane, imd_fwd passes each coefficient to imd_trellis and imd_recon with coef_valid and coef_ready,
carrying scan position, q (12 bits), sign, dD(q - 1) and dD(0) (16 bits each) and the dequantised value of q. The
trellis hands imd_recon the 2-bit choices of all positions. imd_decide starts the winner's write into u_recon_p4 or
u_recon_p8 with win_valid, win_lane, win_path, win_block and win_mb_half, and reads it back with recon_read.

.. list-table:: imd_decide to imd_out
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - out_free
     - 1
     - from imd_out, a half of u_coef_out is free
   * - coef_out_write, coef_out_index, coef_out_data
     - 1, 7, 32
     - copy of the winning levels into the free half
   * - out_post
     - 1
     - pulse, the half is complete, the fields below are valid
   * - out_mb_x, out_mb_y, out_qp, out_bank, out_slice_start, out_t8, out_cbp
     - 7, 8, 6, 1, 1, 1, 4
     - header fields of the macroblock
   * - out_modes
     - 64
     - {prev_intra_pred_mode_flag, rem_intra_pred_mode} of each block as on the link

Clocks, resets and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

core_clk runs every unit except imd_ahb, which runs on hclk. The two clocks are asynchronous, and the only crossings
are those of the register bridge:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Crossing
   * - bridge_request
     - imd_ahb to imd_regs
     - two-flop synchroniser u_request_sync in imd_regs, without reset
   * - bridge_address, bridge_write, bridge_write_data
     - imd_ahb to imd_regs
     - hclk registers without reset, loaded with the rise of the request and held until the next request, so they
       are stable for two or more core cycles before the synchronised request is seen
   * - bridge_acknowledge
     - imd_regs to imd_ahb
     - two-flop synchroniser u_acknowledge_sync in imd_ahb, without reset
   * - bridge_read_data, bridge_error
     - imd_regs to imd_ahb
     - core registers, loaded with the rise of the acknowledge and held until the next access, so they are stable
       before the synchronised acknowledge is seen
   * - core_rst_n
     - port to both domains
     - two-flop synchronisers u_core_reset_sync (core_clk) and u_hclk_reset_sync (hclk), for assertion and release

Every crossing is bounded by one base core period (7.25 ns) without clock latency and has no hold check. No clock
groups and no other false paths are used.

core_rst_n reaches the core through u_core_reset_sync and the hclk domain through u_hclk_reset_sync, and hresetn is
used directly in the hclk domain. Each synchroniser samples the port on its own clock, so the reset of each domain
asserts and releases just after an edge of that clock and is timed as a recovery and removal path from the
synchroniser. The hclk copy is sampled by the AHB state machine and clears bridge_request in the same edge, so the
request never changes between hclk edges. imd_regs takes a request only after it has seen u_request_sync low since
the core reset began, which keeps it from performing a request that the AHB port has already ended with ERROR. What
a reset of one domain does at each port, and the minimum core_rst_n pulse, are given in the interface description.
The forward slices, imd_trellis, imd_recon and imd_decide are released two core cycles after the rest, through a
shared flop and a flop of their own beside each unit (imd_reset_stage), and the table walker and trellis lanes one
cycle later still. Each stage asserts with the core reset and is bypassed in scan, so that the synchronised reset
reaches only a few loads across the core. No record can reach these units in those cycles, because src_ready stays
low until enable is written.
Flops that feed SRAM wrapper inputs have no reset, so that no reset edge can move a macro input between clock edges.

Clock gates are instances of imd_clock_gate, one per lane slice (imd_fwd, the trellis lane, the reconstruction slice),
per path's pricing tables, per neighbour and state register group of imd_decide, per configuration bank and for the
rate table, and for the source and output staging registers. Their scan enable opens every gate in shift, and in
capture they follow their functional enables.
