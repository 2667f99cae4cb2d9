.. ============================================================================
.. tile_signoff.rst -- whole sign-off of the routed tile
.. ============================================================================

==============================
Whole sign-off of the routed tile
==============================

1. Run
======

The routed tile of the run record *First routed tile and its sign-off run*
(hold margin 16 ps) was signed off whole at commit 002376c, with the
strengthened tile bench and with the clock gates' test input held at 0 in the
functional checks (``signoff run signoff/gemm_tile.toml -j 4 --record``,
12 minutes on four cores). The verdict was SIGNOFF PASS, with 26 checks passed
and none open. The figures were recorded in ``runs/signoff.csv``.

2. Cause of the earlier failures
================================

The two whole runs before this one ended OPEN and then FAIL. The first could
not build the bench, whose file list lacked the two reference packages. The
second caught 25 of 30 mutants, one short of the bar. The survivors were an
infinite accumulator of either sign, E5M2 infinities and operands with
exponent field 1, and a capture that is not fresh, none of which the tile
bench drove. The bench now puts every operand class on every element of every
lane, carries infinities through finite steps and sweeps a reset across each
pair's capture. It caught 29 of 30; the survivor changes only a clock gate's
test input, which the functional checks hold at 0.

3. Figures
==========

The main figures of the run are as follows.

+-------------------------------+---------------+
| Figure                        | Value         |
+===============================+===============+
| setup slack, worst mode and   | +29.8 ps      |
| corner                        |               |
+-------------------------------+---------------+
| hold slack, worst             | +13.5 ps (FF) |
+-------------------------------+---------------+
| clock insertion, SS / FF      | 198 / 104 ps  |
+-------------------------------+---------------+
| clock skew                    | 11.5 ps       |
+-------------------------------+---------------+
| clock slew at TT              | 38 ps         |
+-------------------------------+---------------+
| power (tile bench activity)   | 5.81 mW       |
+-------------------------------+---------------+
| static IR drop                | 0.17% (limit  |
|                               | 0.5%)         |
+-------------------------------+---------------+
| mutants caught, all / control | 96.7% / 100%  |
+-------------------------------+---------------+
| synthesized cells             | 20,033        |
+-------------------------------+---------------+
| cell area                     | 3,004.6 um2   |
+-------------------------------+---------------+

The DRC deck ran on 36 of the die's 64 windows, and its 10,785 markers lie
in 11 rules that stock blocks break too, which sign-off does not judge. The
kit has no antenna rules and no LVS deck, so antennas were not checked and
LVS traced metal and vias to the cells' pins without extracting devices.
