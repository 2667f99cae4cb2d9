.. ============================================================================
.. integration.rst -- notes for integrating the engine on the chip
.. ============================================================================

#################
Integration notes
#################

The engine is a hardened block that multiplies FP8 matrices into FP32 and
writes the results back as FP8 with a delayed power-of-two scale. It holds a
control top and a 4x4 array of tiles, runs on one clock at 800 MHz, takes
operands on two 512-bit streams and configuration on a 64-bit command stream,
and writes results through eight 64-bit bank write ports. One copy sits
between its operand buffers and its output scratchpad, and the chip places
1,024 copies. The ports, the command set and every rule of order are given in
the interface specification.

Every figure below names the run or make target that produced it. Most
figures of the layout come from run release-1.3, the clean sign-off run
(``make signoff``) of commit 5387895, in which both levels and the project's
own checks passed. Release 2.0 ships the same tile, outline, pins, grid,
bump plan and clock structure, with a top whose cells, wires and timing are
new: its own figures (slack, clock insertion and skew, power, drop, cells)
are in the README's table of targets and in run record *Clean sign-off and
release 2.0* (run release-2.0), and the check of the timing model in
section 8.2 was taken in that run. The figures of release-1.3 below were
not measured again on release 2.0's top. Figures that
rest on the tile's Liberty or abstract, or on the SRAM's typical-only view,
are marked as estimates.

===================
1. Outline and pins
===================

1.1 Outline and orientation
---------------------------

The outline is 335.232 um wide and 358.56 um high, with its origin at the
lower-left corner. All coordinates in these notes are in um from that origin.
Every copy is placed in R0, so that the command and A pins face west, the B
pins north and the bank write pins east, and the clock pin lies at the
south-east corner, where the chip's clock spine taps the engine. The 1,024
copies cover 123.1 mm² of the die, or 128.5 mm² at the x pitch of 350 um
that the bump grid sets (section 6.3).

The abstract written by ``make handoff`` blocks M1 to M9 over the whole
outline, and no signal of the chip may cross the engine. Signal pins lie on
M4, M5 and M6 at the edges, and the supply pins are the M9 straps of section
6.1.

Every signal pin stands on a routing track of the kit, counted from the
origin as listed below. With the chip's tracks counted from its origin
in the same way, a copy whose origin lies on a multiple of 0.048 um in x and
0.192 um in y keeps every pin on a chip track. The height of 358.56 um
is 1,867.5 steps of 0.192 um. Copies stacked north to south therefore need a
vertical step that is a multiple of 0.192 um to keep the M6 pins on track.

======  ==========  ===========  ========
Layer   Direction   First track  Pitch
======  ==========  ===========  ========
M4      horizontal  y = 0.012    0.048 um
M5      vertical    x = 0.012    0.048 um
M6      horizontal  y = 0.016    0.064 um
======  ==========  ===========  ========

1.2 Signal pins
---------------

The 1,828 signal pins are placed by edge as listed below, from the routed
layout of run release-1.3 (``make final-engine``). A span is
the range of pin centres along the edge, in y on the west and east edges and
in x on the north and south edges.

