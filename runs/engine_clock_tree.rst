.. ============================================================================
.. engine_clock_tree.rst -- engine clock tree, routing and first sign-off
.. ============================================================================

=============================================
Engine clock tree, routing and first sign-off
=============================================

1. Run
======

The placed top was taken through its clock tree, routing, extraction and
the GDS merge (``make final-engine gds-engine engine-check-routed``), and
sign-off ran on it. Every run here used the routed tile's hand-off views
(``build/tile/views``, from the routed tile of commit 98519e2): its
abstract, its SS and FF Liberty and its GDS. The tile hands off no typical
view, so the engine's view stage writes one from the routed tile's
database and parasitics, in a session of its own. The tile's Liberty puts
its own clock insertion at 199 ps at SS and 109 ps at FF for a 20-ps edge
at its clock pin (``max_clock_tree_path``). Clocked stages time SS and FF
in one session. The SRAM has only its typical view, so paths through it
are estimates.

The tree that came out of the runs below is as follows, from the clock
port at the south-east corner to the tile pins. All cells are LVT.

+-----------------------+------------------------------+---------+--------------------------+
| Level                 | Place                        | Cell    | Wire it drives           |
+=======================+==============================+=========+==========================+
| entry buffer          | south margin, beside the port| BUFx24  | 158 um, M6 and M7        |
+-----------------------+------------------------------+---------+--------------------------+
| repeater, L branch    | crossing of the east channel | BUFx24, | 161 um each, M6 and M7   |
| root                  | and the south channel        | BUFx16f |                          |
+-----------------------+------------------------------+---------+--------------------------+
| H-tree root           | middle crossing              | BUFx24  | 80 um each way, M6       |
+-----------------------+------------------------------+---------+--------------------------+
| branch buffers (8)    | crossing east of each half's | BUFx16f | 161 to 162 um each       |
|                       | centre                       |         |                          |
+-----------------------+------------------------------+---------+--------------------------+
| pair buffers (8)      | crossings between tile row   | BUFx16f | 40 um up and down, M7    |
|                       | pairs, west of each column   |         |                          |
+-----------------------+------------------------------+---------+--------------------------+
| leaf buffers (16)     | row islands beside each clock| BUFx12f | 4 um to the tile pin     |
|                       | pin (west arm for column 0)  |         |                          |
+-----------------------+------------------------------+---------+--------------------------+

The L's register tree is made by the tree builder for all 15,512 flops and
the clock gates of the top, cut below its own repeaters, and hung on a
chain at the middle crossing that the L branch root drives.

2. Gated branches built net by net
==================================

The first tree listed two tap nets (north and west arm) and the 97 gated
nets to the tree builder. Each gated net then got a tree of its own, and
none was balanced against the free registers. The beat buffers' gates
drive 513 flops across the whole north arm, and their registers came
about 320 ps after the free ones::

    986.10 source latency u_feed_b.u_buffer.g_entry[2].beat_q[5]$_DFF_P_/CLK ^
   -551.13 target latency u_control.u_command.packet_left[5]$_DFFE_PP_/CLK ^
    445.34 setup skew

Hold repair stopped at its buffer limit with 10,285 buffers and -338 ps
left. The L's tree is now built by the builder from the port as one
clock, before the H-tree exists, which balances the gated branches. Its
chain of repeaters from the port across the array is then removed, and
its first branching buffer hangs on the L branch. This left the L 87 ps
after the tiles and 753 ps of insertion at SS on placement estimates. Three
changes took that back: clock cells in LVT, the L branch taken from the
trunk one buffer ahead of the H-tree, and copies of the clock gates beside
their flops, which cut the builder's latency from 621-653 ps to
482-511 ps. The chain is then lengthened on placement estimates until the
L's mean arrival is within half a buffer of the tiles' registers.

3. Routing
==========

The first detailed route stopped on pins that it could not enter::

    [ERROR DRT-0073] No access point for u_tile_0_0/drain_out_data[0] (gemm_tile).

The SRAM stood at x = 18.9 um, over the north edge of tile (0, 0), whose
drain pins on M3 lie in the first 2.3 um of that edge. It now stands at
x = 1.08 um in the north-west corner, which also leaves a 10-um passage
between the arms east of it. In the same run, repair on global routes put
7,022 buffers on nets into and over the tiles, the hop nets among them.
Every net from tile to tile is now kept as a bare wire, and the routed
check finds all 3,984 as one straight wire on their pins' layer and track.

