.. ============================================================================
.. spare_cells.rst -- spare cell islands, their runs and their figures
.. ============================================================================

===========
Spare cells
===========

1. Starting point
=================

Release 1.2 held no spare cell at either level, so a logic fix found once
the base layers were made would have needed every mask again. The runs
below add islands of spare cells to both levels (the specification, section
6.6) and close both levels again with them. Each run is a ``make
final-engine THREADS=8`` of the working tree, which rebuilds the tile and
the top from synthesis on. Runs spares-1 to spares-10 are named in
``runs/runs.csv``. The figures of the routed stage are the router's own
report (``build/*/flow/10_routed.txt``) unless a line names sign-off.

2. Runs
=======

The runs that decided the plan are listed below. Cell counts are the top's
routed cells, with the spares.

+------------+------------------------------------+-----------+-------------+---------------------------------+
| Run        | Change                             | Top cells | Top hold    | Result                          |
|            |                                    |           | buffers     |                                 |
+============+====================================+===========+=============+=================================+
| spares-3   | 38 top islands, 9 tile islands of  | 53,157    | not counted | sign-off slack: tile +49.0 /    |
|            | 14 cells with one flop, spares     |           |             | +12.1 ps, top +37.1 / +7.0 ps   |
|            | fixed before the last global       |           |             | (hold under +8 ps, on a scan    |
|            | placement, routed hold margin 6 ps |           |             | path from one clock leaf to     |
|            |                                    |           |             | another)                        |
+------------+------------------------------------+-----------+-------------+---------------------------------+
| spares-5   | routed repair keeps 20 ps of setup | not       | not counted | router +21.5 / +17.5 ps, but    |
|            | and 12 ps of hold; islands shared  | counted   |             | only 22 top islands (0.8% of    |
|            | between units at the top too       |           |             | the top's cells): each top unit |
|            |                                    |           |             | is given islands of its own     |
|            |                                    |           |             | again                           |
+------------+------------------------------------+-----------+-------------+---------------------------------+
| spares-7   | tile cut to 5 islands of 14 cells  | 59,086    | 8,658       | the L's matched delay took a    |
|            | with two flops (review BU-1,       |           |             | second chain buffer and came    |
|            | BU-2), keep-outs at the clock pins |           |             | 2.5 ps after the tiles at SS    |
|            | (LM-4)                             |           |             |                                 |
+------------+------------------------------------+-----------+-------------+---------------------------------+
| spares-8   | the L matched 15 ps ahead of the   | 58,411    | 7,798       | L 21.1 ps ahead on the routed   |
|            | tiles                              |           |             | top, hold buffers still high    |
+------------+------------------------------------+-----------+-------------+---------------------------------+
| spares-9   | islands fixed after the last       | 55,209    | 6,499       | the placement of release 1.2    |
|            | global placement                   |           |             | kept, apart from legalization   |
|            |                                    |           |             | around the islands              |
+------------+------------------------------------+-----------+-------------+---------------------------------+
| spares-10  | hop nets held as bare wires from   | 54,929    | 5,006       | router +37.6 / +11.3 ps, flat   |
|            | the first placement on             |           |             | timing +44.4 / +11.2 ps;        |
|            |                                    |           |             | sign-off +66.6 / +6.6 ps, the   |
|            |                                    |           |             | hold on the scan inputs into    |
|            |                                    |           |             | the first tile row              |
+------------+------------------------------------+-----------+-------------+---------------------------------+
| spares-11  | 10 ps of hold kept on the scan     | 54,941    | 5,007       | sign-off +55.8 / +9.1 ps, the   |
|            | inputs in the layout's own mode    |           |             | layout of release 1.3           |
+------------+------------------------------------+-----------+-------------+---------------------------------+

The repair stage's hold padding swings by thousands of buffers between
layouts that differ little. A few endpoints that fail hold by under 1 ps
after setup repair on global routes make the repair pad every narrow
endpoint: 4,769 buffers in one step of spares-7, where release 1.2's layout
had no such endpoint and its padding took 1,181. From spares-9 on the
islands join after the last global placement, so the top's placement is
that of its synthesis and floorplan, with legalization around the islands,
and spares-10 came back to release 1.2's count. The L's lead of spares-8
did not bring the count down by itself, and no run measured the lead alone
on the later layouts.

3. The top's electrical repair class
====================================

The top's electrical repair class had grown from 6,550 cells in release 1.1
to 7,776 in release 1.2. A script that follows each repair buffer back
through buffers to the net it serves counted them by net in both routed
layouts:

+------------------------------------------+-------------+-------------+
| Net                                      | Release 1.1 | Release 1.2 |
+==========================================+=============+=============+
| tile ``a_out_data`` to ``a_in_data``     | 0           | 394         |
| hops                                     |             |             |
+------------------------------------------+-------------+-------------+
| tile ``b_out_data`` to ``b_in_data``     | 0           | 84          |
| hops                                     |             |             |
+------------------------------------------+-------------+-------------+
| tile drain outputs into the output path  | 210         | 392         |
+------------------------------------------+-------------+-------------+
| ``scan_en`` tree                         | 1,392       | 1,766       |
+------------------------------------------+-------------+-------------+
| other ports, synthesis logic, flop       | 4,948       | 5,140       |
| outputs                                  |             |             |
+------------------------------------------+-------------+-------------+
| total                                    | 6,550       | 7,776       |
+------------------------------------------+-------------+-------------+

Release 1.2's tile (commit 411735b on) lets its hold repair use delay
cells, and 112 of 128 ``a_out`` ports, 94 of 128 ``b_out`` ports and all 64
drain outputs came to be driven by HB1xp67 delay cells, whose Liberty limit
of 23.04 fF (92.16 fF before) made the top's timing-driven global placement
buffer the hop nets, although they met setup by over 700 ps. The flow's own
rule, that a hop stays one bare wire across its channel, was held only from
the clock tree on, and the routed check counted the buffered hops out
instead of failing. Builds that crossed the two releases' RTL and tiles
(1.1 RTL with the 1.2 tile: 7,095 at the clock tree stage; 1.2 RTL with the
1.1 tile: 6,434) put the growth on the tile. The extra ``scan_en`` buffers
appear only with both the 1.2 RTL and the 1.2 tile; no mechanism was found
for them.

The hop nets are now held from the first global placement on
(``flow/engine/hop_nets.tcl``), and ``make engine-check-routed`` fails when
fewer tile-to-tile nets than hop pin pairs are bare. The check failed on
release 1.2's routed top and passes on 1.1's and on run spares-10 (3,984
nets for 3,984 pairs). Holding the tile's output ports from its own hold
repair took the top's class back to 6,612 but cost every tile 0.057 mW, 0.91
mW in all, more than the top saves, so it was left out.

The class counts of run spares-10 are listed below against release 1.2.
With the spares the electrical class is 9,278, because the layout's setup
repair at the clock tree removed fewer of the placement's buffers, so the
class is above release 1.2's even with the hops bare.

+---------------------+-------------+-------------+
| Class, routed       | Release 1.2 | spares-10   |
+=====================+=============+=============+
| synthesis           | 36,033      | 35,389      |
+---------------------+-------------+-------------+
| spare cells         | 0           | 760         |
+---------------------+-------------+-------------+
| port buffers        | 1,697       | 1,706       |
+---------------------+-------------+-------------+
| electrical repair   | 7,776       | 9,278       |
+---------------------+-------------+-------------+
| setup repair        | 601         | 1,796       |
+---------------------+-------------+-------------+
| clock tree          | 1,005       | 994         |
+---------------------+-------------+-------------+
| hold buffers        | 5,128       | 5,006       |
+---------------------+-------------+-------------+
| total               | 52,240      | 54,929      |
+---------------------+-------------+-------------+

4. Plan against layout
======================

The plan's figures are listed below against the routed layouts of run
spares-10 (``make spare-check``, ``make tile-check``, ``make
engine-classes`` and the tile's power breakdown). Distances are Manhattan,
from a register to the nearest cell of any island.

+--------------------------------+---------------------+---------------------+
| Figure                         | Top                 | Tile                |
+================================+=====================+=====================+
| islands, cells                 | 38, 760             | 5, 70               |
+--------------------------------+---------------------+---------------------+
| area                           | 91.4 um²            | 9.7 um²             |
+--------------------------------+---------------------+---------------------+
| share of the level's cells     | 1.4% of 54,946      | 0.3% of 22,155      |
+--------------------------------+---------------------+---------------------+
| reach planned, farthest        | 50 um, 37.4 um      | 42 um, 31.5 um      |
| register                       | (feeders)           | (lane 0,0)          |
+--------------------------------+---------------------+---------------------+
| islands within reach of a      | 1 (feeders) to 14   | 1 (lanes) to 5      |
| register                       |                     |                     |
+--------------------------------+---------------------+---------------------+
| tile starting utilization      |                     | 57.89% without the  |
|                                |                     | spares, 58.09% with |
+--------------------------------+---------------------+---------------------+
| leakage at TT (sign-off's      | 0.087 uW            | 0.009 uW            |
| power corner)                  |                     |                     |
+--------------------------------+---------------------+---------------------+

By unit, the islands, cells and area are listed below, an island being
2.41 um² at the top and 1.94 um² in the tile, with the farthest register
from any island and the islands within reach of the unit's worst placed
register.

+-------+--------------------------+---------+-------+-----------+----------+----------+
| Level | Unit                     | Islands | Cells | Area      | Farthest | In reach |
+=======+==========================+=========+=======+===========+==========+==========+
| top   | command and reset        | 4       | 80    | 9.6 um²   | 19.3 um  | 4        |
+-------+--------------------------+---------+-------+-----------+----------+----------+
| top   | issue and job table      | 4       | 80    | 9.6 um²   | 19.2 um  | 4        |
+-------+--------------------------+---------+-------+-----------+----------+----------+
| top   | history                  | 2       | 40    | 4.8 um²   | 18.0 um  | 6        |
+-------+--------------------------+---------+-------+-----------+----------+----------+
| top   | amax reduction           | 2       | 40    | 4.8 um²   | 18.1 um  | 4        |
+-------+--------------------------+---------+-------+-----------+----------+----------+
| top   | output path and bank     | 10      | 200   | 24.1 um²  | 29.3 um  | 2        |
|       | queues                   |         |       |           |          |          |
+-------+--------------------------+---------+-------+-----------+----------+----------+
| top   | feeders                  | 16      | 320   | 38.5 um²  | 37.4 um  | 1        |
+-------+--------------------------+---------+-------+-----------+----------+----------+
| tile  | each lane                | 1       | 14    | 1.9 um²   | 28.9 to  | 1        |
|       |                          |         |       |           | 31.5 um  |          |
+-------+--------------------------+---------+-------+-----------+----------+----------+
| tile  | hop registers and drain  | 1       | 14    | 1.9 um²   | 30.3 um  | 3        |
+-------+--------------------------+---------+-------+-----------+----------+----------+

The same figures stand in the specification, section 6.6. Every spare of both levels kept its place and cell from
placement to the routed database, with its inputs tied and its outputs
open (``SPARE CHECK PASS`` on both levels).

5. The spare check
==================

``scripts/spare_check.py`` was seen to fail on doctored copies of routed
DEFs of the first runs. With a spare flop moved by one site, a spare
inverter made an INVx2 and one island's cells renamed, the tile's check
printed, among its lines::

    FAIL  routed: island drain_1 of unit drain is missing
    FAIL  routed: spare_hops_0_invx1_1 changed from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R
    FAIL  routed: spare_lane_0_0_0_sdfhx1_1 moved from (21.06, 49.95) FS to (21.114, 49.95) FS
    SPARE CHECK FAIL

With a spare XOR gate's output put on its island's tie net in place of an
inverter's input, the top's check printed::

    FAIL  routed: input spare_command_0_invx1_1/A is on None, not tied in its island
    FAIL  routed: output spare_command_0_xor2x1_1/Y is connected to spare_command_0_tielox1_1/L, ...
    SPARE CHECK FAIL

On run spares-10's top with one spare XOR's input cut from its tie net, the
check failed without ``--used`` and passed with a list naming that XOR. It
failed with a list naming a cell that is no spare (``spare_nothing_here,
named as used, is no spare cell of the placed layout``), and with the used
XOR's output put on the tie net (``tie net spare_command_0_tie_2 is driven
by spare_command_0_xor2x1_1/Y too``).

The layout's report accepts unclocked register pins only where they are the
spare flops' tied clock pins, one for each spare flop. Run on the placed
tile with a timer report that listed an unconstrained endpoint besides the
ten spare clock pins, it returned both lines as gaps, and with one spare
clock pin left out of the list it returned ``9 spare clock pins listed as
unclocked, 10 spare flops placed``.

On the first routed tile, whose islands were planned for the whole reach,
it failed on the real layout too: ``unit hops: a register lies 36.5 um from
its nearest island, over the reach of 36 um``. The islands are since
planned for 85% of the reach.

6. Not checked
==============

No metal-only fix has been made on these layouts. The procedure of the
specification, section 6.6, for taking a spare into use (the tie cut, the
clock leaf, the chain splice) has not been run, and ``--used`` was tried
only on the doctored DEFs above.
