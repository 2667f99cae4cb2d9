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
the tests or runs that cover them. Section 6 gives the state of each test and
run.

+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| ID     | Failing case                | Severity | Fix, or reason for none     | Covered by                     |
+========+=============================+==========+=============================+================================+
| OR-1   | K = 4, E4M3. An accumulator | serious  | Truncation per addend       | ``+test=arith`` (this case,    |
|        | of 65,536.0 plus four       |          | inside the two-cycle        | and random accumulators far    |
|        | products of 0.75·2^-8 gives |          | recurrence, by a mask on    | above and below the products), |
|        | 0x47800000 by the rule, but |          | the pre-aligned products    | ``+test=tile``, model unit     |
|        | 0x47800002 when the         |          | and a shift of the smaller  | tests, lane vectors, *Whole    |
|        | products are summed first   |          | side. The loop budget is    | sign-off of the routed tile*   |
|        | and truncated as one        |          | that of the specification,  | (loop timing after routing)    |
|        | addend.                     |          | section 7.2.                |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| OR-2   | R = 8·K. A pair's column    | serious  | Column words leave as soon  | ``+test=workload`` (no stall), |
|        | words waited for the next   |          | as their block is complete. | ``+test=bank_stall``, output   |
|        | pair's rows, while that     |          | Each bank has its own queue | path unit bench (room,         |
|        | pair waited for room held   |          | and room counter, four      | stall_one, stall_all)          |
|        | by the first. Any room      |          | words a pair, and the depth |                                |
|        | under 48 words deadlocked,  |          | is derived from the         |                                |
|        | and 64 words ran at 50%.    |          | pipeline (the               |                                |
|        |                             |          | specification, section      |                                |
|        |                             |          | 7.5).                       |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| OR-3   | At a job boundary, column   | moderate | A context index per column  | ``+test=back_to_back``, output |
|        | pair 0 carried job 2's row  |          | pair, delayed like the      | path unit bench (boundary,     |
|        | 0 while column pairs 1 to 3 |          | data, and a partial maximum | amax)                          |
|        | carried job 1's last words. |          | per column pair and         |                                |
|        | One maximum merged them,    |          | context, merged at the      |                                |
|        | and the cast needed two     |          | job's end.                  |                                |
|        | scales at once. A job-2     |          |                             |                                |
|        | value of 2^20 set tensor    |          |                             |                                |
|        | 3's next so to -12 instead  |          |                             |                                |
|        | of 6.                       |          |                             |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| OR-4   | E5M2 has three NaN codes a  | moderate | A NaN casts to 0x7F (E4M3)  | ``+test=arith``, model unit    |
|        | sign, so a model and an RTL |          | or 0x7E (E5M2).             | tests                          |
|        | that both follow the plan   |          |                             |                                |
|        | can differ.                 |          |                             |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| LM-1   | A one-cycle ``rst_n`` pulse | serious  | Every pulse holds the       | ``+test=reset`` (pulses of 1   |
|        | in traffic. The top left    |          | engine in reset for at      | to 5 cycles in traffic, then   |
|        | reset two cycles after the  |          | least 16 cycles, the output | an access in the first cycle   |
|        | pulse, while tile (0, 3)    |          | path ignores the drain      | allowed), control unit bench   |
|        | entered reset only five     |          | until the whole array is    | (reset)                        |
|        | cycles after it, so 22      |          | out of reset, and every     |                                |
|        | stale words reached the     |          | ready stays low until then. |                                |
|        | top. Pulses of 2, 3 and 4   |          |                             |                                |
|        | cycles let 6, 3 and 1       |          |                             |                                |
|        | through.                    |          |                             |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| LM-2   | n = 7. Pairs ran 14 cycles  | serious  | Pairs are spaced by at      | ``+test=short_pairs`` (n = 1,  |
|        | apart, and tile row 0's     |          | least 16 cycles, so n from  | 7, 8 and 9),                   |
|        | drain register was claimed  |          | 1 to 7 runs at n/8 of full  | ``+test=commands`` (refused    |
|        | twice, in cycles 14 and 15. |          | rate. A RUN with n = 0 or P | RUNs)                          |
|        |                             |          | = 0 is refused.             |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| LM-3   | The timeline of OR-2 with   | serious  | Queues and room counters    | ``+test=bank_stall`` (bank 0   |
|        | every ready low left about  |          | per bank, as for OR-2.      | alone held, then all banks),   |
|        | 80 to 100 words committed   |          |                             | output path unit bench         |
|        | and unwritten, and one      |          |                             | (stall_one, stall_all)         |
|        | shared counter let a stall  |          |                             |                                |
|        | on bank 0 alone overflow    |          |                             |                                |
|        | its queue.                  |          |                             |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| LM-4   | After a reset, 16 entries   | moderate | The slot pointer and the    | ``+test=history``, control     |
|        | of 3,000 were restored for  |          | count of every tensor are   | unit bench                     |
|        | tensor 5, but its pointer   |          | readable and writable       |                                |
|        | and count stayed 0, so so = |          | registers (``HIST_STATE``). |                                |
|        | 0 and a result of 3,000     |          |                             |                                |
|        | saturated to 448 instead of |          |                             |                                |
|        | 192.                        |          |                             |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| LM-5   | With two contexts, a        | moderate | Four contexts, indexed by a | ``+test=back_to_back``         |
|        | one-pair job held its       |          | context number that travels | (one-pair jobs at R = 8·K with |
|        | context for about 57        |          | with each pair. A context   | no stall)                      |
|        | cycles, so one-pair jobs    |          | is freed when its job       |                                |
|        | ran at 56% and two-pair     |          | completes (the interface    |                                |
|        | jobs at 88%.                |          | specification, section 7).  |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| BU-1   | The output room was in no   | serious  | Column words leave with     | *First placed engine top*      |
|        | cell or area budget. With   |          | their block, so eight words | (queues counted in the top's   |
|        | column words waiting for    |          | a bank (64 words, about     | synthesis and placed at the    |
|        | the next pair, full rate at |          | 5,000 cells) suffice. The   | east end of the north arm),    |
|        | R = 8·K needed about 100    |          | queues sit at the east end  | ``+test=workload`` (no stall)  |
|        | words (6,400 flops, 38% of  |          | of the north arm, and the   |                                |
|        | the top's 17,000 cells),    |          | top is planned at about     |                                |
|        | and 64 words ran at 48%.    |          | 22,000 cells.               |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| BU-2   | The recurrence was budgeted | serious  | As OR-1. The loop budget is | ``+test=arith``, model unit    |
|        | as a plain FP32 add. An     |          | 2 x (1,250 - 38 - 67 - 25)  | tests, *Whole sign-off of the  |
|        | accumulator of 512 with two |          | = 2,240 ps, about 2,133 ps  | routed tile* (loop timing      |
|        | products of 1.5·2^-6 x 2^-9 |          | of logic after the derate.  | after routing)                 |
|        | (a subnormal operand) gives |          |                             |                                |
|        | 0x44000001 by the rule and  |          |                             |                                |
|        | 0x44000002 from a           |          |                             |                                |
|        | pre-summed group. One such  |          |                             |                                |
|        | product alone gives         |          |                             |                                |
|        | 0x44000000, a tie to even.  |          |                             |                                |
|        | The budget also left out    |          |                             |                                |
|        | the 5% derate.              |          |                             |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| BU-3   | The cell limit of 50,000 is | serious  | Not changed. The limit is a | *Tile synthesis at K = 2, 4    |
|        | twice the plan, so the size |          | ceiling against synthesis   | and 8* (K = 8), *First placed  |
|        | check passes a 75,000-cell  |          | settings, which alone move  | tile at K = 8* (71.28-um       |
|        | tile, which would need a    |          | the count by half. The size | outline at 57.8%), *Whole      |
|        | 123-um outline.             |          | is held by choosing K for   | sign-off of the routed tile*   |
|        |                             |          | the count nearest 25,000    | (size check)                   |
|        |                             |          | and by the outline at 58%   |                                |
|        |                             |          | utilization, which joins    |                                |
|        |                             |          | the limits as a die-area    |                                |
|        |                             |          | goal when the RTL is        |                                |
|        |                             |          | frozen.                     |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| BU-4   | Over a tile the top has     | moderate | The tile's clock pin sits   | floorplan check on the placed  |
|        | only vertical M7. With the  |          | in the middle of its west   | tile (pin sides), *First       |
|        | tile's clock pin in the     |          | edge, which puts the        | placed engine top* (clock pins |
|        | middle of its south edge,   |          | horizontal legs in the      | beside the channel islands),   |
|        | the H-tree's horizontal     |          | horizontal channels on M6,  | clock check across both        |
|        | legs fell over tiles.       |          | and the vertical legs on    | levels. The top's clock tree   |
|        |                             |          | M7.                         | record is to come.             |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+
| BU-5   | A tile pitch of 79 um is    | moderate | The pitch is a multiple of  | floorplan checks on the placed |
|        | 1,645.83 M4 pitches, so     |          | 2.16 um in y and 0.432 um   | tile and the placed top (pin   |
|        | tile rows 1 to 3 miss their |          | in x (71.28-um tile,        | pairs on one layer and track), |
|        | neighbours' pins by 24 to   |          | 8.64-um channels, 79.92-um  | flat timing run of the routed  |
|        | 40 nm.                      |          | pitch), and hop pins use M3 | engine (every hop)             |
|        |                             |          | to M5.                      |                                |
+--------+-----------------------------+----------+-----------------------------+--------------------------------+

Two figures were noted as close to their limits without a fault being shown.
The insertion delay to tile flops is planned at about 500 ps against the 595-ps
limit. The control L's matched branch, without trimming, is clocked 80 to 100
ps after the tiles. Both are covered by the clock check across both levels,
which found the insertion and the skew between the L and the tiles within
their limits on the routed engine (the specification, section 7.4).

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

=======================
3. Interface collisions
=======================

Every case in which two requests meet on one address or resource was listed
from the interface specification alone, and 16 of them were found undecided
by it. Each was settled from the RTL, the specification and the model, and is
now written in the interface specification (I), in the section named. The
cases are listed below with the runs that check them. Case E3 was a fault of
the RTL, which let a JOB_DONE overtake the held response of a command ahead of
its RUN. Its directed case in ``+test=rsp_stall`` failed, and the RTL was
changed so that a RUN waits for the command holding register.

+------+------------------------------+----------+------------------------------------+------------------------------+
| Case | Requests                     | Severity | Outcome now written                | Covered by                   |
+======+==============================+==========+====================================+==============================+
| B2   | RUN, history command or SYNC | moderate | They wait until the JOB_DONE has   | ``+test=rsp_stall`` (a RUN   |
|      | behind a JOB_DONE held by a  |          | entered the queue. A RUN on        | on that tensor takes no      |
|      | full response queue          |          | another tensor does not (I 4.3).   | beat)                        |
+------+------------------------------+----------+------------------------------------+------------------------------+
| B5   | RUN while the previous job's | minor    | The RUN does not wait for the      | ``+test=back_to_back`` (no   |
|      | beats still stream           |          | beats (I 4.3).                     | stall between one-pair jobs) |
+------+------------------------------+----------+------------------------------------+------------------------------+
| B10  | refused RUN or malformed     | minor    | It waits only for the command      | ``+test=commands`` (errors   |
|      | packet while jobs hold every |          | holding register (I 4.4).          | ahead of four JOB_DONEs),    |
|      | context                      |          |                                    | model tests                  |
+------+------------------------------+----------+------------------------------------+------------------------------+
| B11  | history command after a      | moderate | No command waits for a refused RUN | ``+test=commands``, model    |
|      | refused RUN                  |          | (I 4.3, 4.4).                      | tests                        |
+------+------------------------------+----------+------------------------------------+------------------------------+
| C8   | WRITE_HIST inside or outside | moderate | Every WRITE_HIST, HIST_STATE write | ``+test=history`` (both, and |
|      | the window, commit, then RUN |          | and commit starts a refresh of its | a RUN straight behind),      |
|      |                              |          | tensor (I 6.2).                    | model tests                  |
+------+------------------------------+----------+------------------------------------+------------------------------+
| C9   | commit of one tensor and     | minor    | They never meet on the SRAM port   | ``+test=history`` (a job on  |
|      | refresh of another           |          | (I 10).                            | tensor 13 behind a refresh   |
|      |                              |          |                                    | of tensor 12)                |
+------+------------------------------+----------+------------------------------------+------------------------------+
| D5   | bank held not ready: when    | minor    | From an idle engine, each stream   | ``+test=bank_stall`` (49     |
|      | the streams stop             |          | takes 3·ceil(2n/SPB) + 1 beats     | beats at K = 8, n = 8)       |
|      |                              |          | (I 10).                            |                              |
+------+------------------------------+----------+------------------------------------+------------------------------+
| E3   | JOB_DONE and the held        | moderate | The JOB_DONE leaves after it. A    | ``+test=rsp_stall``, which   |
|      | response of the last command |          | RUN now waits for the command      | failed before the change,    |
|      | ahead of its RUN             |          | holding register (I 4.3, 5.2).     | model tests                  |
+------+------------------------------+----------+------------------------------------+------------------------------+
| E5   | commands that send responses | minor    | Four responses queue and one is    | ``+test=rsp_stall`` (six     |
|      | while ``rsp_ready`` is low   |          | held, then such a command waits    | READ_REGs taken)             |
|      |                              |          | (I 5.2).                           |                              |
+------+------------------------------+----------+------------------------------------+------------------------------+
| E9   | back-to-back commands, and   | minor    | One word a cycle. ``cmd_ready``    | ``+test=commands`` (14       |
|      | ``cmd_ready`` after a wait   |          | rises in the cycle after the wait  | words in a row, the word     |
|      |                              |          | ends (I 4.3).                      | after a waiting SYNC)        |
+------+------------------------------+----------+------------------------------------+------------------------------+
| F4   | pair spacing across jobs of  | minor    | 16 cycles between last slices,     | ``+test=short_pairs`` (rows  |
|      | n = 8 and n < 8              |          | whatever the jobs (I 3.4).         | 16 edges apart on bank 0)    |
+------+------------------------------+----------+------------------------------------+------------------------------+
| G8   | reset and a history write    | moderate | A WRITE_HIST carried out by edge s | ``+test=reset`` (data word   |
|      | under way                    |          | lands. A commit without its        | at s - 1 and at s)           |
|      |                              |          | JOB_DONE may land or not (I 9.2).  |                              |
+------+------------------------------+----------+------------------------------------+------------------------------+
| G10  | first RUN after a reset      | moderate | so = 0, and no refresh is waited   | ``+test=reset`` (reset in a  |
|      | during a refresh             |          | for (I 9.2).                       | refresh), model tests        |
+------+------------------------------+----------+------------------------------------+------------------------------+
| G16  | second reset pulse before    | moderate | The reset restarts, and the ports  | ``+test=reset`` (second      |
|      | the ports open               |          | open at r' + 25 (I 9.1).           | pulses 3, 11 and 21 edges    |
|      |                              |          |                                    | after the first)             |
+------+------------------------------+----------+------------------------------------+------------------------------+
| H2   | tile captures closer than 16 | moderate | A rule at the tile's pins: 2r + 4  | ``+test=tile`` (pairs 2r + 4 |
|      | cycles                       |          | cycles, and no south word at an    | apart, south words meeting   |
|      |                              |          | insertion (I 11.3).                | insertions)                  |
+------+------------------------------+----------+------------------------------------+------------------------------+
| H4   | ``scan_en`` or ``test_mode`` | moderate | A reset must follow a shift, and   | ``+test=test_mode``, the     |
|      | raised, and the first        |          | the history must be written again  | benches' check of the change |
|      | functional access after a    |          | (I 1).                             | rules. The SRAM writes of a  |
|      | shift                        |          |                                    | shift are not checked.       |
+------+------------------------------+----------+------------------------------------+------------------------------+