+-------+---------------------------------------------+-------+-----------+-------------------------+
| Edge  | Ports                                       | Pins  | Layer     | Span (um)               |
+=======+=============================================+=======+===========+=========================+
| west  | ``a_data``, bits 128r to 128r + 127 beside  | 512   | M4        | y 6.684 to 313.020      |
|       | tile row r                                  |       |           |                         |
+-------+---------------------------------------------+-------+-----------+-------------------------+
| west  | ``a_valid``, ``a_ready``                    | 2     | M4        | y 281.196 to 281.292    |
+-------+---------------------------------------------+-------+-----------+-------------------------+
| west  | ``rsp_ready``, ``rsp_data``, ``rsp_valid``  | 66    | M4        | y 317.676 to 335.100    |
+-------+---------------------------------------------+-------+-----------+-------------------------+
| west  | ``cmd_ready``, ``cmd_data``, ``cmd_valid``  | 66    | M4        | y 335.340 to 352.764    |
+-------+---------------------------------------------+-------+-----------+-------------------------+
| west  | ``scan_out[19:16]``, ``scan_in[19:16]``     | 8     | M4        | y 353.052 to 354.924    |
+-------+---------------------------------------------+-------+-----------+-------------------------+
| west  | ``test_mode``, ``scan_en``, ``rst_n``       | 3     | M4        | y 355.212 to 355.740    |
+-------+---------------------------------------------+-------+-----------+-------------------------+
| north | ``b_valid``, ``b_ready``                    | 2     | M5        | x 21.948 to 22.044      |
+-------+---------------------------------------------+-------+-----------+-------------------------+
| north | ``b_data``, bits 128c to 128c + 127 above   | 512   | M5        | x 22.236 to 328.524     |
|       | tile column c                               |       |           |                         |
+-------+---------------------------------------------+-------+-----------+-------------------------+
| north | ``scan_in[15:0]``, chains 4c to 4c + 3      | 16    | M5        | x 28.764 to 321.996     |
|       | above tile column c                         |       |           |                         |
+-------+---------------------------------------------+-------+-----------+-------------------------+
| east  | ``wr_valid``, ``wr_ready``, ``wr_addr``,    | 624   | M4 and M6 | y 317.584 to 355.836    |
|       | ``wr_data``, one group of 78 pins a bank,   |       |           |                         |
|       | bank 0 northmost, alternating between the   |       |           |                         |
|       | two layers                                  |       |           |                         |
+-------+---------------------------------------------+-------+-----------+-------------------------+
| south | ``scan_out[15:0]``, each at the x of its    | 16    | M5        | x 28.764 to 321.996     |
|       | ``scan_in``                                 |       |           |                         |
+-------+---------------------------------------------+-------+-----------+-------------------------+
| south | ``clk``                                     | 1     | M5        | x 333.036               |
+-------+---------------------------------------------+-------+-----------+-------------------------+

The west edge holds 657 pins, the north 530, the east 624 (312 on each
layer) and the south 17.

========
2. Clock
========

``clk`` enters on M5 at x = 333.036 um on the south edge, 2.196 um from the
south-east corner, where the chip's clock spine taps the engine. The
constraints take the tap as a ``BUFx4_ASAP7_75t_R`` driving the port, which
feeds one BUFx24 entry buffer beside it. The engine has no other clock and no
asynchronous input. The tree inside is described in the specification,
section 6.4.

The clock arrivals at the engine's flops after an edge at ``clk`` are listed
below, in ps. They were measured by the clock check across both levels
(``make clock-check``) on the layout of run release-1.3, over all 54,872 flops
with the routed netlists and parasitics of both levels. Each arrival lies
midway between the early and late analyses and leaves out the 5% derates,
except in the last row.

=========================================  ======  ======  =====
Figure                                     SS      FF      Limit
=========================================  ======  ======  =====
earliest flop                              424.9   274.3
mean of all 54,872 flops                   460.5   294.8
mean of the top's 15,512 flops             449.1   288.9
latest flop (insertion)                    474.5   304.2   595
skew across both levels                    49.6    29.9    100
latest flop with the 5% late derate        512.4   328.2
=========================================  ======  ======  =====

The chip's tree must treat ``clk`` as a sink that carries this insertion. The
port budgets of section 3 count from the engine's mean register arrival, so
they hold as written when that arrival coincides with the clock at the
neighbours' registers. The spine tap must therefore reach ``clk`` about
460.5 ps (SS) or 294.8 ps (FF) before it reaches the neighbours' registers.

The engine's timing model (section 8.2) counts every arc from the edge at
``clk``, with the engine's tree inside the arcs, and states the insertion as
minimum and maximum clock tree path arcs at ``clk``, indexed by the clock's
slew at the pin. It was written without a driver on ``clk`` and without clock
uncertainty, which the chip's constraints supply.

===============
3. Port budgets
===============

3.1 Budgets
-----------

The port budgets are listed below by interface, in ps, from the engine's
constraints (``constraints/gemm_engine.sdc``) and its sign-off limits. An
input delay is the time after the reference edge by which an input has
arrived (max), or before which it must not change (min). An output delay is
the time that the receiver needs before the next edge (max), and its minimum
of 0 means that the receiver needs no hold time after the edge. The budgets
apply in the ``func`` mode at 1.25 ns.

