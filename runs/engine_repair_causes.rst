.. ============================================================================
.. engine_repair_causes.rst -- the top's layout-added cells by cause
.. ============================================================================

===============================
Layout-added cells by cause
===============================

1. Starting point
=================

Release 1.4's routed top holds 54,941 cells. Synthesis made 35,389 of them
and 760 are spares. The layout adds the rest, by the classes of ``make
engine-classes`` (``scripts/cell_classes.py``, which sorts cells by the name
that the step which made them gives):

+---------------------+-----------+------------+---------+
| Class               | Placement | Clock tree | Routing |
+=====================+===========+============+=========+
| port buffers        |     1,706 |      1,706 |   1,706 |
+---------------------+-----------+------------+---------+
| electrical repair   |    10,402 |      9,457 |   9,283 |
+---------------------+-----------+------------+---------+
| setup repair        |         0 |      1,674 |   1,802 |
+---------------------+-----------+------------+---------+
| clock tree          |         0 |        994 |     994 |
+---------------------+-----------+------------+---------+
| hold buffers        |         0 |      3,225 |   5,007 |
+---------------------+-----------+------------+---------+

The four classes that the aims count (port buffers, electrical repair, setup
repair and hold buffers) come to 17,798 cells. The breakdown below was made
on that layout before any change to the flow (run causes-1.4).

2. Electrical repair by net and limit
=====================================

``make engine-causes`` follows each repair buffer back through repair buffers
to the driver of its tree (``flow/engine/repair_causes.tcl``). In a session of
its own it then takes every repair buffer out of a copy of the routed top and
judges each tree's net, now bare, on the final places with placement
estimates: Liberty's slew limit (320 ps at SS), the driver's capacitance
limit, and the layout's fanout bound of 24. ``scripts/cell_classes.py``
groups the nets by kind, from their driver and loads. On release 1.4's top
the 9,283 repair cells stand on 4,726 nets:

+-----------------------------------+---------+-------+--------+---------+---------+---------+-------------+
| Net kind                          | Buffers | Nets  | Loads  | Median  | None    | Fanout  | Slew and    |
|                                   |         |       |        | span um | broken  | only    | more        |
+===================================+=========+=======+========+=========+=========+=========+=============+
| ``scan_en``                       |   1,779 |     2 | 15,529 |   561.3 |       1 |       0 |       1,778 |
+-----------------------------------+---------+-------+--------+---------+---------+---------+-------------+
| ``test_mode``                     |      54 |     1 |    141 |   578.0 |       0 |       0 |          54 |
+-----------------------------------+---------+-------+--------+---------+---------+---------+-------------+
| reset                             |       4 |     2 |      6 |    81.5 |       4 |       0 |           0 |
+-----------------------------------+---------+-------+--------+---------+---------+---------+-------------+
| port inputs                       |     126 |   118 |    223 |    40.8 |     120 |       0 |           6 |
+-----------------------------------+---------+-------+--------+---------+---------+---------+-------------+
| feeder logic                      |   1,148 |   704 |  5,408 |    20.8 |     683 |       0 |         465 |
+-----------------------------------+---------+-------+--------+---------+---------+---------+-------------+
| tile outputs into the output path |     462 |   247 |    349 |    88.7 |     191 |       0 |         271 |
+-----------------------------------+---------+-------+--------+---------+---------+---------+-------------+
| output path datapath              |   2,535 | 1,554 | 16,737 |    14.8 |   1,297 |     128 |       1,110 |
+-----------------------------------+---------+-------+--------+---------+---------+---------+-------------+
| bank outputs                      |     125 |   119 |    410 |     3.9 |     118 |       0 |           7 |
+-----------------------------------+---------+-------+--------+---------+---------+---------+-------------+
| control L logic                   |   3,050 | 1,979 | 16,544 |    17.3 |   2,205 |     335 |         510 |
+-----------------------------------+---------+-------+--------+---------+---------+---------+-------------+
| total                             |   9,283 | 4,726 | 55,347 |         |   4,619 |     463 |       4,201 |
+-----------------------------------+---------+-------+--------+---------+---------+---------+-------------+

No clock gate enable net carried a repair buffer. No net from a feeder's beat register to
a tile carried a repair buffer: those are the bare hop wires that the flow
holds, so that kind has no row either. Every kind but the tiles' outputs is driven from the L
and loads the L: of the 4,726 nets, 3,795 have driver and loads in the
north arm, 496 in the west arm and 188 in their corner, while the 247 tile
output nets run over the array from the north row's drain pins.

