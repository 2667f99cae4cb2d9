.. ============================================================================
.. engine_power_grid.rst -- static drop of the engine's first grids
.. ============================================================================

==================================
Static drop of the engine's grid
==================================

1. Run
======

The placed top of the first placement was given each candidate grid in
turn, and its static drop was read at SS (0.63 V) with the router's own
analysis. Each rail is fed at bump points on its M9 straps, 50 um apart, the
two rails offset by half a pitch in both directions, as in the sign-off
configuration. The runs are estimates: they rest on the tile's abstract, on
the typical-only SRAM, counted at 3 mW, and on an assumed tile power.

The tile power came from the placed tile at TT with a toggle rate of 0.2 on
every input, which gave 49.7 mW a tile, about 0.8 W for the array. That rate
is high for a tile, so each grid was also read at a quarter of it
(12.5 mW a tile). The top's own cells drew 32 mW at the same rate. M8 and M9
have no resistance in the kit's views, so the runs set 8.4e-3 and
8.9e-3 ohm per um for them, the extraction rules' values.

2. First grid and fix
=====================

The first grid had M7 straps of 0.544 um every 10.8 um, and 1.6 um M8 and
M9 straps every 50 um for each rail. It dropped far beyond the top's share
of 2.5%::

    Worstcase IR drop: 1.80e-01 V    Percentage drop  : 28.50 %   (VDD, 50 mW tiles)
    Worstcase IR drop: 7.92e-02 V    Percentage drop  : 12.58 %   (VDD, 12.5 mW tiles, 16 um bumps)

Widening M9 to 8 um alone brought the second case only to 10.9%. The drop
lay in the M8 layer between the bumps and the M7 straps over the tiles:
with M8 straps of the widest allowed 2 um every 12.5 um it fell to 1.5%.
M8 straps every 10 um and M7 straps every 5.4 um, the pitch of the tiles'
M6 pins, took off a little more. The
grid is now M7 0.544 um every 5.4 um, M8 2 um every 10 um and M9 8 um every
50 um for each rail, and uses 20% of M7, 40% of M8 and 32% of M9.

The drops of the two grids are as follows.

+------------------------+-----------+------------+------------+------------+
| Grid                   | Tile (mW) | Bump (um)  | VDD drop   | VSS drop   |
+========================+===========+============+============+============+
| first                  | 49.7      | 1.6        | 28.5%      | 29.1%      |
+------------------------+-----------+------------+------------+------------+
| first                  | 12.5      | 16         | 12.6%      |            |
+------------------------+-----------+------------+------------+------------+
| final                  | 49.7      | 1.6        | 4.26%      | 4.17%      |
+------------------------+-----------+------------+------------+------------+
| final                  | 49.7      | 16         | 3.58%      | 3.19%      |
+------------------------+-----------+------------+------------+------------+
| final                  | 12.5      | 1.6        | 1.36%      | 1.22%      |
+------------------------+-----------+------------+------------+------------+
| final                  | 12.5      | 16         | 1.19%      | 1.10%      |
+------------------------+-----------+------------+------------+------------+

3. Open
=======

The top meets its 2.5% share only if a tile draws well under 50 mW in the
workload. The real figure comes from the tile's workload run, which has not
been made; with the first estimate the grid misses by up to 1.8 points and
would need wider M7 straps over the tiles or bumps closer than 50 um. The
analysis found about 2% of the SRAM's M4 supply metal not joined to its own
M5 straps. The placement, timing and the rest of the layout did not change
with the grid, and sign-off's own drop check has not been run.
