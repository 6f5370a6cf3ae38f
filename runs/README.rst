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
tile, enable tree repaired (sign-off)      6d0f841   final         +22.5     0          +9.5       --        0      4,231 um2    pme_tile-08-signoff
collector, rebuilt (sign-off)              6d0f841   final         +13.1     0          +7.4       --        0      10,332 um2   pme_collector-02-signoff
top, ready path rebalanced (sign-off)      49dd434   final         +11.9     0          +7.1       --        0      --           pme_engine-05-signoff
flat, both levels (sign-off extraction)    6d1cc62   final         +13.1     0          +0.9       --        --     --           pme_engine-04-flat-timing
=========================================  ========  ============  ========  =========  =========  ========  =====  ===========  ==================================

The rows marked sign-off give sign-off's own figures from its extraction; the whole runs' figures stand in ``runs/signoff.csv``. The flat row is the project's flat timing on the three whole runs' netlists and extraction, in OpenSTA.

Hold buffers (design review R13), from the flow's logs of the final databases of commit 6d0f841 (partitions) and 49dd434 (top):

==============  ===============  ================  ======
level           after the tree   at global route   total
==============  ===============  ================  ======
pme_tile        292              453               745
pme_collector   4,078            759               4,837
pme_engine      621              1,115             1,736
==============  ===============  ================  ======

The tile is about 50% over the 500 that the plan budgets, although the staging register's hold check to the table write data moves by one cycle; the rest has not been broken down by endpoint. Of the collector's hold-buffer chains, 1,573 end at flop data pins, 598 at scan inputs and 102 at the event buffers' write data (counted on its routed database).