Three findings decide the measures:

- 9,148 of the 9,283 cells are ``rebuffer`` cells of the timing-driven global
  placement's own repair. It ran at an overflow of 0.3, while cells were still
  moving, and added 754 um2 (9.7% of the cell area) over its two passes; the layout kept them
  once the cells had spread. At the final places, 4,619 repair cells stand on
  nets that break no limit at all, and 463 on nets that break only the
  layout's own fanout bound.
- ``scan_en`` alone carries 1,779 cells, a tree that repair grew from small
  buffers to 15,512 scan enable pins and 16 tiles.
- Wide selects of the feeders and the output path (nets of 255 to 512 loads,
  driven by one inverter) break slew and fanout where synthesis made them.

3. Setup repair by path group
=============================

``flow/engine/setup_causes.tcl`` lists the cells of the setup class with the
endpoints that each one reaches, and reads those endpoints' setup slack in the
databases that the clock tree and route stages now save just ahead of their
repair (``8_cts_tree.odb`` and ``9_global_route_before.odb``). Each cell
counts under its worst endpoint:

+--------------+---------------------+-------+------------+-------------+---------+
| Made at      | Path group          | Cells | Worst (ps) | Median (ps) | Below 0 |
+==============+=====================+=======+============+=============+=========+
| clock tree   | output ports        |   772 |      -99.0 |       105.9 |       4 |
+--------------+---------------------+-------+------------+-------------+---------+
| clock tree   | output path         |   454 |       71.8 |       242.6 |       0 |
+--------------+---------------------+-------+------------+-------------+---------+
| clock tree   | command, history,   |   140 |       90.8 | 168 to 444  |       0 |
|              | jobs, issue, feeders|       |            |             |         |
+--------------+---------------------+-------+------------+-------------+---------+
| global route | output ports        |   409 |       60.9 |        87.9 |       0 |
+--------------+---------------------+-------+------------+-------------+---------+
| global route | command, output     |    27 |       -1.5 | 45 to 120   |       4 |
+--------------+---------------------+-------+------------+-------------+---------+

All 1,802 cells are ``remap`` cells: cones of logic that setup repair rebuilt.
Only 8 of them lie on paths that failed before the repair. The clock-tree
stage's repair started from a worst slack of +22.8 ps at its margin and
rebuilt 1,002 cones anyway, since that step sizes and rebuilds every cell
for slack and area whichever endpoints fail. The class is therefore no setup
repair, and it grows and shrinks with the slack of paths that met.

4. Hold buffers
===============

The 5,007 hold buffers stand on these paths (run record *Top cells by class
and hold buffer causes*): operand port registers 3,078, register to register
847, scan shift 551, tile pins 397, command and other ports 129, other 5.

5. Growth from release 1.1 to 1.3
=================================

The growth was put on its causes by rebuilding the tops of releases 1.1, 1.2
and 1.3 from their commits, each with the released flow and with one cause
taken out at a time (runs growth-1.1, growth-1.2 and growth-1.3). The
released class counts came out as recorded. The figures below are those of
these runs; their build folders were not kept.

- Electrical repair is the timing-driven global placement's rebuffering,
  less what setup repair at the clock tree stage removed again. That
  removal fell from 3,492 cells (1.1) to 2,534 (1.2) and 0 (1.3) as the
  slack of the paths through those buffers changed, so the class grew while
  the buffers that placement added barely changed. The spare islands of
  release 1.3 made the last step.
- With the placement's own repair off and no cone rebuilt by setup repair,
  the three releases' tops carry 4,847, 4,987 and 4,842 electrical repair
  cells (within 3% of each other) and no setup repair cell: in that flow the
  classes follow the design.
- Release 1.1's setup class held 1,235 cells, not the 601 of its records
  (those counted one stage).

6. Measures and the runs that decided them
==========================================

Each measure was judged on the breakdown above, on release 1.3's RTL with
the flow of commit 63012c9 changed one cause at a time unless noted; counts
are of the routed top (electrical, setup, hold repair).

