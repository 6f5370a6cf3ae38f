Tile trial placement and global route
=====================================

The first full-size tile (512 positions) was synthesised, floorplanned, placed and globally routed at commit 3c7c015, with the configuration bus still decoded straight from the pins.

Synthesis gave 19,399 cells (6,090 registers, 40 clock gates, 16 table SRAMs), about a third of the plan's 65,000. The outline came to 336.85 x 121.77 um, with a 19.44 um logic band on the spine edge sized for 56% of 3,618 um2 of cells, scan flops counted. Placement ended at 63% after repair.

Placed timing met at SS in func. Global route then showed two paths from the configuration pins, both through the full read select or the table address decode::

    cfg_addr[1] -> u_config.cfg_rdata[0]          15 cells, 659 ps inside the tile   -67.7 ps
    cfg_valid -> u_table.u_ram/addr_in[2]         14 cells                            -44.6 ps (450 ps budget)

Both were mended in the RTL by registering the configuration request at the tile pins (commit 28eb381), which adds one cycle to every configuration read.

Global route overflowed at the lower row of table SRAMs and at the mouths of the pin channels, where the 4,096 table outputs turn into the logic band. Widening the pin channels from 13 to 15 um and the halo under the lower macro row from 1.08 to 4.32 um cut the overflow, but not to zero::

    [INFO GRT-9038] Overflow: 8336 tracks on 7791 gcell edges, 0 edges short of tracks.
    Total          3062631       1697529           55.43%             6 /  5 / 8336

==========================  ============  ============
figure                      13 um, 1.08   15 um, 4.32
==========================  ============  ============
global route overflow       21,033        8,336
placed WNS at SS (ps)       --            +63.7
placed TNS (ps)             --            0
==========================  ============  ============

The pin channels measure 15.0 um between each R180/R0 pair, with 2.16 um between the backs of adjacent pairs. The congestion stays open for the back end, which must route with no overflow before detailed routing starts.
