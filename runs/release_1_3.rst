.. ============================================================================
.. release_1_3.rst -- clean sign-off run and release 1.3
.. ============================================================================

==============================
Clean sign-off and release 1.3
==============================

1. Run
======

Release 1.3 is commit 5387895. It adds spare cell islands to both levels
(run record *Spare cells*), keeps 20 ps of setup in the routed top's last
repair, holds the hop nets bare from the first placement on, and adds the
tests and proofs of the mutants that release 1.2's draws left. A fresh clone
of that commit with an empty build folder ran ``make signoff THREADS=8``:
both levels from synthesis to GDS, the whole sign-off of each with
``--record``, and the project's own checks. Every recorded figure came out
as ``runs/signoff.csv`` held it, and the clone had no local change
afterwards (``git status --short`` printed nothing). The release runs of the
tile (``-j 4``) and the engine (``-j 8``) started after ``make signoff`` had
ended, side by side on the same build, and ``make handoff`` followed them,
all at commit 5387895 (run release-1.3). The steps took the times below.

+----------------------------------+----------------+----------------------+
| Step                             | Time (UTC)     | Verdict              |
+==================================+================+======================+
| ``make signoff``, from the clone | 23:36 to 00:20 | exit 0               |
+----------------------------------+----------------+----------------------+
| tile sign-off in it              | 23:37 to 23:42 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| engine sign-off in it            | 23:45 to 00:18 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| own checks in it                 | to 00:20       | all passed           |
+----------------------------------+----------------+----------------------+
| tile release run                 | 00:20 to 00:28 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| engine release run               | 00:20 to 00:55 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| ``make handoff``                 | 00:55 to 00:56 | exit 0, MODEL CHECK  |
|                                  |                | PASS                 |
+----------------------------------+----------------+----------------------+

The verdict lines of ``make signoff``::

    SIGNOFF PASS gemm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS
    CLOCK CHECK PASS
    worst 1.39% at a row offset of 5 um, limit 2.5%
    DROP OFFSETS PASS
    TILE ACTIVITY PASS
    SPARE CHECK PASS
    SPARE CHECK PASS
    signoff-own: flat timing, clock tree, bump rows, tile activity, power breakdown, spare cells, scan shift and reset checks passed

and of the release runs, whose record check compared the figures with
``runs/signoff.csv``::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gemm_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The hand-off wrote 43 files with their manifest, which names commit 5387895
without local changes (``hand-off of gemm_engine at 5387895, 43 files``),
among them the routed databases, DEFs, netlists and GDS of both levels. Its
check of the engine's timing model against flat timing at seven ports
ends::

    On its own terms (no drivers, no clock uncertainty, outputs without derate) the model matches flat
    timing within 0.67 ps at every port above and both corners (tolerance 1 ps).
    MODEL CHECK PASS

The clone has no copy of the locked limits beside it, so ``lock`` had nothing
to compare there. CI compares them on every landing. The figures of
``runs/signoff.csv`` were written by ``make signoff`` in the working build
before the commit, and the clean run found them all unchanged.

1.1 The run of commit d7b861f
-----------------------------

The same steps had run from a fresh clone of commit d7b861f (run
release-1.3-d7b861f), from 22:12 to 23:32 UTC. ``make signoff`` passed at
both levels with every own check in 46 minutes, the release runs gave SIGNOFF
PASS (27 and 29 checks) and ``make handoff`` passed. Its manifest, however,
listed 41 files: the tile's routed database and DEF had been copied into the
hand-off but were not in the manifest's list. Commit 5387895 adds them to
the list and changes nothing else that a run reads, and the whole sequence
ran again from a fresh clone. The layouts of the two runs are the same.

The routed databases, DEFs, netlists and parasitics of both levels in the
clone of d7b861f equal those of the working build byte for byte. Their GDS
files differ only in the dates of their headers, and KLayout's layout
comparison found the same content. The layouts therefore rebuild exactly
from the committed files at eight threads.

2. Figures
==========

The sign-off figures of both levels in ``make signoff`` of commit 5387895,
equal to those of commit d7b861f, are listed below against those of release
1.2.

