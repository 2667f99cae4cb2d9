.. ============================================================================
.. interface.rst -- ports, commands, registers and ordering rules
.. ============================================================================

#######################
Interface specification
#######################

This document gives everything the engine shows at its ports, at both levels,
fully enough to verify it. The arithmetic on the values is defined in the
arithmetic specification, and the engine's structure in the specification.
Bit ranges are written [high:low], ``[x +: w]`` is the w bits from bit x up, and
all numbers in 0x are hexadecimal. K is the package parameter, 8 in this
design (2 and 4 are also legal), and SPB = 8/K is the number of slices in a
beat. Edge numbers count rising edges of ``clk``.

==================
1. Top-level ports
==================

The ports of ``gemm_engine`` are listed below. A budget is the input delay of
an input (the time after the clock edge at which it arrives) or the output
delay of an output (the time the receiver needs before the next edge). Budgets
count from the mean clock arrival at the port registers, apply in the ``func``
mode, and are 5 ns for every port in the ``shift`` mode. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs load 5 fF.

+---------------+-----+-------+--------------------------------+-----------------------+
| Port          | Dir | Width | Edge                           | Budget                |
+===============+=====+=======+================================+=======================+
| ``clk``       | in  | 1     | south, at the east corner      | driven by             |
|               |     |       |                                | ``BUFx4_ASAP7_75t_R`` |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``rst_n``     | in  | 1     | west                           | 625 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``cmd_valid`` | in  | 1     | west                           | 680 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``cmd_data``  | in  | 64    | west                           | 680 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``cmd_ready`` | out | 1     | west                           | 680 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``rsp_valid`` | out | 1     | west                           | 680 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``rsp_data``  | out | 64    | west                           | 680 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``rsp_ready`` | in  | 1     | west                           | 680 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``a_valid``   | in  | 1     | west                           | 500 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``a_data``    | in  | 512   | west, the bytes of row i       | 500 ps                |
|               |     |       | facing tile row i div 2        |                       |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``a_ready``   | out | 1     | west                           | 500 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``b_valid``   | in  | 1     | north                          | 500 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``b_data``    | in  | 512   | north, the bytes of column j   | 500 ps                |
|               |     |       | facing tile column j div 2     |                       |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``b_ready``   | out | 1     | north                          | 500 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``wr_valid``  | out | 8     | east, north part               | 560 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``wr_addr``   | out | 96    | east, north part               | 560 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``wr_data``   | out | 512   | east, north part               | 560 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``wr_ready``  | in  | 8     | east, north part               | 560 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``scan_en``   | in  | 1     | west                           | 625 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``test_mode`` | in  | 1     | west                           | 625 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``scan_in``   | in  | 20    | [15:0] north, [19:16] west     | 625 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+
| ``scan_out``  | out | 20    | [15:0] south, [19:16] west     | 625 ps                |
+---------------+-----+-------+--------------------------------+-----------------------+

In the ``func`` mode ``scan_en`` and ``test_mode`` must be 0, and they change
only under the rules of the integration notes, section 4. A change of
``test_mode`` alone under the second of those rules keeps the configuration and
the history. A shift loads every flop with scan data, so any job, word or
response in the engine is lost, and it can write the history SRAM at any
address, because the SRAM's enable and write inputs come from those flops.
After a shift, ``rst_n`` must therefore be pulsed before the first functional
transfer, and every history entry that a window or a READ_HIST will use must be
written again. The scan chains are described in section 12.

============
2. Transfers
============

Every stream port uses the same handshake. A transfer takes place at a rising
edge of ``clk`` at which valid and ready are both high. Once the source raises
valid, it holds valid and its data unchanged until the transfer, while ready
may rise and fall freely. This applies to ``cmd``, ``a`` and ``b``, where the
engine is the receiver, and to ``rsp`` and each bank port, where the engine is
the source. The only exception is a reset (section 9).

==================
3. Operand streams
==================

3.1 Beat layout
---------------

A beat carries SPB slices of one operand. Slice s of a beat (s from 0 to
SPB - 1) lies at ``a_data[s*64*K +: 64*K]``. Within a slice, element k (0 to
K - 1) of row i (0 to 7) is the byte at ``[(i*K + k)*8 +: 8]`` of the slice. B
beats have the same layout, with column j of B in place of row i of A. The
sizes for each legal K are listed below. At K = 8 a beat is one slice.

=  ===  ==========  ============
K  SPB  Slice bits  Beats a pair
=  ===  ==========  ============
2  4    128         ceil(2n/4)
4  2    256         n
8  1    512         2n
=  ===  ==========  ============

3.2 Pairs and jobs
------------------

A pair is 2n slices, numbered q = 0 to 2n - 1. Slice q belongs to block q mod 2
and is step q div 2 of that block, so the order is block 0 step 0, block 1
step 0, block 0 step 1, and so on. Every pair starts in a new beat and takes
ceil(2n/SPB) beats. When 2n is not a multiple of SPB, the unused slice positions
of the pair's last beat are ignored and may hold any value. A job of P pairs
takes P·ceil(2n/SPB) beats on each stream, and the next job's beats follow
directly.

