.. ============================================================================
.. release_1_1.rst -- clean sign-off run and release 1.1
.. ============================================================================

==============================
Clean sign-off and release 1.1
==============================

1. Run
======

Release 1.1 is commit be23cf8. It holds the tile's sustained workload run,
the top's new power grid and bump points, and the drop estimate and activity
checks (run record *Static drop at the sustained workload*). A fresh clone of
commit be23cf8 with an empty build folder ran ``make signoff THREADS=8``:
both levels from synthesis to GDS, the whole sign-off of each with
``--record``, and the project's own checks. Its ``--record`` wrote the figures that ``runs/signoff.csv`` already
held from the first clean run (section 1.1), so the checkout stayed without
local changes, and the release runs and the hand-off ran at the same
commit. Only after ``make
signoff`` had ended did the release runs of the tile (``-j 4``) and the
engine (``-j 8``) start, side by side on the same build, and ``make
handoff`` followed them. The steps took the times below.

+----------------------------------+----------------+----------------------+
| Step                             | Time (UTC)     | Verdict              |
+==================================+================+======================+
| ``make signoff``, from the clone | 07:47 to 08:50 | exit 0               |
+----------------------------------+----------------+----------------------+
| tile sign-off in it              | to 07:54       | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| engine sign-off in it            | 07:54 to 08:46 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| own checks in it                 | to 08:50       | all passed           |
+----------------------------------+----------------+----------------------+
| tile release run                 | 08:53 to 09:07 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| engine release run               | 08:53 to 09:39 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| ``make handoff``                 | 09:39 to 09:40 | exit 0, MODEL CHECK  |
|                                  |                | PASS                 |
+----------------------------------+----------------+----------------------+

The verdict lines of ``make signoff``::

    SIGNOFF PASS gemm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS
    CLOCK CHECK PASS
    worst 1.45% at a row offset of 5 um, limit 2.5%
    DROP OFFSETS PASS
    TILE ACTIVITY PASS
    signoff-own: flat timing, clock tree, bump rows, tile activity, scan shift and reset checks passed

and of the release runs::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone has no copy of the locked limits beside it, so ``lock`` had nothing
to compare there. CI compares them on every landing.

The hand-off wrote 41 files with their manifest, which names commit be23cf8
without local changes. Its check of the engine's timing model against flat
timing at seven ports ends::

    On its own terms (no drivers, no clock uncertainty, outputs without derate) the model matches flat
    timing within 0.57 ps at every port above and both corners (tolerance 1 ps).
    MODEL CHECK PASS

and its throughput file holds the workload's figures::

    FIGURE macs_per_cycle 512.00
    FIGURE stall_cycles 0

The release runs drew the same mutants as ``make signoff`` and caught 29 of
30 at each level.

1.1 The first clean run
-----------------------

The same steps had run before from a clone of commit e89eecb (run
clean-signoff-e89eecb). ``make signoff`` passed at both levels with every own
check, in 68 minutes, and so did the release runs of both levels at commit
6ae2978, which added the recorded figures (a first start of those, on the
clone still at e89eecb with the recorded file changed, was stopped within
half a minute). ``make handoff`` then stopped at once::

    FLAT TIMING ERROR: 3_pdn.odb is newer than final.v: the top is being rebuilt

In the clean build the stamp of the engine's copy of the tile views had
hashed the tile's Liberty and abstract before they existed::

    sha256sum: build/tile/views/gemm_tile_ss.lib: No such file or directory

The new bump row check of ``make signoff``, the first own check that asks
make for the routed top, found the stamp changed and rebuilt the top from
synthesis to placement. Every file came out as before (the synthesized
netlist, ``3_pdn.def`` and ``7_place.def`` matched the first build byte for
byte), and the content stamps stopped the rebuild at the clock tree, but the
newer files made flat timing refuse the build. The clean run of release 1.0
shows the same three lines, without effect, because no later step asked for
the top there. The tile's views and database are now order-only
prerequisites of that stamp (commit be23cf8), and the whole sequence ran
again from a fresh clone.

2. Figures
==========

The sign-off figures of both levels in ``make signoff`` are listed below
against those of release 1.0; ``runs/signoff.csv`` holds the recorded ones.

