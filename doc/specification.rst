.. ============================================================================
.. specification.rst -- engine specification, floorplan and clocking
.. ============================================================================

#############################
FP8 GEMM engine specification
#############################

=========
1. Design
=========

The engine multiplies FP8 matrices into FP32 and writes the results back as FP8
with a delayed power-of-two output scale. Operands arrive on two 512-bit
streams, configuration and jobs on a 64-bit command stream, and each result
block leaves through eight 64-bit bank write ports twice, once row-major and
once transposed. One engine sits between its operand buffers and its output
scratchpad, and the die carries 1,024 of them.

The engine contains a control top and a 4x4 array of one hardened partition.
Each tile holds a 2x2 block of output lanes, so the array holds 8x8 lanes. A
lane adds a K-wide FP8 dot product into an FP32 accumulator every cycle, which
gives 64·K multiply-accumulates a cycle for reduction lengths of 8·K and more.
The design uses K = 8, so the array does 512 multiply-accumulates a cycle.

1.1 Levels and names
--------------------

The two levels below are named the same way in every document, script and
sign-off configuration.

+-----------+-----------------+--------------------------------------+------------------------------+
| Level     | Module          | Instances                            | Macros                       |
+===========+=================+======================================+==============================+
| partition | ``gemm_tile``   | 16, ``u_tile_R_C`` (row R counted    | none                         |
|           |                 | from the north, column C from the    |                              |
|           |                 | west)                                |                              |
+-----------+-----------------+--------------------------------------+------------------------------+
| top       | ``gemm_engine`` | 1                                    | the 16 tiles and one         |
|           |                 |                                      | ``fakeram7_256x32`` (history |
|           |                 |                                      | SRAM)                        |
+-----------+-----------------+--------------------------------------+------------------------------+

The cell counts of each level, taps aside, are listed below against the plan
of the requirements. All of them belong to the release layout of run
release-1.3. The synthesis counts are those of the synthesis report, and the
others are counts of the placed and routed databases. The spare cells of
section 6.6 join the layout at placement and are counted apart, so the
placement and routing columns hold the logic alone.

+------------------+------------+------------+------------+-------------+----------------+
| Level            | Synthesis  | Placement  | Routing    | Spare cells | Plan           |
+==================+============+============+============+=============+================+
| tile, each       | 20,288     | 21,962     | 22,085     | 70          | about 25,000   |
+------------------+------------+------------+------------+-------------+----------------+
| top              | 36,186     | 48,570     | 54,181     | 760         | about 17,000   |
+------------------+------------+------------+------------+-------------+----------------+
| engine, 16 tiles | 360,794    | 399,962    | 407,541    | 1,880       | about 417,000  |
| and the top      |            |            |            |             |                |
+------------------+------------+------------+------------+-------------+----------------+

The tile has 2,460 flops, and its routed outline is 71.28 x 71.28 um
(section 6.2). It lies 12% below its planned 25,000 cells, because K = 8 is
the value whose count lies nearest (section 7.8). Layout adds 1,797 cells to
it: port buffers and repair in placement, then the clock tree's 117 cells
and hold buffers.

The routed top holds 3.2 times the 17,000 cells of the requirements, and 2.5
times the 22,000 that the plan reaches with the 5,000 cells of the bank queues
(section 7.5). Of its 36,186 synthesized cells, 15,512 are flops, which alone
come close to the planned 17,000. Among them are the 4,864 flops of the bank
queues (section 7.5) and the feeders' beat buffers of three 512-bit beats a
stream (section 2.2). Placement adds 12,384 cells, the ports' buffers and the
buffers of repair, and the clock tree and routing add 5,611 more. The routed
top holds 5,007 hold buffers, most of them on the operand port registers
(3,078) and between registers (847), and 994 clock tree cells, which are
the hand-placed buffers and the L's register tree of section 6.4 (make target
``engine-classes``). The earlier layout of run engine-signoff-second routed
the top at 80,278 cells, and the count fell because the scan chains are now
stitched again by clock leaf after the clock tree (section 5.3), hold repair
takes the kit's delay cells, and repair on global routes no longer buffers
nets where no limit fails (run record *Top cells by class and hold buffer
causes*).

The engine thus holds 407,541 cells of logic, 2.3% fewer than the 417,000 of
the requirements, because each tile lies 12% below its share, and 1,880 spare
cells besides. Sign-off's size check counts 36,163 cells of the synthesized
top, buffers and ties aside, against its limit of 51,000, which is one and a
half times the 34,000-cell setting (run release-1.3).

K is a parameter of the RTL package (``gemm_pkg::K``). Only 2, 4 and 8 are
supported, so that a 512-bit beat holds whole slices. The first synthesis set
K = 8 by the rule of section 7.8, so a beat carries exactly one slice.

1.2 Clock and modes
-------------------

There is one clock, ``clk``, and no other clock domain. Two modes are signed
off, as listed below. The ``shift`` mode leaves ``scan_en`` and ``test_mode``
free, so that it times the shift through every chain, a capture at the shift
rate, and the trees of both controls.

=========  =================  ===========  =============
Mode       Clock period       ``scan_en``  ``test_mode``
=========  =================  ===========  =============
``func``   1.25 ns (800 MHz)  0            0
``shift``  10 ns (100 MHz)    free         free
=========  =================  ===========  =============

1.3 Targets
-----------

The engine is signed off against the targets below. The port budgets are given
with the ports in the interface specification, section 1.

+-------------------+--------------------------------------------------------------+
| Item              | Target                                                       |
+===================+==============================================================+
| corners           | 800 MHz at SS (0.63 V, 100 C), setup and hold at SS and FF   |
|                   | in both modes, extracted parasitics, 5% OCV                  |
+-------------------+--------------------------------------------------------------+
| clock uncertainty | setup 38 ps, hold 8 ps                                       |
+-------------------+--------------------------------------------------------------+
| clock insertion   | at most 595 ps from ``clk`` to any flop                      |
+-------------------+--------------------------------------------------------------+
| clock skew        | at most 100 ps across both levels                            |
+-------------------+--------------------------------------------------------------+
| tile outline      | square, 58% starting utilization, M1 to M6, every instance   |
|                   | in orientation R0                                            |
+-------------------+--------------------------------------------------------------+
| top routing       | M1 to M7 for signals, M8 and M9 for power                    |
+-------------------+--------------------------------------------------------------+
| channels          | at most 10 um wide, each tile-to-tile port pair on one layer |
|                   | and one track                                                |
+-------------------+--------------------------------------------------------------+
| threshold voltage | SLVT at most 28% of cells at each level and overall, LVT     |
|                   | open                                                         |
+-------------------+--------------------------------------------------------------+
| static IR drop    | at most 3% of the 0.7 V TT supply (21 mV) per rail, the      |
|                   | history SRAM counted at 3 mW                                 |
+-------------------+--------------------------------------------------------------+
| throughput        | 64·K MACs a cycle (512 at K = 8) at reduction length 8·K,    |
|                   | with no array stall                                          |
+-------------------+--------------------------------------------------------------+

============
2. Data flow
============

2.1 Slices and pairs
--------------------

A slice is the work of one cycle: eight A rows and eight B columns of K
elements each, for one of two interleaved output blocks. A reduction of length
R = n·K takes n steps a block. The two blocks of a pair are interleaved slice by
slice (block 0 step 0, block 1 step 0, block 0 step 1, and so on), and their 2n
slices form a pair. A job is a sequence of P pairs. Interleaving gives each
accumulator two cycles between updates, which the two-cycle recurrence of
section 2.4 needs. Full rate therefore needs n of 8 or more (section 7.1).

2.2 Feeders
-----------

The A feeder in the west arm unpacks each operand beat into its 8/K slices and
delays tile row r by r cycles. The B feeder in the north arm unpacks B the same
way and delays tile column c by c cycles. Six control bits travel with A: valid,
block, first step, last step, A format and B format. Each stream has a beat
buffer of two beats, or three at K = 8, where a pair's last two slices lie in
two beats and must both be held before the first of them issues. The feeders
issue slices under the rules of section 2.8. The beat and slice layouts are
given in the interface specification, section 3.

2.3 Tile hop
------------

A data and control, B data, the reset and the drain are registered at the
tile's input pins and forwarded from those registers, so each hop between
neighbouring tiles takes exactly one cycle. With the feeders' delays, tile
(r, c) sees a slice r + c cycles after tile (0, 0), and every lane sees its A
row and its B column in the same cycle.

2.4 Lane
--------

Ahead of the accumulate loop, each lane decodes its K operand pairs, forms the
exact products with their exponents ea + eb, and aligns them to the largest
product exponent. The loop has two register stages. It takes the accumulator
and the K products, truncates each addend on the grid set by the largest
exponent, sums them exactly, normalizes and rounds once, as the arithmetic
specification defines. The truncation must be done per addend inside the loop,
because a product sum formed first and truncated as one addend rounds
differently (the arithmetic specification, section 7, examples 1 and 2). On a
block's last step the result is loaded into that block's shadow register, and
the accumulator restarts from the next pair's first step. The cycle of each
stage is given in the interface specification, section 11.3.

2.5 Drain
---------

Each column pair of tiles drains north on 64 data bits and a valid bit. The
drain register at a tile's north pins loads either the tile's own shadow values
or the word at its south pins. Tile row r inserts its four words (lane row 0
block 0, lane row 0 block 1, lane row 1 block 0, lane row 1 block 1) in four
consecutive cycles, starting 2r + 5 cycles after its own capture of block 0's
last slice. The input ``tile_row``, tied at the top, gives r. Every column pair
then delivers a pair's 16 words to the top in 16 consecutive cycles, ordered by
block row and block, and column pair c arrives c cycles after column pair 0.

2.6 Output path
---------------

The output path sits in the north arm. Each value is dequantized by the job's
input scales, counted in the job's amax, cast to the output format with the
job's output scale and deskewed, so that the four column pairs line up. The
max-abs reduction takes eight FP32 values a cycle. A job context index travels
with each column pair's values and is delayed like them, so at a job boundary
every value is dequantized, cast and counted with its own job's parameters. The
amax unit keeps a partial maximum per column pair and context and merges them
when the job's last value has passed.

Each aligned output row becomes one 64-bit row-major word. Each block also has
an 8x8-byte transpose buffer. When a block's last row is in, its eight column
words move to the bank queues together, so no column word waits for a later
pair or for the end of the job.

2.7 Bank writes
---------------

The row word of block row i goes to bank i, and the column word of block
column j goes to bank (j + 4) mod 8. Each bank has its own write queue of eight
words in front of its port (section 7.5). A pair puts exactly four words on
every bank, two row words and two column words. With every ``wr_ready`` high,
the row words of a pair reach the banks one a cycle and the column words of a
finished block reach all eight banks at once. Bank 7 receives block row 7 and
block column 3 in the same cycles, so its queue alone takes two words a cycle.
Every bank writes at most one word a cycle, and no queue grows at full rate.

2.8 Issue rules
---------------

The feeders issue slices in stream order, at most one a cycle, under four
rules.

1. A slice issues only when its A and B operands are both present.
2. A pair's last two slices (the last steps of block 0 and block 1) issue in
   consecutive cycles. Block 0's last slice is held until block 1's last slice
   is also present and the room check passes.
3. Block 0's last slice issues only when every bank has room for four words
   beyond all words already reserved and the output path has a free pair
   descriptor (four are held, each from the reservation until its pair's last
   word is written). Four words are reserved on every bank in that cycle, and
   a word frees its room when it is written.
4. A pair's last slice issues at least 16 cycles after the previous pair's last
   slice, counted between the cycles in which they actually issue. The first
   pair after a reset does not wait.

Rule 2 is needed because a tile drains block 0 and block 1 of a lane row in
consecutive cycles, and a capture left behind would let stale values drain.
Rule 3 reserves the room before any word of the pair exists, so once a pair's
last slice has issued its 32 words reach the banks without any stall of the
array. Back-pressure from the banks holds only a later pair's last slices at
the feeders. Rule 4 follows from the drain (section 7.1). It counts from the
last slices because the captures, not the pair starts, decide when a shadow is
overwritten.

===============================
3. Scaling and the amax history
===============================

The output scale is delayed. A job is cast with a scale derived from earlier
jobs on the same tensor, and its own amax is stored for later jobs. The
arithmetic specification, sections 4 to 6, gives the exact rules for the amax,
the window, the output scale so and the cast.

The history SRAM holds 16 entries for each of 16 tensors at address
tensor·16 + slot. Each tensor's slot pointer, count of valid entries and
window length are held in its register ``HIST_STATE`` (the interface
specification, section 6). A reset clears the pointer and the count and sets
the window to 16, so the SRAM itself needs no clearing.

The window maximum of each tensor is kept ready in a register, so a RUN needs
no SRAM access. The history is kept current in three steps.

