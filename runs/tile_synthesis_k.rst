.. ============================================================================
.. tile_synthesis_k.rst -- first tile synthesis at K = 2, 4 and 8
.. ============================================================================

==================================
Tile synthesis at K = 2, 4 and 8
==================================

1. Run
======

The tile RTL of commit ed4f911 was synthesized at the slow corner with RVT and
LVT cells, registers kept one for one and every flop mapped to DFFHQN
(``make tile-k-sweep``). K = 2 and K = 8 were built from copies of the RTL
under ``build/tile/k2`` and ``build/tile/k8``, with only the package's K
changed. The specification asks for the K whose tile count lies nearest
25,000.

2. Result
=========

The counts below are synthesis cells before scan, port buffers and repair.
By its own estimate of the layout, synthesis met 1,250 ps in each build, with
0, 4 and 3 ps to spare at K = 2, 4 and 8.

The three builds compare as follows.

+----+--------+-----------+------------+-------------------+
| K  | Cells  | Registers | Area (um2) | Distance to 25,000|
+====+========+===========+============+===================+
| 2  | 9,098  | 1,244     | 1,178.7    | 15,902            |
+----+--------+-----------+------------+-------------------+
| 4  | 12,816 | 1,652     | 1,659.6    | 12,184            |
+----+--------+-----------+------------+-------------------+
| 8  | 20,033 | 2,460     | 2,631.9    | 4,967             |
+----+--------+-----------+------------+-------------------+

K = 8 lies nearest, and the package already holds it. An earlier draft of the
same RTL gave 8,847, 12,584 and 20,268 cells, so the choice does not hang on
the last edits.

3. Outline
==========

At K = 8 the synthesized cells take 2,811.2 um2 once every flop counts as its
SDFH scan twin, and the taps add 37.9 um2. At 58% utilization the core side is
69.8 um, and with 0.54 um margins on each side the tile rounds up to 71.28 um,
the next multiple of 2.16 um. That is the specification's planned outline, and
it starts at 57.8% utilization. With 8.64 um channels the pitch is 79.92 um
(37 x 2.16 um and 185 x 0.432 um).

4. Not checked
==============

The counts leave out scan, port buffers, the clock tree and hold repair. The
first placement at K = 8 holds 21,693 cells besides taps, 1,660 more than
synthesis, mostly port buffers and repair. SLVT was not offered to synthesis.