Beats are taken only for a job that has started. ``a_ready`` is high while
the array is out of reset, a started job still needs A beats and the A beat
buffer has a free entry. ``b_ready`` follows the same rule for B. Each buffer
holds two beats, or three at K = 8. Neither ready depends on ``a_valid`` or
``b_valid``. The two streams are independent, and a beat of one stream may be
taken ahead of the other's. A slice issues when both of its operands are
present.

3.3 Results
-----------

Output element out(i, j) of a block is the lane accumulation over the block's
n steps, where step s adds the K products of A row i and B column j taken from
the block's slice at step s (the arithmetic specification, section 2). The A
operands are read in the job's A format and the B operands in its B format.
Lane (i, j) lies in tile (i div 2, j div 2), at lane row i mod 2 and lane
column j mod 2.

3.4 Rate
--------

With n of 8 or more, and with the operand streams and the banks keeping up,
one slice issues every cycle, so each stream takes one beat every SPB cycles
(every cycle at K = 8). With n below 8 a pair issues every 16 cycles. A pair's
last slice issues at least 16 cycles after the previous pair's last slice, also
when the two pairs belong to jobs of different n. With every ``wr_ready`` high,
row 0 of block 0 of two consecutive pairs is therefore written on bank 0 at
least 16 edges apart. The issue rules are given in the specification, section
2.8, and the latencies in section 7.

==================
4. Command packets
==================

4.1 Header
----------

A packet is a header word followed by ``length`` data words. The header fields
are listed below.

=======  ============================================================
Bits     Field
=======  ============================================================
[63:56]  opcode
[55:48]  index: register index, or history address (tensor·16 + slot)
[47:40]  length: the number of data words that follow, 0 to 255
[39:32]  tag, 8 bits, copied into every response the packet causes
[31:0]   ignored
=======  ============================================================

4.2 Opcodes
-----------

The opcodes are listed below with their lengths, actions and responses. A
register or history command that succeeds without a read sends no response.

+------+------------+-----------+----------------------------------------+----------------+
| Code | Name       | Length    | Action                                 | Response       |
+======+============+===========+========================================+================+
| 0x00 | NOP        | 0         | none. Index, tag and bits [31:0] are   | none           |
|      |            |           | ignored, so a zero word is a NOP.      |                |
|      |            |           | With data it is BAD_LENGTH (4.4).      |                |
+------+------------+-----------+----------------------------------------+----------------+
| 0x01 | WRITE_REG  | 1 or more | data word w, bits [31:0], is written   | none           |
|      |            |           | to register index + w. Bits [63:32]    |                |
|      |            |           | are ignored.                           |                |
+------+------------+-----------+----------------------------------------+----------------+
| 0x02 | READ_REG   | 0         | reads register index                   | REG_DATA       |
+------+------------+-----------+----------------------------------------+----------------+
| 0x03 | WRITE_HIST | 1         | bits [31:0] of the data word are       | none           |
|      |            |           | written to history address index       |                |
+------+------------+-----------+----------------------------------------+----------------+
| 0x04 | READ_HIST  | 0         | reads history address index            | HIST_DATA      |
+------+------------+-----------+----------------------------------------+----------------+
| 0x05 | RUN        | 0         | starts a job with a copy of the staged | JOB_DONE when  |
|      |            |           | configuration                          | the job        |
|      |            |           |                                        | completes      |
+------+------------+-----------+----------------------------------------+----------------+
| 0x06 | SYNC       | 0         | waits until every earlier RUN that     | SYNC_DONE      |
|      |            |           | started has sent its JOB_DONE          |                |
+------+------------+-----------+----------------------------------------+----------------+

The NOP is the function of release 1.4 and every later release. Release 1.4
carries it as a metal change of the top, and release 2.0 in its RTL, with the
same behaviour at the ports. The chip's command processor writes command
buffers in whole bursts of eight words and fills the rest of a buffer's last
burst with zero words, which the NOP passes without a response. Earlier
releases have no NOP and answer every header with opcode 0x00, whatever its
length, with an ERROR of code BAD_OPCODE (section 4.4).

4.3 Framing and order
---------------------

The length field frames every packet. The engine takes exactly ``length`` data
words after the header, whatever the opcode and whether the packet is valid,
so the next header always follows. A packet is acted on when its last word (the
header when the length is 0) has been transferred.

Commands act strictly in order, and no command acts before the one ahead of it
has been carried out. The commands below must wait for the stated event.
``cmd_ready`` is a register, so it falls in the cycle after a command starts to
wait. One more word can therefore be transferred, and it is held until the
waiting command has been carried out.

