=====================
Gerda-IMD interfaces
=====================

Gerda-IMD has four interfaces: the source stream on the west edge, the coder link on the east edge, an AHB-Lite
subordinate for configuration on the south edge, and the scan ports. The source stream and the coder link run on
core_clk. The AHB-Lite port runs on hclk, which is asynchronous to core_clk, and reaches the core registers through a
one-entry request/acknowledge bridge. Everything that verification observes at the ports is defined here. The
algorithm and its numerics are defined in the specification.

Ports
=====

Input and output delays are given as a share of the clock period and count from the mean clock arrival at the port
registers. Every output is driven directly by a flop. Reset values apply while the named reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 9 18 12

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
   * - core_clk
     - in
     - 1
     -
     -
     - 7.25 ns
   * - core_rst_n
     - in
     - 1
     - async
     -
     -
   * - hclk
     - in
     - 1
     -
     -
     - 10 ns
   * - hresetn
     - in
     - 1
     - hclk
     -
     - recovery and removal
   * - src_valid, src_first
     - in
     - 1, 1
     - core_clk
     -
     - 45 %
   * - src_data
     - in
     - 64
     - core_clk
     -
     - 45 %
   * - src_ready
     - out
     - 1
     - core_clk
     - 0 (core_rst_n)
     - 45 %
   * - enc_valid
     - out
     - 1
     - core_clk
     - 0 (core_rst_n)
     - 65 %
   * - enc_data
     - out
     - 72
     - core_clk
     - 0 (core_rst_n)
     - 65 %
   * - enc_ready
     - in
     - 1
     - core_clk
     -
     - 65 %
   * - hsel, htrans, hwrite, hsize, hready
     - in
     - 1, 2, 1, 3, 1
     - hclk
     -
     - 50 %
   * - haddr
     - in
     - 12
     - hclk
     -
     - 50 %
   * - hwdata
     - in
     - 32
     - hclk
     -
     - 50 %
   * - hreadyout
     - out
     - 1
     - hclk
     - 1 (hresetn)
     - 50 %
   * - hresp
     - out
     - 1
     - hclk
     - 0 (hresetn)
     - 50 %
   * - hrdata
     - out
     - 32
     - hclk
     - 0 (hresetn)
     - 50 %
   * - scan_en, scan_mode
     - in
     - 1, 1
     - async
     -
     - 50 % of 40 ns in shift
   * - scan_in
     - in
     - SCAN_CHAINS
     - core_clk, hclk
     -
     - 50 % of 40 ns in shift
   * - scan_out
     - out
     - SCAN_CHAINS
     - core_clk, hclk
     - 0 in the RTL
     - 50 % of 40 ns in shift

scan_mode is held at 1 and scan_en follows the test sequence in test mode. In functional operation both are 0.
Chain SCAN_CHAINS-1 holds the hclk domain and the other chains hold the core domain. scan_out is tied low in the RTL
and the chains are stitched in the layout flow.

The source stream and the coder link are valid/ready interfaces. A beat moves in a cycle in which valid and ready are
both high. Once valid is high, the data and valid must hold until the beat moves. Ready may change in any cycle.
enc_ready steers only the load enable of the output register, so it may fall in any cycle without further condition.
While enc_valid is low, enc_data keeps the last beat that moved (0 after a core reset). hrdata changes only in the
last cycle of a read's data phase or in its ERROR response, and holds its value in every other cycle (0 after
hresetn).

Source records
==============

Every record starts with a header beat, which is marked by src_first = 1. The other beats of a record carry
src_first = 0. A decide record contains 37 beats: the header, four candidate beats and 32 pixel beats. An update
record contains six beats, the header and five data beats, or 16 beats when it carries context states. Records follow
each other without gaps in the beat count, but src_valid may be low between any two beats.
The records of a slice arrive in decoding order, which is raster order, with no record of another slice among them.
The left column and the above-left pixel are taken from the previous record, so they are right only in this order.

