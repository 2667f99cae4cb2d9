.. ============================================================================
.. release_1_4.rst -- clean sign-off run and release 1.4
.. ============================================================================

==============================
Clean sign-off and release 1.4
==============================

1. Run
======

Release 1.4 is commit 744a39d. It ships release 1.3's tile and release
1.3's top with the NOP patched in metal and vias (run record *Release 1.4
NOP patch*). A fresh clone of that commit with an empty build folder ran
``make signoff THREADS=8``: the tile and release 1.3's top from synthesis to
GDS, the ECO on that top from its routed database, the whole sign-off of
the tile, of release 1.3's top and of the patched top with ``--record``, and
the project's own checks of both tops. Every recorded figure came out as
``runs/signoff.csv`` held it, and the clone had no local change afterwards
(``git status --short`` printed nothing). The release runs of the three
configurations started after ``make signoff`` had ended, side by side on the
same build (tile ``-j 3``, the two tops ``-j 6`` each), and ``make handoff``
followed them, all at commit 744a39d (run release-1.4). The steps took the
times below.

+--------------------------------------+----------------+----------------------+
| Step                                 | Time (UTC)     | Verdict              |
+======================================+================+======================+
| ``make signoff``, from the clone     | 02:38 to 04:09 | exit 0               |
+--------------------------------------+----------------+----------------------+
| tile, synthesis to GDS and sign-off  | 02:38 to 02:44 | SIGNOFF PASS         |
+--------------------------------------+----------------+----------------------+
| release 1.3's top, synthesis to GDS  | 02:44 to 02:48 |                      |
+--------------------------------------+----------------+----------------------+
| its sign-off                         | 02:48 to 03:26 | SIGNOFF PASS         |
+--------------------------------------+----------------+----------------------+
| the ECO, patched synthesis and the   | 03:26          |                      |
| layout stages                        |                |                      |
+--------------------------------------+----------------+----------------------+
| its sign-off                         | 03:26 to 04:05 | SIGNOFF PASS         |
+--------------------------------------+----------------+----------------------+
| own checks of both tops              | 04:05 to 04:09 | all passed           |
+--------------------------------------+----------------+----------------------+
| tile release run                     | 04:32 to 04:49 | SIGNOFF PASS         |
+--------------------------------------+----------------+----------------------+
| release 1.3's top, release run       | 04:32 to 05:29 | SIGNOFF PASS         |
+--------------------------------------+----------------+----------------------+
| patched top, release run             | 04:32 to 05:30 | SIGNOFF PASS         |
+--------------------------------------+----------------+----------------------+
| ``make handoff``                     | 05:30 to 05:31 | exit 0, MODEL CHECK  |
|                                      |                | PASS                 |
+--------------------------------------+----------------+----------------------+

The verdict lines of ``make signoff``::

    SIGNOFF PASS gemm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  frozen       17 of 17 items passed, 194 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS gemm_engine_nop: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    FLAT TIMING PASS
    CLOCK CHECK PASS
    worst 1.39% at a row offset of 5 um, limit 2.5%
    DROP OFFSETS PASS
    TILE ACTIVITY PASS
    SPARE CHECK PASS
    SPARE CHECK PASS
    signoff-own: flat timing, clock tree, bump rows, tile activity, power breakdown, spare cells, scan shift and reset checks passed
    FLAT TIMING PASS
    CLOCK CHECK PASS
    worst 1.39% at a row offset of 5 um, limit 2.5%
    DROP OFFSETS PASS
    SPARE CHECK PASS
    eco-bench-base: every case fails on release 1.3
    eco-own: flat timing, clock tree, bump rows, power breakdown, spare cells, scan shift, reset checks and the NOP cases on the routed netlist and on release 1.3 passed

The release runs, whose record check compared the figures with
``runs/signoff.csv``, ended::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gemm_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gemm_engine_nop: 30 passed; not applicable: lock, antenna, rebuilt, faults

The first release runs, started at 04:09, stopped at 04:30 with ``OSError:
[Errno 28] No space left on device``, when the disk filled with the build
folders of earlier clones. Those folders were removed, and the three runs
were started again at 04:32 on the same build, with nothing else changed.

The hand-off wrote 44 files with their manifest, which names commit 744a39d
without local changes (``hand-off of gemm_engine at 744a39d, 44 files``):
the tile's views, database and DEF, release 1.4's top (the patched
database, DEF, GDS, netlist, SPEF, constraints of each mode, abstract and
Liberty at SS and FF), the flat reports, the throughput of the patched bench
and ``masks.txt``. Its check of the top's timing model against flat timing
at seven ports ends::

    On its own terms (no drivers, no clock uncertainty, outputs without derate) the model matches flat
    timing within 0.67 ps at every port above and both corners (tolerance 1 ps).
    MODEL CHECK PASS

and ``masks.txt`` names the layers that change against release 1.3::

       layer  name              shapes removed  shapes added
       19/0   M1 drawing                    26            31
       20/0   M2 drawing                    81           124
       21/0   V1 drawing                    26            31
       25/0   V2 drawing                    18            44
       30/0   M3 drawing                    53           160
       35/0   V3 drawing                    10            53
       40/0   M4 drawing                    15            83
    7 layers change, 20 layers of the top cell are unchanged; placed cells unchanged

2. Exact rebuild
================

The clone's routed databases, DEFs, netlists and parasitics of the tile, of
release 1.3's top and of the patched top, and the patched RTL's netlist,
equal those of the working build byte for byte, and so do the flat timing,
clock and power reports of the patched top. After the hand-off, the ECO's route and finish
stages ran once more in the clone from the same base at four threads, and
gave the same database, DEF, netlist and parasitics byte for byte.

3. Not checked
==============

The clone has no copy of the locked limits beside it, so ``lock`` had
nothing to compare there, and ``make signoff`` counts 29 checks of the
patched top there against 30 in the working build. CI compares the limits on every landing.
The floorplan and hop wire check of the patched top (``make
eco-check-routed``) joined ``make eco-own`` after this commit, and passed on
the same layout in the working build.