1. At RUN, so is computed from the tensor's kept window maximum and the job's
   output format, and it is fixed for the whole job.
2. When the job's last word has been written, its amax is committed. The amax
   is written into the tensor's slot at the pointer, the pointer advances by
   one modulo 16, and the count grows by one up to 16.
3. After a commit, and after a history command, the tensor's window maximum is
   refreshed from the SRAM, one access a cycle. A commit to a window of W
   entries takes W accesses (its write and the W - 1 other entries), so one-pair
   jobs can commit every 16 cycles. A ``WRITE_HIST`` takes its write and then
   W reads, and a ``HIST_STATE`` write one cycle without an access and then W
   reads, where W is the tensor's window after the write (the arithmetic
   specification, section 5). The window maximum is
   ready 3 cycles after the last access, which is 18 cycles after a full-window
   commit starts.

Three waits order every access, so a collision on the SRAM's single port never
changes a result. A RUN waits until every earlier job on its tensor has
committed and queued its JOB_DONE, and until the tensor's refresh has finished.
History commands wait until every earlier RUN has completed and no refresh is
running. The port itself gives the commit and refresh first priority and
command accesses second. Jobs on different tensors overlap, but jobs on one
tensor are serialized up to the commit, so short jobs that follow each other
closely should use different tensors.

====================
4. Commands and jobs
====================

Commands are packets of 64-bit words on ``cmd_data``, each a header (opcode,
index, length and an 8-bit tag) followed by its data words. The six opcodes
write and read registers, write and read history entries, start a job (RUN) and
ask for a completion response (SYNC). The configuration of a job is staged in
registers, and RUN copies it into one of four job contexts, so a register write
never affects a job that has started. Each pair carries its job's context index
through the feeders and the output path.

A job completes when its last bank word has been written and its amax
committed. Its JOB_DONE response then reports its output scale, tensor, tag and
amax, and the context is freed when the JOB_DONE enters the response queue. A
RUN with n = 0 or P = 0 is refused with an error response. ``cmd_ready`` is low
while a command waits and while the response queue is full. The interface
specification, sections 4 to 7, gives the packet formats, the registers and
every rule of order.

========================
5. Clock, reset and test
========================

5.1 Clock
---------

The whole engine runs on ``clk``. Clock gates are instances of the wrapper
``gemm_clock_gate`` around the kit's ICG cell, with the test enable on
``test_mode``, so every gate is open in the ``shift`` mode. A tile has 26 clock
gates (operand pin registers, drain data and six in each lane). The top has
125. Of these, 97 clock the beat buffer entries, the output queue entries,
the transpose rows, the output slots, the response queue entries and the job
contexts. The other 28 clock the registers that load once a job or less in
the sustained workload: the partial maxima and the merge and report
registers of the amax unit, the job table entries, the history unit's issue,
running, maximum and window registers, and the command unit's packet header
and staged configuration. Each of these gates is enabled by its registers'
own load condition, with the reset where the registers have one.

A gated register loads at a rising edge of ``clk`` only when its gate's enable
was high before that edge, or at every edge while ``test_mode`` is high, which
holds every gate open. At the tile's pins the operand registers
(``a_out_data``, ``b_out_data``) therefore load only at an edge that registers
a valid bit in ``a_in_ctrl``, in reset as well, and the drain data register
(``drain_out_data``) only at an edge that inserts a word or registers
``drain_in_valid``, unless ``test_mode`` is high. ``test_mode`` acts on
nothing but the clock gates. The integration notes, section 4, give the rules
for changing it and ``scan_en``.

5.2 Reset
---------

``rst_n`` is synchronous and active low. It is sampled at every edge into one
port register, which closes every port in the cycle after ``rst_n`` is first
sampled low. The engine's own reset is stretched 15 cycles beyond the pulse,
so a pulse of L cycles holds it for L + 15 cycles and at least 16. The A feeder
forwards the stretched reset to tile row r through r + 1 registers, and each
tile registers it at its pins and passes it east. Tile (r, c) therefore leaves
reset r + c + 2 cycles after the top's units, and tile (3, 3) 8 cycles after.
The stretch is longer than this spread, so the top and every tile are in reset
together. A shorter pulse would let tiles that are not yet in reset shift old
drain words into a top that is already running. Until tile (3, 3) has left
reset, every ready and valid output stays low and the output path ignores the
drain.

There is one clock domain, so a reset always covers the whole engine. It
discards all jobs, queued words, partial packets and responses, and returns
the configuration and history registers to their reset values. The history
SRAM keeps its contents, which the cleared counts make unused. No port accepts
a transfer while the logic behind it is in reset. The interface specification,
section 9, gives the exact cycles.

5.3 Scan
--------

Every flop is a scan flop. The kit's scan flop (SDFH) has only an inverting
output, so the data inverts at every flop along a chain, and patterns must
allow for it. The engine has 20 chains, 16 of which run down the tile columns
through four chains in each tile, and 4 of which hold the top's own flops. The
chains are stitched by location in the layout after global placement, the
top's along the control L. The tile's RTL therefore leaves ``scan_out`` tied
low and ``scan_in`` unread. After the clock tree, the chains of both levels
are stitched again by clock leaf (``flow/common/scan_reorder.tcl``), so that
consecutive flops share a leaf wherever they can and their shift paths see
no skew between branches of the tree. Each chain keeps its flops, its ports
and its length. In the layout of run release-1.3 the top's chains change
leaf 843 times instead of 12,547.
The interface specification, section 12, gives the chain map and the chain
lengths. The history SRAM is a macro and is not on a chain. Shift runs at
100 MHz in the ``shift`` mode.

Sign-off times the trees of ``scan_en`` and ``test_mode`` to every flop, clock
gate and tile in the ``shift`` mode, at SS and FF at both levels and in flat
timing, for a change from 0 ps after an edge (the integration notes, section
4.1). A change of ``test_mode`` under the running functional clock is thus
timed for hold. Its setup is not timed at 1.25 ns, because the engine is idle
then and a clock gate may open at any edge. The layout's own timing mode gives
both trees eight functional cycles, which is one shift cycle, because in one
functional cycle they would have to cross the die in 625 ps, which the first
placement missed by 672.6 ps (run record *First placed engine top*).

=========================
6. Floorplan and clocking
=========================

The floorplan follows the data flow and the engine's edges. The tile's figures
come from its routed layout in run release-1.3, and the top's from its first
placement (run record *First placed engine top*).

.. figure:: figures/engine_floorplan.png
   :width: 360
   :alt: engine floorplan with the 16 tiles, the arms, the SRAM and the M9 straps

   The engine's floorplan as placed in the run record *First placed engine
   top*, with the rows of the arms and of the channel islands, the 16 tiles,
   the history SRAM at the north-west corner and the M9 straps.

6.1 Regions
-----------

The regions are placed as listed below. Coordinates are in um from the die's
lower-left corner.

+------------------+---------------------------------------------+-----------------------+
| Region           | Place and contents                          | Size                  |
+==================+=============================================+=======================+
| die              | the whole engine, with its core inside      | 335.232 x 358.56 um   |
|                  | 0.54-um margins                             |                       |
+------------------+---------------------------------------------+-----------------------+
| array            | south-east, from (19.872, 4.32) to          | 311.04 x 311.04 um    |
|                  | (330.912, 315.36), 8.64-um channels, tile   |                       |
|                  | pitch 79.92 um                              |                       |
+------------------+---------------------------------------------+-----------------------+
| north arm        | full width above the array: B feeder,       | 43.2 um high          |
|                  | issue logic, drain deskew, output path,     |                       |
|                  | and the bank queues and bank ports at its   |                       |
|                  | east end                                    |                       |
+------------------+---------------------------------------------+-----------------------+
| west arm         | left of the array: command decoder,         | 19.872 um wide        |
|                  | registers, responses, A feeder, reset       |                       |
+------------------+---------------------------------------------+-----------------------+
| history SRAM     | north-west corner, lower-left corner at     | 8.36 x 42.0 um        |
|                  | (1.08, 315.36), orientation MY, clear of    |                       |
|                  | tile (0,0)'s drain pins                     |                       |
+------------------+---------------------------------------------+-----------------------+
| south and east   | clock entry at the south-east corner, scan  | 4.32 um               |
| margins          | output buffers                              |                       |
+------------------+---------------------------------------------+-----------------------+
| channel islands  | 20 rows in a vertical channel beside the    | 12 islands, 5.4 um    |
|                  | middle of each tile's west edge, for tile   | high                  |
|                  | columns 1 to 3                              |                       |
+------------------+---------------------------------------------+-----------------------+

The die is the array with its arms and margins, 19.872 + 311.04 + 4.32 =
335.232 um wide and 4.32 + 311.04 + 43.2 = 358.56 um high. The west arm is
the plan's 20 um taken down to a multiple of 0.432 um (46 x 0.432 um), and the
4.32-um margins are multiples of both 0.432 um and 2.16 um. Every tile's
lower-left corner therefore lies on a multiple of 0.432 um in x and 2.16 um in
y, so that the tiles' rows and tracks line up with the top's. The north arm is
the smallest multiple of 2.16 um (20 x 2.16 um) that holds the 42.0-um SRAM
above the array within the core margin. Tile (r, c) has its lower-left corner
at x = 19.872 + 79.92·c and y = 4.32 + 79.92·(3 - r), as listed below. Every
tile is placed in orientation R0.

==========  ========  ========  ========  ========
Index       0         1         2         3
==========  ========  ========  ========  ========
x, column   19.872    99.792    179.712   259.632
y, row      244.08    164.16    84.24     4.32
==========  ========  ========  ========  ========

The control logic forms an L along the north and west edges, facing the tiles
that its feeders drive. The history SRAM is placed in orientation MY, so that
its pins, which lie on its west edge in R0, face east toward the logic of the
north arm. The arms are sized for the 512-bit streams and the bank ports rather
than for their cells, which fill 45.1% of the top's rows.

Rows are kept out of the channels, so that the channels stay free for the hop
wires and the clock tree, with one exception. Each vertical channel between two
tile columns holds an island of rows beside the middle of each tile's west
edge, where the tile's ``clk``, ``scan_en``, ``test_mode`` and ``tile_row``
pins lie. The buffers of these static inputs and the ``tile_row`` ties stand
in the islands, and the last buffers of the clock tree will too. Without the
islands, the static inputs of the inner tiles were buffered from the arms and
the south margin, and two nets that crossed the array on M7 reached 634 ps of
slew against a limit of 320 ps (run record *First placed engine top*).

6.2 Tile
--------

The routed tile of run release-1.3 has the figures below. Section 7.8 derives
the outline.

+----------------------+--------------------------------------------------------------+
| Item                 | Value                                                        |
+======================+==============================================================+
| outline              | 71.28 x 71.28 um (33 x 2.16 um)                              |
+----------------------+--------------------------------------------------------------+
| core                 | 70.20 x 70.20 um, 0.54-um margins, 260 rows of 1,300 sites   |
+----------------------+--------------------------------------------------------------+
| utilization          | 57.8% at the start, 60.2% after placement, 60.5% routed      |
+----------------------+--------------------------------------------------------------+
| cell area            | 2,958.6 um², taps aside, of which 9.7 um² are spare cells    |
+----------------------+--------------------------------------------------------------+
| threshold voltage    | RVT 80.8%, LVT 19.2%, SLVT 0% (routed)                       |
+----------------------+--------------------------------------------------------------+
| routing layers       | signals M2 to M6, clocks M4 to M6                            |
+----------------------+--------------------------------------------------------------+
| routing              | 105,076 um of wire, no global route overflow, no router or   |
|                      | DRC violation                                                |
+----------------------+--------------------------------------------------------------+

The tile's power grid is listed below. The M6 straps are its supply pins, and
the top's M7 straps land on them.

======  ======================  ========  =======
Layer   Use                     Width     Pitch
======  ======================  ========  =======
M1, M2  rails                   0.018 um  0.54 um
M5      straps                  0.12 um   5.4 um
M6      straps and supply pins  0.288 um  5.4 um
======  ======================  ========  =======

6.3 Pins and tracks
-------------------

The edges of the engine follow its neighbours. The top's 1,828 pins are placed
by interface as listed below, none within 2.16 um of a corner. An operand or
chain pin stands on the track of the tile pin that it faces where that track
is free, and otherwise on the nearest free track within the span of that tile.