Header beat
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 16 50

   * - Bits
     - Field
     - Meaning
   * - 0
     - kind
     - 0 decide record, 1 update record
   * - 1
     - slice_start
     - the macroblock is the first of a slice
   * - 2
     - bank
     - configuration bank that the record uses
   * - 3
     - states
     - update records: ten context-state beats follow the data beats. Reserved in decide records.
   * - 4
     - avail_left
     - macroblock A (left) is available for prediction
   * - 5
     - avail_above
     - macroblock B (above) is available
   * - 6
     - avail_above_right
     - macroblock C (above right) is available
   * - 7
     - avail_above_left
     - macroblock D (above left) is available
   * - 14:8
     - mb_x
     - macroblock column, 0 to 127
   * - 15
     -
     - reserved, 0
   * - 23:16
     - mb_y
     - macroblock row, 0 to 255
   * - 29:24
     - slice_qp
     - SliceQPY of the slice when slice_start is 1, otherwise reserved. Values above 51 are taken as 51.
   * - 30
     - states_only
     - update records with states = 1: the record carries states and no macroblock. Reserved otherwise.
   * - 63:31
     -
     - reserved, 0

The availability flags already include slice and picture boundaries, so the engine needs no picture width. The
line buffer holds 16 pixels per macroblock column, which limits the frame width to 128 macroblocks (2,048 pixels).
Reserved bits are ignored.

slice_qp sets only the initial context states of the slice. Quantisation, the link header's QP and the trellis
weights always use the QP and lambda of the record's bank, so the first macroblock of a slice can be coded at a QP
other than SliceQPY.

Decide record
-------------

Beats 1 to 4 carry the candidate modes as 4-bit codes. Codes 0 to 8 are the intra 4x4 or 8x8 prediction modes of the
standard (0 vertical, 1 horizontal, 2 DC, up to 8 horizontal-up), and codes 9 to 15 mark an empty slot. A 4x4 block
has three slots and an 8x8 block has two. Blocks are numbered as luma4x4BlkIdx and luma8x8BlkIdx in the standard.

.. list-table::
   :header-rows: 1
   :widths: 8 14 50

   * - Beat
     - Bits
     - Content
   * - 1
     - 4b+3:4b
     - slot 0 of 4x4 block b, b = 0 to 15
   * - 2
     - 4b+3:4b
     - slot 1 of 4x4 block b
   * - 3
     - 4b+3:4b
     - slot 2 of 4x4 block b
   * - 4
     - 8b+3:8b
     - slot 0 of 8x8 block b, b = 0 to 3
   * - 4
     - 8b+7:8b+4
     - slot 1 of 8x8 block b
   * - 4
     - 63:32
     - reserved, 0

The slots are masked in imd_src as the specification defines (availability, block position and the above-right
substitution rule). A masked slot, a code from 9 to 15 and a code that repeats an earlier slot of the same block are
empty and take no lane. When a block has no legal slot left, DC is evaluated in slot 0. Equal costs go to the
lowest slot.

Beats 5 to 36 carry the 256 source pixels in raster order, eight pixels a beat. Beat 5 + 2y + h holds the pixels
x = 8h to 8h + 7 of row y, and pixel x is placed at bits 8(x - 8h) + 7 to 8(x - 8h). The leftmost pixel is therefore
in bits 7:0.

Update record
-------------

An update record describes a macroblock that another block codes (intra 16x16, I_PCM, or any inter type). Like a
decide record, an update record first keeps pixel 15 of the line-buffer word of its column as the above-left pixel of
the next macroblock. The engine then writes it into its neighbours with all prediction modes taken as DC. An update
record without states leaves the context state unchanged, and one with states = 1 sets the committed context state to
the states that it carries. It produces no output on the coder link.

.. list-table::
   :header-rows: 1
   :widths: 8 14 50

   * - Beat
     - Bits
     - Content
   * - 1
     - 8y+7:8y
     - reconstructed pixel (15, y), y = 0 to 7
   * - 2
     - 8(y-8)+7:8(y-8)
     - reconstructed pixel (15, y), y = 8 to 15
   * - 3
     - 8x+7:8x
     - reconstructed pixel (x, 15), x = 0 to 7
   * - 4
     - 8(x-8)+7:8(x-8)
     - reconstructed pixel (x, 15), x = 8 to 15
   * - 5
     - 15:0
     - coded flags, bit b for 4x4 block b, as a decoder uses them for coded_block_flag of a neighbour block
   * - 5
     - 19:16
     - coded_block_pattern luma bits, bit k for 8x8 block k, as a decoder uses them for the context of a neighbour
   * - 5
     - 20
     - transform_size_8x8_flag
   * - 5
     - 63:21
     - reserved, 0
   * - 6 to 15
     - 62:0
     - with states = 1, context-state words 0 to 9 in the slot format of the specification (section Context state),
       which the coder holds after the macroblock