+--------+--------------------------------------------+-----------+-------+-------+----------------------------------+
| Run    | Change                                     | Electrical| Setup | Hold  | Decision                         |
+========+============================================+===========+=======+=======+==================================+
| a1     | placement's own repair kept out (overflow  |     5,653 |   868 | 6,568 | kept                             |
|        | bound 0 in both global placements)         |           |       |       |                                  |
+--------+--------------------------------------------+-----------+-------+-------+----------------------------------+
| a2     | a1 and no fanout bound                     |           | +6,349|       | dropped: setup repair rebuffered |
|        |                                            |           |       |       | the wide selects instead         |
+--------+--------------------------------------------+-----------+-------+-------+----------------------------------+
| b2     | edge sharpening off from the start         |           |       |       | dropped: the L's tree came 45 ps |
|        |                                            |           |       |       | late; off after the tree instead |
+--------+--------------------------------------------+-----------+-------+-------+----------------------------------+
| c1-c4  | ``scan_en`` and ``test_mode`` as planned   |           |       | +3,200| dropped: ``scan_en`` fell from   |
|        | trees of strong buffers                    |           |       | to    | 1,178 to 335 cells, but the hold |
|        |                                            |           |       | +3,800| buffers rose more                |
+--------+--------------------------------------------+-----------+-------+-------+----------------------------------+
| e3     | a1, no cone rebuilt by setup repair or     |     2,684 |     0 | 6,229 | kept                             |
|        | power recovery, edge sharpening off after  |           |       |       |                                  |
|        | the tree                                   |           |       |       |                                  |
+--------+--------------------------------------------+-----------+-------+-------+----------------------------------+
| e4     | e3 with the tree's hold margin at 0        |           |       |       | dropped: no change               |
+--------+--------------------------------------------+-----------+-------+-------+----------------------------------+
| r20a   | e3 on the 2.0 RTL                          |           |     0 | 8,973 | base of the operand delays       |
+--------+--------------------------------------------+-----------+-------+-------+----------------------------------+
| r20b   | r20a, one delay cell per operand trunk,    |           |     0 | 7,408 | kept, margin raised to 30        |
|        | margin 4 ps                                |           |       |       |                                  |
+--------+--------------------------------------------+-----------+-------+-------+----------------------------------+
| r20d   | r20b with margin 30 ps (commit e9ba901)    |     2,743 |     0 | 6,870 | signed off, but see below        |
+--------+--------------------------------------------+-----------+-------+-------+----------------------------------+

Operand delays added at global route found only 24 trunks and were taken
out. Only the final count of each run is given where the run was judged on
it alone; the empty cells were not recorded.

7. Fresh build of commit e9ba901
================================

A fresh clone of commit e9ba901 with an empty build folder ran ``make
signoff THREADS=8`` (run trial-2.0-e9ba901). The tile came out as release
1.3's and passed (SIGNOFF PASS, 26 checks). The top passed its sign-off
(SIGNOFF PASS gemm_engine: 29 passed) with +33.7 ps of setup at SS, +17.7 ps
of hold at FF, 156.90 mW in the sustained workload (157.14 mW in release
1.4) and 8,979.8 um2 of cell area (9,398.4 um2), with 50,021 cells. The
project's own checks then failed at the spare check: a beat register of the
A feeder stood in a horizontal channel of the array, 53.2 um from the
nearest island, against the reach of 50 um. The islands are planned on the
places of the placement ahead of repair, and the register was carried there
later.

Two faults were then found and fixed:

- commit 7815d61 moves, after the last repair, each register farther than
  40 um from every spare cell onto the nearest one, where legalization
  places it. One register moved 53.8 um; the feeders' farthest register
  then lies 31.0 um from an island.
- On that layout the clock tree stage failed: the operand delay cell on
  ``a_valid``'s trunk (87.5 ps at SS) also delays the enable of a feeder
  clock gate, which missed setup by 21.8 ps. The same stage had failed by
  27.5 ps on release 1.3's RTL, one endpoint, in the side-by-side build.
  Commit 5530125 gives a trunk delay cells only where it has 120 ps of
  setup slack, so ``a_valid`` and ``b_valid`` are left to the hold repair.

8. After: commit 5530125
========================