+--------------------------------+-------+--------+----------------------------------------+
| Pins                           | Edge  | Layer  | Place                                  |
+================================+=======+========+========================================+
| ``a_data``                     | west  | M4     | the bytes of row i facing the A pins   |
|                                |       |        | of tile (i div 2, 0)                   |
+--------------------------------+-------+--------+----------------------------------------+
| ``a_valid``, ``a_ready``       | west  | M4     | beside the control pins of tile (0, 0) |
+--------------------------------+-------+--------+----------------------------------------+
| ``rst_n``, ``scan_en``,        | west  | M4     | spread evenly along the north arm's    |
| ``test_mode``, chains 16 to    |       |        | part of the edge                       |
| 19, ``cmd_*``, ``rsp_*``       |       |        |                                        |
+--------------------------------+-------+--------+----------------------------------------+
| ``b_data``, ``scan_in[15:0]``  | north | M5     | the bytes of column j and the chains   |
|                                |       |        | of tile column c facing the pins of    |
|                                |       |        | tile (0, j div 2) or (0, c), clear of  |
|                                |       |        | the M5 straps                          |
+--------------------------------+-------+--------+----------------------------------------+
| ``b_valid``, ``b_ready``       | north | M5     | at the array's west end                |
+--------------------------------+-------+--------+----------------------------------------+
| ``scan_out[15:0]``             | south | M5     | below the pins of tile (3, c)          |
+--------------------------------+-------+--------+----------------------------------------+
| ``clk``                        | south | M5     | in the middle of the east margin       |
+--------------------------------+-------+--------+----------------------------------------+
| ``wr_*``                       | east  | M4 and | above the array, one group a bank with |
|                                |       | M6     | bank 0 northmost, alternating between  |
|                                |       |        | the two layers                         |
+--------------------------------+-------+--------+----------------------------------------+

No pin stands above the SRAM, whose own M5 straps lie under the north edge
there and would meet the pins' wires.

Each tile-to-tile port pair faces across its channel on one layer and one
track, at the same y on the west and east edges and at the same x on the north
and south edges. The tile's pins are placed as listed below, with n counting
tracks. No pin lies within 2.16 um of a corner.

+--------------------------+---------------+-------+------------------------------------------+
| Pins                     | Edges         | Layer | Position                                 |
+==========================+===============+=======+==========================================+
| ``a_in_*``, ``rst_in_n`` | west / east   | M4    | y = 0.012 + n·0.048 um. Lane row 0 in    |
| / ``a_out_*``,           |               |       | the north half, lane row 1 in the south  |
| ``rst_out_n``            |               |       | half, control and reset just above the   |
|                          |               |       | middle.                                  |
+--------------------------+---------------+-------+------------------------------------------+
| ``clk``                  | west          | M4    | y = 35.628 um                            |
+--------------------------+---------------+-------+------------------------------------------+
| ``scan_en``,             | west          | M4    | just below ``clk``                       |
| ``test_mode``,           |               |       |                                          |
| ``tile_row``             |               |       |                                          |
+--------------------------+---------------+-------+------------------------------------------+
| ``b_in_data`` /          | north / south | M5    | x = 0.012 + n·0.048 um, 0.1 um clear of  |
| ``b_out_data``           |               |       | the M5 straps. Lane column 0 in the west |
|                          |               |       | half.                                    |
+--------------------------+---------------+-------+------------------------------------------+
| ``drain_out_data`` /     | north / south | M3    | x = 0.009 + n·0.036 um. Lane column 0 in |
| ``drain_in_data``        |               |       | the west half.                           |
+--------------------------+---------------+-------+------------------------------------------+
| ``drain_out_valid`` /    | north / south | M3    | x = 35.649 um                            |
| ``drain_in_valid``       |               |       |                                          |
+--------------------------+---------------+-------+------------------------------------------+
| ``scan_in`` /            | north / south | M5    | x = 8.892, 26.748, 44.556 and 62.364 um  |
| ``scan_out``             |               |       |                                          |
+--------------------------+---------------+-------+------------------------------------------+

The tile's port budgets are listed below. They count from the mean clock
arrival at the tile's registers, inputs are driven by ``BUFx2_ASAP7_75t_R``
(``BUFx4_ASAP7_75t_R`` on ``clk``), and outputs load 5 fF. Section 7.3 derives
them.

=========  ======================  =======================
Mode       Input delay, min / max  Output delay, min / max
=========  ======================  =======================
``func``   20 / 700 ps             -50 / 700 ps
``shift``  20 / 5,000 ps           -50 / 5,000 ps
=========  ======================  =======================

6.4 Clock tree
--------------

``clk`` enters on M5 at the east end of the south edge, 2.2 um from the
south-east corner, where the chip's spine taps the engine. A trunk of
hand-placed buffers runs along the channels to the middle of the array, where
an H-tree starts that reaches the 16 tile clock pins through the same cells
and the same length of wire. A branch taken from the trunk at its first
crossing carries the clock through a delay chain to the register tree of the
control L. Every clock buffer of the top is LVT. Apart from the entry buffer
in the south margin and the buffers of tile column 0 in the west arm, the
hand-placed buffers stand in the row islands at the channel crossings and
beside the tiles' clock pins. Their nets, the leaf stubs aside, run on M6 in
the horizontal channels and on M7 in the vertical ones, because M7 is the
top's only layer over a tile. Once placed, these buffers and their nets are
fixed, and repair neither moves nor buffers them.

In the tables below, the vertical channel west of tile column c is centred at
x = 15.552 + 79.92·c um, a line that lies in the west arm for column 0. The
horizontal channels are centred at y = 79.92 um (between tile rows 3 and 2),
159.84 um (the middle channel) and 239.76 um (between rows 1 and 0). The
levels from the port to each tile's clock pin are listed below.

+-------+------------------+----------+--------------------------------+--------------------------------+
| Level | Buffers          | Cell     | Place                          | Net driven                     |
+=======+==================+==========+================================+================================+
| 1     | entry buffer     | BUFx24   | south margin, beside the port  | trunk to the first crossing (x |
|       |                  |          |                                | 255.31, y 79.92), M6 and M7    |
+-------+------------------+----------+--------------------------------+--------------------------------+
| 2     | repeater         | BUFx24   | first crossing                 | trunk to the middle crossing   |
|       |                  |          |                                | (x 175.39, y 159.84), M6 and   |
|       |                  |          |                                | M7                             |
+-------+------------------+----------+--------------------------------+--------------------------------+
| 3     | H-tree root      | BUFx24   | middle crossing                | one tile pitch (79.92 um) each |
|       |                  |          |                                | way along the middle channel,  |
|       |                  |          |                                | M6                             |
+-------+------------------+----------+--------------------------------+--------------------------------+
| 4     | 8 branch buffers | BUFx16f  | four at each half's crossing   | one net each to a pair         |
|       |                  |          | on the middle channel, x 95.47 | crossing, all routed to one    |
|       |                  |          | for tile columns 0 and 1 and x | length, M6 and M7              |
|       |                  |          | 255.31 for columns 2 and 3     |                                |
+-------+------------------+----------+--------------------------------+--------------------------------+
| 5     | 8 pair buffers   | BUFx16f  | west of each tile column, at y | half a pitch up and down the   |
|       |                  |          | 79.92 for tile rows 2 and 3    | vertical channel to two leaf   |
|       |                  |          | and at y 239.76 for rows 0 and | buffers, M7                    |
|       |                  |          | 1 (the west arm for column 0)  |                                |
+-------+------------------+----------+--------------------------------+--------------------------------+
| 6     | 16 leaf buffers  | BUFx12f  | the row island beside each     | a stub of about 4 um to the    |
|       |                  |          | tile's clock pin, at the pin's | tile's ``clk`` pin, M4         |
|       |                  |          | height (the west arm for       |                                |
|       |                  |          | column 0)                      |                                |
+-------+------------------+----------+--------------------------------+--------------------------------+

Every tile's clock pin thus lies behind six buffers and the same route from
the H-tree's root: one pitch along the middle channel, a branch net of two
pitches, half a pitch in a vertical channel and the stub. By the shortest
route a half's pair crossings lie one or two pitches from its branch buffers,
so each pair crossing has a branch net of its own, and the router lengthens
the short ones to the long ones within 1 um. Neighbouring tiles' clock pins
must lie within 20 ps of each other, so that the one-cycle hops hold at FF
(section 7.3).

Inside the tile, the tree is built from ``clk`` on M4 to M6 with a skew bound
of 40 ps and a clock pin slew aim of 60 ps. It has 104 buffers in five levels,
and each of the 26 clock gates drives its registers through a subtree of its
own (run record *First routed tile and its sign-off run*).

The L's clock leaves the trunk at the first crossing, one buffer ahead of the
H-tree, because the L's register tree is deeper than a tile's. Its levels are
listed below.

+---------+------------------+---------------+--------------------------------+-------------------------+
| Level   | Buffers          | Cell          | Place                          | Net driven              |
+=========+==================+===============+================================+=========================+
| 1       | entry buffer, as | BUFx24        | south margin, beside the port  | trunk to the first      |
|         | for the tiles    |               |                                | crossing                |
+---------+------------------+---------------+--------------------------------+-------------------------+
| 2       | branch root of   | BUFx16f       | first crossing, on the trunk   | branch to the middle    |
|         | the L            |               | net beside the repeater        | crossing, M6 and M7     |
+---------+------------------+---------------+--------------------------------+-------------------------+
| 3       | delay chain      | BUFx16f at    | middle crossing                | to the root of the      |
|         |                  | its head,     |                                | register tree beside    |
|         |                  | BUFx4 for     |                                | it, M6 and M7           |
|         |                  | each buffer   |                                |                         |
|         |                  | that the      |                                |                         |
|         |                  | match adds    |                                |                         |
+---------+------------------+---------------+--------------------------------+-------------------------+
| 4 to 14 | register tree    | BUFx4 to      | root and first levels at       | the L's 15,512 flops,   |
|         |                  | BUFx24, and   | crossings of the array, lower  | M4 to M7                |
|         |                  | the 125 clock | levels in the arms among their |                         |
|         |                  | gates         | flops                          |                         |
+---------+------------------+---------------+--------------------------------+-------------------------+
|         | SRAM buffer      | BUFx4         | beside the register tree's     | the SRAM's ``clk`` pin, |
|         |                  |               | leaf buffer nearest the SRAM's | M6 and M7               |
|         |                  |               | clock pin, in the north arm    |                         |
+---------+------------------+---------------+--------------------------------+-------------------------+

The register tree is built for all of the L's flops and clock gates at once,
as one clock from the port and before the H-tree exists, so that the branches
behind the clock gates are balanced against the free ones. Its skew bound is
40 ps and its slew aim 60 ps. The repeaters by which it first reaches across
the array from the port are then removed, and the buffer at which it first
branches is moved beside the delay chain's last buffer and hung on it. The
builder puts that buffer where its tree came in from the port, which can
lie far from the chain: one layout had it 126 um east of the middle
crossing, and the L's clock ran out to it and back, 85 ps after the tiles'
(run record *Power recovery at the sustained workload*). Built gate by gate instead, the gated
branches were balanced against nothing, and the beat buffers' registers were
clocked about 320 ps after the free ones (run record *Engine clock tree,
routing and first sign-off*). The tree builder may copy a clock gate so that
the copies stand beside their flops, but it made no copy in the present
layout. Each of the top's 125 clock gates stands once, so a gate of a beat
buffer drives the 512 flops of its beat along a whole arm through a subtree of
its own.

The delay chain matches the L to the tiles. Buffers are added to the chain, or
taken out, until the mean arrival at the L's flops at SS lies within half a
buffer delay of the mean arrival at the tiles' flops less a lead of 15 ps.
Matched with no lead, the L came 2.5 ps after the tiles, which takes hold
from the paths of the tiles' drain into the top at FF. The tiles' arrival is
taken as each clock pin's arrival plus the tile's own insertion from its SS
Liberty at that pin's slew. The match is made on placement estimates of the
wires, before routing, and is checked on the routed layout only afterwards.
The chain is never shorter than its head buffer. In the present layout that
buffer alone put the L's mean arrival 8.3 ps ahead of the tiles' at the match
(489.6 ps against 497.9 ps), which lies within half a buffer delay of the
15-ps lead, so the match added none. Before the branch was
moved one buffer ahead of the H-tree and the clock buffers were made LVT, the
L was clocked 87 ps after the tiles, with 753 ps of insertion at SS on
placement estimates (run record *Engine clock tree, routing and first
sign-off*).

The SRAM is clocked by a buffer of its own, driven from the same net as the
leaf buffer beside it, so that it is clocked like that leaf's flops. The leaf
is the one nearest the SRAM's clock pin among the leaves that drive flops.
Hung on the leaf net itself, the SRAM's pin and wire took that leaf's 31
registers to 70.9 ps of clock slew at TT, against the limit of 60 ps (run
engine-signoff-first).