With a 25% reserve on every layer, 133 gcell edges went over the reduced
capacity by 139 tracks, mostly horizontal in the north arm and at the
SRAM's corner. M6 and M7 carry long wires and few pins, so their reserve
is 10%, and with the SRAM moved 3 edges stay over by one track each, all
in the north arm. No edge is short of real tracks in any run, and
detailed routing ends with no violation.

The router first took each half of the H-tree by its shortest tree, a
vertical wire in the half's own channel, so that its two columns' pair
buffers sat 80 and 160 um from the half's buffer. Each pair crossing now
has its own branch net from the half's crossing, and the router lengthens
them to one length: all eight measure 161 to 162 um, and the tile pins'
arrivals span 4.8 ps at SS, against 7.8 ps before.

Detailed routing took up to 12 ps of hold from the scan inputs of the
north row of tiles (``scan_in[5]`` to ``u_tile_0_1``, -0.02 ps at FF). A
last repair on extracted wires, with a 6-ps margin and only changed nets
routed again, brought the worst hold to +8.9 ps at FF with 2,886 more
hold buffers.

4. First sign-off run
=====================

The whole sign-off (``signoff run signoff/gemm_engine.toml -j 4``) ran for
84 minutes on the layout of the state before the last fixes: SRAM at
x = 10.96 um, the H-tree's halves as single nets, a rule of double width
on the trunk and the H-tree, and M9 straps of 8 um. It ended in
``SIGNOFF FAIL`` with 16 checks passed. Timing, electrical rules, routing,
LVS, the grid, placement, the SDC and its exceptions, the macros, the
mutants and both goals passed (512 MACs a cycle, no stall). The failing
items and their causes are listed below.

+----------------------+------------------------------------------+-----------------------------------+
| Item                 | Figure                                   | Cause and fix                     |
+======================+==========================================+===================================+
| equiv, rtl,          | ``Cannot add cell \clk_h_half_0 because  | a buffer and its net of one name; |
| structure, crossings,| a signal with the same name was already  | the hand-placed buffers are now   |
| power, ir, gatesim   | created``                                | named apart from their nets       |
| final                |                                          |                                   |
+----------------------+------------------------------------------+-----------------------------------+
| parasitics, all      | 12 of 77,763 nets without parasitics     | the router writes the wide rule   |
| corners              | (``clk_h_half_0`` and others)            | as tapered wire, which extraction |
|                      |                                          | misses; rule removed              |
+----------------------+------------------------------------------+-----------------------------------+
| clocks, slew at TT,  | 70.9 ps (at most 60) on 31 of 15,512     | the SRAM's pin hung on that leaf  |
| both modes           | pins, ``u_control.u_history``            | net; it now has its own buffer    |
+----------------------+------------------------------------------+-----------------------------------+
| drc, M9.W.5          | 13 markers, ``Max. width of M9 :         | the 8-um M9 straps; each is now   |
|                      | 2000nm`` at (35.54, 179.28) and others   | four straps of 2 um               |
+----------------------+------------------------------------------+-----------------------------------+
| gatesim, synthesis   | ``drain word from the south lost in tile | a tile assertion that fires from  |
| netlist              | row 2`` from seed 2                      | a random start state, since       |
|                      |                                          | dropped from the RTL              |
+----------------------+------------------------------------------+-----------------------------------+
| bench, coverage      | ``no infinity operand on A lane 2        | the testbench's operand classes,  |
|                      | element 7`` (arith, random 1 and 2)      | since widened                     |
+----------------------+------------------------------------------+-----------------------------------+
| levels               | ``no run of its own has judged this GDS``| the tile's whole run had not yet  |
|                      |                                          | passed on its GDS                 |
+----------------------+------------------------------------------+-----------------------------------+
| record               | no row for ``gemm_engine``               | first run; the next runs with     |
|                      |                                          | ``--record``                      |
+----------------------+------------------------------------------+-----------------------------------+

The deck ran on 245 of the die's 1,224 windows. The M9 rule's maximum
width is met with four 2-um straps in each rail's band, which keep the
8 um of metal that the drop needs. The grid leaves out a strap closer
than about 2.4 um to its neighbour, so they stand 4.4 um apart. A check of
the final GDS finds 52 M9 and 71 M8 shapes, none wider than 2 um.

