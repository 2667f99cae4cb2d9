.. ============================================================================
.. tile_placement_k8.rst -- first placed tile at K = 8
.. ============================================================================

=============================
First placed tile at K = 8
=============================

1. Run
======

The tile of commit ed4f911 (K = 8) went through the flow up to detailed
placement (``make ci-tile``): a 71.28 um square outline, pins on their planned
tracks, the M1 to M6 grid, the scan flop swap, timing-driven global placement,
four chains stitched by location, port buffers, electrical repair and
detailed placement. Timing is read at SS with ideal clocks, the SDC's 5%
derates and 38 ps of setup uncertainty, on wires estimated from placement.

2. First result
===============

Setup missed by 105.5 ps, all of it in the first half of the accumulate
recurrence. Every failing path starts at an accumulator bit and ends at the
registered sum and carry of the first loop stage, 25 to 31 cells deep::

    -105.52  30  gen_row[0].gen_column[1].u_lane.acc[29] -> ...u_lane.u_core.r1_sum[9]
     -97.65  29  gen_row[0].gen_column[1].u_lane.acc[29] -> ...u_lane.u_core.r1_sum[16]
     -55.88  25  gen_row[1].gen_column[1].u_lane.acc[30] -> ...u_lane.u_core.r1_sum[4]

The worst path spends 374 ps from the accumulator to the alignment select
(the exponent compare, ten cells), then 220 ps driving that select through
three buffers of 22 to 24 loads each, 218 ps in the shift mux, and 384 ps in
four full adders in series (the compressor tree of the K + 1 addends) before
the sum register. The placement had only repaired slew and capacitance, so
nothing had sized or split the select nets for timing.

3. Fix
======

``repair_timing -setup`` now runs after electrical repair in the placement
stage, ahead of detailed placement. It took 3.3 s and left the cell count and
area nearly as they were. The netlist after it is still proved equal to the
RTL, and the chains, pins and grid pass the floorplan check.

The figures before and after the fix are as follows.

+---------------------------+----------+----------+
| Figure                    | Before   | After    |
+===========================+==========+==========+
| worst setup slack (ps)    | -105.5   | +23.2    |
+---------------------------+----------+----------+
| total negative slack (ps) | -2,541.6 | 0.0      |
+---------------------------+----------+----------+
| worst hold slack (ps)     | +27.2    | +34.8    |
+---------------------------+----------+----------+
| cells, taps aside         | 21,703   | 21,693   |
+---------------------------+----------+----------+
| cell area (um2)           | 2,960.0  | 2,954.6  |
+---------------------------+----------+----------+
| utilization               | 60.1%    | 60.0%    |
+---------------------------+----------+----------+
| SLVT share                | 0%       | 0%       |
+---------------------------+----------+----------+

The tightest paths after the fix are still the same loop stage, with 23 to
37 ps to spare at 21 to 25 cells, from ``acc[30]``, ``acc[26]`` and
``u_core.p2_largest_exponent[1]`` to ``u_core.r1_sum`` and ``u_core.r1_carry``.
The clock tree, hold repair and routing will take some of this margin, so
this stage is the one to watch.

The placed tile holds 782 taps and end caps besides these cells, which the
cells column of the run table counts.

4. Not checked
==============

Nothing here is routed, so overflow and DRC are not known. The FF corner,
the shift mode and hold after the clock tree were not timed. The early
sign-off run passed its constraint and tap checks (SIGNOFF PARTIAL).
