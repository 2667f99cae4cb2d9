.. ============================================================================
.. release_2_0.rst -- clean sign-off run and release 2.0
.. ============================================================================

==============================
Clean sign-off and release 2.0
==============================

1. Run
======

Release 2.0 is commit 518d84b. It ships release 1.3's tile and a new top
from every layer: the NOP of opcode 0x00 in the RTL (it was a metal patch
in release 1.4), and the layout flow whose layout-added cells were recovered
at their causes (run record *Layout-added cells by cause*).

A fresh clone of commit 53f5490 with an empty build folder ran ``make
signoff THREADS=8``: the tile and the top from synthesis to GDS, the whole
sign-off of both with ``--record``, and the project's own checks. Its only
local change afterwards was ``runs/signoff.csv``, with the top's new
figures; the tile's figures came out as recorded. That file was committed
in the clone and the clone rebased onto commit 75bf306, which had landed on
main meanwhile and holds run records only (no file that a build reads);
that gave commit 518d84b, with no local change (``git status --short``
printed nothing). The release runs of both levels started after ``make
signoff`` had ended, side by side on the same build (tile ``-j 3``, top
``-j 6``), and ``make handoff`` followed them, all at commit 518d84b (run
release-2.0). The steps took the times below.

+--------------------------------------+----------------+----------------------+
| Step                                 | Time (UTC)     | Verdict              |
+======================================+================+======================+
| ``make signoff``, from the clone     | 16:53 to 18:27 | exit 0               |
+--------------------------------------+----------------+----------------------+
| tile, synthesis to GDS               | 16:53 to 16:56 |                      |
+--------------------------------------+----------------+----------------------+
| its sign-off                         | 16:56 to 17:06 | SIGNOFF PASS         |
+--------------------------------------+----------------+----------------------+
| top, synthesis to GDS                | 17:06 to 17:13 |                      |
+--------------------------------------+----------------+----------------------+
| its sign-off                         | 17:13 to 18:22 | SIGNOFF PASS         |
+--------------------------------------+----------------+----------------------+
| own checks                           | 18:22 to 18:27 | all passed           |
+--------------------------------------+----------------+----------------------+
| tile release run                     | 18:34 to 18:59 | SIGNOFF PASS         |
+--------------------------------------+----------------+----------------------+
| top release run                      | 18:34 to 20:12 | SIGNOFF PASS         |
+--------------------------------------+----------------+----------------------+
| ``make handoff``                     | 20:21 to 20:23 | exit 0, MODEL CHECK  |
|                                      |                | PASS                 |
+--------------------------------------+----------------+----------------------+

The top's sign-off and its release run shared the machine with other runs
(the rebuilds of section 2 and the side-by-side build of run record
*Layout-added cells by cause*, section 10), so their times are no measure
of the flow.

The verdict lines of ``make signoff``::

    SIGNOFF PASS gemm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    FLAT TIMING PASS
    CLOCK CHECK PASS
    worst 1.38% at a row offset of 5 um, limit 2.5%
    DROP OFFSETS PASS
    TILE ACTIVITY PASS
    SPARE CHECK PASS
    SPARE CHECK PASS
    signoff-own: flat timing, clock tree, bump rows, tile activity, power breakdown, spare cells, scan shift and reset checks passed

The top's sign-off ran its fault check, which plants faulty RTL copies of
the NOP cases' timing checks (``tests/faults/``): 2 of 2 passed.

The release runs (``signoff run signoff/NAME.toml --release``), whose
record check compared the figures with ``runs/signoff.csv``, ended::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gemm_engine: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The hand-off wrote 43 files with their manifest, which names commit 518d84b
without local changes (``hand-off of gemm_engine at 518d84b, 43 files``):
the tile's views, database and DEF, release 2.0's top (database, DEF, GDS,
netlist, SPEF, constraints of each mode, abstract and Liberty at SS and FF),
the flat reports and the throughput of the workload (512.00
multiply-accumulates a cycle, no stall). Its check of the top's timing
model against flat timing at seven ports ends::

    On its own terms (no drivers, no clock uncertainty, outputs without derate) the model matches flat
    timing within 0.77 ps at every port above and both corners (tolerance 1 ps).
    MODEL CHECK PASS

2. Exact rebuild and the tile
=============================

A second clone of commit 518d84b built the tile and the top again with
``make gds-engine THREADS=8``, beside the release runs (run second-2.0). The
top's synthesis netlist and its placed, clock tree, routed and final
databases, DEF, netlist and parasitics equal those of the release clone byte
for byte, and so do the tile's. The GDS files differ only in their header
dates: KLayout's layout comparison found the two tops' GDS equal.