==================================
4. Review of the top's clock gates
==================================

Release 1.2 gives 28 clock gates to 1,314 of the top's flops that were
clocked in every cycle of the sustained workload and load once a job or
less (the specification, section 5.1). The changed plan was reviewed in the
same way as the architecture, by a reviewer who had no part in it and saw
only the requirements and the changed plan. The cases that the review
reported are listed below with the fix, or the reason for none, and the
test or run that covers them.

+------+------------------------------+----------+------------------------------+--------------------------------+
| ID   | Failing case                 | Severity | Fix, or reason for none      | Covered by                     |
+======+==============================+==========+==============================+================================+
| LM-1 | The merge, report and job    | serious  | None needed. These registers | four-state reset check of the  |
|      | table gates have no reset    |          | have no reset in either RTL, | RTL (``make                    |
|      | term. After a reset in mid   |          | and ``job_accept`` stays low | xcheck-engine-rtl``), engine   |
|      | job a stale or unknown       |          | after a reset until a merge  | bench ``+test=reset``, and the |
|      | ``job_done_ctx`` would reach |          | has loaded a new report, so  | equivalence of each changed    |
|      | the partial maxima's gate    |          | no unloaded value reaches an | module to the old RTL, which   |
|      | enables at the first         |          | enable. Gates of registers   | fails when a load term is      |
|      | ``job_accept``.              |          | with a reset take            | left out of an enable (seen    |
|      |                              |          | ``!rst_n`` into their enable.| with ``!rst_n`` taken out)     |
+------+------------------------------+----------+------------------------------+--------------------------------+
| LM-2 | The partial maxima's enable  | moderate | The exact enable stays:      | the engine's sign-off at SS    |
|      | runs through the 31-bit      |          | ``peak_valid`` is high in    | (clock gating checks of every  |
|      | compare and must settle      |          | most cycles of the workload, | gate) and flat timing          |
|      | before the gate's own clock  |          | so a coarser enable would    |                                |
|      | edge, which comes ahead of   |          | save nothing. The layout and |                                |
|      | its flops' edge.             |          | sign-off time every enable   |                                |
|      |                              |          | as a gating check at SS.     |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| BU-1 | With an exact enable, a      | moderate | The hold branches stay, so a | sign-off's coverage check      |
|      | gated register's hold branch |          | register behaves as before   | (99.55% of lines, 99.51% of    |
|      | is reached only with         |          | while ``test_mode`` holds    | branches, the misses all in    |
|      | ``test_mode`` high, which    |          | its gate open. Coverage was  | the tile's round stage)        |
|      | takes branch coverage.       |          | measured, not assumed.       |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| BU-2 | Each new gate adds mutants   | moderate | None in the design. The      | sign-off's mutant check (29 of |
|      | that no RTL bench can kill,  |          | bar is checked by every      | 30 in the first draw after the |
|      | such as a test input stuck   |          | sign-off draw, and each      | change)                        |
|      | at 1, so a draw of 30 may    |          | survivor is listed in the    |                                |
|      | fall under the bar of 85%.   |          | README.                      |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| BU-3 | The plan's saving of about   | minor    | The saving is measured on    | run record *Power recovery at  |
|      | 1.5 mW leaves out the new    |          | the routed top by sign-off's | the sustained workload*        |
|      | gates' own power and counts  |          | power check, net of the      |                                |
|      | groups that might not be     |          | gates and their enables.     |                                |
|      | gated.                       |          |                              |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+