Every measured figure of the tree is listed below with the run that gave it,
all of them release 1.3. The arrivals were measured by the clock check across
both levels (make target ``clock-check``) over all 54,872 flops, with the
routed tiles' netlists and parasitics and the top's own, and each arrival is
taken midway between the early and late analyses, so the 5% derates are left
out. The two rows of the L against the tiles come from the layout flow's own
clock reports, which add the tile's Liberty insertion to each tile pin's
arrival, and the clock slews and the rows inside the tile come from the clock
checks of sign-off at each level. The tree's cells were counted and its wires
measured in the routed database. Rows marked as estimates rest on the tile's
Liberty or on the SRAM's typical-only view, and the row of the clock tree
stage alone is a placement estimate. Every other figure was measured on the
routed, extracted layout.

+--------------------------------+--------------------------------+--------+--------------------------+
| Figure                         | Value                          | Limit  | Run                      |
+================================+================================+========+==========================+
| largest insertion, ``clk`` to  | 474.5 ps SS, 304.2 ps FF       | 595 ps | clock check, release-1.3 |
| any flop                       |                                |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| skew across both levels        | 49.6 ps SS, 29.9 ps FF         | 100 ps | clock check, release-1.3 |
+--------------------------------+--------------------------------+--------+--------------------------+
| the L's flops, earliest to     | 424.9 to 469.4 ps SS, 274.3 to |        | clock check, release-1.3 |
| latest                         | 301.4 ps FF                    |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| the tiles' flops, earliest to  | 455.5 to 474.5 ps SS, 287.0 to |        | clock check, release-1.3 |
| latest                         | 304.2 ps FF                    |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| the 16 tile clock pins,        | 278.6 to 282.9 ps SS, 197.4 to |        | clock check, release-1.3 |
| earliest to latest             | 201.2 ps FF                    |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| neighbouring tile clock pins,  | 4.1 ps SS, 3.7 ps FF           | 20 ps  | clock check, release-1.3 |
| largest difference             |                                |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| SRAM clock pin (estimate)      | 465.1 ps SS, 299.1 ps FF       |        | clock check, release-1.3 |
+--------------------------------+--------------------------------+--------+--------------------------+
| the L against the tiles, mean  | -15.6 ps SS, -9.0 ps FF        |        | clock report of the      |
| flop arrival (estimate)        |                                |        | routed layout,           |
|                                |                                |        | release-1.3              |
+--------------------------------+--------------------------------+--------+--------------------------+
| the L against the tiles after  | -7.7 ps SS, -3.9 ps FF         |        | clock report of the      |
| the clock tree stage           |                                |        | clock tree stage,        |
| (placement estimate)           |                                |        | release-1.3              |
+--------------------------------+--------------------------------+--------+--------------------------+
| delay chain of the L           | its head buffer alone          |        | release-1.3              |
+--------------------------------+--------------------------------+--------+--------------------------+
| register tree of the L         | 956 buffers, which are the 958 |        | release-1.3              |
|                                | built in 11 levels less        |        |                          |
|                                | the 2 repeaters from the port, |        |                          |
|                                | and the 125 clock gates, none  |        |                          |
|                                | copied (release 1.0: 1,326     |        |                          |
|                                | buffers and 97 gates).         |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| clock slew at the top's flops, | 39.4 ps                        | 60 ps  | sign-off, release-1.3    |
| TT                             |                                |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| routed wire, port to entry     | 2.4 um                         |        | release-1.3              |
| buffer                         |                                |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| routed wire, trunk             | 158.1 um to the first crossing |        | release-1.3              |
|                                | (78.4 um M6, 79.4 um M7),      |        |                          |
|                                | 161.3 um to the middle         |        |                          |
|                                | crossing                       |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| routed wire, H-tree root net   | 163.9 um, 161.4 um of it M6    |        | release-1.3              |
+--------------------------------+--------------------------------+--------+--------------------------+
| routed wire, branch nets       | 161.0 to 162.0 um, each about  |        | release-1.3              |
|                                | 81 um M6 and 80 um M7          |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| routed wire, pair nets         | 80.9 to 81.9 um, 79.7 to 80.1  |        | release-1.3              |
|                                | um of it M7                    |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| routed wire, leaf stubs        | 3.9 to 4.5 um, M4              |        | release-1.3              |
+--------------------------------+--------------------------------+--------+--------------------------+
| routed wire, the L's branch    | 160.5 um to the chain (81.1 um |        | release-1.3              |
|                                | M6, 79.4 um M7), 1.5 um from   |        |                          |
|                                | the chain to the register tree |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| routed wire, SRAM buffer to    | 14.7 um                        |        | release-1.3              |
| its pin                        |                                |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| the tile's own insertion in    | 203 ps SS, 112 ps FF           |        | the tile's views,        |
| its Liberty, 20-ps edge at     |                                |        | release-1.3              |
| ``clk``                        |                                |        |                          |
+--------------------------------+--------------------------------+--------+--------------------------+
| inside the tile, mean register | 199.7 ps SS, 104.6 ps FF       |        | the tile's sign-off,     |
| arrival                        |                                |        | release-1.3              |
+--------------------------------+--------------------------------+--------+--------------------------+
| inside the tile, skew over all | 13.8 ps                        |        | the tile's sign-off,     |
| registers                      |                                |        | release-1.3              |
+--------------------------------+--------------------------------+--------+--------------------------+
| inside the tile, clock pin     | 41.4 ps                        | 60 ps  | the tile's sign-off,     |
| slew at TT                     |                                |        | release-1.3              |
+--------------------------------+--------------------------------+--------+--------------------------+

6.5 Power grid
--------------

The top's grid is listed below, with the pitch of each rail. The M7 straps run
over the whole die at the 5.4-um pitch of the tiles' M6 supply pins and land
on them. The top's own rows get M1 and M2 rails and M5 and M6 straps as in the
tile. The M9 straps are the top's supply pins, and M8 and M9 carry no signal.

======  ========  =======  =================
Layer   Width     Pitch    Share of layer
======  ========  =======  =================
M7      0.544 um  5.4 um   20%
M8      2 um      6 um     67%
M9      8 um      50 um    32%
======  ========  =======  =================

Each rail is fed at bump points on its M9 straps, 50 um apart in both
directions, 56 for VDD and 49 for VSS, with the two rails offset by half a
pitch. The bands start 3.14 um from the west edge, so that each rail has
seven bump columns, the seventh VDD band having room for two straps at the
east edge. M8 runs at the closest pitch that its 1 um spacing rule allows,
because it carries the current between the bands.

The SRAM's supply pins run along M4, 96 nm wide and 0.768 um apart. Its own
M5 straps, 0.216 um wide every 1.35 um, and M6 straps every 2.7 um join every
pin over its length and reach up to the top's M7. The integration notes
(section 6) bind the chip to the bump grid's offset in x. Section 7.7 gives
the drop, and the run record *Static drop at the sustained workload* the
grids that led here.

6.6 Spare cells
---------------

Both levels carry spare cells, so that a logic fix found after the base
layers are made changes only metal and via layers. The spares stand in
islands beside the registers that a fix is most likely to touch. They are
added in the placement stage (``flow/common/spares.tcl``), after the scan
chains are stitched and after the last global placement, so the registers
that they serve have their places, and legalization then moves the few
cells that stood on their sites. Added before that placement, in the first
runs, they changed the whole placement of the top (run record *Spare
cells*).

An island holds the cells below, all of the kit's RVT flavour, which leaks
least. The kit has no 2:1 multiplexer, so an AOI22 gate with an inverter on
its select serves as one. The x1 sizes are those that synthesis itself uses,
since the design bars the thinner xp cells, and the two buffer strengths
cover a short local net and a net across an island's reach. A tile island
holds two flops, because every lane keeps two blocks in flight and a fix
that adds a state bit needs one for each.

+----------------+---------------------------------+--------+--------+-------------------------------+
| Kind           | Cell                            | Top    | Tile   | Use in a fix                  |
+================+=================================+========+========+===============================+
| inverter       | INVx1, INVx2                    | 2, 1   | 1, 0   | polarity, mux select          |
+----------------+---------------------------------+--------+--------+-------------------------------+
| NAND, NOR      | NAND2x1, NOR2x1                 | 2, 2   | 1, 1   | added terms of an enable or   |
|                |                                 |        |        | a state decode                |
+----------------+---------------------------------+--------+--------+-------------------------------+
| AOI, OAI       | AOI21x1, OAI21x1, AOI22x1,      | 1 each | 1 each,| two-level terms, 2:1 mux with |
|                | OAI22x1                         |        | no     | an inverter                   |
|                |                                 |        | OAI22  |                               |
+----------------+---------------------------------+--------+--------+-------------------------------+
| XOR, XNOR      | XOR2x1, XNOR2x1                 | 1, 1   | 1, 1   | compares, parity, polarity    |
+----------------+---------------------------------+--------+--------+-------------------------------+
| buffer         | BUFx2, BUFx4                    | 1, 1   | 1, 1   | a fix's longer nets           |
+----------------+---------------------------------+--------+--------+-------------------------------+
| scan flop      | SDFHx1                          | 2      | 2      | a missing state bit or a      |
|                |                                 |        |        | retimed term                  |
+----------------+---------------------------------+--------+--------+-------------------------------+
| tie low        | TIELOx1                         | 3      | 2      | holds the island's inputs     |
+----------------+---------------------------------+--------+--------+-------------------------------+
| total          |                                 | 20     | 14     | 15 gates and 2 flops at the   |
|                |                                 |        |        | top, 10 gates and 2 flops in  |
|                |                                 |        |        | the tile                      |
+----------------+---------------------------------+--------+--------+-------------------------------+

Every input of a spare is tied low through a tie cell of its own island, each
tie cell driving at most 13 inputs at the top and 15 in the tile, and every
output is left open. The cells are fixed in place and marked dont_touch, and
so are the tie nets, so repair, power recovery, the clock tree and filler
neither move, resize nor remove them. A fix that uses a spare cuts its
inputs from the tie net and wires them into the logic. Besides that tie net
it cuts or extends the nets that it changes (an enable, a clock leaf), and
its own sign-off checks the slew and timing of each of them.

The spare flops are clocked by nothing: their clock pins are tied low with the
other inputs. The tree builder stops at a dont_touch flop that hangs on the
clock, and a spare flop on the tree would cost clock power in every cycle for
a register that holds nothing. The timer lists the tied clock pins as
unclocked, and the layout's report accepts exactly these (one for each spare
flop) and no other gap. A fix that uses a spare flop connects its clock pin
to a leaf net that clocks the registers it exchanges data with: a leaf of
the same clock gate, or of the ungated tree where those registers are not
gated, at the top or inside the tile. A leaf of another gate would load the
flop only when that gate opens. The leaf gains one clock pin and its wire,
and the fix's sign-off times the flop at both corners, with the 8-ps hold
uncertainty, and lists it as an added sink of the clock tree. Until then the
spare flops draw only leakage.

The spares are off the scan chains, with ``SE`` and ``SI`` tied low. Their
faults cannot be tested and have no effect while the spares are unused. A
fix that takes a spare flop into use also connects its ``SE`` to the local
``scan_en`` net and splices it into the chain of its clock leaf (its ``SI``
from a chain flop's ``QN``, its ``QN`` to the next flop's ``SI``), so that
the engine stays full scan. Each SDFH inverts, so at the top, where one
added flop would change a chain's polarity, a spare inverter follows it, or
flops are taken in pairs. In a tile, every tile of a column gains the flop,
four in all, which keeps the polarity. The chain map of the interface
specification, section 12, and the scan shift simulation then follow the
changed netlist.

Islands are placed by unit, from the registers' own places. The script takes
each unit's registers by the prefixes of their names from the placed
database. A unit's first island goes to its median, and further islands go
to the register farthest from all islands so far, until every register lies
within 85% of the reach below. Each island then moves to the median of the
registers nearest to it where that keeps the bound, and takes the free sites
of two adjoining rows nearest its centre. The 15% held back covers the
registers' moves in legalization and repair. At the top each unit is
covered by islands of its own. In the tile the four lanes are planned first,
and the hop registers and the drain get one island of their own and may
count on the lanes' islands for the rest, which holds the tile's spares to
what its utilization allows. At the top, the rows of the channel islands
and crossings stay free for the clock tree and the tiles' buffers, and so do
4.32 x 2.7 um around each tile's clock pin and the west arm at the middle of
each horizontal channel, where the tree's last buffers and the first
column's H-tree buffers stand. The units and the reach are listed below.

+----------+-----------------------------------------+---------+
| Level    | Units, in the order planned             | Reach   |
+==========+=========================================+=========+
| top      | command decoder, responses and reset;   | 50 um   |
|          | issue unit and job table; history unit  |         |
|          | and its SRAM interface; amax reduction; |         |
|          | output path and bank queues; feeders    |         |
+----------+-----------------------------------------+---------+
| tile     | each of the four lanes, with its        | 42 um   |
|          | accumulate and round control; hop       |         |
|          | registers and drain                     |         |
+----------+-----------------------------------------+---------+