+------------------+------------------------------+-----------------------------+----------+----------+
| Interface        | Inputs                       | Outputs                     | Input    | Output   |
|                  |                              |                             | min /    | min /    |
|                  |                              |                             | max      | max      |
+==================+==============================+=============================+==========+==========+
| operand streams  | ``a_valid``, ``a_data``,     | ``a_ready``, ``b_ready``    | 0 / 500  | 0 / 500  |
|                  | ``b_valid``, ``b_data``      |                             |          |          |
+------------------+------------------------------+-----------------------------+----------+----------+
| commands         | ``cmd_valid``, ``cmd_data``  | ``cmd_ready``               | 0 / 680  | 0 / 680  |
+------------------+------------------------------+-----------------------------+----------+----------+
| responses        | ``rsp_ready``                | ``rsp_valid``, ``rsp_data`` | 0 / 680  | 0 / 680  |
+------------------+------------------------------+-----------------------------+----------+----------+
| bank writes      | ``wr_ready``                 | ``wr_valid``, ``wr_addr``,  | 0 / 560  | 0 / 560  |
|                  |                              | ``wr_data``                 |          |          |
+------------------+------------------------------+-----------------------------+----------+----------+
| reset and test   | ``rst_n``, ``scan_en``,      | ``scan_out``                | 0 / 625  | 0 / 625  |
|                  | ``test_mode``, ``scan_in``   |                             |          |          |
+------------------+------------------------------+-----------------------------+----------+----------+

In the ``shift`` mode at 10 ns every port has 0 / 5,000 ps. In ``func`` the
constraints hold ``scan_en`` and ``test_mode`` at 0, and ``shift`` leaves both
free. Section 4 gives the rules for changing them. Every input other than
``clk`` is driven by a ``BUFx2_ASAP7_75t_R``, and every output drives 5 fF. The
engine's sign-off applies 38 ps of setup and 8 ps of hold uncertainty and 5%
OCV on top of these budgets.

Note that the layout's own timing mode adds 60 ps to every output budget
(``constraints/gemm_engine.sdc``, section *Port budgets*). Flat timing takes
its reference from the mean arrival over the flops of both levels under the
early derate, which lies up to 45 ps ahead of the top's own reference, and
the margin keeps the outputs met there. The sign-off modes ``func`` and
``shift`` use the budgets of the table, and only these reach the integrator
in the hand-off constraints (section 8.1).

The reference edge is the clock at the register nearest the mean arrival of
the engine's registers. In flat timing of the layout of run release-1.3
(``make flat-timing``) that register is clocked 460.5 ps (SS) and 294.8 ps
(FF) after the edge at ``clk``. Sign-off of the top alone sees the tiles
through their Liberty and takes its reference among the top's flops, whose
mean is 449.1 ps and 288.9 ps (section 2).

3.2 Traffic
-----------

The engine expects the following of its neighbours.

1. The operand buffers deliver a job's beats in order. At K = 8 a beat
   carries one slice. A job of P pairs of n steps therefore takes 2nP beats
   on each stream, and full rate needs one beat a cycle on each.
2. Each bank port writes a word at an edge with ``wr_valid`` and
   ``wr_ready`` high. At full rate a bank receives four words every 16
   cycles, sometimes in consecutive cycles. The bank queues leave one cycle
   of slack at full rate (the specification, section 7.5). A bank that is
   not ready while its words of a pair are due delays the next pair by as
   many cycles, and no word is lost to it.
3. The command master takes responses promptly. While ``rsp_ready`` is low
   and the four-entry response queue is full, ``cmd_ready`` stays low and
   new jobs wait.
4. Software must not rely on the order in which two words on one bank and
   one address land (the interface specification, section 10).

3.3 Command padding and revisions
---------------------------------

From release 1.4 on, the engine takes opcode 0x00 as a NOP (the interface
specification, section 4.2), so the zero words that fill the last burst of a
command buffer are taken one a cycle and send no response. Release 1.4 has
the NOP as a metal change of release 1.3's top, and release 2.0 has it in its
RTL. Releases before 1.4 answer each zero word with an ERROR response of code
BAD_OPCODE, and with ``rsp_ready`` low these fill the response queue and stop
the command stream. The INFO register and every port are the same in all of
them, so software tells the two kinds apart by a NOP: it sends a zero word
followed by a READ_REG of INFO, and takes an ERROR response with opcode 0x00
ahead of the REG_DATA as a release before 1.4. The INFO register alone does
not tell them apart, so the probe is made once, before the command processor
pads its bursts. On a release before 1.4 the command master must keep taking
responses, so that the ERRORs of the padding do not hold the command stream.