The layout of commit 5530125 on the 2.0 RTL (run r-5530125, eight threads,
the layout's own timing on extracted wires): setup +20.8 ps at SS, hold
+18.9 ps at FF, clock insertion 483.9 ps (SS), skew 73.1 ps (SS),
neighbouring tile clock pins 5.6 ps. Its classes, by ``make
engine-classes``:

+---------------------+-------------+----------------+-----------------------+
| Class               | Release 1.4 | Commit 5530125 | Aim                   |
+=====================+=============+================+=======================+
| port buffers        |       1,706 |          1,827 | at most 1,706: missed |
+---------------------+-------------+----------------+-----------------------+
| electrical repair   |       9,283 |          2,803 | at most 5,000: met    |
+---------------------+-------------+----------------+-----------------------+
| setup repair        |       1,802 |              0 | at most 600: met      |
+---------------------+-------------+----------------+-----------------------+
| hold buffers        |       5,007 |          5,847 | at most 5,007: missed |
+---------------------+-------------+----------------+-----------------------+
| layout-added, total |      17,798 |         10,477 | at most 12,000: met   |
+---------------------+-------------+----------------+-----------------------+
| clock tree          |         994 |          1,088 |                       |
+---------------------+-------------+----------------+-----------------------+
| spare cells         |         760 |            880 |                       |
+---------------------+-------------+----------------+-----------------------+
| all cells           |      54,941 |         49,035 |                       |
+---------------------+-------------+----------------+-----------------------+

Hold buffers by path on commit 5530125: operand port registers 2,066 (the
delay cells on 1,024 operand trunks), register to register 1,333, tile pins
1,253, scan shift 1,031, other 119, command and other port registers 45.

Electrical repair by net kind on commit 5530125 (``make engine-causes``,
same method as section 2; buffers, nets, and buffers on nets that break no
limit once their repair is taken out):

+-----------------------------------+---------+-------+-------------+
| Net kind                          | Buffers | Nets  | None broken |
+===================================+=========+=======+=============+
| ``scan_en``                       |     753 |     1 |           0 |
+-----------------------------------+---------+-------+-------------+
| ``test_mode``                     |      26 |     1 |           0 |
+-----------------------------------+---------+-------+-------------+
| clock gate enables                |       3 |     3 |           3 |
+-----------------------------------+---------+-------+-------------+
| port inputs                       |      28 |    11 |           7 |
+-----------------------------------+---------+-------+-------------+
| feeder logic                      |     519 |   178 |         118 |
+-----------------------------------+---------+-------+-------------+
| tile outputs into the output path |     161 |   128 |          58 |
+-----------------------------------+---------+-------+-------------+
| output path datapath              |     631 |   301 |          83 |
+-----------------------------------+---------+-------+-------------+
| bank outputs                      |       7 |     4 |           7 |
+-----------------------------------+---------+-------+-------------+
| control L logic                   |     675 |   468 |         321 |
+-----------------------------------+---------+-------+-------------+
| total                             |   2,803 | 1,095 |         597 |
+-----------------------------------+---------+-------+-------------+

Of 4,619 repair cells on nets that broke no limit in release 1.4, 597
remain; ``scan_en`` fell from 1,779 cells to 753 and ``test_mode`` from 54
to 26, both now repaired once the cells are placed.

What limits the two misses, as read so far:

- Port buffers: 121 ports of release 1.4 were driven by an electrical
  repair buffer at the port, which placement had put in place of the port
  buffer; with the placement's own repair kept out, each port has its port
  buffer again.
- Hold buffers: the 1,253 at the tile pins stand mostly on ``a_in_data`` of
  the first tile column, and the register-to-register buffers include the
  ``slice_q`` paths. Section 9 reads their causes and
  judges the measures.

Sign-off of commit 5530125 in the working build (run signoff-5530125,
``make engine-signoff THREADS=8``, without ``--record``): 30 checks passed
and ``record`` failed on the cell area alone, 8,967.5 um2 against release
1.4's recorded 9,398.4 um2, as it must until release 2.0's figures are
recorded. Setup +36.8 ps at SS, hold +10.4 ps at FF, 156.87 mW in the
sustained workload (157.14 mW in release 1.4), 36,310 synthesis cells.

Side by side, the same flow (commit ea6f2dc) on release 1.3's RTL (only
the command unit differs; run side-1.3-ea6f2dc, four threads, layout's own
timing): port buffers 1,827, electrical repair 2,710, setup repair 0, hold
buffers 5,437, clock tree 1,070, 48,387 cells, setup +21.3 ps, hold +14.5
ps. On the 2.0 RTL: 1,827, 2,803, 0, 5,847, 1,088 and 49,035 cells. The
classes follow the design within 8%.

9. Hold buffers at their causes
===============================

A fresh build of commit e2dbb30 at eight threads (run h-e2dbb30) gave the
same routed top as run r-5530125, class for class. Its hold buffers were
then put on the stage that added them, by the order of their names and the
clock tree stage's DEF:

