Tile scan pins and chain ends
=============================

In the placed top, ``scan_in`` and ``scan_out`` of the tiles missed functional setup by 128 to 181 ps. Each path ran from a scan port on the die edge across the tile to its pin on the spine edge, and from there to a chain head that the stitcher had put wherever the serpentine of its strip began.

Fix
---

- The tile's ``scan_in[3:0]`` and ``scan_out[3:0]`` pins moved from the spine edge to the north edge of the master, which is the die edge of the north tiles and, under MX, of the south tiles. Each chain's two pins stand above the two ends of its strip of the tile, 5% of the strip width in from each end, on M5.
- The stitcher starts each chain at the free flop nearest its ``scan_in`` pin and ends it at the flop nearest its ``scan_out`` pin that is not the first stage of a synchroniser. Between them it walks a serpentine over 10 um bands that run across the line from head to tail.
- The regrouping of each chain by clock leaf after the tree keeps both ends in place, as before.

Pins of the master, with the die at 356.83 x 125.01 um:

=========  ==========  =====  =================================
chain      pin x (um)  layer  end flop (x, y in um)
=========  ==========  =====  =================================
scan_in0   5.53        M5     (36.6, 122.6)
scan_out0  85.31       M5     (52.2, 123.1)
scan_in1   94.19       M5     (52.3, 123.7)
scan_out1  173.96      M5     (140.6, 123.4)
scan_in2   182.84      M5     (218.3, 123.7)
scan_out2  262.67      M5     (304.0, 123.4)
scan_in3   271.50      M5     (304.2, 122.6)
scan_out3  351.32      M5     (317.9, 123.4)
=========  ==========  =====  =================================

Every pin is at y = 125.01 um. The strips are cut by flop count, so their ends do not line up with the pins exactly, and the nearest flops are the mask registers that global placement puts into the clock pockets at the north ends of the pin channels.

Result
------

The four chains keep 1,552, 1,552, 1,552 and 1,550 flops. The tile routed with 0 violations with the pins on the north edge. The top's scan timing with these pins was not run here.