================
4. Scan and test
================

4.1 Test controls
-----------------

``scan_en`` and ``test_mode`` are static in functional operation, and both must
be held at 0 in mission mode. ``test_mode`` acts only on the clock gates, which
it holds open. Sign-off times the paths of both controls to every flop, clock
gate and tile in the ``shift`` mode, at SS and FF, for a change from 0 ps after
an edge, and the layout gives them eight functional cycles. Each change must
meet one of the two rules below. A change of ``scan_en`` must meet the first,
because under the running functional clock it would switch every flop to its
scan input. The engine and tile testbenches assert both rules, and the scan
shift simulation asserts the first.

1. The next rising edge of ``clk`` comes at least 9.375 ns after the change,
   which is eight functional cycles less the 625-ps input budget. At the
   100-MHz shift rate a change within 625 ps after an edge meets this, and
   so does any change while the clock is stopped.
2. ``test_mode`` changes under the running functional clock while the engine
   holds no job, word or response and its ports carry no transfer, for eight
   cycles before the change and eight cycles after it. A window refresh may
   be under way. The clock gates may open at any of those edges, and they
   then load only registers that hold nothing.

The engine keeps its configuration and history across a change of
``test_mode`` made by the second rule, and needs no reset after it.

4.2 Chains
----------

Every flop is a scan flop, and the 20 chains hold all 54,872 flops, as listed
below for the layout of run release-1.3 (``make final-engine``). The chains
are stitched by location after global placement and reordered by clock leaf
after the clock tree at both levels, which keeps each chain's flops, ports
and length. The history SRAM is not on a chain. The interface specification,
section 12, gives the chain map.

+-------------+------------------------------------+-------------------------------+--------+
| Chains      | Path                               | Pins                          | Flops  |
|             |                                    |                               | each   |
+=============+====================================+===============================+========+
| 4c + i,     | down tile column c, through chain  | ``scan_in`` on the north edge | 2,460  |
| 0 to 15     | i of each of its four tiles (615   | above the column, ``scan_out``|        |
|             | flops a tile)                      | on the south edge at the same |        |
|             |                                    | x                             |        |
+-------------+------------------------------------+-------------------------------+--------+
| 16 to 19    | the top's flops along the control  | ``scan_in`` and ``scan_out``  | 3,878  |
|             | logic of the north and west arms   | on the west edge              |        |
+-------------+------------------------------------+-------------------------------+--------+

The kit's scan flop (SDFH) has only an inverting output, so the data inverts
at every flop along a chain. The pattern generator must take each chain's
order, and the polarity at each flop, from the routed netlist of the hand-off
(section 8.1). On the routed netlists of run release-1.3 every chain of the
engine delivered its input true at ``scan_out`` (``make signoff-own``).

4.3 Shift and capture
---------------------

Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and the
``shift`` mode gives every port a 5-ns budget. The functional inputs and
``rst_n`` may take any value while shifting, and the scan shift simulation
holds them unknown.

For a capture, ``scan_en`` falls within 625 ps after the last shift edge while
``test_mode`` stays at 1. The capture edge follows one 10-ns period later, and
``scan_en`` rises again within 625 ps after it. Capture thus runs at the shift
rate, since a capture edge at 800 MHz would break the first rule of section
4.1. The ``shift`` mode, which leaves ``scan_en`` free, times the capture edge
at that rate and both changes of ``scan_en``. The capture's register paths are
also those that the ``func`` mode times at 1.25 ns.

========
5. Reset
========

``rst_n`` is synchronous and active low, with the budget of section 3. It is
sampled at every rising edge of ``clk`` into one port register. With edge s
the first edge that samples it low and edge r the first edge after s that
samples it high, the ports behave as listed below (the interface
specification, section 9).

+------------------------+--------------------------------------------------------------+
| Edges                  | Ports                                                        |
+========================+==============================================================+
| up to s                | transfers take place as usual. A transfer at edge s belongs  |
|                        | to the time before the reset.                                |
+------------------------+--------------------------------------------------------------+
| s + 1 to r + 24        | no transfer takes place. ``cmd_ready``, ``a_ready``,         |
|                        | ``b_ready``, ``rsp_valid`` and every ``wr_valid`` are low.   |
+------------------------+--------------------------------------------------------------+
| r + 25 and later       | ``cmd_ready`` is high after edge r + 24, and the first       |
| (READY_DELAY = 25)     | command word can be transferred at edge r + 25. ``a_ready``  |
|                        | and ``b_ready`` rise once a job has started.                 |
+------------------------+--------------------------------------------------------------+

