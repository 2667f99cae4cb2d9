.. ============================================================================
.. integration.rst -- notes for integrating the engine on the chip
.. ============================================================================

#################
Integration notes
#################

The engine is a hardened block of about 335 x 355 um (estimate until the top
placement run) that sits between its operand buffers and its output
scratchpad. The die carries 1,024 of them. It runs on one clock at 800 MHz,
takes FP8 operands on two 512-bit streams and a 64-bit command stream, and
writes FP8 results through eight 64-bit bank write ports. The ports, the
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
and the skew at most 100 ps (planned insertion about 500 ps at SS, an estimate
until the top clock tree run). The port budgets count from the mean clock
arrival at the port registers, so the chip's timing of the interfaces should
include the engine's insertion delay. The block has no other clock and no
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
polarities. The chain lengths will come from the placement runs. In mission
mode ``scan_en`` and ``test_mode`` must be tied to 0.

========
5. Power
========

The engine's mesh on M8 and M9 is fed at supply points on M9, at a pitch of 50
um for each rail. Its static IR drop is at most 3% of 0.63 V per rail, counted
from those points, and it is shared as 0.5% inside each tile and 2.5% in the
top. The chip's own grid above the supply points is outside this budget, so its
drop adds to the engine's. The history SRAM is counted at 3 mW, from a typical-
only model, so every power and drop figure that includes it is an estimate. The
figures will come from the power and IR run, with the activity of the sustained
workload run.

=================
6. Hand-off views
=================

The views below are built by the project's Makefile from a clean checkout. None
had been built when these notes were written. Timing views at each corner are
written one corner at a time, from constraints without the driving-cell lines
that name the slow library.

+--------------------+-----------------+----------------------------------------------+
| View               | Level           | Contents                                     |
+====================+=================+==============================================+
| LEF                | ``gemm_tile``   | abstract with the outline, signal pins on M3 |
|                    |                 | to M5, power pins on M6 and blockages up to  |
|                    |                 | M6                                           |
+--------------------+-----------------+----------------------------------------------+
| Liberty, SS and FF | ``gemm_tile``   | timing models for the top's timing and for   |
|                    |                 | flat checks                                  |
+--------------------+-----------------+----------------------------------------------+
| database (DEF)     | ``gemm_engine`` | the top with its 16 tiles placed             |
+--------------------+-----------------+----------------------------------------------+
| GDS                | engine          | the top merged with the tiles and the SRAM   |
+--------------------+-----------------+----------------------------------------------+
| netlists           | both levels     | routed netlists with the scan chains         |
|                    |                 | stitched                                     |
+--------------------+-----------------+----------------------------------------------+
| SPEF, SS and FF    | both levels     | extracted parasitics for flat timing         |
+--------------------+-----------------+----------------------------------------------+
| SDC                | both levels     | constraints of the ``func`` and ``shift``    |
|                    |                 | modes                                        |
+--------------------+-----------------+----------------------------------------------+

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
