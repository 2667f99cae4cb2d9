.. ============================================================================
.. release_1_2.rst -- clean sign-off run and release 1.2
.. ============================================================================

==============================
Clean sign-off and release 1.2
==============================

1. Run
======

Release 1.2 is commit a75c2a4. It holds the power recovery of both levels
and the top's new clock gates (run record *Power recovery at the sustained
workload*). A fresh clone of that commit with an empty build folder ran
``make signoff THREADS=8``: both levels from synthesis to GDS, the whole
sign-off of each with ``--record``, and the project's own checks. Every
recorded figure came out as ``runs/signoff.csv`` held it, and the clone had
no local change afterwards (``git status --short`` printed nothing). The
release runs of the tile (``-j 4``) and the engine (``-j 8``) started after
``make signoff`` had ended, side by side on the same build, and ``make
handoff`` followed them, all at commit a75c2a4 (run release-1.2-a75c2a4).
The steps took the times below.

+----------------------------------+----------------+----------------------+
| Step                             | Time (UTC)     | Verdict              |
+==================================+================+======================+
| ``make signoff``, from the clone | 16:53 to 17:56 | exit 0               |
+----------------------------------+----------------+----------------------+
| tile sign-off in it              | to 17:01       | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| engine sign-off in it            | 17:06 to 17:53 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| own checks in it                 | to 17:56       | all passed           |
+----------------------------------+----------------+----------------------+
| tile release run                 | 17:56 to 18:08 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| engine release run               | 17:56 to 18:44 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| ``make handoff``                 | 18:44 to 18:45 | exit 0, MODEL CHECK  |
|                                  |                | PASS                 |
+----------------------------------+----------------+----------------------+

The verdict lines of ``make signoff``::

    SIGNOFF PASS gemm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS
    CLOCK CHECK PASS
    worst 1.37% at a row offset of 5 um, limit 2.5%
    DROP OFFSETS PASS
    TILE ACTIVITY PASS
    signoff-own: flat timing, clock tree, bump rows, tile activity, power breakdown, scan shift and reset checks passed

and of the release runs, whose record check compared the figures with
``runs/signoff.csv``::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gemm_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone has no copy of the locked limits beside it, so ``lock`` had nothing
to compare there. CI compares them on every landing.

The hand-off wrote 41 files with their manifest, which names commit a75c2a4
without local changes (``hand-off of gemm_engine at a75c2a4, 41 files``).
Its check of the engine's timing model against flat timing at seven ports
ends::

    On its own terms (no drivers, no clock uncertainty, outputs without derate) the model matches flat
    timing within 0.71 ps at every port above and both corners (tolerance 1 ps).
    MODEL CHECK PASS

and its throughput file holds the workload's figures::

    FIGURE macs_per_cycle 512.00
    FIGURE stall_cycles 0

The release runs drew the same mutants as ``make signoff``: the tile caught
29 of 30 and 20 of 20, the engine 29 of 30 and 18 of 20.

1.1 The run of commit 7a7ea41
-----------------------------

The same steps had run from a fresh clone of commit 7a7ea41 (run
release-1.2 in ``runs/runs.csv``), from 14:32 to 16:17 UTC on the same
day as the run above. ``make signoff`` passed at both levels with every own check,
but its ``--record`` wrote the engine's figures anew, since the job table's
registers had been renamed after the last recorded run. Commit d5c1e90 adds
that file and nothing else, and the release runs (SIGNOFF PASS, 27 and 29
checks) and ``make handoff`` ran at d5c1e90 on the same build. The layouts,
verdicts and figures equal those of the run of a75c2a4 above; only the
commit of ``make signoff`` differed from that of the release runs, which
the run of a75c2a4 removes.

1.2 The first clean run
-----------------------

The same steps had run before from a clone of commit a2808a1 (run
clean-signoff-a2808a1). The tile passed, but the top's clock tree stage
stopped::

    Error: cts.tcl, 309 engine_layout: ENGINE_ACTIVITY names no workload dump

The stages behind the top's placement price power by the engine's workload
dump and hashed it into their stamps, but did not ask make for it, and in
the working build it had always been there. Commit 7a7ea41 makes it a
prerequisite of those stages, and the whole sequence ran again from a fresh
clone.

2. Figures
==========

The sign-off figures of both levels in ``make signoff`` of commit a75c2a4,
equal to those of commit 7a7ea41, are listed below against those of release
1.1; ``runs/signoff.csv`` holds the recorded ones.