Any pulse of one cycle or more resets the whole engine. The top stays in
reset until edge r + 16 and the tile array until edge r + 24. A one-cycle
pulse thus holds the engine for 16 cycles. There is one clock domain, and a reset
always covers the whole engine. A source that had raised valid before the
reset may drop it at any time after edge s, and the engine drops
``rsp_valid`` and ``wr_valid`` without a transfer.

A reset discards every job, queued bank word, partial command packet and
queued response, and returns the configuration and history registers to
their reset values. The history SRAM keeps its contents, which the cleared
counts leave unused. After a reset the operand buffers must restart at the
beginning of a job, and the command master must send the configuration
again.

========
6. Power
========

Every percentage of supply in these notes is of 0.7 V, the supply of the TT
corner at which the power and the static drop are counted. A millivolt
figure beside it is of the same 0.7 V.

In the sustained workload at R = 8K and TT, release 1.3 of the engine draws
157.1 mW, or 0.38 pJ per multiply-accumulate, as listed below against
release 1.2. Each tile counts at the power of its own workload run and the
history SRAM at its typical view plus 3 mW, so the figures are estimates,
from the sign-off of each level (runs release-1.3 and release-1.2).

+--------------------------------+-------------+-------------+
| Part                           | Release 1.2 | Release 1.3 |
+================================+=============+=============+
| 16 tiles                       | 134.0 mW    | 134.3 mW    |
+--------------------------------+-------------+-------------+
| the top's cells                | 17.8 mW     | 17.5 mW     |
+--------------------------------+-------------+-------------+
| history SRAM                   | 5.3 mW      | 5.3 mW      |
+--------------------------------+-------------+-------------+
| engine                         | 157.0 mW    | 157.1 mW    |
+--------------------------------+-------------+-------------+

A chip of 1,024 copies draws about 161 W in the workload on this count.

6.1 Grid and bumps
------------------

The engine's supply mesh on M8 and M9 covers the whole outline, and its M9
straps are the supply pins. The straps are listed below by the coordinates of
their centres, from the routed layout of run release-1.3 and the grid's
settings. Signals keep to M1 to M7.

+-------+------------------+--------------------------+-----------------------------+-----------------------------+
| Layer | Direction        | Straps                   | VDD                         | VSS                         |
+=======+==================+==========================+=============================+=============================+
| M8    | horizontal       | 2 um wide, every 6 um    | y = 8.54 + 6k, 59 straps,   | y = 5.54 + 6k, 59 straps,   |
|       |                  | on each rail             | x 3.292 to 333.54           | x 2.14 to 332.212           |
+-------+------------------+--------------------------+-----------------------------+-----------------------------+
| M9    | vertical, y      | bands of four straps,    | x = 28.14 + 50k + 4.4j,     | x = 3.14 + 50k + 4.4j,      |
|       | 0.531 to 358.029 | 2 um wide and 4.4 um     | k = 0 to 5, j = 0 to 3,     | k = 0 to 6, j = 0 to 3,     |
|       |                  | apart, one band every    | and k = 6, j = 0 to 1,      | 28 straps                   |
|       |                  | 50 um on each rail       | 26 straps                   |                             |
+-------+------------------+--------------------------+-----------------------------+-----------------------------+

The chip feeds each rail at bump points on the westmost strap of each of its
M9 bands, 50 um apart in both directions, with the two rails offset by half a
pitch. The points are listed below. They are the sources of the engine's
sign-off configuration, from which its static drop is counted, and each is
taken as a point of 2 um on that one strap.

======  ======  =============================  ===========================
Rail    Points  x (um)                         y (um)
======  ======  =============================  ===========================
VDD     56      28.14 + 50i, i = 0 to 6        5 + 50j, j = 0 to 7
VSS     49      3.14 + 50i, i = 0 to 6         30 + 50j, j = 0 to 6
======  ======  =============================  ===========================

6.2 Static IR drop
------------------