+--------------------------------+------------------------------------------------------------+
| Command                        | Carried out when                                           |
+================================+============================================================+
| RUN                            | a job context is free, every earlier job on the same       |
|                                | tensor has committed and its JOB_DONE has entered the      |
|                                | response queue, and that tensor's window refresh has       |
|                                | finished                                                   |
+--------------------------------+------------------------------------------------------------+
| history command: WRITE_HIST,   | every earlier RUN that started has completed (its last     |
| READ_HIST, and a WRITE_REG or  | word written, its amax committed and its JOB_DONE in the   |
| READ_REG of a ``HIST_STATE``   | response queue) and no window refresh is running. Each     |
| register                       | ``HIST_STATE`` word of a WRITE_REG waits for the refresh   |
|                                | started by the word before it.                             |
+--------------------------------+------------------------------------------------------------+
| SYNC                           | every earlier RUN that started has its JOB_DONE in the     |
|                                | response queue                                             |
+--------------------------------+------------------------------------------------------------+
| a command that sends a         | as well as the above, the command holding register         |
| response: READ_REG, READ_HIST, | (section 5.2) is empty or passes its response to the queue |
| SYNC, a packet in error, and   | in the same cycle                                          |
| RUN                            |                                                            |
+--------------------------------+------------------------------------------------------------+

``cmd_ready`` is also low while the response queue is full, whatever the next
command, and during and after a reset (section 9). It is high at every other
time. A command that waits for nothing is carried out in the cycle after its
last word is transferred, so such commands are taken one word a cycle. A NOP
waits for none of the events above and needs no free holding register, so NOPs
are taken one word a cycle whenever ``cmd_ready`` is high. A NOP transferred
behind a waiting command is held like any other word and is carried out in the
cycle after that command. After a wait, ``cmd_ready`` is high again from the
cycle after the waiting command, and the word held behind it, have been carried
out. A held header of a packet with data words counts as carried out once it is
taken, in the cycle after the waiting command. For example, after a SYNC that
waited with a READ_REG of a staged register held behind it, the response queue
empty and ``rsp_ready`` high, the next word is transferred at the edge at which
SYNC_DONE is transferred.

A RUN never waits for the beats of earlier jobs, because the feeders have room
for every job that holds a context. While ``rsp_ready`` is low and the response
queue is full, a completed job's JOB_DONE waits in its holding register, and
the job keeps its context and its tensor. A RUN on that tensor, every history
command and SYNC then wait until the JOB_DONE has entered the queue, while a
RUN on another tensor with a free context does not, unless a command's
response is held as well.

4.4 Errors
----------

A packet that cannot be carried out is discarded, with all its data words, and
causes exactly one error response. Nothing else changes. It waits only for a
free command holding register, not for the events of section 4.3, so its error
response can leave ahead of the JOB_DONEs of earlier RUNs. A refused RUN starts
no job, and no later command waits for it. The checks are made in the order of
the table below, which is not the order of the codes, and the first that fails
decides the error code.

+------+--------------+--------------------------------------------------------------+
| Code | Name         | Cause                                                        |
+======+==============+==============================================================+
| 1    | BAD_OPCODE   | the opcode is not one of section 4.2                         |
+------+--------------+--------------------------------------------------------------+
| 3    | BAD_LENGTH   | the length is wrong for the opcode: 0 for WRITE_REG, other   |
|      |              | than 1 for WRITE_HIST, other than 0 for the rest, the NOP    |
|      |              | included                                                     |
+------+--------------+--------------------------------------------------------------+
| 2    | BAD_REGISTER | READ_REG of an index that is not a register, or WRITE_REG    |
|      |              | where any of the indices index to index + length - 1 is not  |
|      |              | a writable register (nothing is then written)                |
+------+--------------+--------------------------------------------------------------+
| 4    | REFUSED_RUN  | RUN while the staged ``STEPS`` or ``PAIRS`` is 0. No job     |
|      |              | starts.                                                      |
+------+--------------+--------------------------------------------------------------+

A NOP with a length other than 0 is therefore BAD_LENGTH, and its ERROR
carries opcode 0x00 and the packet's tag, as for any packet in error. Releases
before 1.4 answer the same packet with BAD_OPCODE.

============
5. Responses
============

5.1 Response word
-----------------

Every response is one 64-bit word on ``rsp_data``, laid out as listed below.
Unused bits are 0.