+------------------------------+-----------------------+-----------------------+
| Figure                       | ``gemm_tile``         | ``gemm_engine``       |
|                              | 1.0 / 1.1             | 1.0 / 1.1             |
+==============================+=======================+=======================+
| setup slack, SS              | +32.2 / +32.2 ps      | +104.4 / +102.5 ps    |
+------------------------------+-----------------------+-----------------------+
| hold slack, FF               | +14.3 / +14.3 ps      | +13.7 / +13.8 ps      |
+------------------------------+-----------------------+-----------------------+
| clock latency, SS            | 199.2 / 199.2 ps      | 444.1 / 448.0 ps      |
+------------------------------+-----------------------+-----------------------+
| clock skew                   | 8.6 / 8.6 ps          | 32.8 / 31.0 ps        |
+------------------------------+-----------------------+-----------------------+
| port skew                    | 4.4 / 4.4 ps          | 19.7 / 17.1 ps        |
+------------------------------+-----------------------+-----------------------+
| clock slew, TT               | 38.9 / 38.9 ps        | 38.5 / 38.7 ps        |
+------------------------------+-----------------------+-----------------------+
| power, workload at TT        | 5.86 / 9.28 mW        | 118.8 / 173.6 mW      |
|                              |                       | (estimate)            |
+------------------------------+-----------------------+-----------------------+
| static drop, % of 0.7 V      | 0.17% / 0.25%         | VDD 2.45% / 0.96%,    |
|                              |                       | VSS 1.25% / 0.80%     |
|                              |                       | (estimate)            |
+------------------------------+-----------------------+-----------------------+
| cells, placed and routed     | 22,003 / 22,003       | 54,406 / 54,293       |
+------------------------------+-----------------------+-----------------------+
| synthesized cells            | 20,033 / 20,033       | 36,169 / 36,169       |
+------------------------------+-----------------------+-----------------------+
| mutants of the draw, all /   | 30 of 30, 20 of 20 /  | 29 of 30, 20 of 20 /  |
| control                      | 29 of 30, 20 of 20    | 29 of 30, 20 of 20    |
+------------------------------+-----------------------+-----------------------+
| lines and branches covered   | 97.4% / 96.0%, same   | 99.5% / 99.5%, same   |
+------------------------------+-----------------------+-----------------------+
| throughput at R = 8K         |                       | 512 MACs a cycle, 0   |
|                              |                       | stall cycles, same    |
+------------------------------+-----------------------+-----------------------+
| router and DRC violations    | 0 / 0, same           | 0 / 0, same           |
+------------------------------+-----------------------+-----------------------+

The tile's layout is that of release 1.0, file for file, so its timing is
unchanged; its power, drop and mutant draw come from the new workload run.
The engine's placement and clock tree are those of release 1.0 cell for
cell, and only the grid and the routing differ. Each level's draw of 30
mutants left one survivor on a clock gate's test input, as the
specification lists in section 8.2; the tile's draw in release 1.0 had set
the same mutant aside.

Flat timing of all 16 routed tiles with the routed top met at both corners
in both modes: setup +16.2 ps at SS (inside a tile), hold +14.0 ps at FF,
the outputs +122.6 ps and the inputs +80.5 ps at SS. All 48 neighbour pairs
of the hops and 12 of the scan chains met, the least setup +632.9 ps (drain,
SS) and the least hold +66.8 ps (A, FF). The clock check across both levels
gave 469.3 ps of insertion at SS and 305.2 ps at FF, 36.2 and 23.2 ps of
skew, and 4.8 ps between neighbouring tile clock pins. The scan shift
simulation flushed every chain of both routed netlists with no error, and
the four-state reset checks passed at both levels.

3. The top's cells by class
===========================

``make engine-classes`` on the routed top gave the counts below against
release 1.0 (run record *Top cells by class and hold buffer causes*).

+---------------------+-----------+-----------+
| Class, routed       | 1.0       | 1.1       |
+=====================+===========+===========+
| synthesis           |    35,701 |    35,701 |
+---------------------+-----------+-----------+
| port buffers        |     1,708 |     1,708 |
+---------------------+-----------+-----------+
| electrical repair   |     6,553 |     6,550 |
+---------------------+-----------+-----------+
| setup repair        |     1,235 |     1,235 |
+---------------------+-----------+-----------+
| clock tree          |     1,364 |     1,364 |
+---------------------+-----------+-----------+
| hold buffers        |     7,845 |     7,735 |
+---------------------+-----------+-----------+
| total               |    54,406 |    54,293 |
+---------------------+-----------+-----------+

The hold buffers stand on the operand port registers (3,277), between
registers (3,075), on scan shift (1,094), at the tile pins (137) and on the
command and other port registers (152). The placed and clock tree stages
gave the same counts as in release 1.0, and the 110 fewer hold buffers come
from repair on the new routing.

4. Not checked
==============

The DRC deck ran on windows that sign-off draws, 245 of the die's 1,224 and
36 of the tile's 64, not the whole die. The kit has no LVS deck and no
antenna rules, so LVS traced metal and vias to the cells' pins and antennas
were not checked. Power, drop and paths through the history SRAM rest on the
tiles' own runs and on the SRAM's typical view, so they are estimates.
