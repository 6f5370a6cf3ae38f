Top clock tree
==============

The ``clk`` pin is on the north edge at mid-die, in the channel between the north tiles, and the tree builder runs from it to the middle of the spine and along it. The partitions stay on the tree as sinks with the insertion delay of their timing views, so the top's registers are balanced to the partitions' registers. ``ring_clk`` gets its own tree of 590 sinks at the north end of the front end. The figures below are at SS in func.

First trees
-----------

============================================  ==========================================================================
tree                                          outcome
============================================  ==========================================================================
partitions and class SRAMs hung after it      partitions' clock pins off the tree, 1,315 ps of setup skew
partitions on it, collector view untreed      the collector's placed view gave its clock pin 718 fF, 1,031 ps of slew
class SRAMs hung from the net above a leaf    SRAM clock at 1,047 ps, registers at 815 ps, -235.7 ps to the tiles
class SRAMs hung on the nearest free leaf     nearest ungated leaf 117 to 243 um from the SRAMs, -375.1 ps
class SRAMs as sinks of the register tree     SRAM clock 754 to 867 ps, registers 750 to 860 ps
============================================  ==========================================================================

All eight class SRAMs stand in one column, and the generic hanging fed them from one net high in the tree whose driver was 150 um away. Every register beside the SRAMs is behind an ``adv`` clock gate, so no ungated leaf lies near them. The class SRAMs are therefore sinks of the register tree from the start (``tree_blocks`` in the top's settings), which clocks them within the registers' range.

Partition clock pins
--------------------

A view gives the earliest and the latest sink of its partition as ``min_clock_tree_path`` and ``max_clock_tree_path``. The tree builder balances to the latest, which in a tile is a table SRAM, about 110 ps after the tile's registers. The top's registers then came out that much after the partitions' registers, and every path from the top to a partition lost it.

.. code-block:: text

   scan_in[12] -> u_tile3/scan_in[0]    clock 857.1 ps at the reference, 427.0 ps at the tile pin    -219.3 ps

After the tree, the top's hook (``flow/pme_engine/cts.tcl``) delays each partition's clock pin with BUFx2 stages until its registers, at the pin's latency plus the view's earliest sink less the early derate, meet the mean of the top's registers.

.. code-block:: text

   partition clock u_collector: pin 506.5 to 606.0 ps, registers 298.7 ps behind, against the top's mean 894.8 ps, 4 buffers
   partition clock u_tile0: pin 422.4 to 540.2 ps, registers 357.5 ps behind, against the top's mean 894.8 ps, 5 buffers
   partition clock u_tile1: pin 408.1 to 548.8 ps, registers 357.5 ps behind, against the top's mean 894.8 ps, 6 buffers

==================================  ================  ================
figure                              before the delay  after
==================================  ================  ================
tile clock pins                     408 to 422 ps     532 to 549 ps
collector clock pin                 507 ps            606 ps
top's registers, mean               895 ps            895 ps
port registers about the mean       -4.9 to +2.1 ps   -4.9 to +2.1 ps
setup WNS after the tree            -219.3 ps         +5.5 ps
hold WNS after the tree             --                -33.3 ps
hold buffers in the tree stage      --                686
==================================  ================  ================

The tree has 1,637 sinks and its latency runs from 414 ps (partition pins) to 915 ps (registers behind the clock gates). The ``ring_clk`` tree runs from 321 to 331 ps. The partition pins no longer see one latency, as the specification first drew it, because the collector's registers are 59 ps closer to its pin than a tile's are.

Review item R11
---------------

The ``adv`` path on the final database, with extracted parasitics (setup at SS, hold at FF):

============================================================  ==========  =========
path                                                          setup (ps)  hold (ps)
============================================================  ==========  =========
collector ``adv_early`` to the mid-spine register              +452.4      +87.5
mid-spine register to the register beside the front end        +347.5      +132.3
mid-spine register to the registers beside the tiles           +348.7      +104.0
mid-spine register to the register beside the collector        +653.4      +58.5
registers beside the tiles to the tiles' ``adv`` pins          +93.9       +62.1
register beside the collector to its ``adv`` pin               +398.7      +40.6
front end's copy to ``s_axis_tready``                          +76.8       --
============================================================  ==========  =========

Each figure is the worst of its group. The paths into the partitions' ``adv`` pins are timed against their views, which keep 723 ps of the period inside.

Open
----

Hold at ``m_axis_tready`` into the collector misses by 43.5 ps, and the repair did not take it because the same path has 46 ps of setup slack. The collector's view asks for ``m_axis_tready`` to hold 272 ps past its clock pin, while the top's input delay counts from the mean of the top's registers. The 5% derate on about 900 ps of latency on each side takes most of the window. The budget split between the top and the collector, and the collector's early tap for its port registers, need to be revisited together.