The reach is a Manhattan distance from a register to the nearest cell of an
island. At the top it is a little more than the north arm's height (43.2
um), so that an island serves both edges of the arm, and in the tile a
little more than half the tile's side, so that one island serves a lane.
Each island's place is a result of the registers' placement, not a
coordinate in the script.

The lane islands are not meant for a fix inside the lane's two-cycle
accumulate loop. Such a fix would add a gate and up to the reach in wire to
a path that keeps only the loop's setup slack, so it would need new base
layers. The lane islands serve the lane's control bits (valid, first, last,
block and the shadow copy), and the hop and drain island the tile's edges.

The islands of the routed layouts of release 1.3 (run release-1.3) are
listed below by unit.
An island of the top holds 15 gates and 2 flops, and one of the tile 10
gates and 2 flops. The last column gives what a fix at the unit's worst
placed register can draw on: the islands within reach of every one of its
registers, times an island's gates and flops.

+-------+--------------------------+-----------+---------+----------+----------------+----------------+
| Level | Unit                     | Registers | Own     | Farthest | Islands in     | Within reach   |
|       |                          |           | islands | register | reach, least   | (gates, flops) |
+=======+==========================+===========+=========+==========+================+================+
| top   | command and reset        | 742       | 4       | 19.3 um  | 4              | 60, 8          |
+-------+--------------------------+-----------+---------+----------+----------------+----------------+
| top   | issue and job table      | 921       | 4       | 19.2 um  | 4              | 60, 8          |
+-------+--------------------------+-----------+---------+----------+----------------+----------------+
| top   | history                  | 530       | 2       | 18.0 um  | 6              | 90, 12         |
+-------+--------------------------+-----------+---------+----------+----------------+----------------+
| top   | amax reduction           | 596       | 2       | 18.1 um  | 4              | 60, 8          |
+-------+--------------------------+-----------+---------+----------+----------------+----------------+
| top   | output path and bank     | 7,047     | 10      | 29.3 um  | 2              | 30, 4          |
|       | queues                   |           |         |          |                |                |
+-------+--------------------------+-----------+---------+----------+----------------+----------------+
| top   | feeders                  | 5,676     | 16      | 37.4 um  | 1              | 15, 2          |
+-------+--------------------------+-----------+---------+----------+----------------+----------------+
| tile  | each lane                | 532       | 1       | 28.9 to  | 1              | 10, 2          |
|       |                          |           |         | 31.5 um  |                |                |
+-------+--------------------------+-----------+---------+----------+----------------+----------------+
| tile  | hop registers and drain  | 332       | 1       | 30.3 um  | 3              | 30, 6          |
+-------+--------------------------+-----------+---------+----------+----------------+----------------+

The top holds 38 islands, 760 cells and 91.4 um², which is 1.4% of its
54,941 routed cells. The tile holds 5 islands, 70 cells and 9.7 um², 0.3% of
its 22,155 routed cells and 0.2% of its core. The tile's outline stays at
71.28 um. Its starting utilization counts the synthesized logic, with each
flop as its scan twin, and the taps, which sized the outline at RTL freeze,
and the spare cells are counted apart because they join at placement. The
floorplan check prints both figures: 57.89% without the spares and 58.09%
with them.

The project's check (``make spare-check``) lists every spare by island, kind
and place, and fails when an island of the plan is missing or holds another
mix, when a spare moved, changed its cell or went away between the placed and
the routed database, or when an output is connected or an input is not on a
tie net of its island. A fix names the spares that it takes into use
(``--used``), which must keep their place and cell, drive a load and have
no input left on a tie net. The check also fails when a register lies beyond the reach of every
island in the routed layout, and prints the islands within reach of each
unit's registers. Spare cells are a class of their own in ``make
engine-classes``, in the tile's power breakdown and in the engine's.

6.7 Metal-only changes
----------------------

A logic fix that is found after the base layers of a release's top are made
is made in metal and vias on that top's routed database, with the spare
cells of section 6.6, and the tile and every base layer stay as made.
Release 2.0's top is the base of the next such change. The release's RTL and
scripts stay frozen, so that make still rebuilds its database, and the
change is a script on that database.

Each change has a name, and ``eco/NAME`` holds its RTL, model and bench
changes as patches for ``patch -p1`` together with its patch plan
(``patch.txt``). Make applies the patches to a copy of the sources in
``build/eco/NAME/tree`` and fails when a patch no longer applies exactly.
Every ECO target of make takes the name on its command line (for example
``make eco-final ECO_NAME=NAME``). No target has a default name, and
neither ``make signoff`` nor ``make ci`` builds a change.

The gate-level patch is designed from the synthesized netlists of the frozen
and the patched RTL (``make eco-synth`` runs the release's synthesis script
on the patched copy), on the release's routed netlist. Synthesis names
gates and nets anew, so the plan is made by function. ``scripts/eco_terms.py``
finds the nets of a netlist that carry a given term, and compares the next
state of every register of two netlists over 16,384 random vectors, with a
patch plan applied to the first. The bits of each bus share a probability
of a one drawn per vector (0.02 to 0.98), so that all-zero bytes occur in
about a fifth of the vectors. A plan is complete when, applied to the routed
netlist, it leaves no register that differs from the patched RTL's netlist.
That comparison is no proof. The proof is sign-off's equivalence check of
the patched layout against the patched RTL's netlist, register by register
(section 8.6).

The rows of a patch plan are listed below. Lines after ``#`` are comments.

+----------+--------------------------------+------------------------------------------------+
| Row      | Fields                         | Action                                         |
+==========+================================+================================================+
| ``gate`` | label, island, cell, then      | takes the first free spare of that cell in     |
|          | ``PIN=NET`` for every pin      | the island, in name order, cuts its inputs     |
|          |                                | from the tie nets and connects each pin. A     |
|          |                                | net whose name starts with ``eco_`` is new.    |
+----------+--------------------------------+------------------------------------------------+
| ``move`` | ``INSTANCE/PIN``, net          | moves one load pin onto the net                |
+----------+--------------------------------+------------------------------------------------+

The layout script (``flow/eco``) runs in the stages below. Each writes its
own database in ``build/eco/NAME/flow`` and starts from the top's routed
database as make rebuilds it (``build/engine/flow/final.odb``).

+------------+----------------------+---------------------------------------------------------+
| Stage      | Make target          | Result                                                  |
+============+======================+=========================================================+
| connect    | ``eco-connect``      | the plan applied, with the spares taken listed by       |
|            |                      | island and kind                                         |
+------------+----------------------+---------------------------------------------------------+
| route      | ``eco-route``        | the plan applied between the marks of incremental       |
|            |                      | global routing, which then routes exactly the nets      |
|            |                      | whose pins changed, and those nets detail-routed again  |
+------------+----------------------+---------------------------------------------------------+
| final      | ``eco-final``        | extracted parasitics, rule checks and the final views,  |
|            |                      | with the worst setup at SS and hold at FF through every |
|            |                      | touched net and moved pin, before and after, in both    |
|            |                      | modes                                                   |
+------------+----------------------+---------------------------------------------------------+
| GDS        | ``eco-gds``          | the patched top merged as the release's is              |
+------------+----------------------+---------------------------------------------------------+
| masks      | ``eco-masks``        | the GDS layers that differ from the base's. It fails    |
|            |                      | when a placed cell differs.                             |
+------------+----------------------+---------------------------------------------------------+
| picture    | ``eco-picture``      | the wires and vias added and removed, beside the spares |
|            |                      | in use                                                  |
+------------+----------------------+---------------------------------------------------------+

The router keeps its full layer range, so that it still finds the access
points of the tiles' M5 pins, and a net setting holds the touched nets to
M2 to M4 (``flow/eco/settings.tcl``). M5 and above and their vias therefore
stay as made. A patch that needs more layers widens that range and the
frozen layers of its sign-off together. No cell is added, removed, moved or
resized, and no other net changes. A spare keeps its place, its size and
its dont_touch once wired, and the tie nets keep theirs for the spares still
on them.

Release 1.4 was made this way. It answered opcode 0x00 as a no-operation
(interface specification, sections 4.2 and 4.4), made in metal and vias on
release 1.3's routed top with spare gates of the command decoder's island
``command_0``. The RTL change, which release 2.0 carries in its own RTL,
recognizes a NOP apart from the six known opcodes. Without data it is
consumed ahead of the error test, with no action and no response, and with
data it is answered as a packet in error. Its error code is BAD_LENGTH
whatever its length, because a NOP without data never reads it. The code
then needed no length term, and bit 0 of it (1 in BAD_OPCODE and in
BAD_LENGTH) no gate.

Two terms of release 1.3's routed netlist carried all that the NOP changed,
and the patch reused the nets that already held their parts:

- ``_23240_``, a header without data is waiting. It gates the consume term,
  the response load and the skid buffer for every header of length 0, and is
  the OR of ``_23232_`` (length not 0) and ``_23182_`` (no header waiting).
  The OR's second input moved to a new term that is also true for a NOP, so
  a NOP without data is taken like a header with data, at once and with no
  response. ``packet_active`` still loads from the true length.
- ``_26823_``, bit 1 of a header's error code on its way to
  ``packet_error[1]``. It was forced high for a NOP, which turns code 1 into
  3.

The opcode decode of release 1.3 holds ``_23173_`` and ``_23175_`` (opcode
bits 0 and 1, inverted, after the skid buffer's multiplexer) and ``_23203_``
(opcode bits 7 to 2 not all 0), so two gates made opcode == 0. The five spare
gates of the patch are listed below. Every input was cut from the tie nets
``spare_command_0_tie_1`` and ``_tie_2``. An input net was extended by the
gate's pin, and an output net was new.

+------------------------------+-----------+-----------------+-------------------------+------------------------------+-----------------------+------------------------------+
| Spare instance               | Island    | Cell            | Function                | Inputs                       | Output                | Nets cut or extended         |
+==============================+===========+=================+=========================+==============================+=======================+==============================+
| spare_command_0_nand2x1_1    | command_0 | NAND2x1         | opcode bit 0 or bit 1   | _23173_, _23175_             | eco_nop_low           | _23173_, _23175_ extended    |
+------------------------------+-----------+-----------------+-------------------------+------------------------------+-----------------------+------------------------------+
| spare_command_0_nor2x1_1     | command_0 | NOR2x1          | opcode == 0             | eco_nop_low, _23203_         | eco_nop               | _23203_ extended             |
+------------------------------+-----------+-----------------+-------------------------+------------------------------+-----------------------+------------------------------+
| spare_command_0_oai21x1_1    | command_0 | OAI21x1         | no header waiting, or   | eco_nop_low, _23203_ (A),    | eco_nop_wait          | _23181_ extended; _23182_    |
|                              |           |                 | a NOP                   | _23181_ (B, header waiting)  |                       | cut at _44033_/B, which      |
|                              |           |                 |                         |                              |                       | takes eco_nop_wait           |
+------------------------------+-----------+-----------------+-------------------------+------------------------------+-----------------------+------------------------------+
| spare_command_0_nor2x1_2     | command_0 | NOR2x1          | error bit 1, inverted,  | eco_nop, _26823_             | eco_nop_error_n       | _26823_ extended             |
|                              |           |                 | set for a NOP           |                              |                       |                              |
+------------------------------+-----------+-----------------+-------------------------+------------------------------+-----------------------+------------------------------+
| spare_command_0_invx1_1      | command_0 | INVx1           | error bit 1             | eco_nop_error_n              | eco_nop_error         | _26823_ cut at _49044_/A1,   |
|                              |           |                 |                         |                              |                       | which takes eco_nop_error    |
+------------------------------+-----------+-----------------+-------------------------+------------------------------+-----------------------+------------------------------+

The plan touched 13 nets: the 5 new ones, 6 nets of the decoder and the 2
tie nets. Two earlier plans were dropped (run record *Release 1.4 NOP
patch*). The first, of six gates, built the patched terms after the header
term, which put a spare gate and two trips of wire to the island on the path
from the length decode to the response register, and left +24.2 ps of setup
at SS on a path that had +188.5 ps. The change then entered the header term
on its input ``_23182_``, whose paths kept +288.0 ps against the length
decode's +152.4 ps, and the length decode reached the term's loads through
release 1.3's own gates. The second plan set error bit 1 only for a NOP with
data, with an AOI21 on the length decode, which cost that net 28 ps of setup
and a touched net. With BAD_LENGTH for every NOP, a NOR2 did it without the
length term.

The patched paths kept the margins of every level. The worst setup slack at
SS and hold slack at FF through each net of the patch are listed below, in
mode func, with extracted parasitics and the constraints' 5% derates (run
eco-nop). In mode shift the same paths kept over 8.8 ns of setup and the
same hold. The top's worst paths lay elsewhere and did not change.

