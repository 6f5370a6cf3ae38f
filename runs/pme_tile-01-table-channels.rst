Tile global route: table channels and write data
================================================

The first global route of the placed tile (outline 336.85 x 121.77 um) overflowed by 8,336 tracks, with 16% of the die over what detailed routing can fill and a peak of 133% at (108.3, 27.4) um, just above the south edge of the lower table row. Setup at global route was -67.7 ps (TNS -291.5 ps).

.. code-block:: text

   M5              1014929        531503           52.37%             0 /  3 / 3738
   Total          3062631       1697529           55.43%             6 /  5 / 8336
   Tightest area (108.3, 27.4) (110.6, 29.6) um: 133% of what detailed routing can fill

Cause
-----

Vertical overflow sat in the first 5 um above the lower row's south edge, across the whole width. Over a table macro M1 to M4 are obstructed, so every wire that reaches the logic band must cross that edge on M5, or in the four 15 um pin channels on M3 and M5. The route guides showed 6,740 nets crossing it: the 4,088 table outputs, which spread over half the tile because each position takes one bit from all eight tables of its half, and 2,535 write-data nets. The 256-bit staging bus drives all sixteen tables, and repair had split each bit into short nets of two to five loads, each climbing over the lower row on its own. The crossing offered about 6,000 tracks after the 25% adjustment (14.5 tracks/um of M5 over the macros, 36.5 tracks/um of M3 and M5 in a channel), so the M5 tracks over the macros were full from the table outputs alone.

Fix
---

- Each staging bit gets one buffer at the mouth of each pin channel, driving the four tables of that channel (1,024 buffers). The buffers and their nets are kept from repair, which otherwise removed them and rebuffered the bus.
- The pin channels grow from 15 to 20 um. A channel mouth carries 256 write-data bits, the 256 outputs of the lower R0 table and 12 address and enable nets, which is 73% of a 20 um channel against 97% of a 15 um one.
- The cell-free band between the lower row and the logic band grows from 4.32 to 6.48 um, so the nets leaving the channel mouths can turn sideways above the cells.

The outline became 356.83 x 122.85 um. The logic band keeps its height of 18.36 um, so the starting utilization stays at 56%.

Result
------

==================================  =============  ============================  ==========================
run                                 overflow       worst gcell                   setup at global route
==================================  =============  ============================  ==========================
before                              8,336          133% at (108.3, 27.4)         -67.7 ps, TNS -291.5 ps
channel buffers removed by repair   2,906          117% at (232.6, 33.1)         not recorded
channel buffers kept                1,053          107% at (53.6, 50.2)          -38.4 ps, TNS -200.5 ps
==================================  =============  ============================  ==========================

Before the buffers were kept from repair, the guides still showed 2,554 write-data nets over the edge, and that run decided the dont-touch. What remained at 1,053 was horizontal, in the logic band, and came mostly from the gated clock nets before the tree and from scan links, so the next step was judged after clock tree synthesis.
