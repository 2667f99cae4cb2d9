.. ============================================================================
.. engine_static_drop.rst -- the top's drop at the sustained workload
.. ============================================================================

=========================================
Static drop at the sustained workload
=========================================

1. Starting point
=================

On the layout of release 1.0, sign-off's drop check gave the top 2.45% on VDD
(17.2 mV of 0.7 V) against its 2.5% share, and 1.25% on VSS. The worst VDD
point was the history SRAM's own pin at (5.3, 336.5) um, and the next worst
cells, beside it in the north-west corner, dropped 13.9 mV. Each tile counted
at 5.86 mW, the power of the tile bench's first run (``+test=tile``, seed 1),
which places pairs of n = 1 to 9 with random gaps, resets and directed
operands. That is not what a tile sees in the engine's sustained workload.

2. Tile power at the sustained workload
=======================================

The tile bench gained the run ``+test=workload``: 48 pairs of n = 8 back to
back, both blocks interleaved, random finite E4M3 operands at full rate (the
engine's workload run uses E4M3 operands in both of its jobs, and its second
job casts to E5M2), and the eight drain words of tile rows 2 and 3 behind the
tile's own four, as tile (1, c) of the array passes them. Sign-off takes a
block's power from its run named ``workload``, so this run now sets the
tile's power. ``make tile-activity`` (``scripts/tile_activity.py``) dumps the
tile run and the engine's workload run on the RTL and compares the toggle
rates per bit and cycle over pairs 4 to 35 (512 cycles, 16.00 cycles a pair
in every dump). The rates are listed below (run tile-activity-workload).

+--------------+------+----------+--------------+-------+--------------+-------------------+
| Group        | Bits | Tile run | Engine (1,1) | Ratio | Engine (3,3) | Ratio             |
+==============+======+==========+==============+=======+==============+===================+
| A hop        | 268  | 0.4839   | 0.4753       | 1.018 | 0.4752       | 1.018             |
+--------------+------+----------+--------------+-------+--------------+-------------------+
| B hop        | 256  | 0.4907   | 0.4900       | 1.001 | 0.4892       | 1.003             |
+--------------+------+----------+--------------+-------+--------------+-------------------+
| drain        | 134  | 0.2126   | 0.2160       | 0.984 | 0.0519       | 4.099, not judged |
+--------------+------+----------+--------------+-------+--------------+-------------------+
| lane         | 1744 | 0.2809   | 0.2809       | 1.000 | 0.2828       | 0.993             |
+--------------+------+----------+--------------+-------+--------------+-------------------+
| accumulators | 384  | 0.1266   | 0.1278       | 0.990 | 0.1248       | 1.014             |
+--------------+------+----------+--------------+-------+--------------+-------------------+

Tile (3, 3) lies on the south row and passes no drain words, so its drain
group is shown and not judged. The check fails when a judged ratio lies
outside 0.9 to 1.1. Pointed at ``+test=tile`` seed 1 it failed with nine
groups outside (A 0.690, B 0.664, drain 2.001, lane 0.300, accumulators 0.446
against tile (1, 1)). It also failed on a missing dump, a dump cut short with
a line it could not read, a group that matched no signal and a window longer
than the run.

Sign-off's power check of the routed tile gave the figures below on the new
run and on the old first run, both on the layout of release 1.0 (runs
tile-power-workload and tile-power-seed1).

======================  ==========  ==========
Figure (mW, TT)         workload    seed 1
======================  ==========  ==========
power                   9.28        5.86
internal                4.99        3.07
switching               4.28        2.78
leakage                 0.01        0.01
clock                   0.94        0.59
sequential              3.13        1.85
combinational           5.20        3.41
======================  ==========  ==========

The run's power is averaged over the whole run, which includes about 12
cycles of reset and 20 of drain at its end, so the steady figure lies
slightly above it.

3. Causes and fixes
===================

Each grid was judged with the router's own analysis (``make engine-drop``,
``flow/engine/drop.tcl``) before it was routed. The analysis feeds each rail
at the bump points of a sign-off configuration only, counts each tile at its
sign-off power and the SRAM at its typical view's power plus 3 mW, and gives
every other cell the power of release 1.0's engine sign-off. Each candidate
grid was built by the grid script on the routed layout of release 1.0, so
the cells stay where they were. On that layout and grid it gave 2.44% on VDD
against sign-off's 2.45%, and 1.00% on VSS against 1.25%.