+-----------------------------+---------+-----------------------------------------------+
| Stage                       | Buffers | Paths                                         |
+=============================+=========+===============================================+
| clock tree, operand trunks  |   2,066 | delay cells on the 1,024 operand trunks       |
+-----------------------------+---------+-----------------------------------------------+
| clock tree, hold repair     |     653 | scan shift 242, tile pins 179 (141 of them    |
| (margin 4 ps)               |         | from the A feeder), register to register 142  |
+-----------------------------+---------+-----------------------------------------------+
| global route (margin 0)     |   1,856 | register to register 871, scan shift 522,     |
|                             |         | tile pins 389 (358 of them on the tiles'      |
|                             |         | drain outputs into the output path)           |
+-----------------------------+---------+-----------------------------------------------+
| extracted wires (margin 12) |   1,272 | tile pins 685 (578 from the A feeder into     |
|                             |         | the tiles), register to register 320, scan    |
|                             |         | shift 267                                     |
+-----------------------------+---------+-----------------------------------------------+

At global route the repair found 71 ends that missed hold, the worst by
15.3 ps, and added 1,856 buffers; on extracted wires it found 3 ends under
its margin and added 1,253 more, since it also pads ends that meet narrowly.

Two measurements then gave the causes.

**The clock estimates on global routes.** The worst end at global route was
``u_output.g_column[1].u_column.input_data[56]``, fed by tile 0,1's drain
output. Its clock arrivals at FF on the three stages' parasitics:

+--------------------------------+---------------------+----------------------+--------+
| Parasitics                     | tile 0,1 clock pin  | L register clock pin | slack  |
+================================+=====================+======================+========+
| placement estimates (8_cts)    |                     | 355.5 ps             | +19.9  |
+--------------------------------+---------------------+----------------------+--------+
| global routes (9_global_route) | 182.7 ps            | 371.5 ps             | -15.3  |
+--------------------------------+---------------------+----------------------+--------+
| extracted wires (final)        | 185.1 ps            | 320.9 ps             | +130.2 |
+--------------------------------+---------------------+----------------------+--------+

The L's tree reads 35 to 50 ps late on the estimates (its buffer
``clkbuf_4_1__f_clk`` alone 81.1 ps on global routes against 59.5 ps
extracted, with 20.3 fF of load against 15.1 fF), while the tiles' clock
pins, on the H-tree's planned wires, agree within 3 ps. The repair on global
routes therefore padded paths from the tiles into the L that meet by far
once routed (this end got four hold cells and ended at +130.2 ps), and it
saw paths from the L into the tiles as better than they are, which left
them to the repair on extracted wires.

**Sign-off against the layout.** ``make engine-hold-compare`` joins the
layout's hold slack at FF on the final database and its extracted wires
(``flow/engine/hold_ends.tcl``) with the hold slack of sign-off's timing
tables at FF in both modes (``scripts/hold_compare.py``, here on the slack
group of ``signoff run --only slack`` of the same build, run
slack-e2dbb30, and the constraints of commit e2dbb30: run
hold-compare-e2dbb30); the difference is sign-off's slack less the
layout's:

+------------------------+--------+---------+---------+---------+----------+--------+
| Ends by start          | Ends   | Least   | Median  | Most    | Sign-off | Layout |
|                        |        | diff ps | diff ps | diff ps | least ps | least  |
+========================+========+=========+=========+=========+==========+========+
| port ``a_data``        |  1,536 |  -17.29 |  -13.66 |   -6.31 |    22.69 |  37.93 |
+------------------------+--------+---------+---------+---------+----------+--------+
| port ``b_data``        |  1,536 |  -22.29 |  -13.85 |  -12.26 |    33.16 |  46.55 |
+------------------------+--------+---------+---------+---------+----------+--------+
| port ``cmd_data``      |     64 |  -16.80 |  -12.94 |  -11.63 |    10.40 |  26.37 |
+------------------------+--------+---------+---------+---------+----------+--------+
| port ``rsp_ready``     |     32 |  -15.03 |  -10.02 |   -1.33 |    13.26 |  27.96 |
+------------------------+--------+---------+---------+---------+----------+--------+
| port ``wr_ready``      |     69 |  -14.80 |  -10.25 |   -1.92 |    13.48 |  26.04 |
+------------------------+--------+---------+---------+---------+----------+--------+
| registers, data        | 12,181 |  -13.50 |   -0.80 |   15.01 |    21.55 |  23.43 |
+------------------------+--------+---------+---------+---------+----------+--------+
| registers, scan input  | 15,508 |   -9.61 |   -0.79 |    5.88 |    18.14 |  18.92 |
+------------------------+--------+---------+---------+---------+----------+--------+
| tile inputs            |  1,052 |   -8.11 |   -0.39 |    3.45 |    22.97 |  25.45 |
+------------------------+--------+---------+---------+---------+----------+--------+
| tile outputs           |  4,211 |  -10.98 |   -0.18 |    4.63 |    55.29 |  57.29 |
+------------------------+--------+---------+---------+---------+----------+--------+