+------------------------------+-----------------------+-----------------------+
| Figure                       | ``gemm_tile``         | ``gemm_engine``       |
|                              | 1.2 / 1.3             | 1.2 / 1.3             |
+==============================+=======================+=======================+
| setup slack, SS              | +43.6 / +56.3 ps      | +22.8 / +55.8 ps      |
+------------------------------+-----------------------+-----------------------+
| hold slack, FF               | +14.1 / +14.8 ps      | +9.8 / +9.1 ps        |
+------------------------------+-----------------------+-----------------------+
| power, workload at TT        | 8.374 / 8.396 mW      | 157.03 / 157.14 mW    |
|                              |                       | (estimate)            |
+------------------------------+-----------------------+-----------------------+
| static drop, % of 0.7 V      | 0.19% / 0.20%         | VDD 0.92% / 0.92%,    |
|                              |                       | VSS 0.73% / 0.80%     |
|                              |                       | (estimate)            |
+------------------------------+-----------------------+-----------------------+
| cells, placed and routed     | 22,145 / 22,155, 70   | 52,240 / 54,941, 760  |
|                              | of them spare cells   | of them spare cells   |
+------------------------------+-----------------------+-----------------------+
| synthesized cells            | 20,288 / 20,288       | 36,181 / 36,169       |
+------------------------------+-----------------------+-----------------------+
| mutants of the draw, all /   | 29 of 30, 20 of 20 /  | 29 of 30, 18 of 20 /  |
| control                      | 30 of 30 (one set     | 29 of 30, 18 of 20    |
|                              | aside), 20 of 20      |                       |
+------------------------------+-----------------------+-----------------------+
| lines and branches covered   | 97.4% / 96.0%, same   | 99.6% / 99.5%, same   |
+------------------------------+-----------------------+-----------------------+
| throughput at R = 8K         |                       | 512 MACs a cycle, 0   |
|                              |                       | stall cycles, same    |
+------------------------------+-----------------------+-----------------------+

The engine's survivors are the three of release 1.2's draw (specification,
section 8.2). The tile's draw set aside survivor 7, the test input of a
clock gate stuck at 1, by sign-off's rule for changes that act only in scan
mode, and caught the other 30.

Flat timing of all 16 routed tiles with the routed top met at both corners
in both modes: setup +34.5 ps at SS and hold +11.2 ps at FF, the registers
+45.7 ps and the outputs +77.2 ps at SS. All 48 neighbour pairs of the hops
and 12 of the scan chains met, the least setup +626.7 ps (drain, SS) and the
least hold +75.6 ps (A, FF). The clock check across both levels gave 474.5
ps of insertion at SS and 304.2 ps at FF, 49.6 and 29.9 ps of skew, and 4.1
ps between neighbouring tile clock pins. The top's drop at the worst bump
row offset was 1.39% (5 um). The spare check passed at both levels, the scan
shift simulation flushed every chain of both routed netlists with no error,
and the four-state reset checks passed at both levels.

3. The top's cells by class
===========================

``make engine-classes`` on the routed top gave the counts below against
release 1.2.

+---------------------+-----------+-----------+
| Class, routed       | 1.2       | 1.3       |
+=====================+===========+===========+
| synthesis           |    36,033 |    35,389 |
+---------------------+-----------+-----------+
| spare cells         |         0 |       760 |
+---------------------+-----------+-----------+
| port buffers        |     1,697 |     1,706 |
+---------------------+-----------+-----------+
| electrical repair   |     7,776 |     9,283 |
+---------------------+-----------+-----------+
| setup repair        |       601 |     1,802 |
+---------------------+-----------+-----------+
| clock tree          |     1,005 |       994 |
+---------------------+-----------+-----------+
| hold buffers        |     5,128 |     5,007 |
+---------------------+-----------+-----------+
| total               |    52,240 |    54,941 |
+---------------------+-----------+-----------+

4. Not checked
==============

The DRC deck ran on windows that sign-off draws, and the SRAM, which has no
layout, is a black box in DRC and LVS. The kit has no antenna rules and no
LVS deck. Power and drop count each tile at its own workload run and the
SRAM at its typical view plus 3 mW, so they are estimates. No metal-only
fix was made on the release layouts.