5. Review of the spare cells
============================

Release 1.3 adds spare cell islands to both levels (the specification,
section 6.6). The changed plan was reviewed in the same way as the
architecture, by a reviewer who had no part in it and saw only the
requirements and the changed plan. The cases that the review reported are
listed below with the fix, or the reason for none, and the test or run that
covers them.

+------+------------------------------+----------+------------------------------+--------------------------------+
| ID   | Failing case                 | Severity | Fix, or reason for none      | Covered by                     |
+======+==============================+==========+==============================+================================+
| LM-1 | A spare flop that a fix      | serious  | The plan now has the fix tie | the spare check (every spare   |
|      | takes into use is off the    |          | the flop's ``SE`` to the     | flop off the chains with ``SE``|
|      | chains, so the engine is no  |          | local ``scan_en`` net and    | and ``SI`` tied), and the scan |
|      | longer full scan. Spliced    |          | splice it into the chain of  | shift simulation of the fix's  |
|      | into a chain with ``SE``     |          | its clock leaf, with a spare | own netlist                    |
|      | still tied low, it loads     |          | inverter or a second flop    |                                |
|      | ``D`` in shift and the chain |          | where a top chain would      |                                |
|      | behind it is lost. One more  |          | change polarity, and update  |                                |
|      | SDFH flips a top chain's     |          | the chain map.               |                                |
|      | polarity.                    |          |                              |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| BU-1 | Nine tile islands of         | moderate | Cut to five islands of 1.94  | ``make tile-check``, which     |
|      | 1.72 um² add 15.5 um² to the |          | um², one a lane and one for  | prints the start without and   |
|      | tile's 2,849.1 um² of logic  |          | the hop registers and the    | with the spares (57.89% and    |
|      | and taps, a start of 58.13%  |          | drain, which may count on    | 58.09% in run spares-10)       |
|      | against 58% on the frozen    |          | the lanes' islands. The      |                                |
|      | outline.                     |          | spares are counted apart     |                                |
|      |                              |          | from the 58% that sized the  |                                |
|      |                              |          | frozen outline.              |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| BU-2 | A lane island holds one      | moderate | Two flops in every tile      | the spare check (mix of every  |
|      | flop, but a lane keeps two   |          | island.                      | island)                        |
|      | blocks in flight, so a fix   |          |                              |                                |
|      | that adds a state bit needs  |          |                              |                                |
|      | two.                         |          |                              |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| OR-1 | "The nearest leaf" may be a  | moderate | The plan now names the leaf: | the fix's own sign-off         |
|      | gated leaf: a flag flop on a |          | one of the same clock gate,  | (equivalence and hold at FF)   |
|      | beat buffer's gate loads     |          | or of the ungated tree, as   |                                |
|      | only when that entry loads,  |          | the registers that the flop  |                                |
|      | and another leaf can add up  |          | exchanges data with, timed   |                                |
|      | to 37.7 ps of skew at FF.    |          | at both corners.             |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| OR-2 | A fix on the lane loop's     | moderate | None in the islands: the     | the tile's sign-off setup      |
|      | first stage adds an RVT gate |          | spares stay RVT for leakage, | slack at SS                    |
|      | and up to 68 um of wire to a |          | and the plan states that a   |                                |
|      | path with 29.8 ps of setup   |          | fix inside the loop needs    |                                |
|      | slack at SS.                 |          | new base layers. The lane    |                                |
|      |                              |          | islands serve its control    |                                |
|      |                              |          | bits.                        |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| LM-2 | The spare check fails when   | moderate | The check takes the list of  | the check's run on a layout    |
|      | an output is connected, so   |          | spares that a fix uses       | with a connected spare output  |
|      | it fails every fix that uses |          | (``--used``): those may be   | (run record *Spare cells*)     |
|      | a spare.                     |          | connected but must keep      |                                |
|      |                              |          | their place and cell, and    |                                |
|      |                              |          | every other spare stays      |                                |
|      |                              |          | tied, open and fixed.        |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| LM-3 | Unclocked spare flops off    | moderate | The chain checks, the scan   | continuous integration         |
|      | the chains trip the check on |          | shift simulation, the clock  | (``tile-report``,              |
|      | unclocked pins, the chain    |          | check and the L's matched    | ``engine-report``, the chain   |
|      | checks and the clock check.  |          | delay leave out the          | checks) and ``make             |
|      |                              |          | instances named ``spare_``,  | spare-check``                  |
|      |                              |          | the layout's report accepts  |                                |
|      |                              |          | exactly one unclocked pin    |                                |
|      |                              |          | for each spare flop, and the |                                |
|      |                              |          | spare check fails on any     |                                |
|      |                              |          | ``spare_`` cell outside the  |                                |
|      |                              |          | plan's islands.              |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| LM-5 | With the spares both levels  | moderate | Both levels are closed again | run release-1.3                |
|      | are placed again, so release |          | and released as 1.3 from a   |                                |
|      | 1.2's figures no longer      |          | clean checkout.              |                                |
|      | describe what is built.      |          |                              |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| BU-3 | "Largest change" sums all of | minor    | The check prints the islands | ``make spare-check``           |
|      | a unit's islands, though one |          | within reach of each         |                                |
|      | register in the west arm     |          | register, and the plan gives |                                |
|      | reaches only two or three.   |          | the least.                   |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| LM-4 | Islands may take the sites   | minor    | Keep-outs of 4.32 x 2.7 um   | the clock check across both    |
|      | of the first tile column's   |          | around every tile's clock    | levels (insertion, skew and    |
|      | clock buffers in the west    |          | pin and across the west arm  | neighbouring pins)             |
|      | arm, which no channel island |          | at each horizontal channel's |                                |
|      | keeps free.                  |          | middle.                      |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+
| OR-3 | A fix changes more than the  | minor    | Text corrected: it also cuts | the fix's own sign-off         |
|      | island's tie net: it cuts an |          | or extends the nets that it  |                                |
|      | enable or extends a clock    |          | changes, whose slew and      |                                |
|      | leaf.                        |          | timing its sign-off checks.  |                                |
+------+------------------------------+----------+------------------------------+--------------------------------+

