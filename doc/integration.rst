.. ============================================================================
.. integration.rst -- notes for integrating the engine on the chip
.. ============================================================================

#################
Integration notes
#################

The engine is a hardened block that sits between its operand buffers and its
output scratchpad, and the die carries 1,024 of them. Its outline is given in
the specification, section 6.1. It runs on one clock at 800 MHz, takes FP8
operands on two 512-bit streams and a 64-bit command stream, and writes FP8
results through eight 64-bit bank write ports. The ports, the
command set and every rule of order are given in the interface specification.

==================
1. Edges and ports
==================

Each interface is placed on the edge that faces its neighbour, as listed
below. The port budgets are given in the interface specification, section 1.

+------------------------+----------------------------+------------------------------------------+
| Interface              | Edge                       | Ports                                    |
+========================+============================+==========================================+
| clock                  | south, at the east corner  | ``clk``                                  |
+------------------------+----------------------------+------------------------------------------+
| reset                  | west                       | ``rst_n``                                |
+------------------------+----------------------------+------------------------------------------+
| commands and responses | west                       | ``cmd_*``, ``rsp_*``                     |
+------------------------+----------------------------+------------------------------------------+
| A operands             | west, row i beside tile    | ``a_valid``, ``a_data``, ``a_ready``     |
|                        | row i div 2                |                                          |
+------------------------+----------------------------+------------------------------------------+
| B operands             | north, column j above tile | ``b_valid``, ``b_data``, ``b_ready``     |
|                        | column j div 2             |                                          |
+------------------------+----------------------------+------------------------------------------+
| bank writes            | east, north part           | ``wr_valid``, ``wr_addr``, ``wr_data``,  |
|                        |                            | ``wr_ready``                             |
+------------------------+----------------------------+------------------------------------------+
| test controls          | west                       | ``scan_en``, ``test_mode``               |
+------------------------+----------------------------+------------------------------------------+
| array scan chains      | in on the north, out on    | ``scan_in[15:0]``, ``scan_out[15:0]``    |
|                        | the south                  |                                          |
+------------------------+----------------------------+------------------------------------------+
| top scan chains        | west                       | ``scan_in[19:16]``, ``scan_out[19:16]``  |
+------------------------+----------------------------+------------------------------------------+
| power                  | M9 supply points over the  | VDD, VSS                                 |
|                        | whole block                |                                          |
+------------------------+----------------------------+------------------------------------------+

Signals use M1 to M7 inside the block. M8 and M9 carry its power mesh.

========
2. Clock
========

``clk`` enters on the south edge at the east corner, where the chip's clock
spine taps the engine, and must be driven by a ``BUFx4_ASAP7_75t_R`` or
equivalent. Inside the block, the insertion delay to any flop is at most 595 ps
and the skew at most 100 ps. The specification, section 7.4, gives the figures
measured so far. The port budgets count from the mean clock arrival at the
port registers, so the chip's timing of the interfaces should include the
engine's insertion delay. The block has no other clock and no
asynchronous input.

========
3. Reset
========

``rst_n`` is synchronous and active low, with an input budget of 625 ps. Any
pulse of one cycle or more resets the whole engine for at least 16 cycles.
Every port closes in the cycle after the first edge that samples ``rst_n``
low, and the first command can be transferred 25 edges after the first edge
that samples it high again (the interface specification, section 9). A reset
discards all jobs, queued words and responses, so the operand buffers must
restart at the beginning of a job after a reset, and the command master must
resend the configuration.

================
4. Scan and test
================

Every flop of the engine is a scan flop, and the engine has 20 chains. Chains
0 to 15 run down the tile columns, from the north edge to the south edge, and
chains 16 to 19 hold the top's own flops, on the west edge. The ``shift`` mode
runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and every port has a
5-ns budget in it. ``test_mode`` also holds every clock gate open. The kit's
scan flop has only an inverting output, so the data inverts at every flop of a
chain, and the pattern generator must be given the chain order and
polarities. The interface specification, section 12, gives the chain lengths.

``scan_en`` and ``test_mode`` are static in functional operation, and in
mission mode both must be tied to 0. The layout times their paths to every
flop, clock gate and tile over eight cycles of the functional clock, so each
change must meet one of the two rules below, which the testbenches and the
scan shift simulation assert. A change of ``scan_en`` must meet the first,
because under the running functional clock it would switch every flop to its
scan input.