The engine uses the coded flags and CBP bits as given. An I_PCM macroblock is therefore sent with all 16 coded flags
and all four CBP bits at 1, and an intra 16x16 macroblock with its CBP as coded (0000 or 1111). An update record that
starts a slice and carries no states also starts the slice's context state, computed from the slice_qp field of its
header.

A macroblock must be sent with states = 1 when it codes any context that the engine tracks (coded_block_pattern luma
bins, transform_size_8x8_flag, or luma residual). This holds for every inter macroblock except P_Skip and B_Skip. An
intra 16x16, I_PCM or skipped macroblock may be sent without states. Every carried state must have pStateIdx 0 to 62.

Slices of other types
---------------------

The engine computes initial states only from the initialisation tables of I slices. A P, SP or B slice must therefore
begin with an update record with slice_start = 1 and states = 1. When the first macroblock of the slice is coded
elsewhere, that record is its own update record with the states after it. When the first macroblock is intra NxN,
a states-only record (states_only = 1) comes first with the slice's initial states, and the decide record follows
with slice_start = 0, so the link header of that macroblock carries slice_start = 0. A states-only record ignores
mb_x, mb_y, the availability flags, slice_qp and data beats 1 to 5, leaves the neighbour store unchanged and names a
bank like any record. The engine decides intra NxN macroblocks in these slices as in I slices. Field pictures and
MBAFF frames are not supported.

Framing
-------

A beat with src_first = 1 always starts a new record. If the previous record is not complete, it is discarded and
leaves no trace. A beat with src_first = 0 where a header is expected is discarded. A record is accepted when its last
beat moves, and only accepted records are processed.

After a core reset the neighbours and context state are lost, so imd_src resynchronises. It discards every record
whose header has slice_start = 0 until a record with slice_start = 1 has been accepted. Discarded beats are still
taken with src_ready high. STATUS bit 4 shows the resynchronisation.

src_ready falls between records while enable is 0. It also falls when the engine holds two accepted records that it
has not started, or when the source buffer port is taken by reads. A record that has started is always taken to its
end once enable is cleared.

Coder link
==========

Each decided macroblock leaves as a header beat, a mode beat and 16 level beats for every 8x8 quadrant whose
coded_block_pattern bit is 1. A macroblock therefore takes 2 + 16 x (number of CBP bits set) beats. Macroblocks leave
in the order in which their decide records were accepted. Bits 71:70 give the beat type and bit 69 marks the last beat
of a macroblock.