6. Review of the release 1.4 NOP patch
======================================

Release 1.4 makes opcode 0x00 a no-operation by a metal-only patch of the
top (the specification, section 6.7). The change was reviewed by reading, by
a reviewer who did not write it and saw only the requirements, the changed
interface specification and the patch table. The review worked 34 cases
through the documents that hold: the five gates' functions for every opcode,
every collision of a NOP in the interface specification, section 10, data
words that look like NOP headers, the error register, ``packet_active`` and
the length terms, both examples of the interface specification, section 5.2,
and the timing and load of the patched nets. Its findings are listed below.

+-------+------------------------------+----------+------------------------------+--------------------------------+
| ID    | Failing case                 | Severity | Fix, or reason for none      | Covered by                     |
+=======+==============================+==========+==============================+================================+
| NOP-1 | The patch table shows only   | moderate | The model and benches of     | the NOP cases of the engine    |
|       | that the layout equals the   |          | release 1.4 are patches with | bench and the model's NOP      |
|       | patched RTL's netlist. An    |          | NOP cases written from the   | tests (CI; the specification,  |
|       | RTL patch that sent no ERROR |          | interface specification,     | sections 8.1 and 8.2)          |
|       | for a NOP with data (header  |          | covering section 10 and both |                                |
|       | 0x0000025A00000000 and two   |          | examples of section 5.2. The |                                |
|       | data words) would pass both  |          | specification, section 6.7,  |                                |
|       | of its checks.               |          | now names them.              |                                |
+-------+------------------------------+----------+------------------------------+--------------------------------+
| NOP-2 | The plan's reason did not    | minor    | The code of a NOP is now     | run eco-nop (paths through     |
|       | match its timing table: the  |          | BAD_LENGTH whatever its      | the patch, specification,      |
|       | length decode ``_23232_``    |          | length, so error bit 1 needs | section 6.7), sign-off of the  |
|       | still fed the AOI21 on the   |          | a NOR2 without the length    | patched top                    |
|       | island and lost 28.4 ps      |          | term. ``_23232_`` is no      |                                |
|       | (+152.4 to +124.0 ps).       |          | longer touched (13 nets),    |                                |
|       |                              |          | and the text quotes the      |                                |
|       |                              |          | table's figures.             |                                |
+-------+------------------------------+----------+------------------------------+--------------------------------+
| NOP-3 | The NOP row said the tag is  | minor    | The row and section 4.4 now  | case ``nop_length_error``,     |
|       | ignored, while every ERROR   |          | say that a NOP with data is  | which expects the tag in the   |
|       | carries the packet's tag: a  |          | BAD_LENGTH and its ERROR     | ERROR                          |
|       | NOP of length 2 and tag 0x5A |          | carries the tag.             |                                |
|       | could be read to give        |          |                              |                                |
|       | 0x0E03000000000000.          |          |                              |                                |
+-------+------------------------------+----------+------------------------------+--------------------------------+
| NOP-4 | Section 10 said a NOP        | minor    | Reworded: a NOP changes no   | equivalence in sign-off, and   |
|       | changes no state, but a NOP  |          | register of section 6 and    | the NOP cases                  |
|       | without data loads the       |          | nothing seen at the ports.   |                                |
|       | packet's error register,     |          |                              |                                |
|       | which nothing reads.         |          |                              |                                |
+-------+------------------------------+----------+------------------------------+--------------------------------+
| NOP-5 | Section 10 could be read to  | minor    | Reworded: high again from    | cases ``nop_held_behind_sync`` |
|       | raise ``cmd_ready`` one      |          | the cycle after the NOP has  | and ``nop_held_behind_run``    |
|       | cycle early after a NOP held |          | been carried out.            |                                |
|       | behind a waiting SYNC.       |          |                              |                                |
+-------+------------------------------+----------+------------------------------+--------------------------------+
| NOP-6 | The INFO register reads the  | minor    | None in the hardware: the    | the integration notes, section |
|       | same in both releases, so a  |          | change keeps INFO and every  | 3.3                            |
|       | master that pads with zero   |          | port as release 1.3's. The   |                                |
|       | words on a release 1.3 part  |          | integration notes give a     |                                |
|       | gets an ERROR for each.      |          | probe, made once before      |                                |
|       |                              |          | padding is used.             |                                |
+-------+------------------------------+----------+------------------------------+--------------------------------+