(The other inputs, ``a_valid``, ``b_valid``, ``cmd_valid``, ``rst_n`` and
``scan_in``, read 3.5 to 13.2 ps worse at the median.) All 36,243 of
sign-off's hold ends were in the layout's report. Of the ends away from the
ports that the layout reads under 30 ps, 12,413 in all, sign-off read none
more than 3.64 ps worse; the larger differences stand on ends that the
layout reads at 30 ps or more. The inputs read 10 to 17 ps worse at sign-off: their budgets
count from a reference register that the sign-off command's SDC procedure chooses
in each tool's own timing, and sign-off's reference clocked 11.6 ps earlier
at FF (274.3 ps at ``u_output.g_bank[5]...data_held[63]``) than the
layout's input delay (285.7 ps with both corners loaded, and 285.9 ps with
the fast corner alone, so the mix of corners is not the cause). The worst
end at sign-off was therefore an input (``cmd_data[12]``, +10.4 ps), while
the layout had padded every register end to about +19 ps.

Runs from that placement (e1 and e2 on e2dbb30's clock tree database,
e3 and e4 from its placement; four threads; the layout's own timing on
extracted wires, and sign-off's slack group where run):

+------+------------------------------------------+-------+---------+---------+-------------+--------------------+
| Run  | Change                                   | Hold  | Setup   | Hold    | Sign-off    | Decision           |
|      |                                          | cells | (SS) ps | (FF) ps | setup, hold |                    |
+======+==========================================+=======+=========+=========+=============+====================+
| base | commit e2dbb30                           | 5,847 |   +20.8 |   +18.9 | +36.8, +10.4|                    |
+------+------------------------------------------+-------+---------+---------+-------------+--------------------+
| e1   | global route mends only ends that miss   | 5,098 |   +23.3 |   +19.3 | not run     | kept               |
|      | by over 50 ps                            |       |         |         |             |                    |
+------+------------------------------------------+-------+---------+---------+-------------+--------------------+
| e2   | e1, and the clock tree stage the same    |       |         |         |             | dropped: the stage |
|      |                                          |       |         |         |             | failed its own end |
|      |                                          |       |         |         |             | check (248 ends    |
|      |                                          |       |         |         |             | missed hold)       |
+------+------------------------------------------+-------+---------+---------+-------------+--------------------+
| e3   | e1, inputs' hold 18 ps more in the       | 4,721 |   +27.5 |   +15.5 | +42.2, +14.7| kept               |
|      | layout's mode (operand trunk margin 30   |       |         |         |             |                    |
|      | to 12 ps, the same need), margin on      |       |         |         |             |                    |
|      | extracted wires 12 to 8 ps               |       |         |         |             |                    |
+------+------------------------------------------+-------+---------+---------+-------------+--------------------+
| e4   | e3 with the margin on extracted wires at | 4,216 |   +27.5 |   +14.7 | +42.2, +13.7| kept: commit       |
|      | 5 ps                                     |       |         |         |             | e0f10d4            |
+------+------------------------------------------+-------+---------+---------+-------------+--------------------+

In run e4 the worst hold end at sign-off is a scan input of a bank queue
entry (+13.7 ps); the inputs keep more. The offset of 18 ps covers the
inputs' differences above but for up to 22.3 ps on ``b_data`` ends, which
keep at least 33.2 ps at sign-off. The netlist of synthesis is unchanged by it (the
constraints' flow mode changes only the inputs' hold budgets, and synthesis
gave the same netlist byte for byte). Not done: the estimates of the L's
clock wires themselves were not corrected (the platform's layer
resistance and capacitance serve every net), so the clock tree stage's hold
repair still works against a late L.