+---------+--------+------------------------------------------------------------------------+
| Bits    | Field  | Contents                                                               |
+=========+========+========================================================================+
| [63:56] | kind   | 0x01 REG_DATA, 0x02 HIST_DATA, 0x03 JOB_DONE, 0x04 SYNC_DONE, 0x0E     |
|         |        | ERROR                                                                  |
+---------+--------+------------------------------------------------------------------------+
| [55:48] | index  | REG_DATA: the register index. HIST_DATA: the history address.          |
|         |        | JOB_DONE: so, two's complement. ERROR: the error code. SYNC_DONE: 0.   |
+---------+--------+------------------------------------------------------------------------+
| [47:40] | detail | JOB_DONE: the job's tensor in [43:40]. ERROR: the packet's opcode.     |
|         |        | Otherwise 0.                                                           |
+---------+--------+------------------------------------------------------------------------+
| [39:32] | tag    | the tag of the packet that caused the response (for JOB_DONE, the      |
|         |        | RUN's tag)                                                             |
+---------+--------+------------------------------------------------------------------------+
| [31:0]  | value  | REG_DATA: the register value. HIST_DATA: the entry. JOB_DONE: the      |
|         |        | job's amax (FP32). Otherwise 0.                                        |
+---------+--------+------------------------------------------------------------------------+

5.2 Order
---------

Responses to commands leave in command order, JOB_DONEs leave in RUN order, and
a SYNC_DONE leaves after the JOB_DONE of every earlier RUN that started. A
JOB_DONE is the response to its RUN, so it leaves after the responses of every
command ahead of the RUN. The order between a JOB_DONE and the responses of
commands that follow its RUN is free.

Responses wait in a queue of four in front of ``rsp_data``. Ahead of the queue,
one holding register takes a command's response and one a JOB_DONE. When both
hold a response in the same cycle, the JOB_DONE enters the queue first, because
it frees a context that a waiting RUN may need. One response enters the queue a
cycle, so the command's response follows a cycle later at the earliest. A RUN
is carried out only once the command holding register is empty or passes its
response to the queue (section 4.3), so the held response then always belongs
to a command that follows the JOB_DONE's RUN, whose order against the JOB_DONE
is free.

A response enters the queue in the cycle after it is loaded into its holding
register, when the queue has room. Room is judged before the head leaves, so a
response enters a full queue only in the cycle after one has left. With
``rsp_ready`` low, the queue therefore fills with four responses, the command
holding register keeps a fifth, and the next command that sends a response
waits. From an empty queue, six READ_REG packets offered back to back with
``rsp_ready`` low are taken, and the seventh is not.

A READ_HIST transferred at edge e reads the SRAM in cycle e, and its response
is loaded into the command holding register at edge e + 3. The register counts
as full from edge e + 1. The HIST_DATA is therefore on ``rsp_valid`` from cycle
e + 4, and READ_HISTs sent back to back are carried out one every three cycles.

A NOP sends no response and takes neither holding register nor queue entry.
Because ``cmd_ready`` is low while the queue is full, NOPs behind four READ_REG
packets offered from an empty queue with ``rsp_ready`` low stop at the port in
the same way, so six words are taken. Once one response has left, the NOPs
are taken one a cycle. With the queue empty and ``rsp_ready`` low, three
bursts of one READ_REG and seven zero words are therefore taken one word a
cycle, while a release before 1.4 takes only their first six words, because
the ERROR responses to the zero words fill its queue.

============
6. Registers
============

Every register is 32 bits wide and stores only its fields. Other bits read as
0 and ignore writes. Signed fields are two's complement.

6.1 Staged configuration
------------------------

The registers below can be read and written at any time. RUN copies them into
the new job's context, so later writes never affect a job that has started.

+-------+------------+----------------------------------------------+-------+
| Index | Name       | Fields                                       | Reset |
+=======+============+==============================================+=======+
| 0x00  | FORMAT     | [0] A format, [1] B format, [2] output       | 0     |
|       |            | format (0 E4M3, 1 E5M2)                      |       |
+-------+------------+----------------------------------------------+-------+
| 0x01  | SCALE_A    | [7:0] sa, signed                             | 0     |
+-------+------------+----------------------------------------------+-------+
| 0x02  | SCALE_B    | [7:0] sb, signed                             | 0     |
+-------+------------+----------------------------------------------+-------+
| 0x03  | STEPS      | [11:0] n, steps a block                      | 0     |
+-------+------------+----------------------------------------------+-------+
| 0x04  | PAIRS      | [15:0] P, pairs a job                        | 0     |
+-------+------------+----------------------------------------------+-------+
| 0x05  | TENSOR     | [3:0] tensor                                 | 0     |
+-------+------------+----------------------------------------------+-------+
| 0x06  | ROW_BASE   | [11:0]                                       | 0     |
+-------+------------+----------------------------------------------+-------+
| 0x07  | ROW_STRIDE | [11:0]                                       | 0     |
+-------+------------+----------------------------------------------+-------+
| 0x08  | COL_BASE   | [11:0]                                       | 0     |
+-------+------------+----------------------------------------------+-------+
| 0x09  | COL_STRIDE | [11:0]                                       | 0     |
+-------+------------+----------------------------------------------+-------+

6.2 History state
-----------------

Each tensor t (0 to 15) has the read and write register below. A read or write
of it is a history command (section 4.3).

+----------+---------------+----------------------------------------+--------------------+
| Index    | Name          | Fields                                 | Reset              |
+==========+===============+========================================+====================+
| 0x10 + t | HIST_STATE[t] | [3:0] slot pointer, the next slot to   | pointer 0, count   |
|          |               | be written. [8:4] count of valid       | 0, field [19:16]   |
|          |               | entries, 0 to 16 (a written value      | 15 (window 16)     |
|          |               | above 16 is stored as 16). [19:16]     |                    |
|          |               | window length minus one (window 1 to   |                    |
|          |               | 16).                                   |                    |
+----------+---------------+----------------------------------------+--------------------+

The window of tensor t is the W = min(count, window) slots below its pointer
(the arithmetic specification, section 5), and the engine keeps the window's
maximum in a register. A refresh reads the window from the SRAM and replaces
that maximum. Every write of ``HIST_STATE[t]``, every WRITE_HIST to tensor t,
whether its slot lies in the window or not, and every commit of a job on tensor
t starts a refresh of tensor t. The next RUN on the tensor and every history
command wait for it (section 4.3). The length of a refresh is given in the
specification, section 3.

6.3 Information
---------------

The register below is read-only, and a write to it is BAD_REGISTER.

+-------+------+--------------------------------------------------+----------------+
| Index | Name | Fields                                           | Value at K = 8 |
+=======+======+==================================================+================+
| 0x20  | INFO | [7:0] K, [15:8] number of job contexts (4),      | 0x47450408     |
|       |      | [31:16] 0x4745                                   |                |
+-------+------+--------------------------------------------------+----------------+

Every other index is not a register. An index above 0xFF, which a WRITE_REG can
reach through its length, is not a register either.

=======
7. Jobs
=======

A RUN that is not refused starts a job once it is carried out (section 4.3).
The job takes one of four contexts and a copy of the staged configuration. Its
output scale so is computed at that moment from its tensor's window maximum and
its output format (the arithmetic specification, section 5).

The job consumes its beats (section 3.2) and writes 32 words for each of its
pairs (section 8). It completes when its last word has been written and its
amax (the arithmetic specification, section 4) has been committed to the
history (the specification, section 3). Its JOB_DONE, with the job's so,
tensor, tag and amax, then waits in its holding register until the response
queue has room, and the context is freed when the JOB_DONE enters the queue.
Jobs complete in RUN order.

The shortest latencies at the ports are listed below, for a job that waits for
nothing in section 4.3, with every ``wr_ready`` and ``rsp_ready`` high. They
are exact for a job alone in the engine under these conditions, and lower
bounds otherwise. They are derived from the RTL and from the unit testbenches
of the control unit and the output path, and the engine's testbench has not
yet measured them.

+--------------------------------------+----------------------------+----------------------+
| From                                 | To                         | Edge                 |
+======================================+============================+======================+
| RUN transferred at edge a            | ``a_ready`` and            | from edge a + 3, so  |
|                                      | ``b_ready`` high           | the first beat is    |
|                                      |                            | transferred at edge  |
|                                      |                            | a + 4                |
+--------------------------------------+----------------------------+----------------------+
| a pair's last beat transferred at    | the pair's first word, row | from edge t + 13     |
| edge t, on the later of the two      | 0 of block 0, on           |                      |
| streams, with every earlier slice    | ``wr_valid[0]``            |                      |
| issued, room on every bank and the   |                            |                      |
| 16-cycle spacing met (K = 8)         |                            |                      |
+--------------------------------------+----------------------------+----------------------+
| the same                             | the pair's last word,      | from edge t + 30     |
|                                      | column 3 of block 1, on    |                      |
|                                      | ``wr_valid[7]``            |                      |
+--------------------------------------+----------------------------+----------------------+
| a job's last bank word written at    | its JOB_DONE on            | from edge x + 5      |
| edge x                               | ``rsp_valid``              |                      |
+--------------------------------------+----------------------------+----------------------+

The rows of a pair's first and last words are given for K = 8. At K = 2 and 4
these two latencies are free.

==============
8. Bank writes
==============

8.1 Ports
---------

Bank b (0 to 7) uses ``wr_valid[b]``, ``wr_addr[12*b +: 12]``,
``wr_data[64*b +: 64]`` and ``wr_ready[b]``. A word is written at an edge with
valid and ready both high.

8.2 Words and addresses
-----------------------

The blocks of a job are numbered g = 2p + blk, where p is the pair (0 to
P - 1) and blk the block within it. Each block is written once as eight row
words and once as eight column words, as listed below. All address arithmetic
is modulo 4096.

+----------+---------------+-------------------------+----------------------------+
| Word     | Bank          | Address                 | Data                       |
+==========+===============+=========================+============================+
| row i    | i             | ROW_BASE + g·ROW_STRIDE | byte j (bits [8j +: 8]) is |
|          |               |                         | out(i, j)                  |
+----------+---------------+-------------------------+----------------------------+
| column j | (j + 4) mod 8 | COL_BASE + g·COL_STRIDE | byte i (bits [8i +: 8]) is |
|          |               |                         | out(i, j)                  |
+----------+---------------+-------------------------+----------------------------+

Each pair thus puts exactly four words on every bank. Every word is written
exactly once. The order of the writes on a bank is free, and so is the order
across banks.

========
9. Reset
========

9.1 Timing
----------

``rst_n`` is sampled at every rising edge of ``clk`` into one port register.
Let edge s be the first edge that samples it low, and edge r the first edge
after s that samples it high. Every ready output (``cmd_ready``, ``a_ready``,
``b_ready``) and every valid output (``rsp_valid``, ``wr_valid``) is gated by
that register, so the ports close in the cycle after edge s. The engine's own
reset lasts until edge r + 16 and the array's until edge r + 24, so a pulse of
one cycle holds the engine for 16. The ports behave as listed below.

+--------------------------+--------------------------------------------------------------+
| Edges                    | Ports                                                        |
+==========================+==============================================================+
| up to s                  | transfers take place as usual. A transfer at edge s belongs  |
|                          | to the time before the reset. A command word or beat taken   |
|                          | then is discarded with all other state, and a response or    |
|                          | bank word transferred then has left the engine. After        |
|                          | power-up the outputs are undefined up to edge s, and the     |
|                          | neighbours keep ``cmd_valid``, ``a_valid``, ``b_valid``,     |
|                          | ``rsp_ready`` and every ``wr_ready`` low up to it.           |
+--------------------------+--------------------------------------------------------------+
| s + 1 to r + 24          | no transfer takes place. ``cmd_ready``, ``a_ready``,         |
|                          | ``b_ready``, ``rsp_valid`` and every ``wr_valid`` are low.   |
+--------------------------+--------------------------------------------------------------+
| r + READY_DELAY and      | ``cmd_ready`` is high after edge r + 24, so a command word   |
| later, READY_DELAY = 25  | offered is transferred at edge r + 25. ``a_ready`` and       |
|                          | ``b_ready`` rise once a job has started. ``rsp_valid`` and   |
|                          | ``wr_valid`` rise when a response or a word is due.          |
+--------------------------+--------------------------------------------------------------+

READY_DELAY was measured by the control unit's testbench, which transfers its
first command at edge r + 25 after pulses of 1 to 5 cycles. The engine's
testbench checks the same at the engine's ports.

A source that had raised valid before the reset may drop it at any time after
edge s. The engine drops ``rsp_valid`` and ``wr_valid`` without a transfer,
which is the one exception to section 2.

A second pulse that is first sampled low at an edge from r + 1 to r + 24 of
the first restarts the reset. The table above then applies with r' in place of
r, where r' is the first edge that samples ``rst_n`` high after the second
pulse. The ports stay closed from edge s + 1 of the first pulse to edge r' + 24,
and a command word offered is transferred at edge r' + 25.

9.2 Effect
----------

A reset returns the engine's state as listed below.

+--------------------------+----------------------------------------------------------+
| State                    | After a reset                                            |
+==========================+==========================================================+
| staged registers         | reset values (section 6.1)                               |
+--------------------------+----------------------------------------------------------+
| ``HIST_STATE`` registers | pointer 0, count 0, window 16                            |
+--------------------------+----------------------------------------------------------+
| history SRAM             | unchanged, and unused while the counts are 0. A          |
|                          | READ_HIST returns the old contents, except for writes    |
|                          | under way at the reset. A WRITE_HIST carried out by edge |
|                          | s lands, and one still waiting at edge s is discarded.   |
|                          | The slot of a job whose JOB_DONE was transferred by edge |
|                          | s holds its amax. The slot of a job whose last word was  |
|                          | written by edge s, but whose JOB_DONE was not            |
|                          | transferred by then, holds the old entry or the amax.    |
+--------------------------+----------------------------------------------------------+
| kept window maxima       | cleared, and a refresh under way is dropped, so the      |
|                          | first RUN on any tensor gets so = 0 and waits for no     |
|                          | refresh                                                  |
+--------------------------+----------------------------------------------------------+
| jobs and contexts        | discarded, with no JOB_DONE, and all four contexts free  |
+--------------------------+----------------------------------------------------------+
| partial command packet   | discarded. The first word after the reset is a header.   |
+--------------------------+----------------------------------------------------------+
| queued responses         | discarded                                                |
+--------------------------+----------------------------------------------------------+
| operand beats taken      | discarded. The first beat on each stream after the reset |
|                          | belongs to the first job started after it.               |
+--------------------------+----------------------------------------------------------+
| words in the bank queues | discarded, never written                                 |
+--------------------------+----------------------------------------------------------+
| tiles                    | valid bits of the pipelines and the drain cleared, so no |
|                          | word from before the reset reaches the output path. The  |
|                          | accumulators and shadows keep their values, which are    |
|                          | never read before they are loaded again, because a       |
|                          | block's first step ignores the accumulator.              |
+--------------------------+----------------------------------------------------------+

======================
10. Requests that meet
======================

The outcome, or the fact that the order is free, is listed below for every case
in which two requests meet on one address or resource.

+------------------------------------+--------------------------------------------------------+
| Requests                           | Outcome                                                |
+====================================+========================================================+
| a commit or refresh and a command  | the commit or refresh goes first and the command       |
| access on the history SRAM port in | access waits. No result changes, because the waits of  |
| one cycle                          | section 4.3 already order them.                        |
+------------------------------------+--------------------------------------------------------+
| a commit of a job on one tensor    | the port serves one access sequence at a time, in the  |
| and a refresh of another on the    | order they start, and a commit starts ahead of a       |
| history SRAM port                  | command's refresh due in the same cycle. A refresh     |
|                                    | started by a command runs only while no job is in      |
|                                    | flight and ends before any job started behind it can   |
|                                    | commit, so the two never meet and neither is delayed.  |
+------------------------------------+--------------------------------------------------------+
| READ_HIST, WRITE_HIST or a         | waits until that job has completed, so it reads or     |
| ``HIST_STATE`` access after a RUN  | overwrites the state after the job's commit            |
| on any tensor                      |                                                        |
+------------------------------------+--------------------------------------------------------+
| a history command while a job on   | a history command ahead of the RUN in the command      |
| the same tensor is in flight       | stream acts before the job starts, and one after it    |
|                                    | waits for the job's commit. An entry written into the  |
|                                    | window is used by the next RUN on that tensor, which   |
|                                    | waits for the refresh.                                 |
+------------------------------------+--------------------------------------------------------+
| a ``HIST_STATE`` write while a job | waits for the job's commit, then replaces pointer,     |
| on that tensor is in flight        | count and window as written                            |
+------------------------------------+--------------------------------------------------------+
| RUN on a tensor with an earlier    | waits. Its so includes the earlier job's amax.         |
| job not yet committed              |                                                        |
+------------------------------------+--------------------------------------------------------+
| RUN on a tensor with no job in     | starts when a context is free and overlaps the jobs on |
| flight                             | other tensors. Its so uses the tensor's current        |
|                                    | window.                                                |
+------------------------------------+--------------------------------------------------------+
| RUN while all four contexts are in | waits until a JOB_DONE frees a context                 |
| use                                |                                                        |
+------------------------------------+--------------------------------------------------------+
| WRITE_REG of staged registers      | never affects a started job. The next RUN copies the   |
| while a job runs                   | new values.                                            |
+------------------------------------+--------------------------------------------------------+
| READ_REG of staged registers while | returns the staged value, not the running job's        |
| a job runs                         |                                                        |
+------------------------------------+--------------------------------------------------------+
| a refused RUN among other RUNs     | starts nothing, takes no context and is not waited for |
|                                    | by SYNC                                                |
+------------------------------------+--------------------------------------------------------+
| a row word and a column word for   | both are queued. The order of writes on a bank is      |
| one bank in one cycle              | free.                                                  |
+------------------------------------+--------------------------------------------------------+
| two words on one bank and one      | both are written. Either may land last.                |
| address, in one job or two (for    |                                                        |
| example a stride of 0)             |                                                        |
+------------------------------------+--------------------------------------------------------+
| a bank not ready for a long time   | its queue fills to its reserved words, the next pair's |
|                                    | last slices wait at the feeders, the other banks keep  |
|                                    | writing and no word is lost. A bank queue holds eight  |
|                                    | words, the words of two pairs, and block 0's last      |
|                                    | slice of a pair issues only while every bank has at    |
|                                    | most four words reserved and unwritten. From an idle   |
|                                    | engine with ``wr_ready[b]`` low, a job of four or more |
|                                    | pairs therefore has 3·ceil(2n/SPB) + 1 beats taken on  |
|                                    | each stream (two whole pairs issue, and the third      |
|                                    | pair's beats and the fourth pair's first beat wait in  |
|                                    | the buffers). ``a_ready`` and ``b_ready`` then stay    |
|                                    | low until bank b has written four words.               |
+------------------------------------+--------------------------------------------------------+
| a JOB_DONE and a command response  | the JOB_DONE enters the response queue first, unless   |
| ready in one cycle                 | the command is ahead of its RUN (section 5.2)          |
+------------------------------------+--------------------------------------------------------+
| ``rsp_ready`` held low until the   | ``cmd_ready`` falls. Pairs already issued still write  |
| response queue is full             | all their words. A completed job keeps its context     |
|                                    | until its JOB_DONE enters the queue, so new RUNs wait  |
|                                    | once all contexts are held.                            |
+------------------------------------+--------------------------------------------------------+
| NOPs while jobs run or a commit or | taken and carried out one a cycle. A NOP waits for no  |
| window refresh is under way        | job, commit or refresh, and changes no register of     |
|                                    | section 6 and nothing seen at the ports.               |
+------------------------------------+--------------------------------------------------------+
| a NOP transferred behind a waiting | held, and carried out in the cycle after that command. |
| RUN, SYNC or history command       | ``cmd_ready`` is high again from the cycle after the   |
|                                    | NOP has been carried out, as for any held word         |
|                                    | (section 4.3).                                         |
+------------------------------------+--------------------------------------------------------+
| NOPs while ``rsp_ready`` is low    | taken one a cycle while the response queue has room.   |
|                                    | Once it is full, ``cmd_ready`` is low and they wait at |
|                                    | the port like any word (section 5.2).                  |
+------------------------------------+--------------------------------------------------------+
| a NOP as the first word after a    | transferred at edge r + 25 like any command word and   |
| reset                              | carried out with no response                           |
+------------------------------------+--------------------------------------------------------+
| a reset while a NOP with data      | the packet is discarded and sends no ERROR. The first  |
| words is transferred               | word after the reset is a header (section 9.2).        |
+------------------------------------+--------------------------------------------------------+
| beats of the next job while the    | taken in stream order. The job boundary follows from   |
| current job issues                 | the beat counts of section 3.2.                        |
+------------------------------------+--------------------------------------------------------+
| a reset and any request            | section 9                                              |
+------------------------------------+--------------------------------------------------------+

==================
11. Tile partition
==================

11.1 Ports
----------

The ports of ``gemm_tile`` are listed below, with their widths at K = 8 in
brackets. Each west and east port pair lies at the same y, and each north and
south pair at the same x, so that neighbouring tiles connect across a channel
on one track.

==========================  ===  ===========  ===============================
Port                        Dir  Width        Edge
==========================  ===  ===========  ===============================
``clk``                     in   1            west, middle
``rst_in_n``                in   1            west
``rst_out_n``               out  1            east
``a_in_data``               in   2·8·K [128]  west
``a_out_data``              out  2·8·K [128]  east
``a_in_ctrl``               in   6            west
``a_out_ctrl``              out  6            east
``b_in_data``               in   2·8·K [128]  north
``b_out_data``              out  2·8·K [128]  south
``drain_in_data``           in   64           south
``drain_in_valid``          in   1            south
``drain_out_data``          out  64           north
``drain_out_valid``         out  1            north
``scan_in``                 in   4            north, at the x of ``scan_out``
``scan_out``                out  4            south
``scan_en``, ``test_mode``  in   1 each       west, below ``clk``
``tile_row``                in   2            west, below ``clk``
==========================  ===  ===========  ===============================

The pins' layers and tracks, and the tile's port budgets, are given in the
specification, section 6.3.

11.2 Fields
-----------

The fields of the data and control ports are listed below.

+---------------+------------------------------------------------------------------+
| Port          | Layout                                                           |
+===============+==================================================================+
| ``a_in_data`` | lane row l (0 or 1), element k at ``[(l*K + k)*8 +: 8]``         |
+---------------+------------------------------------------------------------------+
| ``b_in_data`` | lane column l (0 or 1), element k at ``[(l*K + k)*8 +: 8]``      |
+---------------+------------------------------------------------------------------+
| ``a_in_ctrl`` | [0] valid, [1] block, [2] first step, [3] last step, [4] A       |
|               | format, [5] B format                                             |
+---------------+------------------------------------------------------------------+
| drain word    | [31:0] lane column 0, [63:32] lane column 1                      |
+---------------+------------------------------------------------------------------+
| ``tile_row``  | the tile's row r, tied at the top                                |
+---------------+------------------------------------------------------------------+

11.3 Timing
-----------

A data and control, B data and the reset are registered at the input pins and
forwarded from those registers to the output pins, one cycle a hop. The drain
register sits at the north pins and loads either the tile's own words or
``drain_in``, also one cycle a hop. Every output comes straight from a
register.

The tile's cycles are listed below. E0 is the edge at which the tile's pin
register captures block 0's last slice of a pair, and r is the tile's row.

+-------------------+----------------------------------------------------------------+
| Edge              | Event                                                          |
+===================+================================================================+
| E0                | the pin register holds the slice                               |
+-------------------+----------------------------------------------------------------+
| E0 + 1            | products and their exponents registered                        |
+-------------------+----------------------------------------------------------------+
| E0 + 2            | products aligned to the largest product exponent               |
+-------------------+----------------------------------------------------------------+
| E0 + 3            | first stage of the accumulate loop                             |
+-------------------+----------------------------------------------------------------+
| E0 + 4            | block 0's shadow registers load (block 1's at E0 + 5)          |
+-------------------+----------------------------------------------------------------+
| E0 + 2r + 5 + i   | the drain register takes the tile's own word i (0 to 3): lane  |
|                   | row 0 block 0, lane row 0 block 1, lane row 1 block 0, lane    |
|                   | row 1 block 1                                                  |
+-------------------+----------------------------------------------------------------+