=================
7. Tests and runs
=================

The tests and runs named above are listed below with their state. Run records
are cited by their titles, and their results are kept in ``runs/``, not here.

+------------------------------------------------+------------------------------------------+
| Test or run                                    | State                                    |
+================================================+==========================================+
| engine testbench: ``+test=workload``,          | passing in sign-off's bench, coverage    |
| ``+test=arith``, ``+test=short_pairs``,        | and mutant checks, which CI runs (the    |
| ``+test=commands``, ``+test=bank_stall``,      | specification, section 8.2)              |
| ``+test=rsp_stall``, ``+test=back_to_back``,   |                                          |
| ``+test=history``, ``+test=reset``,            |                                          |
| ``+test=random +seed=1``, ``+test=random       |                                          |
| +seed=2``, ``+test=test_mode``                 |                                          |
+------------------------------------------------+------------------------------------------+
| tile bench: ``+test=workload``, ``+test=tile``,| passing in the same checks               |
| seeds 1 to 3, ``+test=test_mode``              |                                          |
+------------------------------------------------+------------------------------------------+
| model unit tests (``tests/test_model.py``) and | passing in CI                            |
| lane vectors (``tests/cases``)                 |                                          |
+------------------------------------------------+------------------------------------------+
| unit testbenches of the lane, the feeders, the | passing in CI                            |
| control unit and the output path               |                                          |
+------------------------------------------------+------------------------------------------+
| *Tile synthesis at K = 2, 4 and 8*             | made. It set K = 8.                      |
+------------------------------------------------+------------------------------------------+
| *First placed tile at K = 8*                   | made                                     |
+------------------------------------------------+------------------------------------------+
| *First routed tile and its sign-off run* and   | made. The routed tile ends in SIGNOFF    |
| *Whole sign-off of the routed tile*            | PASS.                                    |
+------------------------------------------------+------------------------------------------+
| *First placed engine top*, *Static drop of the | made. Every timing and drop figure of    |
| engine's grid* and *Static drop at the         | the top rests on the tile's abstract and |
| sustained workload*                            | the typical-only SRAM, so it is an       |
|                                                | estimate.                                |
+------------------------------------------------+------------------------------------------+
| floorplan checks                               | passing on the placed tile and the       |
| (``scripts/check_floorplan.py``,               | placed top, in CI                        |
| ``scripts/engine_check.py``)                   |                                          |
+------------------------------------------------+------------------------------------------+
| scan shift simulation                          | passing through every chain of the       |
|                                                | placed tile and of the placed engine. CI |
|                                                | runs the tile's.                         |
+------------------------------------------------+------------------------------------------+
| four-state reset simulation                    | passing on the RTL and the placed        |
|                                                | netlists of both levels. CI runs both of |
|                                                | the tile and the engine's RTL run.       |
+------------------------------------------------+------------------------------------------+
| flat timing run of the routed engine and the   | passing on the layout of release 1.1     |
| clock check across both levels                 | (``make signoff``)                       |
+------------------------------------------------+------------------------------------------+
| the top's clock tree and routing               | made (*Engine clock tree, routing and    |
|                                                | first sign-off*)                         |
+------------------------------------------------+------------------------------------------+
| the engine's whole sign-off, with the power    | SIGNOFF PASS at both levels in releases  |
| and static IR drop of the top                  | 1.1 and 1.2 (*Clean sign-off and release |
|                                                | 1.2*)                                    |
+------------------------------------------------+------------------------------------------+
| equivalence of the gated RTL to the RTL before | proven for each changed module and the   |
| its clock gates                                | whole top (*Power recovery at the        |
|                                                | sustained workload*, section 4)          |
+------------------------------------------------+------------------------------------------+
| *Power recovery at the sustained workload*     | made. The engine draws 157.0 mW against  |
|                                                | the aim of 156 mW.                       |
+------------------------------------------------+------------------------------------------+
| NOP cases of the engine bench (the             | passing on the RTL in CI. Each case was  |
| specification, section 8.2), the model's NOP   | seen to fail without the NOP, and the    |
| tests and the control unit bench               | two faults of section 8.2 fail the       |
|                                                | commands run.                            |
+------------------------------------------------+------------------------------------------+
| *Release 1.4 NOP patch*: run eco-nop and the   | made; SIGNOFF PASS for the patched top,  |
| sign-off of the patched top                    | with the frozen check and its goals      |
+------------------------------------------------+------------------------------------------+