The engine's static drop is limited to 3% (21 mV) per rail, counted from the
bump points down to the cells. The chip must leave the engine this whole 3%
and budget its own drop down to the bump points outside it. The drops of the
two levels add, and the 3% is shared between them by their sign-off limits,
as listed below with the measured figures.

+-------+-------+----------+-----------------------------------+------------------------------+
| Level | Share | Limit    | Measured                          | Run                          |
+=======+=======+==========+===================================+==============================+
| tile  | 0.5%  | 3.5 mV   | 0.20% (1.42 mV), worst rail       | release-1.3, the tile's      |
|       |       |          |                                   | sign-off                     |
+-------+-------+----------+-----------------------------------+------------------------------+
| top   | 2.5%  | 17.5 mV  | 0.92% VDD (6.44 mV), 0.80% VSS    | release-1.3, the engine's    |
|       |       |          | (5.57 mV), estimate               | sign-off                     |
+-------+-------+----------+-----------------------------------+------------------------------+
| total | 3.0%  | 21 mV    |                                   |                              |
+-------+-------+----------+-----------------------------------+------------------------------+

Both figures were measured by sign-off in run release-1.3 at TT. The top's
figure was taken with the activity of the engine's sustained workload, at
which the engine drew 157.1 mW (157.0 mW in release 1.2, whose drop was
0.92% on VDD and 0.73% on VSS), and it is an estimate, because the
tiles and the SRAM count as their models state. Each tile counts with the
8.40 mW of the tile's own sustained run (``+test=workload`` of the
tile bench, whose toggle rates agree with those of the engine's tiles
within 2%, ``make tile-activity``), and the SRAM with the power of its
typical view plus 3 mW. The tile's figure was taken with the activity of
that same run. The worst VDD drop lies at the history SRAM's pin in the
north-west corner and the worst VSS drop at the middle crossing of the array,
where the L's register tree starts. With every tile at 20 mW the router's own
analysis of an earlier layout gives 0.98%
on VDD and 1.15% on VSS, and at 30 mW 1.35% and 1.58% (run record *Static
drop at the sustained workload*), so the top keeps its share well beyond the
tile power of the workload.

6.3 Placement on the bump grid
------------------------------

The M9 bands lie under the bump columns of section 6.1, so every copy must
be placed with its outline's x origin on the chip's 50 um bump grid at the
offset that section 6.1 states: a VDD bump column 28.14 um and a VSS column
3.14 um east of the origin. Copies side by side therefore stand a multiple
of 50 um apart in x, at least 350 um. At 350 um the engine takes 125,496 um²
a copy instead of 120,201 um² (4.4% more), and the 1,024 copies take
128.5 mm² instead of 123.1 mm². The 14.77 um between copies can take the
chip's own wiring on M1 to M7, but no bump of the engine.

In y a copy may stand at any offset, because a row offset only moves the
bump points along the M9 straps. ``make engine-drop-offsets`` counts the
top's drop with the router's own analysis at ten row offsets over one pitch,
5 um apart, on the routed layout with the powers of the engine's sign-off
run, and fails when any offset exceeds the top's 2.5%. In run release-1.3
the worst offset gave 1.39% on VDD (1.37% in release 1.2), 5 um north of the
nominal one, where the
eighth VDD row no longer fits on the straps. Sign-off counts the nominal
offset of section 6.1.

===============
7. History SRAM
===============

The amax history is held in one ``fakeram7_256x32`` macro of the kit, placed
at the north-west corner with its lower-left corner at (1.08, 315.36) in
orientation MY. The kit gives it a typical timing view only and no layout.
What rests on it is listed below, and every figure that includes it is an
estimate.

+----------------+------------------------------------------+----------------------------------------+
| Item           | How the SRAM is counted                  | Figures                                |
+================+==========================================+========================================+
| timing through | typical view at both SS and FF, with a   | worst slack in ``func``, setup 277.1   |
| it             | derate of 0.90 early and 1.10 late,      | ps SS and 721.8 ps FF, hold 133.7 ps   |
|                | twice that of the cells                  | SS and 28.5 ps FF (``make              |
|                |                                          | flat-timing``, release-1.3)            |
+----------------+------------------------------------------+----------------------------------------+
| clock pin      | pin load from the typical view           | 465.1 ps SS, 299.1 ps FF (``make       |
|                |                                          | clock-check``, release-1.3)            |
+----------------+------------------------------------------+----------------------------------------+
| power and IR   | its typical view's power plus 3 mW       | 5.3 mW of the engine's 157.1 mW in the |
|                |                                          | workload, and the drop of section 6.2  |
|                |                                          | (release-1.3)                          |
+----------------+------------------------------------------+----------------------------------------+
| layout         | an empty cell in the GDS, and a black    |                                        |
|                | box in DRC and LVS                       |                                        |
+----------------+------------------------------------------+----------------------------------------+
| simulation     | the behavioural model in ``sim/``,       |                                        |
|                | because the kit's model ORs a write into |                                        |
|                | the old word                             |                                        |
+----------------+------------------------------------------+----------------------------------------+

