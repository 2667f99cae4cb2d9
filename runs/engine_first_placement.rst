.. ============================================================================
.. engine_first_placement.rst -- first placed engine top
.. ============================================================================

===========================
First placed engine top
===========================

1. Run
======

The engine top went through synthesis, floorplan, pins, power grid, scan
flop swap, global placement, the stitching of its own chains 16 to 19, port
buffers, repair and detailed placement (``make place-engine engine-report``).
The 16 tiles stand as hard macros with the abstract and the SS, TT and FF
timing views written from the placed tile of the same day (K = 8), so all
figures here that cross a tile's pins rest on that abstract and are
estimates. The SRAM has only its typical view. Timing is read at SS with
ideal clocks, the 5% derates, 10% on the SRAM and 38 ps of setup
uncertainty, on wires estimated from placement.

Synthesis gave 36,651 cells of the top (15,512 registers) in 6,592 um2,
within the limit of one and a half times the planned 34,000. The die is
335.232 x 358.56 um with the tiles at a 79.92 um pitch.

2. Scan enable timed at the functional period
=============================================

The first placement missed setup by 672.6 ps. Every one of the worst paths
ran from ``scan_en`` or ``test_mode`` to a tile's pin of the same name::

    -672.6  13  scan_en   -> u_tile_2_3/scan_en
    -606.9  12  scan_en   -> u_tile_3_3/scan_en
    -541.7  12  test_mode -> u_tile_2_3/test_mode

The layout reads the constraints in their own mode, where both inputs are
left free so that the scan and gating paths are placed and repaired. They
then had 1,250 ps less the 625 ps budget to cross the die through a buffer
tree to 15,494 flops and 16 tiles. Both inputs only change between shift
and capture, on the 10 ns shift clock, which sign-off times in shift mode.
The constraints now give their trees eight functional cycles in that mode
alone (a multicycle path from the two ports, with its reason beside it). The
worst slack of the next run was -134.8 ps, on the bank queues'
read muxes to ``wr_data``, on ``rsp_ready`` to the command decoder's
``head_word`` and on the output column's ``scaled_value`` to ``peak_value``
(27 cells).

3. Static inputs of the inner tiles
===================================

With every channel free of rows, the buffers of the tiles' static inputs
(``scan_en``, ``test_mode``, the ``tile_row`` ties) could only stand in the
arms or the south margin. Two nets crossed the whole array on M7 and left
their buffers with 634 ps of slew, against a limit of 320 ps::

    rebuffer1382/A   320.00  634.55  -314.55 (VIOLATED)
    rebuffer2684/A   320.00  632.08  -312.08 (VIOLATED)

The floorplan now puts an island of 20 rows in each vertical channel, beside
the middle of each tile's west edge, where these pins and the clock pin lie.
The tile grids' halo is one row deep beside the islands and half a channel
in the horizontal channels, which keeps the core's M5 straps off the
north-south hop wires. The islands will also take the last buffers of the
clock tree. After the change no slew, capacitance or fanout limit is
violated.

4. Result
=========

Setup repair after electrical repair was then tried against the same
netlist without it. The figures of the last three runs are as follows; the
first two columns come from the RTL and tile of the start of the day, the
last two from the current ones.

+---------------------------+------------+------------+------------+------------+
| Figure                    | Free       | Multicycle | No setup   | Setup      |
|                           | scan_en    | scan_en    | repair     | repair     |
+===========================+============+============+============+============+
| worst setup slack (ps)    | -672.6     | -134.8     | +40.8      | +142.5     |
+---------------------------+------------+------------+------------+------------+
| total negative slack (ps) | -181,212   | -18,002    | 0          | 0          |
+---------------------------+------------+------------+------------+------------+
| worst hold slack (ps)     | +11.7      | +11.7      | +11.5      | +20.9      |
+---------------------------+------------+------------+------------+------------+
| limit violations          |            |            | 0          | 0          |
+---------------------------+------------+------------+------------+------------+
| cells with taps           |            |            | 53,261     | 53,261     |
+---------------------------+------------+------------+------------+------------+
| cell area (um2)           |            |            | 8,918.9    | 8,980.0    |
+---------------------------+------------+------------+------------+------------+
| utilization of the rows   |            |            | 45.5%      | 45.8%      |
+---------------------------+------------+------------+------------+------------+

Setup repair stays in the flow. Two last runs moved the pins. The first
took the B pins off the SRAM, whose own M5 straps would have met their
wires (+129.3 ps). The placed check then found two B pins pushed west of
the SRAM, outside tile column 0, so every operand and chain pin is now kept
within the span of its tile: the worst setup slack is +109.4 ps and hold
+21.8 ps, with 52,563 cells in 8,832.8 um2 (45.1% of the rows). The top has
0% SLVT (91.5% RVT, 8.5% LVT). Timing-driven global placement added about 680 um2 of
buffers, mostly on the queues' read selects and the scan enable tree.

The tightest paths of the last run have 109 to 118 ps to spare::

    109.4  13  u_output.g_bank[1].u_queue.read_index[1] -> wr_data[126]
    116.6  12  wr_ready[7] -> u_output.g_bank[7].u_queue.pairs_done[2]
    117.6  14  u_output.g_bank[7].u_queue.read_index[2] -> wr_data[473]
    117.8  24  u_output.g_column[0].u_column.scaled_exponent[12] -> u_output.g_column[0].u_column.cast_bytes[9]

The bank queues' read selects drive ``wr_data`` through 13 cells inside the
560 ps port budget, and ``wr_ready`` reaches the queue's state through 12.
These port paths, the cast at 24 cells and the amax path at 30 cells
(``u_output.retire_slot[0]`` to ``u_output.u_amax.high_max``, +144 ps in the
run before) are the ones to watch once the clock tree adds skew.

5. Not checked
==============

Nothing is routed, so overflow and DRC are unknown. The FF corner, shift
mode and hold after the clock tree were not timed here. Flat timing with the
tiles' own netlists was not run. The early sign-off run passed its lock,
tap, constraint and exception checks (SIGNOFF PARTIAL) in 3 minutes; with
the A and B budgets cut to 400 ps it failed ``sdc`` as it should.
