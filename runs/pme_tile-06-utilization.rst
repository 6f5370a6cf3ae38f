Tile utilization and the closed clock pockets
=============================================

The floorplan rules check failed the tile on utilization and on the sides of its scan pins:

.. code-block:: text

   FAIL utilization    synthesised 3661.8 um2 over 7043.5 um2 free is 0.520, placed cells 0.587, target 0.56, settings 0.56
   FAIL pin_sides      403 pins, 8 on the wrong side ({scan_in[0] on north} {scan_in[1] on north} {scan_in[2] on north})

Cause
-----

The logic band is sized correctly. Its 69 rows are 18.63 um tall across the 354.67 um core, or 6,607.5 um2, which gives 0.554 for the 3,661.8 um2 of synthesised cells with every flop counted as its scan twin. The check counts every part of the core outside the macros, their halos and the hard blockages, and it found 436 um2 more:

================================================  ======  ===========
area outside the band                             rows    um2
================================================  ======  ===========
8 clock pockets, 17.82 x 2.16 um                  64      307.9
4 clock pockets at the north edge, 17.82 x 1.35   20      96.2
strip between the top band row and the halos      0       31.9
================================================  ======  ===========

The pockets were left open in the pin channels for the clock buffers of the 12 tables whose clock pins are more than 10 um from the band. They were not closed to other cells, and global placement filled them. At placement they held 1,542 cells (265.5 um2), among them 385 mask-register flops, and after routing 1,993 cells (319.8 um2). The strip is the 0.09 um left between the top of the band's last row (y = 19.71 um) and the lower halo edge of the tables (y = 19.80 um), too low for a row.

The scan pins stand on the north edge of the master since the record on the tile's scan pins, while the check still expected every tile pin on the south edge.

Fix
---

- The place stage closes each pocket with hard blockages before global placement, and keeps its rows, rails and taps for the table clock buffers. It does not close them in the floorplan, because the floorplan stage drops every row under a hard blockage. The blockages leave out the taps, since a fixed cell under a hard blockage fails the placement check, and the site nearest each clock pin, one ``BUFx4f`` wide. That gives 32 blockages over 84 rows.
- After the tree, the clock tree stage puts each of the 12 pocket buffers on its own site and fixes it there. The buffers of the other four tables are placed in the band, as before.
- With the pockets closed the cells fill 64% of the band's free sites before repair, so the placement density went from 0.62 to 0.64. At 0.66 and 0.70, with the old hold margin, setup at SS was worse (+12.9 and +3.3 ps).
- The tile's hold margin of 5 ps was removed, and the flow's 10 ps applies. At 5 ps the hold slack at FF was +9.6 ps.
- The check expects the tile's ``scan_in`` and ``scan_out`` pins on the north edge and all other pins on the south edge.

The free area is now 6,646.6 um2. The strip is still counted as free, and it holds 0.5% of it. The mask registers have left the pockets for the band. That matches the floorplan in the specification, which puts them beside the state logic they feed. The chain ends and their port buffers moved with them from the north pockets to the top rows of the band, about 105 um south of their pins.

Results
-------

Flow figures at the final stage, on the flow's own extraction, in ps.

=============================  =========  =========  =========  =========  ============  ========  ===  ===========
run                            setup SS   hold SS    setup FF   hold FF    hold buffers  overflow  DRC  utilization
=============================  =========  =========  =========  =========  ============  ========  ===  ===========
pockets open (before)          +24.5      +25.7      +105.9     +13.1      394 + 919     12        0    0.520
pockets closed, density 0.66   +12.9      +25.3      +121.7     +9.6       293 + 590     57        0    0.551
density 0.64, hold margin 10   +26.9      +38.3      +114.4     +13.1      250 + 327     35        0    0.551
=============================  =========  =========  =========  =========  ============  ========  ===  ===========

The last run is the database of record, at 29,158 um2 and 67% of the core with the macros. After it the check passes every item at the tile:

.. code-block:: text

   PASS utilization    synthesised 3661.8 um2 over 6646.6 um2 free is 0.551, placed cells 0.611, target 0.56, settings 0.56
   PASS pin_sides      403 pins, 0 on the wrong side

The pockets hold the 12 fixed ``BUFx4f`` table clock buffers and 168 taps, and no other cell. The final stage reports no slew, capacitance or fanout violation. Scan shift on the final netlist passed on all four chains (1,552, 1,552, 1,552 and 1,550 flops). The worst setup paths are still the port paths from ``txt_valid`` to the packing selects.

The top was built again on the new views, and the collector with it. It routed with 0 violations and passed the floorplan check, as did the collector. On the flow's own extraction it missed setup at SS by 7.5 ps on the tiles' scan outputs into the top's ``scan_out`` ports, where ``u_tile1/scan_out[3]`` arrives 542.1 ps after the tile's clock pin, and hold at FF by 10.6 ps on ``m_axis_tready`` into the collector. The last top run in the table of runs missed by 18.1 and 21.2 ps on the same paths.

.. code-block:: text

   1   15.1  104.0  542.1  961.5 ^ u_tile1/scan_out[3] (pme_tile)
   1    5.1   44.9   67.2 1028.7 ^ output10573/Y (BUFx2_ASAP7_75t_R)
                                 -5.8   slack (VIOLATED)

Not checked
-----------

The pocket rows carry no fill cells outside the buffers and taps, and there is no DRC deck for the kit beyond the router's own check. The sign-off command was not run on this database, and the top's scan shift was not run again.