10. After: release 2.0
======================

Release 2.0 (commit 518d84b; the layout of commit e0f10d4's flow, built at
eight threads from a fresh clone, run release-2.0) against release 1.4, by
``make engine-classes``:

+---------------------+-------------+-------------+-----------------------+
| Class               | Release 1.4 | Release 2.0 | Aim                   |
+=====================+=============+=============+=======================+
| port buffers        |       1,706 |       1,827 | at most 1,706: missed |
+---------------------+-------------+-------------+-----------------------+
| electrical repair   |       9,283 |       2,804 | at most 5,000: met    |
+---------------------+-------------+-------------+-----------------------+
| setup repair        |       1,802 |           0 | at most 600: met      |
+---------------------+-------------+-------------+-----------------------+
| hold buffers        |       5,007 |       4,194 | at most 5,007: met    |
+---------------------+-------------+-------------+-----------------------+
| layout-added, total |      17,798 |       8,825 | at most 12,000: met   |
+---------------------+-------------+-------------+-----------------------+
| clock tree          |         994 |       1,088 |                       |
+---------------------+-------------+-------------+-----------------------+
| spare cells         |         760 |         880 |                       |
+---------------------+-------------+-------------+-----------------------+
| all cells           |      54,941 |      47,380 |                       |
+---------------------+-------------+-------------+-----------------------+

Hold buffers by path: operand port registers 1,883, register to register
801, tile pins 721, scan shift 630, command and other port registers 87,
other 72. Placement and the clock tree stage's electrical repair are those
of commit 5530125 (3,023 and 2,804 cells against 3,023 and 2,803), so the
electrical breakdown by net kind of section 8 stands for the release; it
was not run again on the release layout.

Sign-off of the release (run release-2.0): setup +67.7 ps at SS, hold
+13.8 ps at FF, flat array +45.7 ps and +14.5 ps. The comparison of section
9 on the release layout (run hold-compare-2.0, ``flow/engine/hold_ends.tcl``
and ``scripts/hold_compare.py`` as ``make engine-hold-compare`` calls them,
in the release clone) shows the inputs now 0.5 to 10 ps better at sign-off
than in the layout (but for ``scan_in``, up to 6.0 ps worse, with 22.8 ps at
sign-off), and the 13,203 ends away from the ports that the layout reads
under 30 ps at most 4.50 ps worse.

The port buffers miss their aim by 121. Sign-off's electrical check asks
for a buffer on every port, and each of the top's 1,827 ports but the clock
has one. In release 1.4, placement's own repair had put its buffers in place
of 121 of them, and those counted as electrical repair (section 8). No
measure can take the class below one buffer a port; the miss stands in
``signoff/pending`` (row ``engine_port_buffer_aim``).

Power of the engine in the sustained workload: 157.14 mW in release 1.4,
156.68 mW in release 2.0, against the aim of 156 mW (row
``workload_power_aim``, updated). The top's own cells: 17.52 mW against
17.06 mW, and their leakage at TT 17.2 uW against 13.7 uW (sums of
sign-off's power table over every instance but the tiles and the SRAM; run
record *Clean sign-off and release 2.0*, section 3). Cell area 9,398.4 um2
against 8,828.2 um2.

Side by side, the same flow (commit 518d84b) on release 1.3's RTL, only the
command unit differing (run side-1.3-518d84b, eight threads, the layout's
own timing):
port buffers 1,827, electrical repair 2,651, setup repair 0, hold buffers
3,711, clock tree 1,070, 46,574 cells, setup +27.3 ps, hold +13.7 ps. On
the 2.0 RTL: 1,827, 2,804, 0, 4,194, 1,088 and 47,380 cells. The same run
at four threads (run side-1.3-e0f10d4-4t) gave the same counts and slack.
The totals differ by 1.7% and electrical repair by 5.8%, but the hold
buffers by 13%: register to register 534 against 801 and tile pins 495
against 721 (scan shift 560 against 630, operand port registers 1,901
against 1,883, command ports 163 against 87). A change to the command unit
alone still moves the hold class by some 500 cells, through placement; that
spread was not taken further.

11. Not done
============

- The estimates of the L's clock wires at the clock tree stage and on global
  routes were not corrected (section 9).
- The electrical breakdown by net kind was not run again on the release
  layout (its placement and electrical repair are those of section 8).
- The port buffers (1,827) stay above release 1.4's count, by the cause
  above.