Each column pair of tiles therefore delivers word w = 4r + i of a pair in 16
consecutive cycles, as block row w div 2 of block w mod 2. At the north pins of
tile row 0, word w is valid after edge T + 5 + w, where T is the edge at which
tile (0, c) captured block 0's last slice, so column pair c arrives c cycles
after column pair 0.

The tile needs two rules at its pins. The captures E0 of two pairs must lie at
least 2r + 4 cycles apart, so that the tile takes its own four words before the
next pair's shadows load. ``drain_in_valid`` must be low at every edge at which
the tile takes one of its own words. A word from the south that meets an
insertion is lost, and a capture less than 2r + 4 cycles after the previous
one drops the words of that pair not yet taken. The top's 16-cycle pair spacing
keeps both rules in every tile row.

At the top, the outputs of the east tile column and of the south tile row are
left open, except the south row's ``scan_out``, and the south row's drain
inputs are tied to 0. In the RTL the tile's ``scan_out`` is tied low and its
``scan_in`` is unread, because the chains are stitched in the layout.

===============
12. Scan chains
===============

The 20 scan chains of the engine are listed below. Shift runs at 100 MHz with
``scan_en`` and ``test_mode`` at 1. The data inverts at every flop
along a chain. Each tile holds four chains of 615 flops, and the engine's
chains hold all of its 54,872 flops. A tile's chain, with its odd count,
delivers its input inverted at ``scan_out``, while every chain of the engine
has an even count and delivers it true.

+----------------+------------------------------+-------------------------------+--------+
| Chains         | Path                         | Pins                          | Flops  |
+================+==============================+===============================+========+
| 4c + i (0 to   | down tile column c through   | ``scan_in`` on the north edge | 2,460  |
| 15)            | chain i of every tile        | above tile column c,          | each   |
|                |                              | ``scan_out`` on the south     |        |
|                |                              | edge below it                 |        |
+----------------+------------------------------+-------------------------------+--------+
| 16 to 19       | the top's own flops          | ``scan_in`` and ``scan_out``  | 3,878  |
|                |                              | on the west edge              | each   |
+----------------+------------------------------+-------------------------------+--------+