1. The next rising edge of ``clk`` comes at least 9.375 ns after the change,
   which is eight functional cycles less the 625-ps input budget. At the
   100-MHz shift rate a change within 625 ps after a shift edge meets this,
   and so does any change while the clock is stopped.
2. ``test_mode`` changes under the running functional clock while the engine
   holds no job, word or response and its ports carry no transfer, for eight
   cycles before the change and eight cycles after it. The clock gates may
   open at any of those edges, and they then load only registers that hold
   nothing.

The engine keeps its configuration and history across a change of
``test_mode`` made by the second rule, and needs no reset after it.

========
5. Power
========

The engine's mesh on M8 and M9 is fed at supply points on its M9 straps, 50 um
apart on each rail (the specification, section 6.5). Its static IR drop is at
most 3% of 0.63 V per rail, counted from those points, and it is shared as
0.5% inside each tile and 2.5% in the top. The chip's own grid above the supply points is outside this budget, so its
drop adds to the engine's. The history SRAM is counted at 3 mW, from a typical-
only model, so every power and drop figure that includes it is an estimate. The
drop of the top has so far been estimated with the tile's abstract and an
assumed tile power (the specification, section 7.7). Sign-off's power and drop
check of the whole engine, with the activity of the sustained workload, has not
been run.

=================
6. Hand-off views
=================

The tile's views are built from its routed database by ``make tile-views``,
into ``build/tile/views/``, and are listed below. The Liberty views at SS and
FF are each written in a session of its own, with only that corner's cells
loaded, from a copy of the tile's constraints without the driving-cell lines.
With both corners loaded, the fast view would take the slow clock-to-output
and hide hold misses at the top.

+------------------------+------------------------------------------------------------+
| View                   | Contents                                                   |
+========================+============================================================+
| ``gemm_tile.lef``      | abstract with the outline, signal pins on M3 to M5, supply |
|                        | pins on M6 and the occupied layers up to M6 blocked        |
+------------------------+------------------------------------------------------------+
| ``gemm_tile_ss.lib``,  | timing models at SS and FF with the routed parasitics and  |
| ``gemm_tile_ff.lib``   | a propagated clock                                         |
+------------------------+------------------------------------------------------------+
| ``gemm_tile.gds``      | the routed layout merged with the kit's cell layouts       |
+------------------------+------------------------------------------------------------+
| ``gemm_tile.v``        | routed netlist with the four scan chains stitched          |
+------------------------+------------------------------------------------------------+
| ``gemm_tile.spef``     | parasitics extracted from the routed layout                |
+------------------------+------------------------------------------------------------+
| ``gemm_tile.sdc``      | the tile's constraints of the ``func`` and ``shift``       |
|                        | modes, chosen by the variable ``SIGNOFF_MODE``             |
+------------------------+------------------------------------------------------------+

The top has been placed but not yet routed (run record *First placed engine
top*). Its routed database, GDS, netlist and parasitics will be handed off
from its route stage, together with ``constraints/gemm_engine.sdc``, once that
stage has its run record. The GDS of the engine then merges the tiles' layout
and keeps the kit's SRAM as an empty cell, since the kit has no layout for it.

==========================
7. What the engine expects
==========================

The engine expects the following of its surroundings.

1. The operand buffers deliver a job's beats in order, P·ceil(2n·K/8) beats on
   each stream (2n a pair at K = 8), with data valid 500 ps after the clock
   edge. At full rate each stream must offer one beat every 8/K cycles, which
   is every cycle at K = 8.
2. Each bank write port accepts a word when ``wr_ready`` is high, with the
   ready valid 560 ps after the clock edge. At full rate a bank receives four
   words every 16 cycles, sometimes in consecutive cycles. The bank queues
   leave one cycle of slack at full rate (the specification, section 7.5), so
   a bank that is not ready while its words of a pair are due can delay the
   next pair by as many cycles. No word is ever lost to a slow bank.
3. The command master takes responses promptly. While ``rsp_ready`` is low and
   the four-entry response queue is full, ``cmd_ready`` stays low and new jobs
   wait.
4. Results of different jobs may share addresses in the scratchpad, but the
   order in which two words on one bank and address land is free, so the
   software must not rely on it.
