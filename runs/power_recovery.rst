.. ============================================================================
.. power_recovery.rst -- power of the sustained workload, causes and fixes
.. ============================================================================

========================================
Power recovery at the sustained workload
========================================

1. Starting point
=================

Release 1.1 drew 173.6 mW in the engine's sustained workload at R = 8K and
TT: 16 tiles at the 9.28 mW of the tile's own ``+test=workload`` run, the
top's cells at 19.85 mW and the SRAM at 5.28 mW (its typical view plus
3 mW). No step of either flow recovered power. The breakdown below comes from
``scripts/power_breakdown.py`` (``make tile-power`` and ``make
engine-power``), which sorts sign-off's per-instance power by unit and kind.
It was run on the release 1.1 layouts, rebuilt from commit be23cf8 in run
power-base-1.1, whose figures equal those of the release (9.2772 mW and
25.129 mW of own power at the top, 54,293 cells).

The tile's largest groups are listed below.

+------------------------------------+-------+--------+-------+
| Group                              | Flops | Cells  | mW    |
+====================================+=======+========+=======+
| lane loop sum (r1)                 |   300 |  7,728 | 2.147 |
+------------------------------------+-------+--------+-------+
| lane alignment (p2)                |   928 |  4,525 | 1.984 |
+------------------------------------+-------+--------+-------+
| lane products (p1)                 |   512 |  3,163 | 1.546 |
+------------------------------------+-------+--------+-------+
| clock tree                         |     0 |    104 | 0.919 |
+------------------------------------+-------+--------+-------+
| lane round and accumulator         |   132 |  3,242 | 0.879 |
+------------------------------------+-------+--------+-------+
| hop registers                      |   263 |    269 | 0.457 |
+------------------------------------+-------+--------+-------+
| electrical repair into r1          |     0 |    444 | 0.328 |
+------------------------------------+-------+--------+-------+
| input and output port buffers      |     0 |    668 | 0.389 |
+------------------------------------+-------+--------+-------+
| cells driving the output ports     |     0 |    296 | 0.211 |
+------------------------------------+-------+--------+-------+
| total                              | 2,460 | 22,003 | 9.277 |
+------------------------------------+-------+--------+-------+

By kind the tile drew 5.20 mW in logic and buffers, 3.13 mW in its 2,460
flops and 0.94 mW in its clock network. Every flop is the smallest scan flop
and every lane stage loads in every cycle of the workload, so the flops' 1.25
uW each is clock and data that the workload needs. The logic was the place
to look: it was mapped and sized for delay alone, and kept 32 ps of setup
slack at SS that nothing spent.

The top's own 22.13 mW (the SRAM's table value included) went as follows.

+------------------------------------+-------+--------+-------+
| Group                              | Flops | Cells  | mW    |
+====================================+=======+========+=======+
| clock tree                         |     0 |  1,364 | 3.947 |
+------------------------------------+-------+--------+-------+
| SRAM (table value)                 |       |      1 | 2.281 |
+------------------------------------+-------+--------+-------+
| A and B feeder buffers             | 4,112 |  6,235 | 3.795 |
+------------------------------------+-------+--------+-------+
| A row and B column delays          | 1,564 |  3,200 | 2.547 |
+------------------------------------+-------+--------+-------+
| bank queues, with their repair     | 5,016 |  8,124 | 2.037 |
+------------------------------------+-------+--------+-------+
| dequantize and cast                |   786 |  3,431 | 1.372 |
+------------------------------------+-------+--------+-------+
| hold buffers, all classes          |     0 |  7,735 | 0.905 |
+------------------------------------+-------+--------+-------+
| amax reduction and history         | 1,126 |  5,085 | 1.127 |
+------------------------------------+-------+--------+-------+
| issue, command and responses       | 1,374 |  4,722 | 1.107 |
+------------------------------------+-------+--------+-------+
| port buffers and port drivers      |     0 |  4,800 | 0.885 |
+------------------------------------+-------+--------+-------+
| total                              |15,512 | 54,310 | 22.13 |
+------------------------------------+-------+--------+-------+

By kind the top drew 10.39 mW in its flops, 5.45 mW in logic and buffers
and 4.01 mW in its clock network. The flops are the smallest scan flops
throughout. Per flop, those of the amax unit, the history, the job table and
the command unit drew 0.63 to 0.97 uW, their clock power alone, while they
load once a job or less; gated flops such as the bank queues' drew 0.19 uW.

2. Runs
=======

Each run below was judged by sign-off's power check (``signoff run ...
--only power``) on the routed layout of its level, against the breakdown.
Tile runs s1 to s9 were made on the tile alone before the records of this
job were kept in ``runs/runs.csv``; their builds were not kept, and only the
figures below remain of them.