============================
8. Timing model and hand-off
============================

8.1 Hand-off views
------------------

``make handoff`` writes the views below into ``build/handoff/`` from the
routed databases of both levels. The tile's views are handed off as well,
because the engine's netlist and parasitics hold the tiles as instances.

+------------------------------+---------------------------------------------------------+
| View                         | Contents                                                |
+==============================+=========================================================+
| ``gemm_engine.lef``          | abstract with the outline, signal pins on M4 to M6,     |
|                              | supply pins on M9 and M1 to M9 blocked                  |
+------------------------------+---------------------------------------------------------+
| ``gemm_engine_ss.lib``,      | timing model at each corner (section 8.2)               |
| ``gemm_engine_ff.lib``       |                                                         |
+------------------------------+---------------------------------------------------------+
| ``gemm_engine.gds``          | routed layout merged with the kit's cells and the       |
|                              | tile's layout, the SRAM as an empty cell                |
+------------------------------+---------------------------------------------------------+
| ``gemm_engine.v``,           | routed netlists with the scan chains stitched           |
| ``gemm_tile.v``              |                                                         |
+------------------------------+---------------------------------------------------------+
| ``gemm_engine.spef``,        | parasitics extracted from each routed layout            |
| ``gemm_tile.spef``           |                                                         |
+------------------------------+---------------------------------------------------------+
| ``gemm_engine.def``,         | routed database of the engine                           |
| ``gemm_engine.odb``          |                                                         |
+------------------------------+---------------------------------------------------------+
| ``gemm_engine_func.sdc``,    | the engine's constraints of each mode as read on the    |
| ``gemm_engine_shift.sdc``    | routed layout, with the reference register resolved     |
+------------------------------+---------------------------------------------------------+
| ``gemm_tile.lef``, ``.gds``, | the tile's abstract, layout, routed database, timing    |
| ``.def``, ``.odb``,          | models at SS and FF and constraints of each mode        |
| ``_ss.lib``, ``_ff.lib``,    |                                                         |
| ``_func.sdc``,               |                                                         |
| ``_shift.sdc``               |                                                         |
+------------------------------+---------------------------------------------------------+
| ``flat/``,                   | flat timing and clock check reports, the model check of |
| ``engine_model_check.txt``,  | section 8.2, the measured throughput and a list of      |
| ``throughput.txt``,          | every file with the commit                              |
| ``manifest.json``            |                                                         |
+------------------------------+---------------------------------------------------------+

8.2 Timing model
----------------

The engine's Liberty views at SS and FF are written one corner per session.
Each is written flat, from the routed top with all 16 tiles linked by their
routed netlists and parasitics, so that the tiles' clock trees and the chains
through them are timed on their gates and wires rather than through the
tile's Liberty. The constraints are the engine's, without the driving-cell
lines, so that the driver of ``clk`` is not counted into every arc. They are
read in the layout's mode ``flow``, which leaves ``scan_en`` and ``test_mode``
free and gives the model the arcs of both modes. Its setup and hold checks
carry the 5% derate but no clock uncertainty, and its clock-to-output arcs
carry no derate. The chip's constraints add the uncertainty, the derate on
outputs and the drivers.

``make handoff`` holds the model against flat timing at seven ports and
writes the result to ``build/handoff/engine_model_check.txt``. Its run on the
layout of release 2.0 (run release-2.0) gave the figures below, in
ps. An input's figure is the
setup or hold that it needs around the edge at ``clk``, and an output's the
latest or earliest arrival after that edge. The flat figure is flat timing as
signed off in ``func``, with the drivers, 5% OCV and the clock uncertainty.
The difference is flat minus model.