At 9.28 mW a tile the release grid reaches the top's whole share on VDD. The
drop had three causes, each fixed in turn:

1. M8, 2 um straps every 10 um on each rail, carried the current between the
   M9 bands and the M7 straps with 40% of its tracks. M8 and M9 carry no
   signal at the top, so M8 now runs at the closest pitch that its spacing
   rule allows for 2 um straps (1 um apart), every 6 um on each rail.
2. The SRAM's 96-nm M4 supply pins were joined by 0.12-um M5 straps every
   2.7 um and M6 straps every 5.4 um of each rail, and its whole current
   entered the grid through them. Its own grid now has M5 straps of 0.216 um
   every 1.35 um and M6 straps every 2.7 um. The SRAM is 8.36 um wide and has
   its signal pins on its east edge, outside the straps.
3. The M9 bands began 10.5 um from the west edge, so only six VDD bands fit,
   and the east strip beyond x = 300 um had no VDD bump, while the VSS rows
   began 50 um from the south edge. The bands now begin 3.14 um from the
   west edge, which leaves room at the east edge for a seventh VDD band of two
   straps, and the bump rows were laid out again: VDD at y = 5 + 50j (eight
   rows) and VSS at y = 30 + 50j (seven rows). The integration notes bind the
   chip to this grid in x (section 6.3).

A fifth M9 strap in every band changed nothing: the drop lay below M9. An
added M7 strap over the SRAM took off 0.1 mV and was not kept. The runs are
listed below, each with the tiles at 9.28 mW.

+--------------------+------------------------------------+------------+------------+--------------------------+
| Run                | Grid                               | VDD        | VSS        | Worst point              |
+====================+====================================+============+============+==========================+
| drop-a0-release    | release 1.0                        | 2.50%      | 1.22%      | SRAM pin, 17.5 mV        |
+--------------------+------------------------------------+------------+------------+--------------------------+
| drop-a1b-m9-five   | five M9 straps a band              | 2.50%      | 1.15%      | SRAM pin, 17.5 mV        |
+--------------------+------------------------------------+------------+------------+--------------------------+
| drop-a1-m8         | M8 every 6 um                      | 1.64%      | 0.97%      | SRAM pin, 11.5 mV        |
+--------------------+------------------------------------+------------+------------+--------------------------+
| drop-a2-sram       | and the SRAM's M5 and M6           | 1.22%      | 0.97%      | SRAM pin, 8.5 mV         |
+--------------------+------------------------------------+------------+------------+--------------------------+
| drop-a3-bands      | and the bands and bump rows moved  | 0.91%      | 0.84%      | SRAM pin, 6.4 mV         |
+--------------------+------------------------------------+------------+------------+--------------------------+
| drop-routed-1.1    | routed again with the new grid     | 0.91%      | 0.84%      | SRAM pin, 6.4 mV         |
+--------------------+------------------------------------+------------+------------+--------------------------+

On the routed layout the same analysis gave 0.98% and 1.15% with every tile
at 20 mW, and 1.35% and 1.58% at 30 mW. The grid change moved no cell: the
top routed again with 0 router violations, setup +85.2 ps at SS and hold
+14.0 ps at FF in the layout's own reports, and 54,293 cells against the
54,406 of release 1.0 (run engine-route-grid-1.1).

4. Sign-off
===========

Sign-off's drop check in the first clean run of the new layout (``make
signoff`` at commit e89eecb, run clean-signoff-e89eecb) gave the figures
below against those of release 1.0. The percentages are of 0.7 V.