+------+---------------------------------------------+---------+------------------------------------+
| Run  | Change                                      | Tile mW | Outcome                            |
+======+=============================================+=========+====================================+
| s1   | power recovery after setup repair at the    | 9.28    | no change in area or power: the    |
|      | clock tree and routing, alone               |         | netlist was mapped for delay       |
+------+---------------------------------------------+---------+------------------------------------+
| s2   | synthesis priced by the workload's port     | 8.84    | kept                               |
|      | activity, power weight 5                    |         |                                    |
+------+---------------------------------------------+---------+------------------------------------+
| s3   | power weight 10                             | 8.90    | dropped                            |
+------+---------------------------------------------+---------+------------------------------------+
| s4   | power weight 20                             |         | dropped: setup missed              |
+------+---------------------------------------------+---------+------------------------------------+
| s5   | s2 without the input port buffers           | 8.72    | dropped in run t2, see below       |
+------+---------------------------------------------+---------+------------------------------------+
| s6   | s5 with the workload as the layout's power  | 8.65    | kept                               |
|      | test                                        |         |                                    |
+------+---------------------------------------------+---------+------------------------------------+
| s7   | s6 with power recovery at a setup margin of | 8.64    | kept (setup +32.8 ps)              |
|      | 15 ps                                       |         |                                    |
+------+---------------------------------------------+---------+------------------------------------+
| s8   | s7 with the kit's delay cells for hold      | 8.49    | kept                               |
|      | repair                                      |         |                                    |
+------+---------------------------------------------+---------+------------------------------------+
| s9   | s8 with a shorter list of clock buffers;    | 8.64;   | both dropped                       |
|      | s8 without output buffers                   | 8.48    |                                    |
+------+---------------------------------------------+---------+------------------------------------+
| t1   | s8 with synthesis at the higher effort      | 8.28    | 22,647 cells, setup +34.0 ps, hold |
|      |                                             |         | +14.8 ps                           |
+------+---------------------------------------------+---------+------------------------------------+
| t2   | t1 with the input buffers back              | 8.35    | kept, see below                    |
+------+---------------------------------------------+---------+------------------------------------+
| t3   | t2 on the frozen 71.28 um side              | 8.44    | kept; sign-off passed but for the  |
|      |                                             |         | record                             |
+------+---------------------------------------------+---------+------------------------------------+
| t4   | t3 with a power weight of 2                 | 8.37    | kept: 57.9% starting utilization   |
+------+---------------------------------------------+---------+------------------------------------+

Without its input buffers the tile's report fell by 0.12 mW, but the
input's own wire and the lanes' pins then hang on the neighbouring tile's
output, whose power counts only the budgeted port load. The t2 breakdown
puts 0.129 of the buffers' 0.158 mW in switching of the nets behind them, so
most of the fall was charge moved out of sight, and the buffers went back.

Runs t1 and t2 had a side of 73.44 um. The outline is frozen at 71.28 um,
but the tile's floorplan still derived the side from the netlist at 58%,
and the priced netlist rounded it up one step. Run t3 gives the side as the
frozen one, at 58.3% starting utilization, over the 58% that the floorplan
check holds. At a power weight of 2 the netlist is 0.7% smaller, at 57.9%,
and the tile draws less than at 5 (run t4).

The top was judged on the engine's own power, its cells and the SRAM.

+------+---------------------------------------------+---------+------------------------------------+
| Run  | Change                                      | Top mW  | Outcome                            |
+======+=============================================+=========+====================================+
| e0   | release 1.1 rebuilt (power-base-1.1)        | 25.13   | the starting point                 |
+------+---------------------------------------------+---------+------------------------------------+
| e1   | synthesis priced by the engine's workload   | 24.65   | dropped: 1,500 more hold buffers   |
|      | dump, on the release 1.1 tile               |         |                                    |
+------+---------------------------------------------+---------+------------------------------------+
| e2   | power recovery after setup repair at the    | 24.92   | kept, but its skew was 103 ps      |
|      | clock tree and routing, margin 30 ps, and   |         | (section 3)                        |
|      | the workload as the repairs' power test     |         |                                    |
+------+---------------------------------------------+---------+------------------------------------+
| e3   | e2 with synthesis priced as well            | 24.92   | dropped: 3,640 more cells for no   |
|      |                                             |         | gain                               |
+------+---------------------------------------------+---------+------------------------------------+
| e4   | e2 with the 28 new clock gates (section 4)  |         | skew 115 ps, the L 61 ps late      |
|      | and the clock trees held in recovery        |         | (section 3)                        |
+------+---------------------------------------------+---------+------------------------------------+
| e5   | e4 with the L's first branching buffer      |         | kept; setup +10.3 ps after routing |
|      | beside its chain                            |         |                                    |
+------+---------------------------------------------+---------+------------------------------------+
| e6   | e5 on the tile of run t4, power recovery    | 23.03   | kept: sign-off setup +10.6 ps,     |
|      | margin 45 ps                                |         | hold +13.6 ps; its rtl check       |
|      |                                             |         | failed on the job table            |
+------+---------------------------------------------+---------+------------------------------------+
| e7   | e6 with each job table entry a register of  | 23.04   | release 1.2: setup +22.8 ps, hold  |
|      | its own block                               |         | +9.8 ps                            |
+------+---------------------------------------------+---------+------------------------------------+

