Top placement: scan ports beside their pins
===========================================

The committed flow placed the top with setup at SS in func of -181.8 ps WNS and -3,528 ps TNS. Every failing path started or ended at a scan port, apart from the partitions' reset register, which the RTL has since split into two stages.

.. code-block:: text

   scan_in[19] -> u_spine.g_tile[3].found[52]$_DFF_P_/SI    15 buffers, 576 ps of wire     -181.8 ps
   rst_tile[1]$_DFF_P_ -> scan_out[19]                      12 buffers                     -149.7 ps
   scan_in[12] -> u_tile3/scan_in[0]                        port load 22.6 fF              -132.2 ps

Cause
-----

The top's own chain ports sat on the west edge beside ``rst_n``, while the stitcher cut the top's flops into strips by x, so chain 19 started 600 um east of its port. The partitions' scan ports stood in the channels, and the rows along the die edge had been removed, so each port buffer was placed in the spine 130 um from its port, and the wire ran back over the tile to a pin on the spine edge.

Fix
---

- Each partition scan port is placed on the die edge that faces the partition edge holding its pin, at the pin's x (north and south) or y (east), found by query from the net. The tiles now bring their chains out on their outer edge and the collector on its east edge.
- The north and south edge strips keep their rows and taps under soft blockages, open in windows of at least 26 um around each group of scan pins, and the port strip east of the collector is open around its scan and ``m_axis_`` pins. The edge margin grew from 2.16 to 3.24 um, because the tap insertion cuts rows within the tiles' halo and left no row in a 2.16 um strip.
- The top's own chains run where their flops are: chain 18 from the west edge to the channel at mid-die, chain 19 from there to the channel west of the collector, and the ``ring_clk`` chain from the north end of the front end to its south end. The stitcher starts each chain at the flop nearest its ``scan_in`` and ends it at the flop nearest its ``scan_out``.

Result
------

==============================================  ==========  =========  ===================================
run                                             WNS (ps)    TNS (ps)   worst path
==============================================  ==========  =========  ===================================
committed flow                                  -181.8      -3,528     scan_in[19] to a spine flop
ports beside the pins, tile pins on the spine   +24.1       0          scan_in[7] to u_tile1 over the tile
collector pin in its corner, south port         -128.0      -1,339     scan_in[16] to u_collector
edge strip rows cut by the taps                 -136.5      -1,725     scan_in[12] to u_tile3
edge margin 3.24 um, soft strip blockages       +56.4       0          --
==============================================  ==========  =========  ===================================

The third row came from the collector's chain heads, which lie 3 um from its south-east corner. A port taken to the nearest die edge went to the south edge, beyond the collector, so the port now follows the partition edge that holds the pin. The figures of the last three rows rest on the partitions' views with their clock trees, which the top's clock tree balances to (record 02). The last row is the placement of the final database (records 02 and 03), and a scratch run of the same scripts placed at +82.8 ps.
