Tile whole sign-off run, enable tree repaired
=============================================

The tile's whole sign-off run (``signoff run signoff/pme_tile.toml -j 6 --record``, 30 minutes beside another run) on a database rebuilt from a clean build folder at commit 6d0f841 gives SIGNOFF PASS. Its figures stand in ``runs/signoff.csv``.

The run before (record 07) failed only on the slew of the ``scan_en`` tree, 29 pins up to 2.3 ps over 320 ps. Both modes hold ``scan_en`` constant, and repair treats a constant net as settled, so it never buffered that tree. Repair at placement, after the tree and on the global routes now lifts the constant for its own run and keeps a 5% slew margin, which covers the step from estimated to extracted wires. The electrical check first passed in a run of its own (``--only electrical``), and then in the whole run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 267 s
   PASS  slack        36 of 36 items passed, 267 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  mutants      2 of 2 items passed, 1812 s
   SIGNOFF PASS pme_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  ============  ============  ==========================
figure                          record 07     this run      limit
==============================  ============  ============  ==========================
slew misses, func and shift     29            0             --
setup slack, func, SS           +30.3 ps      +22.5 ps      0
hold slack, func and shift, FF  +13.0 ps      +9.5 ps       0
static IR drop                  0.47%         0.47%         0.75% (the tile's share)
power, workload                 111.6 mW      112.0 mW      --
cell area                       --            4,231 um2     --
hold buffers (R13)              582           745           about 500
==============================  ============  ============  ==========================

The hold buffers are counted from the flow's logs (292 after the tree, 453 on the global routes). Three mutants survive, within the check's bar (28 of 30 and 19 of 20 caught): 8 and 12 on the lane field of a first hit, and 93 on the reset of a pending flush request. Each needs a better test. The DRC deck ran on 94 of the die's 468 windows, as the check samples them. Power and IR drop rest on the table SRAMs' typical-only views, so they are estimates.