Runs e2 and e3 stood on the tile of run t2, whose larger side widened the
array, and run e4 on that of run t3.

3. The L's clock tree
=====================

In run e2 the routed L's registers came 50 ps after the tiles' and the skew
across both levels was 103 ps, over its limit of 100 ps; in run e4 the L
came 61 ps late and the skew was 115 ps. Holding every tree buffer, clock
gate and clock net during power recovery (run e4) changed neither, so the
tree was late as built. The clock tree stage's match reads:

::

    release 1.1   match: tile registers at 496.3 ps, the L's at 491.5 ps with 1 chain buffers
    run e4        match: tile registers at 502.4 ps, the L's at 587.6 ps with 1 chain buffers

The tree builder grows the L's tree from the port, and the flow cuts its
repeaters off and hangs the first buffer at which the tree branches on the
L's delay chain at the array's middle crossing. In release 1.1 that buffer
stood beside the chain. In run e4 it was a level-1 buffer 126 um east and
43 um south of the chain, whose two loads stood back near the crossing, so
the L's clock ran out to it and back. Moved beside the chain, it left the
L 12 ps late at the clock tree with the chain at its shortest, and the skew
72 ps. Sinks of at most 18 a leaf as well cut the skew to 52 ps but took
195 more tree buffers, which the limit does not need, so that was not
kept.

4. Clock gates on rarely loaded registers
=========================================

The breakdown put 1,314 of the top's flops at their clock power alone:
the amax unit's partial maxima and its merge and report registers, the job
table, the history unit's issue, running, maximum and window registers, and
the command unit's packet header and staged configuration, which load once
a job or less. Each group got a clock gate enabled by its own load condition
(28 gates; the specification, section 5.1), after the design review of the
changed plan (design review, section 4). The unit benches, the engine bench,
the four-state reset check and sign-off's function checks passed, and each
changed module and the whole top were proven equal to the old RTL, with the
tiles and the SRAM compared at their pins. Groups loaded under several
conditions were left ungated: the history's request, slot and count
registers, and the command unit's skid, hold and head words (576 flops).

In release 1.2 the four units drew 0.89 mW against 2.23 mW in release 1.1:
the amax unit 0.05 against 0.62 mW, the history 0.27 against 0.51, the
issue unit with the job table 0.22 against 0.64, and the command unit 0.35
against 0.46. The 125 clock gates with the logic of their enables (807
cells) draw 0.09 mW, against 0.06 mW for the 97 gates of release 1.1 with
theirs. The builder made the register tree of 971 buffers against 1,328,
and the top's clock network fell from 4.01 to 3.30 mW, the flops' clock
pins behind closed gates included.

Sign-off's rtl check failed on run e6: its RTL reader took the job table,
whose four entries were one array written under four gated clocks, as a
memory that it could not map. Each entry is now a register of its own
generate block (run e7). The rtl check then passed against the routed
netlist of run e6, and the feeder and issue unit bench and the four-state
reset check passed.

5. After
========

Release 1.2's layouts, from the clean runs of commits 7a7ea41 and a75c2a4,
which gave the same figures (run record *Clean sign-off and release 1.2*,
figures in ``runs/signoff.csv``), compare
with release 1.1 as follows.