=============  ======  ========  =======  =======  ========  =======  =======
Port           Check   SS model  SS flat  SS diff  FF model  FF flat  FF diff
=============  ======  ========  =======  =======  ========  =======  =======
a_data[0]      setup   -76.2     -41.3    +34.9    -115.6    -79.4    +36.2
a_data[0]      hold    231.0     244.4    +13.4    198.0     208.7    +10.7
b_data[0]      setup   -74.7     -39.7    +35.0    -124.5    -88.3    +36.2
b_data[0]      hold    237.9     251.4    +13.4    208.1     218.8    +10.7
cmd_data[0]    setup   -178.8    -144.0   +34.8    -161.0    -124.8   +36.2
cmd_data[0]    hold    290.8     305.4    +14.7    227.5     238.6    +11.1
wr_ready[0]    setup   88.8      123.6    +34.8    -11.4     24.7     +36.2
wr_ready[0]    hold    292.9     306.5    +13.5    231.8     242.7    +10.8
rsp_data[0]    late    685.3     724.5    +39.2    404.0     426.8    +22.7
rsp_data[0]    early   648.1     619.1    -29.0    384.8     367.7    -17.1
wr_data[0]     late    912.5     963.1    +50.7    548.8     578.8    +30.0
wr_data[0]     early   691.1     659.8    -31.3    421.9     402.6    -19.3
a_ready        late    939.8     991.3    +51.4    532.4     561.3    +28.9
a_ready        early   720.8     688.0    -32.8    421.8     402.6    -19.2
=============  ======  ========  =======  =======  ========  =======  =======

The clock uncertainty, the output derate and the drivers account for these
differences. With none of the three, the model matches flat timing within
0.77 ps at every port checked and at both corners. The check covers bit 0 of
``a_data``, ``b_data``, ``cmd_data``, ``wr_ready``, ``rsp_data`` and
``wr_data``, and ``a_ready``, and no other port.

==============
9. Spare cells
==============

Both levels carry spare cells for a metal-only fix (the specification,
section 6.6). The top has 38 islands of 20 cells along the control L, each
register of the L within 50 um of an island of its unit, and each tile 5
islands of 14 cells, one over each lane and one for the hop registers and
the drain, each register within 42 um. An island holds inverters, NAND2,
NOR2, AOI21, OAI21 and AOI22 gates (and OAI22 at the top), XOR2 and XNOR2
gates, buffers of two strengths, two scan flops and its own tie-low cells.
Every spare input is tied low, every output is open, and the cells are
fixed and dont_touch.

The spare flops' clock pins are tied low, off the clock tree, and the
spares are off the scan chains. A fix that takes a spare flop into use
connects its clock pin to a leaf net of the same clock gate, or of the
ungated tree, as the registers that it exchanges data with, ties its ``SE``
to the local ``scan_en`` net and splices it into the chain of that leaf,
and its own sign-off lists it as an added sink of the tree. The routed
databases, netlists and GDS of both levels in the hand-off (section 8.1)
are the base against which such a fix is compared, with the base layers
held.

==============
10. Open items
==============

The release is open on the items below.

+--------------------+----------------------------------------------------------------+
| Item               | State                                                          |
+====================+================================================================+
| history SRAM       | typical timing view only and no layout (section 7)             |
+--------------------+----------------------------------------------------------------+
| LVS, antennas and  | The kit has no LVS deck and no antenna rules. LVS traced metal |
| DRC                | and vias to the cells' pins without extracting devices, and    |
|                    | the engine's run traces the tiles to their pins only.          |
|                    | Antennas were not checked. The DRC deck runs on windows that   |
|                    | sign-off samples, 245 of 1,224 in release-1.3.                 |
+--------------------+----------------------------------------------------------------+
| size of the top    | The routed top holds 54,181 cells of logic and 760 spare cells |
|                    | on the layout of run release-1.3 (``make final-engine``),      |
|                    | against the plan's 17,000, or 22,000 with the bank queues.     |
|                    | With 16 tiles of 22,085 cells and 70 spare cells each          |
|                    | (``make tile-final``) the engine holds 407,541 cells of logic  |
|                    | and 1,880 spare cells against the planned 417,000.             |
+--------------------+----------------------------------------------------------------+
| IR drop and power  | estimates, with the tiles and the SRAM counted as their models |
|                    | state (section 6.2)                                            |
+--------------------+----------------------------------------------------------------+
