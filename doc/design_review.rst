.. ============================================================================
.. design_review.rst -- review findings, fixes and covering tests
.. ============================================================================

#############
Design review
#############

The architecture was reviewed before any design work by reviewers who had no
part in it and saw only the requirements and the plan. Each of them worked
concrete cases through the plan in search of one kind of failure: ordinary
operation (OR), limits, errors and mode changes (LM), and budgets (BU). Only
faults shown by a failing case were reported. The interface decisions that
followed changed the architecture and were reviewed again in the same way.
Every fix below is now part of the specification, the interface specification
or the arithmetic specification.

===============
1. First review
===============

The findings of the review of the plan are listed below with their fixes and
the tests or runs that cover them. Section 3 gives the state of each test and
run.

+--------+-----------------------------+----------+-----------------------------+--------------------------+
| ID     | Failing case                | Severity | Fix, or reason for none     | Covered by               |
+========+=============================+==========+=============================+==========================+
| OR-1   | K = 4, E4M3. An accumulator | serious  | Truncation per addend       | ``+test=arith`` (this    |
|        | of 65,536.0 plus four       |          | inside the two-cycle        | case, and random         |
|        | products of 0.75·2^-8 gives |          | recurrence, by a mask on    | accumulators far above   |
|        | 0x47800000 by the rule, but |          | the pre-aligned products    | and below the products), |
|        | 0x47800002 when the         |          | and a shift of the smaller  | model unit tests, lane   |
|        | products are summed first   |          | side. The loop budget is    | vectors, tile placement  |
|        | and truncated as one        |          | that of the specification,  | run record               |
|        | addend.                     |          | section 7.2.                |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| OR-2   | R = 8·K. A pair's column    | serious  | Column words leave as soon  | ``+test=workload`` (no   |
|        | words waited for the next   |          | as their block is complete. | stall),                  |
|        | pair's rows, while that     |          | Each bank has its own queue | ``+test=bank_stall``,    |
|        | pair waited for room held   |          | and room counter, four      | output path unit bench   |
|        | by the first. Any room      |          | words a pair, and the depth | (room, stall_one,        |
|        | under 48 words deadlocked,  |          | is derived from the         | stall_all)               |
|        | and 64 words ran at 50%.    |          | pipeline (the               |                          |
|        |                             |          | specification, section      |                          |
|        |                             |          | 7.5).                       |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| OR-3   | At a job boundary, column   | moderate | A context index per column  | ``+test=back_to_back``,  |
|        | pair 0 carried job 2's row  |          | pair, delayed like the      | output path unit bench   |
|        | 0 while column pairs 1 to 3 |          | data, and a partial maximum | (boundary, amax)         |
|        | carried job 1's last words. |          | per column pair and         |                          |
|        | One maximum merged them,    |          | context, merged at the      |                          |
|        | and the cast needed two     |          | job's end.                  |                          |
|        | scales at once. A job-2     |          |                             |                          |
|        | value of 2^20 set tensor    |          |                             |                          |
|        | 3's next so to -12 instead  |          |                             |                          |
|        | of 6.                       |          |                             |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| OR-4   | E5M2 has three NaN codes a  | moderate | A NaN casts to 0x7F (E4M3)  | ``+test=arith``, model   |
|        | sign, so a model and an RTL |          | or 0x7E (E5M2).             | unit tests               |
|        | that both follow the plan   |          |                             |                          |
|        | can differ.                 |          |                             |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| LM-1   | A one-cycle ``rst_n`` pulse | serious  | Every pulse holds the       | ``+test=reset`` (pulses  |
|        | in traffic. The top left    |          | engine in reset for at      | of 1 to 5 cycles in      |
|        | reset two cycles after the  |          | least 16 cycles, the output | traffic, then an access  |
|        | pulse, while tile (0, 3)    |          | path ignores the drain      | in the first cycle       |
|        | entered reset only five     |          | until the whole array is    | allowed), control unit   |
|        | cycles after it, so 22      |          | out of reset, and every     | bench (reset)            |
|        | stale words reached the     |          | ready stays low until then. |                          |
|        | top. Pulses of 2, 3 and 4   |          |                             |                          |
|        | cycles let 6, 3 and 1       |          |                             |                          |
|        | through.                    |          |                             |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| LM-2   | n = 7. Pairs ran 14 cycles  | serious  | Pairs are spaced by at      | ``+test=short_pairs`` (n |
|        | apart, and tile row 0's     |          | least 16 cycles, so n from  | = 1, 7, 8 and 9),        |
|        | drain register was claimed  |          | 1 to 7 runs at n/8 of full  | ``+test=commands``       |
|        | twice, in cycles 14 and 15. |          | rate. A RUN with n = 0 or P | (refused RUNs)           |
|        |                             |          | = 0 is refused.             |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| LM-3   | The timeline of OR-2 with   | serious  | Queues and room counters    | ``+test=bank_stall``     |
|        | every ready low left about  |          | per bank, as for OR-2.      | (bank 0 alone held, then |
|        | 80 to 100 words committed   |          |                             | all banks), output path  |
|        | and unwritten, and one      |          |                             | unit bench (stall_one,   |
|        | shared counter let a stall  |          |                             | stall_all)               |
|        | on bank 0 alone overflow    |          |                             |                          |
|        | its queue.                  |          |                             |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| LM-4   | After a reset, 16 entries   | moderate | The slot pointer and the    | ``+test=history``,       |
|        | of 3,000 were restored for  |          | count of every tensor are   | control unit bench       |
|        | tensor 5, but its pointer   |          | readable and writable       |                          |
|        | and count stayed 0, so so = |          | registers (``HIST_STATE``). |                          |
|        | 0 and a result of 3,000     |          |                             |                          |
|        | saturated to 448 instead of |          |                             |                          |
|        | 192.                        |          |                             |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| LM-5   | With two contexts, a        | moderate | Four contexts, indexed by a | ``+test=back_to_back``   |
|        | one-pair job held its       |          | context number that travels | (one-pair jobs at R =    |
|        | context for about 57        |          | with each pair. A context   | 8·K with no stall)       |
|        | cycles, so one-pair jobs    |          | is freed when its job       |                          |
|        | ran at 56% and two-pair     |          | completes (the interface    |                          |
|        | jobs at 88%.                |          | specification, section 7).  |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| BU-1   | The output room was in no   | serious  | Column words leave with     | top synthesis and        |
|        | cell or area budget. With   |          | their block, so eight words | placement run records    |
|        | column words waiting for    |          | a bank (64 words, about     | (plans),                 |
|        | the next pair, full rate at |          | 5,000 cells) suffice. The   | ``+test=workload``       |
|        | R = 8·K needed about 100    |          | queues sit at the east end  |                          |
|        | words (6,400 flops, 38% of  |          | of the north arm, and the   |                          |
|        | the top's 17,000 cells),    |          | top is planned at about     |                          |
|        | and 64 words ran at 48%.    |          | 22,000 cells.               |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| BU-2   | The recurrence was budgeted | serious  | As OR-1. The loop budget is | ``+test=arith``, model   |
|        | as a plain FP32 add. An     |          | 2 x (1,250 - 38 - 67 - 25)  | unit tests, tile         |
|        | accumulator of 512 with two |          | = 2,240 ps, about 2,133 ps  | placement run record     |
|        | products of 1.5·2^-6 x 2^-9 |          | of logic after the derate.  | (loop slack +23.2 ps at  |
|        | (a subnormal operand) gives |          |                             | SS, placed)              |
|        | 0x44000001 by the rule and  |          |                             |                          |
|        | 0x44000002 from a           |          |                             |                          |
|        | pre-summed group. One such  |          |                             |                          |
|        | product alone gives         |          |                             |                          |
|        | 0x44000000, a tie to even.  |          |                             |                          |
|        | The budget also left out    |          |                             |                          |
|        | the 5% derate.              |          |                             |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| BU-3   | The cell limit of 50,000 is | serious  | Not changed. The limit is a | tile synthesis run       |
|        | twice the plan, so the size |          | ceiling against synthesis   | record (K = 8, 20,033    |
|        | check passes a 75,000-cell  |          | settings, which alone move  | cells), tile placement   |
|        | tile, which would need a    |          | the count by half. The size | run record (71.28-um     |
|        | 123-um outline.             |          | is held by choosing K for   | outline at 57.8%)        |
|        |                             |          | the count nearest 25,000    |                          |
|        |                             |          | and by the outline at 58%   |                          |
|        |                             |          | utilization, which joins    |                          |
|        |                             |          | the limits as a die-area    |                          |
|        |                             |          | goal when the RTL is        |                          |
|        |                             |          | frozen.                     |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| BU-4   | Over a tile the top has     | moderate | The tile's clock pin sits   | floorplan check script   |
|        | only vertical M7. With the  |          | in the middle of its west   | on the placed tile (pin  |
|        | tile's clock pin in the     |          | edge, which puts the        | sides), top clock tree   |
|        | middle of its south edge,   |          | horizontal legs in the      | run and insertion and    |
|        | the H-tree's horizontal     |          | horizontal channels on M6,  | skew script (plans)      |
|        | legs fell over tiles.       |          | and the vertical legs on    |                          |
|        |                             |          | M7.                         |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+
| BU-5   | A tile pitch of 79 um is    | moderate | The pitch is a multiple of  | floorplan check script   |
|        | 1,645.83 M4 pitches, so     |          | 2.16 um in y and 0.432 um   | on the placed tile (pin  |
|        | tile rows 1 to 3 miss their |          | in x (71.28-um tile,        | pairs on one layer and   |
|        | neighbours' pins by 24 to   |          | 8.64-um channels, 79.92-um  | track), top placement    |
|        | 40 nm.                      |          | pitch), and hop pins use M3 | run record (plan)        |
|        |                             |          | to M5.                      |                          |
+--------+-----------------------------+----------+-----------------------------+--------------------------+

Two figures were noted as close to their limits without a fault being shown.
The insertion delay to tile flops is planned at about 500 ps against the 595-ps
limit. The control L's matched branch, without trimming, is clocked 80 to 100
ps after the tiles. Both are covered by the top clock tree run and the
insertion and skew script.

================
2. Second review
================

The review of the interface decisions found the cases below. Each fix is part
of the specification (S) or the interface specification (I), in the section
named.

+------+------------------------------+----------+------------------------------+--------------------------+
| Case | Failing case                 | Severity | Fix                          | Covered by               |
+======+==============================+==========+==============================+==========================+
| 1    | The 16-cycle rule spaced the | serious  | A pair's last slice issues   | ``+test=short_pairs``    |
|      | starts of pairs, but the     |          | at least 16 cycles after the | (mixed n, late stream    |
|      | shadows and the drain need   |          | previous pair's last slice,  | gaps), feeder unit bench |
|      | the captures 16 cycles       |          | counted from the actual      |                          |
|      | apart. A job of one pair at  |          | issue (S 2.8).               |                          |
|      | n = 8 followed by a one-pair |          |                              |                          |
|      | job at n = 1 captured two    |          |                              |                          |
|      | cycles apart, so tile row 3  |          |                              |                          |
|      | drained the old pair after   |          |                              |                          |
|      | its shadows already held the |          |                              |                          |
|      | new one.                     |          |                              |                          |
+------+------------------------------+----------+------------------------------+--------------------------+
| 2    | The room check held block    | serious  | Room for four words a bank   | ``+test=short_pairs``,   |
|      | 1's last slice after block   |          | is checked before block 0's  | ``+test=bank_stall``,    |
|      | 0's last slice had issued,   |          | last slice, and the last two | feeder unit bench (room) |
|      | so the drain sent stale      |          | slices issue in consecutive  |                          |
|      | block-1 values and the       |          | cycles once both are present |                          |
|      | queues were overfilled.      |          | (S 2.8).                     |                          |
+------+------------------------------+----------+------------------------------+--------------------------+
| 3    | The history SRAM needed 17   | moderate | The window maximum is kept   | ``+test=back_to_back``,  |
|      | accesses a job (16 reads of  |          | ready per tensor and         | ``+test=history``,       |
|      | the window and the commit's  |          | refreshed after each commit  | control unit bench       |
|      | write), while one-pair jobs  |          | with at most 16 accesses,    | (commits every 16        |
|      | can follow each other every  |          | one write and up to 15       | cycles)                  |
|      | 16 cycles.                   |          | reads. A RUN waits for its   |                          |
|      |                              |          | tensor's refresh. The window |                          |
|      |                              |          | length became a per-tensor   |                          |
|      |                              |          | register for this reason (S  |                          |
|      |                              |          | 3, I 6.2).                   |                          |
+------+------------------------------+----------+------------------------------+--------------------------+
| 4    | The user was never told the  | moderate | JOB_DONE carries so, tensor, | ``+test=history``        |
|      | output scale a job used, so  |          | tag and amax (I 5.1).        |                          |
|      | its FP8 results could not be |          |                              |                          |
|      | read back as values.         |          |                              |                          |
+------+------------------------------+----------+------------------------------+--------------------------+
| 5    | One infinite result made the | serious  | The amax counts finite       | ``+test=arith``, model   |
|      | window maximum infinite,     |          | results only, and a job      | unit tests               |
|      | which set the next jobs' so  |          | without a finite non-zero    |                          |
|      | to a meaningless value.      |          | result commits +0            |                          |
|      |                              |          | (arithmetic specification,   |                          |
|      |                              |          | section 4).                  |                          |
+------+------------------------------+----------+------------------------------+--------------------------+

=================
3. Tests and runs
=================

The tests and runs named above are listed below with their state. A run that
exists may still fail. Its results are kept in ``runs/``, not here.

+--------------------------------------------------+----------------------------------------+
| Test or run                                      | State                                  |
+==================================================+========================================+
| engine testbench: ``+test=workload``,            | written in the top-level testbench     |
| ``+test=arith``, ``+test=short_pairs``,          | (the specification, section 8.2). No   |
| ``+test=commands``, ``+test=bank_stall``,        | run is recorded in ``runs/`` yet.      |
| ``+test=rsp_stall``, ``+test=back_to_back``,     |                                        |
| ``+test=history``, ``+test=reset``,              |                                        |
| ``+test=random +seed=1``, ``+test=random         |                                        |
| +seed=2``                                        |                                        |
+--------------------------------------------------+----------------------------------------+
| model unit tests (``tests/test_model.py``) and   | written and passing                    |
| lane vectors (``tests/cases``)                   |                                        |
+--------------------------------------------------+----------------------------------------+
| unit testbenches of the feeders, the control     | written and passing in their own runs, |
| unit and the output path                         | which are not recorded in ``runs/``    |
+--------------------------------------------------+----------------------------------------+
| tile synthesis run record (*Tile synthesis at K  | made. It set K = 8.                    |
| = 2, 4 and 8*)                                   |                                        |
+--------------------------------------------------+----------------------------------------+
| tile placement run record (*First placed tile at | made. It places the tile with 23.2 ps  |
| K = 8*)                                          | of setup slack at SS, without a clock  |
|                                                  | tree or routing.                       |
+--------------------------------------------------+----------------------------------------+
| floorplan check script                           | written for the tile and passing on    |
| (``scripts/check_floorplan.py``)                 | the placed tile. The top is not yet    |
|                                                  | covered.                               |
+--------------------------------------------------+----------------------------------------+
| top synthesis and placement run records          | a plan only                            |
+--------------------------------------------------+----------------------------------------+
| top clock tree run, insertion and skew script    | a plan only                            |
+--------------------------------------------------+----------------------------------------+
| power and IR run                                 | a plan only                            |
+--------------------------------------------------+----------------------------------------+
