.. ============================================================================
.. test_controls.rst -- scan_en and test_mode timed at sign-off
.. ============================================================================

================================
Test controls timed at sign-off
================================

1. Fault
========

Up to commit 1028174 both levels' constraints set case analysis on
``scan_en`` and ``test_mode`` in both sign-off modes, 0 in ``func`` and 1 in
``shift``. The timer takes a port under case analysis as a constant, so no
path started at either port. No setup or hold check ended at the SE pin of a
scan flop or at the test input of a clock gate, in the sign-off of the tile
or of the top, or in flat timing of the array, which reads the same two
modes. Only the layout's own mode ``flow`` left both ports free, and it timed
them on the layout's estimates. The specification (section 5.3) and the
constraints' comments said that sign-off timed both trees in ``shift``.

A miss there would not have shown anywhere. The hold of SE at the latest
clocked flops at FF decides whether the last shift edge takes SI and the
capture edge takes D, and the integration notes (section 4.1) let
``scan_en`` change from 0 ps after an edge.

2. Fix
======

The ``shift`` mode of both levels now leaves ``scan_en`` and ``test_mode``
free (commit a0b0933). It keeps the 10-ns clock and the 5-ns budget of every
port, with inputs changing from 0 ps after an edge at the top and from 20 ps
at the tile (its hop budget). It thus times the chains, a capture at the
shift rate and the trees of both controls to every flop, clock gate and
tile. ``func`` keeps both at 0. A change of ``test_mode`` under the running
functional clock (rule 2 of the integration notes) is timed for hold from
the same edge. Its setup at 1.25 ns is not timed, because the engine is idle
then and a clock gate may open at any edge. The mode ``flow`` is unchanged,
so the layout does not change.

Flat timing now reports the worst paths from each of the two ports, and it
fails when the ``shift`` mode times no setup or no hold path from either
(commit c53a740). Run on the same layout with the constraints of commit
1028174, it failed with four misses::

    miss: shift ss: no path from scan_en is timed
    miss: shift ss: no path from test_mode is timed
    miss: shift ff: no path from scan_en is timed
    miss: shift ff: no path from test_mode is timed
    FLAT TIMING FAIL: 4 misses

3. Runs
=======

All runs were at eight threads. The layout built at commit a0b0933 equals a
rebuild of commit 518d84b (release 2.0) byte for byte: the top's synthesized
netlist, DEF, routed netlist and SPEF, and the tile's DEF and SPEF. Sign-off
timing of both levels on it (``signoff run --only timing``) passed every
item, so no repair was needed.

Run test-controls is ``make signoff`` from a fresh clone of commit c53a740
with an empty build folder, from 04:17 to 05:11 UTC. It rebuilt both levels
to GDS and ended::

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

Its only local change was ``runs/signoff.csv``, committed in the clone as
commit 749354d. ``make handoff`` then ran there without local changes: 43
files at 749354d, MODEL CHECK PASS within 0.77 ps. Its constraints of the
``shift`` mode hold neither port, and those of ``func`` hold both at 0.
The release runs (``signoff run signoff/NAME.toml --release``) followed on
the same build at 749354d, side by side (tile ``-j 3`` from 05:26 to 05:40,
top ``-j 6`` from 05:26 to 06:23), and their record check compared every
figure with ``runs/signoff.csv``::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gemm_engine: 30 passed; not applicable: lock, frozen, antenna, rebuilt

``.ci/run`` with an empty HOME passed on clean clones of commit c53a740 (16
minutes) and of commit 481c9f8 (17 minutes).

4. Result
=========

The worst paths from the two ports in ``shift`` are listed below, in ps, from
run test-controls. Setup is at SS and hold at FF.

+------------------------+----------------+----------------+----------------+
| Path                   | Tile           | Top            | Flat array     |
+========================+================+================+================+
| ``scan_en``, setup     | +4,595.3       | +3,363.2       | +3,299.3       |
+------------------------+----------------+----------------+----------------+
| ``scan_en``, hold      | +41.3          | +40.3          | +44.6          |
+------------------------+----------------+----------------+----------------+
| ``test_mode``, setup   | +4,600.7       | +3,747.3       | +3,700.6       |
+------------------------+----------------+----------------+----------------+
| ``test_mode``, hold    | +69.4          | +72.8          | +74.1          |
+------------------------+----------------+----------------+----------------+

The worst hold path from ``scan_en`` ends at ``b_out_data[6]`` in the tile,
at ``u_feed_b.u_buffer.g_entry[2].beat_q[36]`` in the top, and that of
``test_mode`` at the shadow and accumulator clock gates of lane (0, 0) in
the tile and at the history unit's window gate in the top. The worst setup
paths end at the tiles' own ``scan_en`` and ``test_mode`` pins in the top.
Every other figure that sign-off records stayed as in release 2.0, and
only those below changed.

+------------------------------+------------------+------------------+
| Figure                       | Before           | After            |
+==============================+==================+==================+
| tile timed endpoints         | 10,556           | 13,042           |
+------------------------------+------------------+------------------+
| tile exceptions              | 4                | 2                |
+------------------------------+------------------+------------------+
| top timed endpoints          | 73,894           | 89,563           |
+------------------------------+------------------+------------------+
| top exceptions               | 4                | 2                |
+------------------------------+------------------+------------------+

The tile's new endpoints are its 2,460 SE pins and the test inputs of its 26
clock gates. The exceptions counted are the case analysis lines, two in each
mode before and two in ``func`` after.

Setup and hold of each level as a whole stay at tile +56.3 / +14.8 ps,
top +67.7 / +13.8 ps and flat array +45.7 / +14.5 ps, because the worst
paths lie in ``func``.

5. Not checked
==============

The setup of ``test_mode`` at the clock gates at 1.25 ns is not timed, as
section 2 gives.
