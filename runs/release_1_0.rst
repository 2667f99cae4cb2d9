.. ============================================================================
.. release_1_0.rst -- clean sign-off run and release 1.0
.. ============================================================================

==============================
Clean sign-off and release 1.0
==============================

1. Run
======

Release 1.0 is commit d17ec8a. A fresh clone with an empty build folder ran
``make signoff THREADS=8``: both levels from synthesis to GDS, the whole
sign-off of each with ``--record``, and the project's own checks. Once the
engine's run of ``make signoff`` had begun, the release runs of the tile
(``-j 4``) and then of the engine (``-j 7``) ran beside it on the same build,
and ``make handoff`` followed. The steps took the times below.

+----------------------------------+----------------+----------------------+
| Step                             | Time (UTC)     | Verdict              |
+==================================+================+======================+
| ``make signoff``, from the clone | 00:47 to 01:50 | exit 0               |
+----------------------------------+----------------+----------------------+
| tile sign-off in it              | to 00:58       | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| engine sign-off in it            | 00:58 to 01:50 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| own checks in it                 | to 01:50       | all passed           |
+----------------------------------+----------------+----------------------+
| tile release run                 | 00:58 to 01:10 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| engine release run               | 01:10 to 02:09 | SIGNOFF PASS         |
+----------------------------------+----------------+----------------------+
| ``make handoff``                 | 02:09 to 02:11 | exit 0, MODEL CHECK  |
|                                  |                | PASS                 |
+----------------------------------+----------------+----------------------+

The verdict lines of ``make signoff``::

    SIGNOFF PASS gemm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS
    CLOCK CHECK PASS
    signoff-own: flat timing, clock tree, scan shift and reset checks passed

and of the release runs::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone has no copy of the locked limits beside it, so ``lock`` had nothing
to compare there. CI compares them on every landing. The hand-off's manifest
names the commit as d17ec8a-dirty, because ``--record`` had rewritten
``runs/signoff.csv`` in the clone; that file, as recorded there, is the one
committed since.

The hand-off wrote 41 files with their manifest. Its check of the engine's
timing model against flat timing at seven ports ends::

    On its own terms (no drivers, no clock uncertainty, outputs without derate) the model matches flat
    timing within 0.57 ps at every port above and both corners (tolerance 1 ps).
    MODEL CHECK PASS

and its throughput file holds the workload's figures::

    FIGURE macs_per_cycle 512.00
    FIGURE stall_cycles 0

2. Figures
==========

The sign-off figures of both levels in ``make signoff`` are listed below;
``runs/signoff.csv`` holds the recorded ones.

+------------------------------+---------------------+----------------------+
| Figure                       | ``gemm_tile``       | ``gemm_engine``      |
+==============================+=====================+======================+
| setup slack, SS              | +32.2 ps            | +104.4 ps            |
+------------------------------+---------------------+----------------------+
| hold slack, FF               | +14.3 ps            | +13.7 ps             |
+------------------------------+---------------------+----------------------+
| clock latency, SS            | 199.2 ps            | 444.1 ps             |
+------------------------------+---------------------+----------------------+
| clock skew                   | 8.6 ps              | 32.8 ps              |
+------------------------------+---------------------+----------------------+
| port skew                    | 4.4 ps              | 19.7 ps (at most     |
|                              |                     | 62.5)                |
+------------------------------+---------------------+----------------------+
| clock slew, TT               | 38.9 ps             | 38.5 ps              |
+------------------------------+---------------------+----------------------+
| static drop, worst rail      | 0.17%               | 2.45% VDD, 1.25% VSS |
|                              |                     | (at most 2.5%,       |
|                              |                     | estimate)            |
+------------------------------+---------------------+----------------------+
| power, workload at TT        | 5.86 mW             | 118.8 mW (estimate)  |
+------------------------------+---------------------+----------------------+
| cells, placed and routed     | 22,003              | 54,406               |
+------------------------------+---------------------+----------------------+
| synthesized cells            | 20,033              | 36,169               |
+------------------------------+---------------------+----------------------+
| mutants, all / control       | 30 of 30 / 20 of 20 | 29 of 30 / 20 of 20  |
+------------------------------+---------------------+----------------------+
| lines and branches covered   | 97.4% / 96.0%       | 99.5% / 99.5%        |
+------------------------------+---------------------+----------------------+
| throughput at R = 8K         |                     | 512 MACs a cycle, 0  |
|                              |                     | stall cycles         |
+------------------------------+---------------------+----------------------+
| router and DRC violations    | 0 / 0               | 0 / 0                |
+------------------------------+---------------------+----------------------+

The tile's release run drew 30 other mutants and caught 29 (survivor: a clock
gate's test input stuck at 1, as in the specification, section 8.2). The
engine's drop counts each tile at the 5.86 mW of its own run and the SRAM at
3 mW, and lies at the SRAM in the north-west corner, farthest from the bumps.
It leaves 0.05% of the top's 2.5% share.

Flat timing of all 16 routed tiles with the routed top met at both corners
in both modes: setup +16.2 ps at SS (inside a tile), hold +13.9 ps at FF, the
outputs +145.3 ps and the inputs +85.6 ps at SS. All 48 neighbour pairs of
the hops and 12 of the scan chains met, the least setup +631.8 ps (drain,
SS) and the least hold +66.4 ps (A, FF). The clock check across both levels
gave 467.2 ps of insertion at SS and 304.6 ps at FF, 38.6 and 26.2 ps of
skew, and 5.3 ps between neighbouring tile clock pins. The scan shift
simulation flushed every chain of both routed netlists (4 of 615 flops in
the tile, 16 of 2,460 and 4 of 3,878 in the engine) with no error, and the
four-state reset checks passed at both levels.

3. Runs before it
=================

Two clean runs of ``make signoff`` came before. At commit aca77f6 it passed
at both levels with the own checks, in 62 minutes (run clean-signoff-aca77f6).
The check of the interface's collision cases then found that a JOB_DONE could
overtake a held response, and the RTL changed (commit 03c55e7). The clean run
at that commit gave SIGNOFF PASS at both levels, but flat timing failed::

    miss: func ss: worst setup slack -41.4 ps (u_output.g_bank[0].u_queue.read_index[1]$_DFF_P_/QN -> wr_data[61])
    FLAT TIMING FAIL: 1 misses

The layout had seen that path group at +1.9 ps and sign-off at +35.7 ps,
since both take the output budgets from the top's own registers, while flat
timing takes them from every flop of both levels under the early derate. The
layout's own mode now keeps 60 ps in hand at the outputs (commit d17ec8a),
and the release layout meets with +145.3 ps there.

4. Not checked
==============

The DRC deck ran on windows that sign-off draws, not the whole die. The kit
has no LVS deck and no antenna rules, so LVS traced metal and vias to the
cells' and tiles' pins, and antennas were not checked. The SRAM has no layout
and only a typical timing view, so paths through it, the engine's power and
its drop are estimates. The engine's release run and sign-off run went side by
side, so their run times are not those of a run alone.