+-------------------------------+--------------------------+--------------------------+
| Figure                        | release 1.0              | release 1.1              |
+===============================+==========================+==========================+
| tile power (its own run)      | 5.86 mW (``+test=tile``, | 9.28 mW                  |
|                               | seed 1)                  | (``+test=workload``)     |
+-------------------------------+--------------------------+--------------------------+
| engine power, workload at TT  | 118.8 mW                 | 173.6 mW                 |
+-------------------------------+--------------------------+--------------------------+
| top, VDD                      | 2.45% (17.2 mV), SRAM    | 0.96% (6.72 mV), SRAM    |
|                               | pin                      | pin                      |
+-------------------------------+--------------------------+--------------------------+
| top, VSS                      | 1.25% (8.76 mV), SRAM    | 0.80% (5.63 mV), tile    |
|                               | pin                      | (3, 1) on the south row  |
+-------------------------------+--------------------------+--------------------------+
| tile, worst rail              | 0.17% (1.18 mV)          | 0.25% (1.73 mV)          |
+-------------------------------+--------------------------+--------------------------+

The lines of the drop check::

    PASS  ir           2 of 2 items passed, 829 s
            note: static, with ideal supplies: VDD at the 56 points of power.sources; VSS at the 49 points of power.sources
    Worstcase IR drop: 6.72e-03 V     Percentage drop  : 0.96 %     (VDD)
    Worstcase IR drop: 5.63e-03 V     Percentage drop  : 0.80 %     (VSS)

The top's share is 2.5% (17.5 mV), so 1.54 points are left on VDD and 1.70
on VSS, above the aim of a fifth of the share. The engine's power is 19.8 mW
of the top's own cells, 148.4 mW of the 16 tiles and 5.3 mW of the SRAM
(typical view plus 3 mW).

The picture below maps the drop of the north-west corner (x 0 to 100 um,
y 258.56 to 358.56 um) from sign-off's voltage files: VDD on the left, VSS on
the right, release 1.0 (tiles at 5.86 mW) above and release 1.1 (tiles at
9.28 mW) below. Blue is no drop and red 17.5 mV, the top's share, and the
magenta square marks each panel's worst pin. It was drawn by ``scripts/drop_map.py`` from the voltage files of the two clean runs::

    scripts/drop_map.py --window 0 258.56 100 358.56 --full 17.5 \
        --out doc/figures/engine_drop_north_west.png \
        VDD:0.7:OLD/ir/VDD.voltage.csv VSS:0.7:OLD/ir/VSS.voltage.csv \
        VDD:0.7:NEW/ir/VDD.voltage.csv VSS:0.7:NEW/ir/VSS.voltage.csv

.. image:: ../doc/figures/engine_drop_north_west.png

5. Bump rows
============

A row offset moves the bump points along the M9 straps. ``make
engine-drop-offsets`` (``scripts/drop_offsets.py``) counts the drop at ten
row offsets, 5 um apart, and fails above the top's 2.5%. It failed, as it
should, with every tile set to 60 mW (5.38% on VSS at an offset of 20 um).
In run clean-signoff-e89eecb it gave the figures below::

    row offset   0.0 um   VDD  0.91%   VSS  0.84%
    row offset   5.0 um   VDD  1.45%   VSS  0.86%
    row offset  10.0 um   VDD  1.31%   VSS  0.87%
    row offset  15.0 um   VDD  1.18%   VSS  0.98%
    row offset  20.0 um   VDD  1.07%   VSS  1.08%
    row offset  25.0 um   VDD  1.01%   VSS  0.84%
    row offset  30.0 um   VDD  0.94%   VSS  1.22%
    row offset  35.0 um   VDD  0.85%   VSS  1.12%
    row offset  40.0 um   VDD  0.85%   VSS  1.01%
    row offset  45.0 um   VDD  0.94%   VSS  0.88%
    worst 1.45% at a row offset of 5 um, limit 2.5%
    DROP OFFSETS PASS

At an offset of 5 um the VDD rows lie at y = 10 + 50j, so the eighth row no
longer fits on the straps at the north edge, and the north-west corner is fed
from 45 um further away. The worst offset stays within the aim of 2.0%.

6. Not checked
==============

The drop is static and an estimate: the tiles count at the power of their
own run, and the SRAM at its typical view plus 3 mW. The router's analysis
reads VSS up to 0.3 points worse than sign-off does on the same layout; the
cause was not found. Column offsets in x were not counted, because a column
off the grid puts a bump between the M9 bands, which the integration notes
forbid.
