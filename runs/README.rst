Runs
====

Each row is one run of the flow at full size that decided something. Timing is at SS in func, from the flow's own extraction unless the row says sign-off; hold is the worse of SS and FF. Overflow counts global-route gcells over the adjusted capacity. The record beside this file gives each run's paths, cause and fix.

=========================================  ========  ============  ========  =========  =========  ========  =====  ===========  ==================================
run                                        commit    stage         WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC    cell area    record
=========================================  ========  ============  ========  =========  =========  ========  =====  ===========  ==================================
tile trial placement                       3c7c015   global route  +63.7     0          --         8,336     --     3,618 um2    pme_tile-00-trial-placement
tile, channel buffers kept                 f960f5e   global route  -38.4     -200.5     --         1,053     --     --           pme_tile-01-table-channels
tile, table clocks in pockets              f960f5e   clock tree    --        --         --         --        --     --           pme_tile-02-clock-tree
tile, first route                          f960f5e   final         -59.3     -227.8     -4.9       62        0      4,404 um2    pme_tile-03-route
tile, scan pins on the outer edge          82a70b9   placement     --        --         --         --        --     --           pme_tile-04-scan-pins
tile, balanced port registers              82a70b9   final         -26.5     -162.2     +8.2       17        0      4,323 um2    pme_tile-05-port-clocks
tile, metadata copies beside the tiles     8ee7950   final         +24.5     0          +13.1      --        0      --           this table
collector, tree and route                  82a70b9   final         +12.6     0          +11.6      9         0      10,424 um2   pme_collector-00-tree-and-route
top floorplan                              6f54011   floorplan     --        --         --         --        --     --           pme_engine-00-floorplan
top, scan ports beside partition pins      6f54011   placement     +56.4     0          --         --        --     --           pme_engine-01-scan-ports
top, partitions balanced on the tree       6f54011   clock tree    +5.5      0          -33.3      --        --     --           pme_engine-02-clock-tree
top, route (sign-off subset)               6f54011   final         +3.3      0          -40.8      0         0      2,290 um2    pme_engine-03-route
top, on the metadata copies                8ee7950   final         -18.1     --         -21.2      0         0      --           this table
top, ready path buffered (sign-off slack)  863bc48   final         +11.9     0          +3.0       0         0      2,282 um2    this table
=========================================  ========  ============  ========  =========  =========  ========  =====  ===========  ==================================

The last top row is the flow's own extraction: its setup misses are scan outputs of the tiles behind hold buffers that the route stage added, which sign-off's extraction met on the previous database, and its hold miss is ``m_axis_tready`` into the collector (see the pending list).

Sign-off's own figures for the collector's whole run stand in ``runs/signoff.csv`` and its record ``pme_collector-01-signoff``; the top's last row is sign-off's slack check alone (42 of 42 items).

Hold buffers (design review R13), from the flow's logs of the final databases:

==============  ===============  ================  ======
level           after the tree   at global route   total
==============  ===============  ================  ======
pme_tile        250              332               582
pme_collector   4,466            824               5,290
pme_engine      537              629               1,166
==============  ===============  ================  ======

The tile stays near the 500 that the plan budgets, because the staging register's hold check to the table write data moves by one cycle. Most of the collector's are on scan links and hit-queue data between leaves behind different clock gates.
