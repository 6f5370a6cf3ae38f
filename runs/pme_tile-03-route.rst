Tile routing: band congestion, table clock feed and final timing
================================================================

After the clock tree, global routing of the tile (356.83 x 122.85 um) ended at 1,844 tracks over the adjusted capacity, mostly horizontal in the logic band between the two channels of each half (M4 857, M6 468, M2 392). The router stops once every such gcell still has free tracks, so it ended after seven rounds.

Cause and fix
-------------

The congested gcells carried the band's own nets (2,000 of 2,300 nets named there), the staging bus to the channel buffers and the table outputs turning sideways out of the channel mouths. Three changes went into the next run:

- The band between the lower row and the logic band grows from 6.48 to 8.64 um, which gives about 100 more horizontal tracks over the whole width (outline 356.83 x 125.01 um).
- The global-route adjustment is 0.15 on M4 to M6 and stays 0.25 on M2 and M3, since the upper layers carry no cell pins.
- Scan flops within a leaf are chained in nearest-neighbour order.

The global route then ended with 35 to 61 gcells over the adjusted capacity and none short of tracks, and detailed routing closed with 0 violations after six iterations in about 20 s. The route stage accepts up to 100 such gcells.

Table clock feed
----------------

In the first full run from make, the table clocks were fed from above the clock gates, because the search for the nearest register also counted the clock gates, which sit near the root. The tables then saw 212 ps against 416 ps at the registers, and the address path missed setup by 37 ps at SS. Clock gates are no longer taken as the nearest register. A further try that clocked the tables one buffer after the registers gave no setup gain and doubled the hold buffers, so it was dropped.

Results
-------

Figures with extracted parasitics after the final stage. Hold buffers are those of the tree stage and the route stage together; the route-stage count of the first run from make was overwritten (n/r).

==========================  ===========  ===========  ===========  ===========  ============
run                         WNS SS       TNS SS       hold SS      hold FF      hold buffers
==========================  ===========  ===========  ===========  ===========  ============
band 6.48, one adjustment   stopped at global route with 1,445 gcells over
band 8.64 (trial)           +0.6 ps      0            +27.9 ps     +10.4 ps     2,522
make, tables above gates    -43.7 ps     -845.1 ps    +20.4 ps     +10.0 ps     1,572 + n/r
clock gates excluded        -59.3 ps     -227.8 ps    -1.1 ps      -4.9 ps      829
tables one buffer later     -58.8 ps     -749.8 ps    +18.3 ps     +7.1 ps      2,630
==========================  ===========  ===========  ===========  ===========  ============

Sign-off
--------

``signoff run --only slack,electrical,clocks,parasitics,routing,placement,macros,grid`` on the final DEF (the last row above) passed placement, grid, macros, routing (0 router markers) and parasitics, and failed these:

.. code-block:: text

   fail setup/func/SS: -0.059304 ns, lane_valid3[2]$_SDFF_PP0_/QN to g_half[1].g_lane[3].u_table.u_ram/addr_in[4]; 16 of 22706 endpoints miss
   fail hold/func/FF: -0.004546 ns, txt_keep[0] to lane_valid3[0]$_SDFF_PP0_/D; 4 of 22706 endpoints miss
   fail slew/func/SS: 1 pins over; worst write_data1033/Y 0.3319 ns (at most 0.32)

Open
----

The address path from ``lane_valid3`` through the lane packing and the write/read address select to ``addr_in`` misses by up to 59 ps at SS. It has 14 levels of logic in one cycle, and an ECO round on the routed database (``flow/eco.tcl``, sizing and buffering only) left it unchanged, so the fix belongs in the RTL (a register after the packing).

The port hold misses on ``txt_keep`` are under 5 ps and want a hold repair that counts the port's own driver. The slew miss is on a write-data channel buffer that repair may not touch; ``BUFx4f`` is too weak for the 100 um to the upper tables and a larger cell is the fix, not yet run.

The flow's own reports also show the clock-gate setup from ``scan_en`` and ``txt_valid`` 7 to 44 ps short, because the gates are clocked about 270 ps before the mean register arrival that the port delays count from. Sign-off did not list these endpoints.