The tile is release 1.3's. A clone of commit 5387895 (release 1.3) built
its tile at eight threads (run tile-1.3-rebuild): its database, DEF,
netlist and parasitics equal the release clone's byte for byte, and its GDS
equals it by KLayout's comparison.

3. Figures against release 1.4
==============================

From the release clone's sign-off and own checks; release 1.4's figures
from its record (run release-1.4), and its top's cells and leakage from a
build of release 1.3's top from commit 5387895 in the same clone as above
(run top-1.3-rebuild: 54,941 cells, the classes as recorded), whose cells
the metal patch of release 1.4 left as they were.

+--------------------------------------+--------------+--------------+
| Figure (top)                         | Release 1.4  | Release 2.0  |
+======================================+==============+==============+
| setup slack at SS                    | +55.8 ps     | +67.7 ps     |
+--------------------------------------+--------------+--------------+
| hold slack at FF                     | +9.1 ps      | +13.8 ps     |
+--------------------------------------+--------------+--------------+
| flat array, setup at SS / hold at FF | +34.2 / +11.3| +45.7 / +14.5|
|                                      | ps           | ps           |
+--------------------------------------+--------------+--------------+
| clock insertion at SS, skew at SS,   | 474.5, 49.6, | 476.6, 63.8, |
| neighbouring tile pins (ps)          | 4.1          | 5.6          |
+--------------------------------------+--------------+--------------+
| cells after routing                  | 54,941       | 47,380       |
+--------------------------------------+--------------+--------------+
| cell area                            | 9,398.4 um2  | 8,828.2 um2  |
+--------------------------------------+--------------+--------------+
| power in the sustained workload      | 157.14 mW    | 156.68 mW    |
| (engine, TT)                         |              |              |
+--------------------------------------+--------------+--------------+
| power of the top's own cells         | 17.52 mW     | 17.06 mW     |
+--------------------------------------+--------------+--------------+
| leakage of the top's own cells at TT | 17.2 uW      | 13.7 uW      |
+--------------------------------------+--------------+--------------+
| static drop, worst rail / worst bump | 0.92% /      | 0.93% /      |
| row offset                           | 1.39%        | 1.38%        |
+--------------------------------------+--------------+--------------+
| wire length                          | 466,120 um   | 472,600 um   |
+--------------------------------------+--------------+--------------+

The power and leakage of the top's own cells are the sums of sign-off's
power table (``power/instances.tsv``, TT) over every instance but the tiles
and the SRAM; for release 1.3's top the same power step ran alone (``signoff
run --only power``) and the check itself then failed for want of the tile's
report, after it had written the table. Leakage at SS, which sign-off does
not report, was not measured.

The top's cells by class (``make engine-classes``):

+---------------------+-------------+-------------+
| Class, routed       | Release 1.4 | Release 2.0 |
+=====================+=============+=============+
| synthesis           |      35,389 |      36,587 |
+---------------------+-------------+-------------+
| spare cells         |         760 |         880 |
+---------------------+-------------+-------------+
| port buffers        |       1,706 |       1,827 |
+---------------------+-------------+-------------+
| electrical repair   |       9,283 |       2,804 |
+---------------------+-------------+-------------+
| setup repair        |       1,802 |           0 |
+---------------------+-------------+-------------+
| clock tree          |         994 |       1,088 |
+---------------------+-------------+-------------+
| hold buffers        |       5,007 |       4,194 |
+---------------------+-------------+-------------+
| total               |      54,941 |      47,380 |
+---------------------+-------------+-------------+

Release 2.0's hold buffers by path: operand port registers 1,883, register
to register 801, tile pins 721, scan shift 630, command and other port
registers 87, other 72.

The floorplan and hop wire check of the routed top (``scripts/engine_check.py``
as ``make engine-check-routed`` calls it, run in the release clone) passed:
16 tiles at a 79.92 um pitch, 1,828 pins on their edges and tracks, 3,984
tile-to-tile nets each one straight wire on its pins' layer and track, four
chains of 3,878 flops with an enable tree of 757 nets. The top's SLVT share
is 0% (``scripts/vt_share.py``: RVT 93.6%, LVT 6.4%).

4. Not checked
==============

The clone has no copy of the locked limits beside it, so ``lock`` had
nothing to compare there; CI compares the limits on every landing. The DRC
deck ran on windows that sign-off draws, and the SRAM, which has no layout,
is a black box in DRC and LVS. The kit has no antenna rules and no LVS
deck. Power and drop count each tile at its own workload run and the SRAM
at its typical view plus 3 mW, so they are estimates.
