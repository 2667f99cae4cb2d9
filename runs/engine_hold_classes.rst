.. ============================================================================
.. engine_hold_classes.rst -- the top's cells by class and its hold buffers
.. ============================================================================

=========================================
Top cells by class and hold buffer causes
=========================================

1. Starting point
=================

The routed top of run engine-signoff-second held 80,278 cells against the
36,115 of its synthesized netlist, and 28,133 of them were hold buffers.
The counts below come from ``make engine-classes`` (``scripts/cell_classes.py``),
which sorts the cells of each stage's DEF by the name that the step which
made them gives, and follows every hold buffer back to the cell or port
that drives its path and on to the pins that it feeds. Electrical repair is
the timing-driven placement's own buffering (mostly the ``scan_en`` tree)
and every later buffering for slew, load and wire length. Setup repair is
gate copies and rebuilt logic.

The cells that each stage added at the top of run engine-signoff-second are
listed below.

+---------------------+-----------+------------+---------+
| Class               | Placement | Clock tree | Routing |
+=====================+===========+============+=========+
| synthesis           |    36,408 |     35,949 |  35,949 |
+---------------------+-----------+------------+---------+
| port buffers        |     1,725 |      1,725 |   1,725 |
+---------------------+-----------+------------+---------+
| electrical repair   |     9,827 |      7,065 |  12,954 |
+---------------------+-----------+------------+---------+
| setup repair        |         0 |        631 |     631 |
+---------------------+-----------+------------+---------+
| clock tree          |         0 |        886 |     886 |
+---------------------+-----------+------------+---------+
| hold buffers        |         0 |     16,867 |  28,133 |
+---------------------+-----------+------------+---------+
| total               |    47,960 |     63,123 |  80,278 |
+---------------------+-----------+------------+---------+

The hold buffers of that routed top stood on these paths.

+----------------------------------+--------+
| Path                             | Count  |
+==================================+========+
| scan shift (QN to SI)            | 17,913 |
+----------------------------------+--------+
| operand port registers           |  7,318 |
+----------------------------------+--------+
| register to register             |  1,718 |
+----------------------------------+--------+
| tile pins                        |    721 |
+----------------------------------+--------+
| command and other port registers |    425 |
+----------------------------------+--------+
| other                            |     38 |
+----------------------------------+--------+

2. Scan shift
=============

The top's four chains were stitched by place after global placement, before
the clock tree existed, so consecutive flops often hang on different leaves
of the tree. A shift path has no logic, and on such a pair the 5% derates on
the unshared clock path plus the leaves' skew exceeded the flop's
clock-to-output delay::

    u_feed_b.u_buffer.g_entry[2].beat_q[463]/CLK   291.96  (launch, early)
    u_feed_b.u_buffer.slice_q[467]/CLK              328.98  (capture, late)
    clock reconvergence pessimism                  -16.38
    slack (MET)                                      8.59   after padding

The chains are now stitched again after the tree, at both levels
(``flow/common/scan_reorder.tcl``). Each chain keeps its flops, its ports
and its length. Its flops are grouped by the clock net at their clock pin,
the groups follow the order of the placement stitch, and the flops of a
group follow their nearest neighbour. The top's chains then change leaf
760 times instead of 11,624, and the tile's 95 times instead of 740. At the
clock-tree stage of the old placement that alone took the top from 16,867
hold buffers to 7,347 (run engine-cts-scan-reorder).

3. Operand port registers
=========================

Each of the 1,024 operand bits loads three beat registers, whose clock gate
drives them through three levels of its own tree along the arm. The input's
minimum delay is 0 from the mean register arrival, which the constraints
take from a reference register under the early derate, while the beat
register's clock takes the late derate::

    clock at reference register (early)   315.45
    clock at beat_q[100] (late)           373.28
    clock uncertainty                        8.00
    library hold time                        2.10
    need on the data path                   68     ps at FF
    port buffer and wire                    20