+---------------------------------+--------------+--------------+
| Figure                          | Release 1.1  | Release 1.2  |
+=================================+==============+==============+
| tile, workload run              | 9.277 mW     | 8.374 mW     |
+---------------------------------+--------------+--------------+
| tile logic and buffers          | 5.20 mW      | 4.35 mW      |
+---------------------------------+--------------+--------------+
| tile flops                      | 3.13 mW      | 3.09 mW      |
+---------------------------------+--------------+--------------+
| tile clock network              | 0.94 mW      | 0.93 mW      |
+---------------------------------+--------------+--------------+
| top's cells                     | 19.85 mW     | 17.76 mW     |
+---------------------------------+--------------+--------------+
| top flops                       | 10.39 mW     | 9.06 mW      |
+---------------------------------+--------------+--------------+
| top clock network               | 4.01 mW      | 3.30 mW      |
+---------------------------------+--------------+--------------+
| top logic and buffers           | 5.45 mW      | 5.40 mW      |
+---------------------------------+--------------+--------------+
| SRAM, typical view plus 3 mW    | 5.28 mW      | 5.28 mW      |
+---------------------------------+--------------+--------------+
| engine, sustained workload      | 173.6 mW     | 157.0 mW     |
+---------------------------------+--------------+--------------+
| energy per multiply-accumulate  | 0.424 pJ     | 0.383 pJ     |
+---------------------------------+--------------+--------------+
| top's hold buffers              | 7,735        | 5,128        |
+---------------------------------+--------------+--------------+

The energy is the engine's power over 512 multiply-accumulates a cycle at
800 MHz. The tile's largest groups now stand as below.

+------------------------------------+-------+--------+-------+
| Group                              | Flops | Cells  | mW    |
+====================================+=======+========+=======+
| lane loop sum (r1)                 |   300 |  8,144 | 1.920 |
+------------------------------------+-------+--------+-------+
| lane alignment (p2)                |   928 |  4,509 | 1.812 |
+------------------------------------+-------+--------+-------+
| lane products (p1)                 |   512 |  3,182 | 1.444 |
+------------------------------------+-------+--------+-------+
| clock tree                         |     0 |    117 | 0.901 |
+------------------------------------+-------+--------+-------+
| lane round and accumulator         |   132 |  3,101 | 0.729 |
+------------------------------------+-------+--------+-------+
| hop registers                      |   263 |    269 | 0.490 |
+------------------------------------+-------+--------+-------+
| electrical repair into r1          |     0 |    413 | 0.281 |
+------------------------------------+-------+--------+-------+
| input and output port buffers      |     0 |    668 | 0.310 |
+------------------------------------+-------+--------+-------+
| total                              | 2,460 | 22,145 | 8.374 |
+------------------------------------+-------+--------+-------+

The top's cells by class, from ``make engine-classes`` on both layouts, are
listed below for the routed stage.

+-----------------------------------+-------------+-------------+
| Class                             | Release 1.1 | Release 1.2 |
+===================================+=============+=============+
| synthesis                         |      35,701 |      36,033 |
+-----------------------------------+-------------+-------------+
| port buffers                      |       1,708 |       1,697 |
+-----------------------------------+-------------+-------------+
| electrical repair                 |       6,550 |       7,776 |
+-----------------------------------+-------------+-------------+
| setup repair                      |       1,235 |         601 |
+-----------------------------------+-------------+-------------+
| clock tree                        |       1,364 |       1,005 |
+-----------------------------------+-------------+-------------+
| hold buffers                      |       7,735 |       5,128 |
+-----------------------------------+-------------+-------------+
| total                             |      54,293 |      52,240 |
+-----------------------------------+-------------+-------------+

The hold buffers by path were 3,277 and 3,178 on the operand port
registers, 3,075 and 1,019 from register to register, 1,094 and 648 on the
scan shift paths, 152 and 121 on the command and other port registers, and
137 and 162 on the tile pins.

6. What limits the rest
=======================

The engine draws 157.0 mW against the aim of 156 mW, and the tile 8.37 mW
against 8.35 mW, so both miss by about 0.6%. What is left is mostly work
that the workload needs.

- The 16 tiles draw 134.0 mW, 85% of the engine. In each, the lanes' flops
  load in every cycle (3.09 mW), and the lanes' logic (5.9 mW with its
  repair) is already priced by the workload in synthesis and layout. The
  clock tree drives 2,460 flops at a 60 ps slew, the limit of clock slew.
- The tile's floorplan check holds 58% starting utilization on the frozen
  outline, which capped synthesis at a power weight of 2. The side of
  73.44 um of run t2, over the outline's limit, drew 8.35 mW.
- At the top, 11,478 flops of the feeder buffers, row and column delays,
  bank queues and cast path load in every cycle or are already gated; the
  SRAM counts at a fixed 5.28 mW.
- The operand port registers still take 3,178 hold buffers (0.51 mW),
  because the port budgets give their inputs a minimum delay against a
  clock that reaches the registers after the top's insertion. The budgets
  stay as they are.
- The top's power recovery bought little (run e2). After it, flat timing
  keeps +11.7 ps of setup at SS, and the router's own report of the routed
  top read +4.1 ps on a tile's scan output, where sign-off reads +22.8 ps
  for the whole top. A setup margin of 20 ps on the repair of the routed
  top gave +25.4 ps in that report with no more cells (run
  routed-setup-margin), but it came too late for this release.
