Tile clock tree: table clocks and scan order
===========================================

The first clock tree (BUFx12-class buffers, clock wires priced on M5, skew bound 30 ps) was built with the sixteen table clock pins taken off the tree and joined afterwards to the leaf net of the nearest register. The registers came out at 335 to 348 ps with 12.7 ps of skew, but the tables did not.

.. code-block:: text

   memory_clock_7/Y (BUFx8_ASAP7_75t_R)       cap 70.9  slew 132.4  delay 48.3   367.1
   g_half[1].g_lane[6].u_table.u_ram/clk                 slew 384.0  delay 168.8  535.9

Cause
-----

A table clock pin lies at the far end of the pin edge, up to 100 um from the nearest row, because the channels and the band between the rows had no rows. Two table pins and their wire on one leaf gave 384 ps of slew and put the tables 240 ps behind the registers. Hold repair then inserted 2,829 buffers and still left misses on the table inputs.

Of the hold buffers that remained after the tables were fixed, 2,212 drove scan inputs. The chains had been stitched by location before the tree, so consecutive flops belonged to different gated branches (the mask registers of the eight lanes are interleaved by position) and each link saw up to 30 ps of skew.

Fix
---

- The channels keep their rows, blocked for placement except for a 2.16 um pocket beside each table clock pin more than 10 um from the logic band. The taps and rows under the blockage are removed.
- After the tree, every table clock pin gets its own buffer in its pocket, fed from the net above the leaf of its nearest register.
- After the tree, each chain keeps its flops and its ends, and its flops are grouped by leaf, in nearest-neighbour order within a leaf.

Result
------

=====================================  ============  ==========  ==============
run                                    table clock   skew        hold buffers
=====================================  ============  ==========  ==============
tables on leaf nets                    535.9 ps      240 ps      2,829
own buffer in a pocket                 about 390 ps  22.7 ps     2,854
chains grouped by leaf                 about 390 ps  22.7 ps     669
=====================================  ============  ==========  ==============

The latency at the registers moved from 335 to 348 ps to 367 to 390 ps with the pockets, because the table buffers load the nets above the leaves. The clock-gate setup from ``scan_en`` stayed negative (-42.2 ps), which is discussed in the routing record.