About 34 ps of that is the derate on 300 to 350 ps of clock path at both
ends, and 20 ps is the beat register's arrival above the reference. Three
attempts to clock the beat registers earlier at the tree were made at the
clock-tree stage.

+-------------------------------+---------------------------------------+------------------------------+
| Attempt (run)                 | What it did                           | Result                       |
+===============================+=======================================+==============================+
| gates up one level            | the six beat gates take the clock     | arrival -6.6 ps at SS and    |
| (engine-cts-port-gates-up)    | ahead of their leaf buffer            | +1.8 ps at FF, since the     |
|                               |                                       | longer wire took back the    |
|                               |                                       | buffer; 8,881 hold buffers   |
+-------------------------------+---------------------------------------+------------------------------+
| latencies built as skew       | the tree builder asked for -35 ps at  | tree 15 levels instead of    |
| (engine-cts-port-latency-skew)| the 3,072 beat registers              | 11, insertion 531 to 581 ps, |
|                               |                                       | the L 63 ps after the tiles  |
+-------------------------------+---------------------------------------+------------------------------+
| branch of their own           | a branch from the L's tap with a      | beat registers 40 ps ahead   |
| (engine-cts-port-branch)      | matched delay chain, 40 ps ahead of   | of the mean at SS, port      |
|                               | the other registers at SS             | class 5,016 to 3,541, but    |
|                               |                                       | the slice registers behind   |
|                               |                                       | them took 2,850: 7,023 in    |
|                               |                                       | all against 5,460            |
+-------------------------------+---------------------------------------+------------------------------+

The last one shows the cause. The beat registers feed the slice registers
through one multiplexer, so a clock early enough to meet the port's hold
moves the same need onto the next stage, and the port skew limit (62.5 ps
at every corner) leaves no room to move both. The need is therefore met
on the data path, and hold repair now takes the kit's delay cells, which
the bar on thin cells had left out (``repair_hold`` in
``flow/engine/corners.tcl``). One delay cell holds as long as two of the
buffers that stood there, and the class fell to 2,082 cells on the routed
top.

4. Margins and electrical repair
================================

Hold repair had a 12-ps margin at the clock tree, 4 ps on global routes and
6 ps on extracted wires. The clock-tree margin is now 4 ps. On global
routes the 4-ps margin added 2,764 hold buffers to paths that met (run
engine-route-delay-cells), so that stage now repairs only failing ends, and
the 6-ps margin on extracted wires stays.

The fanout bound of 24 at placement adds little: with the bound on
``scan_en`` and ``test_mode`` alone, placement's repair added 4 buffers
instead of 23. The 9,667 cells of the class at placement come from the
timing-driven global placement's own repair of slew, load and wire length,
which it keeps. Of them, 1,857 form the ``scan_en`` tree to 15,512 flops and
16 tiles, and the rest stand in about 4,600 small trees, most of one to four
buffers on long nets. Repair on global routes, however, put 7,280 buffers on
nets into and over the tiles to sharpen edges, although
no slew, load or fanout limit failed there. It now runs only where a limit
fails. Without it the routed top met every limit in the flow's report, with
setup +75.6 ps at SS against +76.7 (run engine-route-no-edge-repair).

5. Result
=========

The layout of run engine-route-no-edge-repair adds these cells at each
stage.

+---------------------+-----------+------------+---------+
| Class               | Placement | Clock tree | Routing |
+=====================+===========+============+=========+
| synthesis           |    36,801 |     36,421 |  36,409 |
+---------------------+-----------+------------+---------+
| port buffers        |     1,729 |      1,729 |   1,729 |
+---------------------+-----------+------------+---------+
| electrical repair   |     9,667 |      6,537 |   6,551 |
+---------------------+-----------+------------+---------+
| setup repair        |         0 |        339 |     351 |
+---------------------+-----------+------------+---------+
| clock tree          |         0 |        902 |     902 |
+---------------------+-----------+------------+---------+
| hold buffers        |         0 |      2,941 |   4,998 |
+---------------------+-----------+------------+---------+
| total               |    48,197 |     48,869 |  50,940 |
+---------------------+-----------+------------+---------+