.. list-table::
   :header-rows: 1
   :widths: 14 14 50

   * - Beat
     - Bits
     - Content
   * - all
     - 71:70
     - type: 0 header, 1 modes, 2 levels
   * - all
     - 69
     - last beat of the macroblock
   * - header
     - 6:0
     - mb_x
   * - header
     - 15:8
     - mb_y
   * - header
     - 21:16
     - QP used (the bank's QP)
   * - header
     - 27:24
     - coded_block_pattern luma bits, bit k for 8x8 block k
   * - header
     - 28
     - transform_size_8x8_flag
   * - header
     - 29
     - slice_start, copied from the source header
   * - modes
     - 4b+3
     - prev_intra_pred_mode_flag of block b
   * - modes
     - 4b+2:4b
     - rem_intra_pred_mode of block b, 0 when the flag is 1
   * - levels
     - 16j+15:16j
     - level at scan position 4k + j of the block, two's complement, j = 0 to 3
   * - levels
     - 67:64
     - block index (luma4x4BlkIdx, or luma8x8BlkIdx in bits 65:64)

All other bits are 0. In the mode beat, b runs over the 16 4x4 blocks, or over the four 8x8 blocks with bits 63:16 at
0. The flag and remainder are the syntax elements prev_intra4x4_pred_mode_flag and rem_intra4x4_pred_mode (or their
8x8 forms), so the coder needs no mode prediction of its own. The mode beat is the last beat when the CBP is 0.

Level beats cover the coded quadrants in ascending order. In a 4x4 macroblock a quadrant contains four blocks in
ascending luma4x4BlkIdx with four beats each, and in an 8x8 macroblock it contains one block with 16 beats. Within a
block the k-th beat holds scan positions 4k to 4k + 3 of the frame zig-zag scan. Blocks whose levels are all zero are
sent as zeros inside a coded quadrant.

A core reset can cut a macroblock short on the link. The next header beat then arrives before a beat with bit 69 set,
and the coder must drop the partial macroblock. Nothing else causes this.

Register map
============

Registers are 32-bit words at 12-bit byte addresses. Only word transfers (hsize = 2) to word-aligned addresses are
accepted. Fields not listed read 0 and ignore writes. Registers are placed in the core domain, so neither reset of
the AHB port alone changes them.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 8 10 44

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CONTROL
     - 0
     - RW
     - 0
     - enable. Cleared by core reset. While 0, src_ready is low between records.
   * - 0x004
     - STATUS
     - 0
     - RO
     - 1
     - idle. No record is partly received and no accepted record is unfinished.
   * - 0x004
     - STATUS
     - 1
     - RO
     - 0
     - bank 0 in use
   * - 0x004
     - STATUS
     - 2
     - RO
     - 0
     - bank 1 in use
   * - 0x004
     - STATUS
     - 4
     - RO
     - 1
     - resynchronising. imd_src discards beats until a slice-start header.
   * - 0x010
     - BANK0_QP
     - 5:0
     - RW
     - none
     - QP of bank 0, 0 to 51
   * - 0x014
     - BANK0_LAMBDA
     - 11:0
     - RW
     - none
     - mantissa M of the lambda factor of bank 0
   * - 0x014
     - BANK0_LAMBDA
     - 20:16
     - RW
     - none
     - exponent E of the lambda factor of bank 0
   * - 0x018
     - BANK1_QP
     - 5:0
     - RW
     - none
     - QP of bank 1
   * - 0x01C
     - BANK1_LAMBDA
     - 11:0, 20:16
     - RW
     - none
     - M and E of bank 1
   * - 0x100 to 0x17C
     - RATE_TABLE
     - 31:0
     - WO
     - none
     - rate table, four entries a word

The lambda factor is F = M / 2^E cost units per unit of SSD, as the specification defines it in section Costs and
units. Reset values are those after a core reset. The banks and the rate table are not reset, so their contents are
undefined after power-up and kept across every later reset. Software must load both before it sets enable.

The rate table has 128 entries of 8 bits, indexed by i = 2 x pStateIdx + (bin is LPS). Entry i is placed in the word
at 0x100 + 4 x (i / 4), bits 8 x (i mod 4) + 7 to 8 x (i mod 4). The specification gives its default values.

A bank is in use from the cycle after the header beat of a record that names it moves on the source port until that
record is finished. A decide record is finished when the last beat of its macroblock moves on the coder link. An
update record is finished when the engine has written its neighbours. A record that is discarded holds its bank until
imd_src has taken in the beat that ends it, which is its last beat or the next header beat. That can be a few cycles
after the beat moves, while imd_ctrl reads the source buffer. A record uses the bank values that are stored when it is
accepted.

Error responses
---------------

Every error is the two-cycle ERROR response of AHB-Lite. A refused write changes nothing, and hrdata is not defined
with an ERROR response.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Case
     - Decided in
   * - A transfer that meets a core reset, with the exception and the edges given in section Resets
     - hclk domain
   * - hsize other than 2, or haddr bits 1:0 not 0
     - hclk domain
   * - An address that is not in the map
     - hclk domain
   * - A write to STATUS, or a read of RATE_TABLE
     - hclk domain
   * - A write to BANK0_QP or BANK0_LAMBDA while bank 0 is in use (bank 1 likewise)
     - core domain
   * - A QP write of a value above 51
     - core domain
   * - A RATE_TABLE write unless enable is 0 and idle is 1
     - core domain

Transfers with htrans IDLE or BUSY, or with hsel or hready low, get a zero-wait OKAY response and have no effect.

A transfer that reaches the core keeps hreadyout low until the core's answer returns. Its request rises at the first
hclk edge after its address phase. The core answers at the third core_clk edge after that (two edges in
u_request_sync, one in the answer register), which at 7.0 or 7.25 ns is 14 to 21.75 ns later. u_acknowledge_sync
therefore shows the answer at hclk edge 3 or 4 after the request, and hreadyout rises at the next edge.

The handshake has four phases, so a new request waits until the previous acknowledge is seen low. The previous
request falls at the edge at which its hreadyout rises, or at which hresp rises when the core refused it. The core
clears its acknowledge at the third core_clk edge after that, and u_acknowledge_sync shows it low at hclk edge 3 or 4
after the previous request falls. The new request rises at the next edge, or at the first edge after its own address
phase if that is later.

.. list-table:: Wait states of a transfer that reaches the core (core_clk 7.0 or 7.25 ns, hclk 10 ns, any phase)
   :header-rows: 1
   :widths: 46 16 24

   * - Address phase sampled
     - Wait states
     - Completes at edge
   * - Three or more cycles after the last transfer that reached the core completed
     - 5 or 6
     - 6 or 7
   * - Two cycles after it completed
     - 5 to 7
     - 6 to 8
   * - One cycle after it completed
     - 6 to 8
     - 7 to 9
   * - At the edge at which it completed
     - 7 to 9
     - 8 to 10

Edges count from the edge that samples the address phase, and a wait state is a cycle with hreadyout low and hresp
at OKAY. The figures hold also where a synchronizer takes a change one edge late. A transfer that the core refuses
has the same wait states, followed by the two cycles of its ERROR response, so it completes one edge later. After a
transfer that the core refused, count from the edge before the one at which it completed.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 50

   * - Requests
     - Outcome
   * - Bank write against a record that names the bank
     - The core evaluates the in-use rule in the cycle in which the request arrives, about three core cycles after the
       AHB data phase starts. Within eight core cycles of the record's header beat or of the end of its use, either
       outcome can occur. Outside that window the outcome follows the rule.
   * - Write to the other bank
     - Always accepted. The record that names the first bank is not affected.
   * - Rate table write against enable or traffic
     - Refused unless enable is 0 and idle is 1 when the request arrives. Clearing enable takes effect at the next
       record boundary, so idle becomes 1 only after the current record has been finished.
   * - u_src_buf: source writes against reads by imd_ctrl
     - Reads win. Source beats wait in a two-entry buffer, and src_ready falls while it is full.
   * - u_coef_out: copy writes from imd_decide against reads by imd_out
     - Copy writes win. imd_out reads in the cycles left over.
   * - u_line_buf, u_nbr_info, u_coef_cand, u_ctx_p4, u_ctx_p8
     - Owned by imd_decide, which schedules every access itself. The specification states the order.
   * - u_recon_p4, u_recon_p8
     - Owned by imd_recon, which schedules every access itself. The specification states the order.
   * - Core reset against a source beat
     - Beats can move up to core_clk edge 2 after core_rst_n falls, and src_ready is low after it (section Resets).
       A record cut short is discarded.
   * - Core reset against the coder link
     - Beats can move up to core_clk edge 2 after core_rst_n falls, and enc_valid is low after it. The coder drops
       the partial macroblock at the next header.
   * - Core reset against an AHB transfer
     - The transfer ends with ERROR, unless the answer of the core has passed the acknowledge synchronizer by hclk
       edge 2 (section Resets). It then ends with that answer. A write that ends with ERROR may or may not have taken
       effect. The bank and table registers keep whichever value results.
   * - hresetn against an outstanding request
     - A request that has reached the core completes with its own address and data. The response is lost. A later
       transfer waits until that handshake has ended.
   * - hresetn against a transfer not yet launched
     - A transfer whose address phase was sampled but whose request had not risen when hresetn fell is dropped. The
       register keeps its value.
   * - The first transfer after each reset ends
     - Accepted normally (see below).

Resets
======

core_rst_n is sampled by two flops in each clock domain, by u_core_reset_sync on core_clk and by u_hclk_reset_sync
on hclk. Both its assertion and its release therefore reach the flops of a domain just after a rising edge of that
domain's clock, and a core reset changes every port only just after an edge of its own clock. Both clocks must run
while core_rst_n is low, and core_rst_n must stay low for at least 30 ns, so that the two domains are in reset
together. The hclk copy can take three hclk periods (30 ns) to assert, and the core copy is released no earlier than
one core_clk period after the rise, so a 30 ns pulse keeps the core in reset for at least 7 ns after the hclk copy
has asserted. hresetn is released synchronously to hclk, as AHB-Lite requires, and is used without a synchronizer.
It sets hreadyout, hresp and hrdata at once and clears the bridge's state machine at the next rising edge of hclk,
which must therefore run while hresetn is low. A request is launched to the core whole or not at all, and never at
an hclk edge at which hresetn is low, so hwdata is not sampled at such an edge. With scan_mode
at 1 both synchronizers pass the raw port.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34

   * - Port
     - core_rst_n alone
     - hresetn alone
   * - src_ready
     - 0 during reset. Stays 0 until enable is written to 1. Then records
       are discarded until a slice-start record has been accepted.
     - No effect.
   * - enc_valid, enc_data
     - 0 during reset. Macroblocks not yet sent are lost.
     - No effect.
   * - AHB-Lite port
     - Every transfer with hsel, hready and htrans[1] at 1 ends with ERROR, except one whose answer has passed the
       acknowledge synchronizer by hclk edge 2.
     - hreadyout 1, hresp 0 and hrdata 0 during reset. An outstanding request completes in the core.
   * - Registers
     - enable cleared. Banks and rate table kept.
     - No effect.

Edges of each clock are counted from its first rising edge after the change of core_rst_n. The synchronized copy of
a domain changes just after edge 2. It changes just after edge 3 instead when the change of core_rst_n falls inside
the setup and hold window of edge 1, and every edge given below is then one later. A transfer completes at the edge
at which hreadyout is sampled high.

After core_rst_n falls, src_ready, enc_valid and enc_data keep working up to core_clk edge 2, so a beat can still
move at edges 1 and 2. They are 0 from just after edge 2 until the end of the reset. At the AHB port the outcome of a
transfer depends on how far it has come.

.. list-table::
   :header-rows: 1
   :widths: 40 30 16

   * - Transfer at the fall of core_rst_n
     - Outcome
     - Completes at edge
   * - In its data phase, with the answer of the core through the acknowledge synchronizer at edge 1 or 2
     - the core's own response
     - 2 or 3 (OKAY), 3 or 4 (ERROR)
   * - In its data phase, otherwise
     - ERROR, with hresp rising at edge 3
     - 5
   * - Address phase sampled at edge k, k of 1 or 2
     - ERROR, or ERROR at once for a transfer that the hclk domain refuses by itself
     - 5, or k + 2 when refused at once
   * - Address phase sampled at edge k, k of 3 or more
     - ERROR at once
     - k + 2

An answer of the core that arrives later is dropped, so a write can end with ERROR although the core has performed
it. A transfer whose address phase is held by the wait states of another is sampled at the edge at which that one
completes, so the transfer behind one that ends at edge 5 completes at edge 7.

After core_rst_n rises, the core leaves reset just after core_clk edge 2, and src_ready stays 0 until enable is
written. At the AHB port the outcome depends on the hclk edge at which the address phase is sampled.

.. list-table::
   :header-rows: 1
   :widths: 40 46

   * - Address phase sampled at edge
     - Outcome
   * - 1 or 2
     - ERROR
   * - 3
     - accepted, or ERROR when the rise of core_rst_n falls inside the window of edge 1
   * - 4 and later
     - accepted

The core takes a request only after it has seen the request line low since its reset began. A request that the
AHB port has already ended with ERROR is therefore never performed after the reset, and its answer cannot complete a
later transfer. A shorter pulse of core_rst_n can reach one domain only, and the AHB port can then keep a transfer
in wait states until the next core reset.

After hresetn, a transfer whose address phase is in the first cycle after the release is accepted normally, though it
may be held with wait states until an earlier handshake has ended. After a core reset, the first beat on the source
port moves in the first cycle in which src_ready is high.
