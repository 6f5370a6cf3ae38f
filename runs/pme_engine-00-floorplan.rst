Top floorplan: die, spine and channels
======================================

The top's floorplan is built from the partitions' abstracts. The die height is set by the collector, which spans the die at the east end, and the spine takes what the collector's height leaves between the two tile rows. The die width is the front-end column, two tiles, two plain channels, the collector and the port strip east of it. The floorplan script prints the figures below and they were read from its log (the partition abstracts of the routed tile and the routed collector).

.. code-block:: text

   die 856.93 x 340.47 um, aspect 2.52, spine 83.97 um from y 128.25, front end 67.39 um, channels 8.64 um

=====================================  ================  =========================================
item                                   figure            requirement
=====================================  ================  =========================================
die                                    856.93 x 340.47   about 2.5:1, long west to east
aspect ratio                           2.52              about 2.5
tile outline                           356.83 x 125.01   two north (R0), two south (MX)
collector outline                      52.06 x 333.99    east end of the spine
spine height                           83.97 um          at least 40 um
front-end column                       67.39 um          eight class SRAMs in two facing columns
plain channels between partitions      8.64 um           at most 12 um
edge margin north and south            3.24 um           rows for the scan port buffers
port strip east of the collector       6.48 um
=====================================  ================  =========================================

The spine came out at twice its minimum, because the collector is 334 um tall and the tiles 125 um. At the 33.5 wires per um that the specification derives for M2, M4 and M6 after the 25% layer adjustment, an 84 um spine carries about 2,800 wires, so the 1,200 spine wires take about 43% of it. The specification's first estimate was a die of about 744 x 290 um. The height follows the collector's outline and the width the tiles' 357 um, and the aspect ratio stays at 2.52.

Global and detailed routing confirmed the margin: the tightest gcell of the top's global route was at 88% of what detailed routing can fill, with none above 100% (record 03).

Rows are kept where the top places cells: the front-end column, the spine, the port strip east of the collector and the north and south edge strips, which are open for placement only beside the partitions' scan pins (record 01). The edge margin was first 2.16 um and grew to 3.24 um for those rows, which added 2.16 um to the die height. The channels between partitions have no rows, so every signal that crosses them is a wire.