Its hold buffers, before and after, by path:

+----------------------------------+--------+-------+
| Path                             | Before | After |
+==================================+========+=======+
| scan shift                       | 17,913 |   681 |
+----------------------------------+--------+-------+
| operand port registers           |  7,318 | 2,082 |
+----------------------------------+--------+-------+
| register to register             |  1,718 | 2,012 |
+----------------------------------+--------+-------+
| command and other port registers |    425 |   164 |
+----------------------------------+--------+-------+
| tile pins                        |    721 |    58 |
+----------------------------------+--------+-------+
| other                            |     38 |     1 |
+----------------------------------+--------+-------+
| total                            | 28,133 | 4,998 |
+----------------------------------+--------+-------+

The hold buffers at the top fell by 82%. The register-to-register class
grew, mostly beat to slice paths (1,750) through the slice multiplexers,
whose launch and capture lie behind different clock gates. The tile's own
chains, reordered alike, took its hold buffers from 2,053 to 1,292.

The flow's figures on the routed top were setup +75.6 ps at SS and hold
+16.1 ps at FF. Sign-off's timing on the same layout (``--only slack,
clocks, electrical`` and the checks they need) passed: every setup and hold
item in both modes, clock slew and port skew, and every electrical limit.
The tile passed setup +32.2 ps and hold +14.3 ps, with its clocks and
limits. Flat timing met at both corners in both modes (setup +16.2 ps at SS
inside a tile, hold +12.8 ps at FF), and the clock check across both
levels gave 464.5 ps of insertion at SS, 31.1 ps of skew and 5.2 ps between
neighbouring tile pins.

6. The release layout
=====================

Two later changes moved the layout again: a RUN now waits for the command
holding register (a fault found by the bench), and the layout's own mode
keeps 60 ps in hand at the outputs, after flat timing missed by 41.4 ps on
the bank write outputs of the clean sign-off run at commit 03c55e7 (run
clean-signoff-03c55e7). With the tighter output budgets from synthesis on,
the tree builder made the L's register tree of 1,328 buffers in 13 levels,
against 848 in 11, and setup repair at the clock tree copied 1,235 gates.
The layout of commit d17ec8a then adds these cells at each stage.

+---------------------+-----------+------------+---------+
| Class               | Placement | Clock tree | Routing |
+=====================+===========+============+=========+
| synthesis           |    36,462 |     35,701 |  35,701 |
+---------------------+-----------+------------+---------+
| port buffers        |     1,708 |      1,708 |   1,708 |
+---------------------+-----------+------------+---------+
| electrical repair   |    10,095 |      6,516 |   6,553 |
+---------------------+-----------+------------+---------+
| setup repair        |         0 |      1,235 |   1,235 |
+---------------------+-----------+------------+---------+
| clock tree          |         0 |      1,364 |   1,364 |
+---------------------+-----------+------------+---------+
| hold buffers        |         0 |      3,424 |   7,845 |
+---------------------+-----------+------------+---------+
| total               |    48,265 |     49,948 |  54,406 |
+---------------------+-----------+------------+---------+

Its hold buffers stand on these paths: operand port registers 3,288,
register to register 3,084 (of them 2,395 on beat to slice paths), scan
shift 1,095, tile pins 221, command and other port registers 157. That is
72% fewer than the 28,133 of run engine-signoff-second, short of the 80%
that run engine-route-no-edge-repair reached. The growth lies in the two
classes whose need comes from the derates on unshared clock paths, the
operand ports and the beat to slice paths. Which change of the tree caused
it was not analysed before the release, and no further attempt was made.

7. Not checked here
====================

These runs judged timing, clocks and limits only. The whole sign-off of
the new layout at both levels is the clean run of ``make signoff``, whose
record follows. The operand port class is met with delay cells, not
removed at its cause, for the reason of section 3.