5. Second sign-off run
======================

The whole sign-off ran again on the final layout, with ``--record``, for
88 minutes. It ended in ``SIGNOFF FAIL`` with 28 checks passed and one
failed, ``levels``::

    FAIL  levels       0 of 1 items passed, 0 s
            fail gemm_tile: no run of its own has judged this GDS; see 'signoff help levels'

The tile's whole run passed on this same GDS file (the same SHA-256) and
RTL, but it was written outside ``build/signoff``, and the configuration's
entry for the tile names no report, so the check finds no run. The item
stands on the pending list with that cause.

Every check that failed in the first run on a cause of the layout passed
this time: equiv, rtl, structure, crossings, gatesim (22 of 22), power,
ir, parasitics, clocks and drc. The testbench (14 of 14) and coverage
passed with the widened bench. The workload drew 28.1 mW, with the tiles
and the SRAM counted as their models state, and the static drop at that
power was 2.18% on VDD and 1.15% on VSS against the top's share of 2.5%;
both figures are estimates. The DRC deck ran on 245 of the 1,224 windows
and found no marker beyond the rules that stock blocks break.

6. Result
=========

The figures of the first run's layout and of the final one follow. Slack
is sign-off's own, on its extraction. The final layout's clock figures are
those of the flat clock check with every flop of both levels
(``make clock-check``, 54,872 flops), midway between early and late
arrival; the first run's come from the flow's own report, which adds the
tile's Liberty insertion to each tile pin and agrees with the flat check
within 2 ps on the final layout.

+-------------------------------------+--------------+--------------+
| Figure                              | First run    | Final        |
+=====================================+==============+==============+
| setup slack, func, SS (ps)          | 45.9         | 90.2         |
+-------------------------------------+--------------+--------------+
| setup slack, func, FF (ps)          | 281.3        | 290.5        |
+-------------------------------------+--------------+--------------+
| hold slack, SS (ps)                 | 19.0         | 23.7         |
+-------------------------------------+--------------+--------------+
| hold slack, FF (ps)                 | 7.2          | 9.7          |
+-------------------------------------+--------------+--------------+
| setup slack, shift, SS (ps)         | 4,373.0      | 4,340.2      |
+-------------------------------------+--------------+--------------+
| insertion, SS / FF (ps)             | 477.9 / 317.8| 478.8 / 321.8|
+-------------------------------------+--------------+--------------+
| skew across both levels, SS / FF    | 38.0 / 37.7  | 42.9 / 37.0  |
| (ps)                                |              |              |
+-------------------------------------+--------------+--------------+
| neighbouring tile pins, SS (ps)     | 7.3          | 5.0          |
+-------------------------------------+--------------+--------------+
| L against tiles, mean, SS (ps)      | -1.0         | -2.6         |
+-------------------------------------+--------------+--------------+
| tracks over the global route's      | 139          | 3            |
| reserve (none short of real tracks) |              |              |
+-------------------------------------+--------------+--------------+
| router violations                   | 0            | 0            |
+-------------------------------------+--------------+--------------+
| cells, taps aside                   | 72,121       | 80,278       |
+-------------------------------------+--------------+--------------+
| cell area (um2)                     | 10,869       | 11,573       |
+-------------------------------------+--------------+--------------+

Flat timing of the final layout with all 16 routed tiles by their own
netlists and parasitics meets at both corners in both modes (func SS
setup +19.3 ps, inside a tile; FF hold +8.6 ps). The worst tile-to-tile
hop holds +68.8 ps at FF. Insertion stays 116 ps under the 595-ps limit,
skew 57 ps under 100 ps, and neighbouring tile pins 15 ps under 20 ps.

Hold buffers make most of the growth from 52,838 placed cells: the scan
paths between flops of different leaves and the port registers of the
operand streams see up to 45 ps of skew plus the 5% derates on 300 to
480 ps of clock path.

7. Not checked
==============

The DRC deck checked a fifth of the die's windows, as sign-off draws them.
The SRAM has no layout and is a black box in DRC and LVS, and the tiles
are traced to their pins only, since the tile's own run judges their
inside. Power and drop count the tiles and the SRAM as their models state.
Three gcell edges in the north arm stay one track over the global route's
25% reserve. The L's match rests on placement estimates, checked afterwards
on the extracted layout only.