+---------------------------------------+----------------------+----------------------+
| Through                               | Setup at SS, ps      | Hold at FF, ps       |
|                                       | (1.3, 1.4)           | (1.3, 1.4)           |
+=======================================+======================+======================+
| _23203_ (opcode bits 7 to 2)          | +142.4, +110.6       | +85.1, +92.7         |
+---------------------------------------+----------------------+----------------------+
| _26823_ (error bit 1 of release 1.3)  | +169.0, +122.2       | +95.2, +116.3        |
+---------------------------------------+----------------------+----------------------+
| _49044_/A1 (into packet_error[1])     | +205.1, +122.2       | +95.2, +115.6        |
+---------------------------------------+----------------------+----------------------+
| _23175_ (opcode bit 1)                | +200.3, +187.2       | +47.5, +51.1         |
+---------------------------------------+----------------------+----------------------+
| _23173_ (opcode bit 0)                | +216.0, +204.7       | +53.5, +57.7         |
+---------------------------------------+----------------------+----------------------+
| _23181_ (a header word waiting)       | +288.0, +252.7       | +56.4, +64.6         |
+---------------------------------------+----------------------+----------------------+
| _44033_/B (header term's input)       | +288.0, +186.4       | +56.4, +64.6         |
+---------------------------------------+----------------------+----------------------+
| eco_nop (opcode == 0)                 | new, +659.2          | new, +115.6          |
+---------------------------------------+----------------------+----------------------+

The new nets drove one or two pins each and met every slew, capacitance and
fanout limit, with no buffer. The patch changed M1 to M4 and the vias V1 to
V3 of the top.

.. figure:: figures/eco_nop_patch.png
   :width: 420
   :alt: wires of the NOP patch between island command_0 and the decoder gates

   Release 1.4's NOP patch on release 1.3's routed top, drawn by
   ``scripts/patch_picture.py`` from the two GDS files, a window of 18.6 x
   17.5 um in the west arm: wires and vias added in red, removed in blue,
   the spare gates in use in dark grey at island ``command_0`` (lower left),
   and the decoder's gates at the upper right.

====================
7. Sizes and margins
====================

7.1 Throughput and pair spacing
-------------------------------

The array does 64 lanes x K MACs a cycle (512 at K = 8) when one slice issues
every cycle. Each column pair of tiles drains a pair as 16 words (four tile
rows, two lane rows, two blocks) on a drain that carries one word a cycle, so
the drain accepts one pair every 16 cycles. A pair holds 2n slices, so full
rate needs 2n of 16 or more, which is n of 8 or more (R of 8·K or more). A
shorter pair runs at n/8 of full rate.

The 16-cycle spacing also protects the shadows. Tile row r's drain register
takes its four own words at the edges 2r + 1 to 2r + 4 after its block-0
shadows load. Tile row 3 therefore reads its last shadow word 10 cycles after
the load, and at full rate the next pair's shadows load 6 cycles later.

7.2 Accumulate recurrence
-------------------------

Each accumulator is updated every second cycle, and the loop holds two register
stages. The time each stage leaves for logic at SS is derived below.

================================================  =====
Term                                              ps
================================================  =====
clock period                                      1,250
setup uncertainty                                 -38
clock-to-output of the stage register (estimate)  -67
setup time of the next register (estimate)        -25
logic per stage                                   1,120
================================================  =====

The loop thus has 2 x 1,120 = 2,240 ps, which is about 2,133 ps of logic after
the 5% derate. This must hold the K + 1-addend alignment (largest exponent,
shift of the smaller side, mask of the pre-aligned products), the exact sum,
normalization and rounding. Its placed slack at SS must lie within 5% of the
period before routing. The first stage of the loop is the tile's critical path.
The placed tile missed by 105.5 ps until timing repair ran in placement (run
record *First placed tile at K = 8*). The routed tile meets with 29.8 ps to
spare at SS, on the same stage, where four full adders in series take about
400 ps before the sum register (run record *First routed tile and its sign-off
run*).

7.3 Tile hop
------------

Each hop is bare wire across a channel between a tile's output register and
its neighbour's pin register, and the two sit on different branches of the
clock tree. The tile's budgets (section 6.3) split the setup path of a hop as
derived below.

===========================================  =====
Term                                         ps
===========================================  =====
clock period                                 1,250
setup uncertainty                            -38
inside the launching tile, 1,250 - 38 - 700  -512
inside the capturing tile, 1,250 - 38 - 700  -512
channel wire and skew between neighbours     188
===========================================  =====

Hold must be met at FF on these nets without buffers in the channel. The output
minimum budget of -50 ps covers the capturing tile's input minimum of 20 ps,
20 ps of skew between neighbouring clock pins and 10 ps of variation, and the
8-ps hold uncertainty applies on top. The routed tile holds with 13.5 ps to
spare at FF against these budgets. Its hold repair keeps a margin of 16 ps,
because the A and B pin registers sit behind a clock gate that clocks them
17 ps after the reference register, and detailed routing took 4 to 6 ps from
the first margin of 10 ps (run record *First routed tile and its sign-off
run*).

The flat timing run of the routed engine times every hop with the tiles' routed
netlists and parasitics and the top's own. All 48 neighbour pairs of the A,
reset, B and drain hops meet at SS and FF in both modes, and so do the 12
pairs of the scan chains. On the layout of release 1.3 the least setup slack
of a hop is 626.7 ps at SS, on a drain hop to the north, and the least hold
slack 75.6 ps at FF, on an A hop to the east (run record *Clean sign-off
and release 1.3*).

7.4 Clock insertion and skew
----------------------------

Insertion to every flop must stay within 595 ps, and skew across both levels
within 100 ps. The control L would otherwise be clocked 80 to 100 ps after the
tiles, which is why its branch leaves the trunk early and carries a matched
delay chain (section 6.4). The figures measured against these limits, across
both levels and inside the tile, are given in the table of section 6.4.

7.5 Latency to the banks and queue depth
----------------------------------------

The bank queues must hold every word whose room is reserved and not yet
written. The words of a pair reach the banks in the cycles listed below, with
every ``wr_ready`` high. Cycle c is the cycle that follows edge c, and cycle 0
is the one in which block 0's last slice issues and the pair's room is
reserved. The array's part follows from the tile's registers (the interface
specification, section 11.3). The output path's part was measured by its unit
testbench (latency run).

+----------------------------------------------------------+--------------------------+
| Step                                                     | Cycle                    |
+==========================================================+==========================+
| block 0's last slice issues, four words reserved on      | 0                        |
| every bank                                               |                          |
+----------------------------------------------------------+--------------------------+
| tile (0, 0) pin register holds the slice                 | 2                        |
+----------------------------------------------------------+--------------------------+
| tile (0, 0) block-0 shadows hold their results           | 6                        |
+----------------------------------------------------------+--------------------------+
| column pair 0 delivers word 0 (drain latency D)          | 7                        |
+----------------------------------------------------------+--------------------------+
| column pair 3 delivers word 0                            | 10                       |
+----------------------------------------------------------+--------------------------+
| row word w written (block row w div 2 of block w mod 2,  | 13 + w, and 29 for row 7 |
| on bank w div 2), 6 cycles after column pair 0 delivers  | of block 1               |
| it and 3 after column pair 3                             |                          |
+----------------------------------------------------------+--------------------------+
| block 0's column words written, 3 cycles after its last  | 27, and 28 for column    |
| word leaves column pair 3                                | word 3 on bank 7         |
+----------------------------------------------------------+--------------------------+
| block 1's column words written                           | 28, and 30 for column    |
|                                                          | word 3 on bank 7         |
+----------------------------------------------------------+--------------------------+

Bank 7 takes four words in two cycles and writes one a cycle, which is why its
words of block 1 lag. The pair's last write falls in cycle D + 23, which is 30.

At full rate a pair reserves its room every 16 cycles, and eight words a bank
are the room of two pairs, so pair p + 2 reserves in cycle 32 the room that
pair p frees. A word written in cycle c frees its room for a check in cycle
c + 1. Full rate with a depth of 8 therefore holds while the last write falls
in cycle 31 or earlier, which is a drain latency D of at most 8 cycles. The RTL
gives D = 7, one cycle of margin, and the workload run counted no stall cycle
(section 8.2). The output path's unit testbench runs its pairs at D = 8, and
its latency run counted no stall either. A longer drain latency would need 12
words a bank, the room of three pairs. The depth is the package
parameter ``gemm_pkg::QUEUE_DEPTH``.

The queues hold 64 words of 64 data bits and 12 address bits, which is 4,864
flops, about 5,000 cells with their pointers (estimate). They are placed at the
east end of the north arm, beside the bank ports. Had the column words waited
for the next pair, full rate would have needed about 100 words.

7.6 Stall rule and overflow
---------------------------

Every pair puts exactly four words on every bank, and the room check reserves
those four words on every bank before the pair's first result exists. The
reserved and unwritten words on a bank never exceed the queue depth, and every
queued word is reserved, so no queue can overflow whatever the banks'
``wr_ready`` do. The output path also holds at most four pairs between their
reservation and their last write. When a bank is slow, block 0's last slice of
the next pair waits at the feeders, and the slices before it continue to issue.
A stall on one bank therefore slows the array without losing any word.

7.7 IR drop split
-----------------

The static drops of the two levels add, so the 3% per rail is shared between
them as listed below. The percentages are of 0.7 V, the TT supply at which
sign-off counts power and drop.

+-------+-------+----------+------------------------------------------------+
| Level | Share | Drop     | Reason                                         |
+=======+=======+==========+================================================+
| tile  | 0.5%  | 3.5 mV   | a small local grid under the top's M7 straps   |
+-------+-------+----------+------------------------------------------------+
| top   | 2.5%  | 17.5 mV  | the M8 and M9 mesh carries the whole engine's  |
|       |       |          | current from the bump points                   |
+-------+-------+----------+------------------------------------------------+
| total | 3.0%  | 21 mV    | the limit per rail                             |
+-------+-------+----------+------------------------------------------------+

Each level's drop is counted with the activity of a sustained workload. The
tile's comes from its own bench run ``+test=workload``, whose toggle rates at
the pins and registers agree with those of tiles (1, 1) and (3, 3) in the
engine's workload within 2% for every group of signals (``make
tile-activity``). On the layout of release 1.3 sign-off gives the tile 0.20%
(1.42 mV, on VSS) at 8.40 mW, and the top 0.92% on VDD (6.44 mV, at the
SRAM's pin) and 0.80% on VSS (5.57 mV, at the middle crossing of the array,
where the L's register tree starts) with the engine at 157.1 mW in its
sustained workload, so the top keeps 1.58 points of its share. Release 1.2
dropped 0.19% in the tile, and 0.92% on VDD and 0.73% on VSS at the top, with
the engine at 157.0 mW. Release 1.1 dropped 0.25% in the tile and 0.96% on
VDD at the top, with the engine at 173.6 mW (run record *Static drop at the
sustained workload*). Release 1.0, with each tile counted at the 5.86 mW of a
``+test=tile`` run and a sparser M8, dropped 2.45% on VDD at the SRAM.

The power of the sustained workload at TT is listed below for releases 1.2
and 1.3. The energy is the engine's power over 512 multiply-accumulates a
cycle at 800 MHz (run record *Power recovery at the sustained workload*).

+--------------------------------+-------------+-------------+
| Part                           | Release 1.2 | Release 1.3 |
+================================+=============+=============+
| one tile, its workload run     | 8.37 mW     | 8.40 mW     |
+--------------------------------+-------------+-------------+
| 16 tiles                       | 134.0 mW    | 134.3 mW    |
+--------------------------------+-------------+-------------+
| the top's cells                | 17.8 mW     | 17.5 mW     |
+--------------------------------+-------------+-------------+
| history SRAM                   | 5.3 mW      | 5.3 mW      |
+--------------------------------+-------------+-------------+
| engine                         | 157.0 mW    | 157.1 mW    |
+--------------------------------+-------------+-------------+
| energy per multiply-accumulate | 0.38 pJ     | 0.38 pJ     |
+--------------------------------+-------------+-------------+

The history SRAM counts with the power of its typical view plus 3 mW, and
each tile with the power of its own sign-off run, so every drop of the top is
an estimate.

7.8 K and tile size
-------------------

K is chosen once, at the first synthesis, as the value among 2, 4 and 8 whose
tile cell count lies nearest 25,000. The run record *Tile synthesis at K = 2, 4
and 8* gives the counts below, from one RTL synthesized at SS with RVT and LVT
cells and every register kept.

=  ======  ==================
K  Cells   Distance to 25,000
=  ======  ==================
2  9,098   15,902
4  12,816  12,184
8  20,033  4,967
=  ======  ==================

K = 8 lies nearest, so the design uses K = 8. The outline then follows from the
cell area at 58% utilization. Its side is the smallest multiple of 2.16 um
whose core, inside two 0.54-um margins, holds the cells and taps at no more
than 58%. A multiple of 2.16 um is also a multiple of 0.432 um. At K = 8 the
cells take 2,811.2 um² once every flop counts as its scan twin, and the taps
37.9 um². A 71.28-um tile (33 x 2.16 um) holds them at 57.8%, while the next
smaller side would start at 61.5%. The tile pitch is the side plus one 8.64-um
channel.

A tile pitch must be a multiple of 2.16 um in y (eight 0.27-um rows and 45
M4 tracks of 48 nm) and of 0.432 um in x (eight 54-nm sites, 12 M3 tracks of
36 nm and nine M5 tracks of 48 nm), or three rows and columns of tiles fall off
the tracks of their neighbours' pins. The channel of 8.64 um is the widest
multiple of 2.16 um within the 10-um limit. The pitch of 79.92 um is 37 x 2.16
and 185 x 0.432.

The outline is frozen with the RTL and then joins the sign-off limits as a
die-area goal. The cell limits in the sign-off configuration are set at twice
the plan, as a ceiling against synthesis settings. The K rule and the frozen
outline hold the size itself.

============================
8. Verification and sign-off
============================

8.1 Model
---------

A Python reference model implements the arithmetic specification and the
engine's behaviour at its ports, and the RTL is bit-exact against it. Its unit
tests (``tests/test_model.py``) check the encodings, the lane step, the worked
examples of the arithmetic specification, and the scale and cast rules. The
engine model's tests (``tests/test_engine_model.py``) check the commands,
jobs and history at the ports, the NOP among them: zero words between
packets and as burst tails, ignored fields, NOPs with 1 to 255 data words
and a NOP packet left unfinished.

8.2 Testbench runs
------------------

The self-checking testbench of ``gemm_engine`` is written from this
specification and the interface specification, not from the RTL. It compares
every bank word and response with a reference of its own, whose lane
arithmetic is checked against vectors generated by the model
(``tests/cases``). Each run of the top-level bench is selected by a plusarg,
as listed below.

+--------------------------+--------------------------------------------------------------+
| Run                      | Checks                                                       |
+==========================+==============================================================+
| ``+test=workload``       | sustained jobs at R = 8·K, measured at the ports over whole  |
|                          | pairs in steady state. Prints ``FIGURE macs_per_cycle``,     |
|                          | ``FIGURE k`` and ``FIGURE stall_cycles``, and gives the      |
|                          | activity for power.                                          |
+--------------------------+--------------------------------------------------------------+
| ``+test=arith``          | the lane, dequantization, amax and cast rules, the worked    |
|                          | examples, special values and both NaN codes                  |
+--------------------------+--------------------------------------------------------------+
| ``+test=short_pairs``    | n from 1 to 9, mixed within a sequence of jobs, with late    |
|                          | operand beats                                                |
+--------------------------+--------------------------------------------------------------+
| ``+test=commands``       | every opcode, every error, refused RUNs, register fields and |
|                          | reset values                                                 |
+--------------------------+--------------------------------------------------------------+
| ``+test=bank_stall``     | one bank held not ready for long stretches, then all banks,  |
|                          | with no word lost                                            |
+--------------------------+--------------------------------------------------------------+
| ``+test=rsp_stall``      | ``rsp_ready`` held low until the response queue fills and    |
|                          | ``cmd_ready`` falls, then four jobs holding every context    |
|                          | behind a queue full of READ_REG responses, while a fifth RUN |
|                          | waits and may take no beat                                   |
+--------------------------+--------------------------------------------------------------+
| ``+test=back_to_back``   | one-pair and two-pair jobs back to back on different         |
|                          | tensors, scales and formats                                  |
+--------------------------+--------------------------------------------------------------+
| ``+test=history``        | commits, windows, restored history state, JOB_DONE contents  |
+--------------------------+--------------------------------------------------------------+
| ``+test=reset``          | reset pulses of 1 to 5 cycles and longer in mid-traffic, and |
|                          | an access in the first cycle allowed after each              |
+--------------------------+--------------------------------------------------------------+
| ``+test=random +seed=1`` | random jobs, commands and stalls                             |
+--------------------------+--------------------------------------------------------------+
| ``+test=random +seed=2`` | the same with another seed                                   |
+--------------------------+--------------------------------------------------------------+
| ``+test=test_mode``      | a job, then 40 cycles with ``test_mode`` high while every    |
|                          | input is idle and the data inputs change, then two jobs on   |
|                          | the same tensor, which must find its history as it was       |
+--------------------------+--------------------------------------------------------------+

The runs also carry the named cases of the NOP below, each of which prints
``CASE name PASS``, or ``CASE name FAIL`` with its first error, and fails
its run when it fails. The bench's model and both random runs know the NOP,
and each random run sends about 700 zero words among its packets. A check of
consecutive edges expects every word from the first to the last that it
covers to be taken one a cycle.

+-----------------------------+-----------+-------------------------------------------------------+
| Case                        | Run       | Checks                                                |
+=============================+===========+=======================================================+
| nop_between_packets         | commands  | zero words between packets, taken one a cycle         |
+-----------------------------+-----------+-------------------------------------------------------+
| nop_burst_tail              | commands  | zero words as the tail of eight-word bursts while a   |
|                             |           | job runs                                              |
+-----------------------------+-----------+-------------------------------------------------------+
| nop_held_behind_sync        | commands  | a NOP held behind a waiting SYNC: the words up to the |
|                             |           | NOP at consecutive edges, and the next word at the    |
|                             |           | edge of SYNC_DONE                                     |
+-----------------------------+-----------+-------------------------------------------------------+
| nop_held_behind_run         | commands  | a NOP held behind a RUN that waits for the earlier    |
|                             |           | job on its tensor: the words up to the NOP at         |
|                             |           | consecutive edges, and the next word one edge before  |
|                             |           | the job's first A beat                                |
+-----------------------------+-----------+-------------------------------------------------------+
| nop_length_error            | commands  | NOPs of lengths 1, 3 and 255 with their data words:   |
|                             |           | one BAD_LENGTH ERROR each, with the packet's tag      |
+-----------------------------+-----------+-------------------------------------------------------+
| nop_rsp_ready_low           | rsp_stall | three bursts of one READ_REG and seven zero words     |
|                             |           | with ``rsp_ready`` low: all 24 words taken            |
+-----------------------------+-----------+-------------------------------------------------------+
| nop_queue_full              | rsp_stall | NOPs behind a full response queue: six words taken,   |
|                             |           | then one a cycle once a response has left             |
+-----------------------------+-----------+-------------------------------------------------------+
| nop_first_cycle_after_reset | reset     | a zero word as the first word after a reset           |
+-----------------------------+-----------+-------------------------------------------------------+
| nop_around_reset            | reset     | a reset at the header of a NOP with data in mid       |
|                             |           | traffic, and NOPs after it                            |
+-----------------------------+-----------+-------------------------------------------------------+
| nop_random_fill             | random1,  | zero words and NOPs with ignored fields set, among    |
|                             | random2   | random packets                                        |
+-----------------------------+-----------+-------------------------------------------------------+

The engine's sign-off configuration plants the two faults of the command
decoder below in a copy of the RTL (``tests/faults``), and the run
``+test=commands`` must fail with each. Only the consecutive-edge check of
the words ahead of the held NOP sees either fault, because the word after
the NOP is still taken at its own edge.

+---------------------------------------+-------------------------------------+-----------------------------------------------+
| Fault                                 | Change                              | Failing check                                 |
+=======================================+=====================================+===============================================+
| ``cmd_ready_nop_behind_sync.patch``   | ``cmd_ready`` low for a zero word   | nop_held_behind_sync, ``zero word behind a    |
|                                       | offered while a SYNC waits          | SYNC: word 13 taken 56 edges after word 0``   |
+---------------------------------------+-------------------------------------+-----------------------------------------------+
| ``cmd_ready_nop_behind_run.patch``    | ``cmd_ready`` low for a zero word   | nop_held_behind_run, ``zero word behind a     |
|                                       | offered while a RUN waits           | waiting RUN: word 24 taken 86 edges after     |
|                                       |                                     | word 0``                                      |
+---------------------------------------+-------------------------------------+-----------------------------------------------+

The tile has a self-checking bench of its own for fast runs on RTL and
netlists, with five runs, ``+test=workload``, ``+test=tile`` with seeds 1, 2
and 3 and ``+test=test_mode``. The run ``+test=workload`` gives the tile what
tile (1, c) of the array sees in the engine's sustained workload: 48 pairs of
n = 8 back to back, 16 cycles apart, both blocks interleaved, random finite
E4M3 operands at full rate, as the engine's workload run uses, and behind the
tile's own four drain words the eight results of tile rows 2 and 3. It gives
the tile's activity for power. The ``+test=tile`` runs put every operand
class on every element of every lane, carry infinities through finite steps
and sweep a reset across each pair's capture. In every run it checks that the operand pin registers and the
drain data register hold between the loads that section 5.1 allows. The run
``+test=test_mode`` places pairs, holds ``test_mode`` high for 40 cycles with
noise on the data inputs and every valid bit low, so that these registers must
load at every edge, and then places pairs again. The lane, the feeders, the
control unit and the output path also have unit testbenches. The control
unit bench sends two NOPs followed by an unknown opcode, and a NOP with
data, and checks the ERROR of each packet in error. The feeder
bench's runs ``table`` (``make feed-rtl``) write the issue unit's job table
with that unit's ``test_mode`` high, first held and then changed at random,
while earlier entries still wait to issue. At every edge each entry but the
one written must keep its value.

Every run of both benches asserts the rules for changing ``scan_en`` and
``test_mode`` given in the integration notes, section 4, and the scan shift
simulation asserts the first of them. The project's own runs of both benches
(``make bench``, ``make bench-tile`` and their Verilator forms) also bind a
check into every ICG cell. At every rising edge of ``clk`` the cell's test
input must equal the design's ``test_mode`` port, and its output must pulse
exactly when its enable was high or ``test_mode`` is high. The engine's bench
also carries a check of the job contexts there: no job may start on a context
whose amax report has not been taken. Sign-off's runs of the benches leave
these checks out, because a bench there may not reach inside the design.

Sign-off runs each level's bench on the RTL and on the netlists, with coverage
and mutants. Its bench, coverage and mutant checks gave the figures below in
the clean run of release 1.3 (``make signoff`` from a fresh clone of commit
5387895). Sign-off draws 30 mutants over all modules and 20 more in control
logic, at random, and the draw may differ from run to run, so each figure is
that of the run named. The limits are sign-off's own.

+--------------------------------+--------------------+------------------------+--------+
| Figure                         | ``gemm_tile``      | ``gemm_engine``        | Limit  |
+================================+====================+========================+========+
| mutants caught, all modules    | 30 of 30, one set  | 29 of 30               | 85%    |
|                                | aside              |                        |        |
+--------------------------------+--------------------+------------------------+--------+
| mutants caught, control logic  | 20 of 20           | 18 of 20               | 70%    |
+--------------------------------+--------------------+------------------------+--------+
| RTL lines covered              | 97.4%              | 99.6%                  | 90%    |
+--------------------------------+--------------------+------------------------+--------+
| RTL branches covered           | 96.0%              | 99.5%                  | 90%    |
+--------------------------------+--------------------+------------------------+--------+
| ``+test=workload``             |                    | 512.00 MACs a cycle,   |        |
|                                |                    | 0 stall cycles         |        |
+--------------------------------+--------------------+------------------------+--------+

The workload run measured its figures over pairs 4 to 44 of its jobs, 640
cycles in which 640 slices issued.

The engine's draw over all modules left one survivor (11), on the test
input (SE) of one ICG cell, and its draw in control logic two more (91 and
109), the same three as in release 1.2. The tile's draw included its gate
mutant again (7, the test input of one ICG cell stuck at 1) and set it aside
by sign-off's rule for changes that act only in scan mode, as release 1.0's
draw had. Release 1.2's draw had left that mutant as the tile's survivor, and
release 1.1's had left both gate mutants. The four are listed below with what
now covers each.
``tests/cases/survivors.txt`` gives each as a change to one RTL file, and
``make mutant-proofs`` runs the proofs. A proof compares the unit that holds
the mutant, which stands unchanged everywhere else in its level, so a unit
whose outputs do not change leaves every output of the level unchanged.

+-----------------+-----------------------------------+-----------------------------------+-----------------------------+
| Level           | Mutant                            | Covered by                        | Shown by                    |
+=================+===================================+===================================+=============================+
| ``gemm_tile``   | SE of lane (1, 1)'s product-stage | a proof that no output of the     | ``make mutant-proofs``      |
|                 | gate (``u_p1_gate``) stuck at 1,  | lane changes while ``test_mode``  | (``lane_p1_test``), and the |
|                 | so the gate is always open        | is 0 (from a start of zeros), and | gate check in every run of  |
|                 |                                   | the gate check                    | ``make bench-tile``         |
+-----------------+-----------------------------------+-----------------------------------+-----------------------------+
| ``gemm_engine`` | SE of lane (0, 1)'s first         | a proof that no output of the     | ``make mutant-proofs``      |
|                 | loop-stage gate (``u_r1_gate``)   | lane changes while ``test_mode``  | (``lane_r1_test``), and the |
|                 | in tile (3, 3) stuck at 0, so the | is 0, and the gate check          | gate check in               |
|                 | gate never opens for              |                                   | ``+test=test_mode``         |
|                 | ``test_mode``                     |                                   |                             |
+-----------------+-----------------------------------+-----------------------------------+-----------------------------+
| ``gemm_engine`` | the job table's write select of   | the feeder bench's runs           | ``make feed-rtl``           |
|                 | entry 2 (``write_ptr[1:0] ==      | ``table``, and a proof that no    | (``table-1``, ``table-2``), |
|                 | 2'(index)``) stuck at 1           | output of the issue unit changes  | ``make mutant-proofs``      |
|                 |                                   | while ``test_mode`` is 0          | (``issue_table_select``)    |
+-----------------+-----------------------------------+-----------------------------------+-----------------------------+
| ``gemm_engine`` | ``job_done_ready`` stuck at 1 in  | ``+test=rsp_stall``, which holds  | ``+test=rsp_stall``, and    |
|                 | the amax unit's ``job_accept``    | an amax report waiting, and the   | the mutant by hand in every |
|                 |                                   | context check; not proved         | run of the engine's bench   |
+-----------------+-----------------------------------+-----------------------------------+-----------------------------+

With ``test_mode`` held at 0 the two gate mutants and the job table mutant
change no output. The equivalence checker proves the loop-stage gate and the
job table mutants. It gave no answer on the product-stage gate within 900 s,
because the mutated registers differ from the RTL's while nothing reads
them, so that mutant is proved with the open tools from a start of zeros,
as sign-off's own mutant proofs start.

With ``test_mode`` free, the equivalence checker finds a difference for each
of the three, at a lane's ``shadow`` output or at the issue unit's
``slice_ctrl``. Every clock gate is open while ``test_mode`` is high. The
RTL then loads the loop register without a step, where the loop-stage
mutant holds it, and leaves only each entry's own write select to keep the
job table entries that are not written. The product-stage mutant loads its
registers without a slice, which the next stage takes at the first edge with
``test_mode`` high. Such a difference reaches the outputs of a level only when
a pair drains or a job is written while ``test_mode`` is high. The rules of
the integration notes, section 4.1, keep that out of functional operation.
The ``+test=test_mode`` runs of both benches keep them and pass with each of
the three mutants put into the RTL by hand (the gate mutants in every lane).
The feeder bench's ``table`` runs write the job table with the issue unit's
``test_mode`` high and fail with the job table mutant at the first write
beside entry 2 (``job table entry 2 changed with test_mode 1, entry 0
written``). In the benches only the gate check catches the two gate mutants.

The amax mutant clears the partial maxima of a context in every cycle in
which that context's report waits, where the RTL clears them once, when the
report is taken. Nothing reads them in between, because the output path
starts no merge while a report waits, and a peak of that context would only
raise a maximum that is cleared when the report is taken. The mutant
therefore changes no output, whether or not a context is reused early. The
run ``+test=rsp_stall`` holds one report waiting for 327 cycles while all
four contexts are held, the response queue is full and a fifth RUN waits.
With the mutant, every output port of the engine carries the same value as
with the RTL in every cycle of all twelve runs. No proof was decided. The
equivalence checker gave no answer within 900 s on the output path and on the
amax unit under the output path's merge rule
(``tests/cases/amax_merge_rule.sv``), and the open tools none within 20
minutes on the latter, so this mutant rests on that reasoning and on the runs.

8.3 Project checks
------------------

The project's own scripts cover what the sign-off command does not measure.
The scan shift, reset, flat timing, clock, bump row, tile activity and spare
cell checks below passed in run release-1.3 (make target ``signoff-own`` of
``make signoff``) on the routed layouts of both levels. The floorplan and threshold voltage checks run on
the placed databases in continuous integration (section 8.4).

+------------------------------------+---------------------------------------------------------+
| Check (make target)                | Result                                                  |
+====================================+=========================================================+
| scan shift simulation of the tile  | the routed tile's four chains of 615 flops shift with   |
| (``scan-sim-tile``)                | no error at the outputs or in any flop                  |
+------------------------------------+---------------------------------------------------------+
| scan shift simulation of the       | all 20 chains of the routed top with the routed tile's  |
| engine (``scan-sim-engine``)       | netlist shift with no error at the outputs or in any    |
|                                    | flop, and every chain delivers its input true at its    |
|                                    | output                                                  |
+------------------------------------+---------------------------------------------------------+
| four-state reset simulation        | no control output is unknown in the cycles checked      |
| (``xcheck-tile``,                  | after reset (79 for the tile, 88 for the engine), on    |
| ``xcheck-engine``)                 | the RTL and on the routed netlist of each level         |
+------------------------------------+---------------------------------------------------------+
| floorplan checks (``tile-check``,  | outline, utilization, channels, pin sides and tracks,   |
| ``engine-check``)                  | tile-to-tile pin pairs, orientation of cells and        |
|                                    | macros, scan chains and routing layers pass on the      |
|                                    | placed tile and the placed top                          |
+------------------------------------+---------------------------------------------------------+
| threshold voltage share            | no SLVT at either level                                 |
| (``tile-vt``, ``engine-vt``)       |                                                         |
+------------------------------------+---------------------------------------------------------+
| flat timing (``flat-timing``)      | all 16 tiles with the routed top, met at SS and FF in   |
|                                    | both modes, setup +34.5 ps at SS and hold +11.2 ps at   |
|                                    | FF at worst, and every hop between neighbouring tiles   |
|                                    | met (section 7.3)                                       |
+------------------------------------+---------------------------------------------------------+
| clock check (``clock-check``)      | insertion 474.5 ps, skew 49.6 ps and neighbouring clock |
|                                    | pins 4.1 ps apart at SS, within their limits (section   |
|                                    | 7.4)                                                    |
+------------------------------------+---------------------------------------------------------+
| drop at each bump row offset       | the top's static drop at ten row offsets of the bump    |
| (``engine-drop-offsets``)          | grid along the M9 straps, 5 um apart, within the top's  |
|                                    | 2.5%, worst 1.39% on VDD (integration notes, section    |
|                                    | 6.3)                                                    |
+------------------------------------+---------------------------------------------------------+
| tile activity (``tile-activity``)  | toggle rates of the tile run ``+test=workload`` within  |
|                                    | 10% of those of tile (1, 1) in the engine's workload    |
|                                    | for the A hop, B hop, drain, lane and accumulator       |
|                                    | registers, and of tile (3, 3) for all but the drain;    |
|                                    | ratios 0.984 to 1.018                                   |
+------------------------------------+---------------------------------------------------------+
| spare cells (``spare-check``)      | every spare of both levels kept its place and cell from |
|                                    | placement to routing, with every input tied and every   |
|                                    | output open: 760 cells in 38 islands at the top and 70  |
|                                    | in 5 islands in the tile                                |
+------------------------------------+---------------------------------------------------------+

On the routed layout of run release-1.3 the top's cells are 91.6% RVT and
8.4% LVT. Section 6.2 gives the tile's share.

8.4 Continuous integration
--------------------------

Every landing runs ``make ci``, which aims at 20 minutes. It runs the model's
tests, the unit benches, the lane cross-check and the tile bench, and
sign-off's lock, design, bench, coverage and mutant checks on both levels. It
then takes the tile through synthesis and placement, with its report, the
floorplan check, the VT share, an equivalence proof of the placed netlist
against the RTL and sign-off's early run on the placed DEF. The top goes
through synthesis and placement with its report, floorplan check, VT share and
early run. Then come the tile's scan shift simulation and the four-state reset
simulations of the tile and of the engine's RTL. The engine's scan shift, its
four-state netlist run, flat timing, the clock check and every stage after
placement run outside CI.

8.5 Sign-off
------------

Sign-off is the ``signoff`` command, configured in ``signoff/`` for each level,
``gemm_tile`` first and then ``gemm_engine``. It checks the testbench on RTL and
netlists, coverage and mutants, equivalence, setup and hold in both modes at SS
and FF, port budgets, electrical rules, placement, routing, the power grid and
static IR drop, DRC and LVS. The design review lists which test or run covers
each finding of the reviews. Run records in ``runs/`` are cited by their
titles.

The routed tile passes whole sign-off, SIGNOFF PASS with 26 checks (run record
*Whole sign-off of the routed tile*). Its DRC deck ran on 36 of the tile's 64
windows, and its markers lie in rules that stock blocks also break, which
sign-off does not judge. The kit has no antenna rules and no LVS deck, so
antennas were not checked and LVS traced metal and vias to the cells' pins
without extracting devices.

The engine is signed off at release 1.4, commit 744a39d: one clean run of
``make signoff`` from a fresh clone of that commit gave SIGNOFF PASS for
``gemm_tile`` (26 checks), release 1.3's top ``gemm_engine`` (28) and the
patched top's own configuration (29), the project's own checks passed on
both tops, and the release runs of all three (27, 29 and 30 checks, with the
record compared) and ``make handoff`` passed after it at the same commit
(run record *Clean sign-off and release 1.4*). Release 2.0 takes the NOP into
the RTL, and its layouts have not yet been built or signed off. Release 1.3
is commit 5387895 (run record *Clean sign-off and release 1.3*).
Release 1.2 is commit a75c2a4 (run record *Clean sign-off and release 1.2*),
release 1.1 is commit be23cf8, and release 1.0 is commit d17ec8a (run record
*Clean sign-off and release 1.0*).
The DRC deck ran on windows that sign-off draws, and the SRAM, which has no
layout, is a black box in DRC and LVS.

8.6 Verification of a metal-only change
---------------------------------------

A change of section 6.7 is verified on its patched copy and on its own
layout, by the make targets below, each with ``ECO_NAME`` on its command
line.

+--------------------------+---------------------------------------------------------------+
| Make target              | Checks                                                        |
+==========================+===============================================================+
| ``eco-model-test``       | the model's tests in the patched copy                         |
+--------------------------+---------------------------------------------------------------+
| ``eco-bench``,           | every run of the patched engine bench on the patched RTL, in  |
| ``eco-bench-verilator``  | the simulator and in Verilator                                |
+--------------------------+---------------------------------------------------------------+
| ``eco-control-test``     | the patched control unit bench on the patched RTL, one run    |
|                          | for each seed of the release's own test                       |
+--------------------------+---------------------------------------------------------------+
| ``eco-bench-netlist``    | every run of the patched bench on the patched routed netlist  |
|                          | with the routed tile's, four-state from X                     |
+--------------------------+---------------------------------------------------------------+
| ``eco-signoff``          | the sign-off command on the change's own configuration        |
+--------------------------+---------------------------------------------------------------+
| ``eco-own``              | the spare check with the spares taken named, flat timing of   |
|                          | the whole array and the clock check, the drop at every bump   |
|                          | row offset, the power breakdown, the scan shift simulation    |
|                          | through every chain, the four-state reset checks of the       |
|                          | patched RTL and netlist, the floorplan and hop wire check,    |
|                          | the bench on the routed netlist and the changed masks         |
+--------------------------+---------------------------------------------------------------+

The sign-off configuration of a change, ``signoff/gemm_engine_NAME.toml``,
includes the engine's locked limits and names the patched design and bench
(``build/eco/NAME/design.json``), the patched RTL's netlist as
``files.synth``, so that equivalence proves the layout against the new RTL
register by register, the patched layout and the tile's passing report.
Its ``[frozen]`` table starts from the top's routed DEF as make rebuilds it
and keeps the base layers, placement, clock tree, pins and outline, with the
layers that the patch may not change (from V4 up for a patch on M1 to M4)
listed as held. Its goals hold the cells added, removed, resized and moved
at 0 and the nets rerouted at the count of the patch plan. The modes,
macros, inserted scan ports and power sources are those of
``signoff/gemm_engine.toml``.

Release 1.4's patch was verified this way (run record *Release 1.4 NOP
patch*). Its model gained six NOP tests and its engine bench the named cases
of section 8.2, which passed on the patched RTL and on the patched routed
netlist, and each was seen to fail on the RTL without the NOP. Its own
configuration gave SIGNOFF PASS with 30 checks, with the cells added,
removed, resized and moved at 0 and 13 nets rerouted, and the project's own
checks passed on the patched top. Release 2.0 carries the NOP in its RTL, whose command decoder
is the patched copy's file unchanged, so the same synthesis script gives the
netlist that the patch was proved against, and those tests are ordinary
tests of the model and the benches.