+------------------------------+-----------------------+-----------------------+
| Figure                       | ``gemm_tile``         | ``gemm_engine``       |
|                              | 1.1 / 1.2             | 1.1 / 1.2             |
+==============================+=======================+=======================+
| setup slack, SS              | +32.2 / +43.6 ps      | +102.5 / +22.8 ps     |
+------------------------------+-----------------------+-----------------------+
| hold slack, FF               | +14.3 / +14.1 ps      | +13.8 / +9.8 ps       |
+------------------------------+-----------------------+-----------------------+
| clock latency, SS            | 199.2 / 205.1 ps      | 448.0 / 449.9 ps      |
+------------------------------+-----------------------+-----------------------+
| clock skew                   | 8.6 / 13.1 ps         | 31.0 / 46.5 ps        |
+------------------------------+-----------------------+-----------------------+
| port skew                    | 4.4 / 8.3 ps          | 17.1 / 24.4 ps        |
+------------------------------+-----------------------+-----------------------+
| clock slew, TT               | 38.9 / 40.2 ps        | 38.7 / 41.2 ps        |
+------------------------------+-----------------------+-----------------------+
| power, workload at TT        | 9.28 / 8.37 mW        | 173.6 / 157.0 mW      |
|                              |                       | (estimate)            |
+------------------------------+-----------------------+-----------------------+
| static drop, % of 0.7 V      | 0.25% / 0.19%         | VDD 0.96% / 0.92%,    |
|                              |                       | VSS 0.80% / 0.73%     |
|                              |                       | (estimate)            |
+------------------------------+-----------------------+-----------------------+
| cells, placed and routed     | 22,003 / 22,145       | 54,293 / 52,240       |
+------------------------------+-----------------------+-----------------------+
| synthesized cells            | 20,033 / 20,288       | 36,169 / 36,181       |
+------------------------------+-----------------------+-----------------------+
| mutants of the draw, all /   | 29 of 30, 20 of 20 /  | 29 of 30, 20 of 20 /  |
| control                      | 29 of 30, 20 of 20    | 29 of 30, 18 of 20    |
+------------------------------+-----------------------+-----------------------+
| lines and branches covered   | 97.4% / 96.0%, same   | 99.5% / 99.5%, 99.6%  |
|                              |                       | / 99.5%               |
+------------------------------+-----------------------+-----------------------+
| throughput at R = 8K         |                       | 512 MACs a cycle, 0   |
|                              |                       | stall cycles, same    |
+------------------------------+-----------------------+-----------------------+

The engine's two control survivors are the job table's write select inside
a gated entry and ``job_done_ready`` in the amax unit's ``job_accept``
(specification, section 8.2). The benches were locked for this release.

Flat timing of all 16 routed tiles with the routed top met at both corners
in both modes: setup +11.7 ps at SS and hold +14.7 ps at FF, the inputs
+28.9 ps and the outputs +77.3 ps at SS. All 48 neighbour pairs of the hops
and 12 of the scan chains met, the least setup +523.8 ps (A, SS) and the
least hold +78.7 ps (drain, FF). The clock check across both levels gave
478.1 ps of insertion at SS and 313.9 ps at FF, 53.6 and 37.7 ps of skew,
and 4.3 ps between neighbouring tile clock pins. The scan shift simulation
flushed every chain of both routed netlists with no error, and the
four-state reset checks passed at both levels.

3. The top's cells by class
===========================

``make engine-classes`` on the routed top gave the counts below against
release 1.1 (run record *Top cells by class and hold buffer causes*).

+---------------------+-----------+-----------+
| Class, routed       | 1.1       | 1.2       |
+=====================+===========+===========+
| synthesis           |    35,701 |    36,033 |
+---------------------+-----------+-----------+
| port buffers        |     1,708 |     1,697 |
+---------------------+-----------+-----------+
| electrical repair   |     6,550 |     7,776 |
+---------------------+-----------+-----------+
| setup repair        |     1,235 |       601 |
+---------------------+-----------+-----------+
| clock tree          |     1,364 |     1,005 |
+---------------------+-----------+-----------+
| hold buffers        |     7,735 |     5,128 |
+---------------------+-----------+-----------+
| total               |    54,293 |    52,240 |
+---------------------+-----------+-----------+

The hold buffers stand on the operand port registers (3,178), between
registers (1,019), on scan shift (648), at the tile pins (162) and on the
command and other port registers (121).

4. Not checked
==============

The DRC deck ran on windows that sign-off draws, and the SRAM, which has no
layout, is a black box in DRC and LVS. The kit has no antenna rules and no
LVS deck. Power and drop count each tile at its own workload run and the
SRAM at its typical view plus 3 mW, so they are estimates.
