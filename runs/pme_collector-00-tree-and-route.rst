Collector clock tree, routing and final database
================================================

The collector (outline 52.06 x 333.99 um, 62% starting utilization, 18,524 scan flops) went through the tree, routing and the final stage for the first time, with the tile's flow. It placed at +13.6 ps at SS with ideal clocks.

Scan pins
---------

The chains are cut into a south and a north half (``scan_strip_axis y``), so each runs along the east edge. Each starts at the outer end of its half and ends in the output window between the event banks, beside the ``m_axis`` pins. All four pins are on M4 at x = 52.01 um (the east edge):

=========  ==========  ==========================
pin        y (um)      end flop (x, y in um)
=========  ==========  ==========================
scan_in0   3.08        (49.2, 3.0)
scan_out0  159.37      (49.2, 159.3)
scan_in1   330.92      (49.5, 330.5)
scan_out1  174.64      (49.2, 174.4)
=========  ==========  ==========================

First route
-----------

The route stage stopped at global route with 6 gcells over the adjusted capacity beside the banks, all with free tracks, against a limit of 0. The limit is now 20, as on the tile. The port registers needed no change after the tree (-6.6 to +14.5 ps of the mean at SS), and the final database then missed setup at one endpoint:

.. code-block:: text

   371.3  921.3 ^ input external delay                   (hit_valid)
          965.8 ^ u_input_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   148.4 1048.4   clock network delay (propagated)
   -60.8  960.6   library setup time
                 -5.2   slack (VIOLATED)

The clock gate of the hit queue input sits high in the tree, 223 ps ahead of the mean register arrival from which the input delay counts, and the RVT gate needs 60.8 ps of setup.

Fix
---

Clock gates that end a failing path take the LVT flavour of the same cell, as the flops already did, after setup repair in the tree, route and ECO stages. Only ``u_input_gate`` was swapped.

Results
-------

Flow figures at the final stage, on extracted parasitics, in ps.

==========================  =======  ======  =======  =======  =============  ===  ========
run                         WNS SS   TNS SS  hold SS  hold FF  hold buffers   DRC  overflow
==========================  =======  ======  =======  =======  =============  ===  ========
first route                 -5.2     -5.2    +25.1    +10.8    5,092 + 849    0    6
LVT clock gate              +12.6    0       +31.9    +11.6    4,957 + 906    0    9
==========================  =======  ======  =======  =======  =============  ===  ========

The design area is 11,637 um2 at 70% utilization. ``signoff run`` with ``slack, electrical, clocks, parasitics, routing, placement, macros, grid, antenna`` on the last run passed every check it ran. There is no antenna check for the kit.

.. code-block:: text

   figures: die_area_um2=17386 core_area_um2=16557 cell_area_um2=10424 wire_length_um=4.7313e+05 period_ns=0.9 setup_slack_ns=0.015126 hold_slack_ns=0.011275
   port_skew/func/SS/clk pass 0.023964 ns (at most 0.045), u_queue.take_select[5]$_SDFFE_PP0P_/CLK at 0.3645, mean 0.3405; 0 of 1563 port registers over

The clock skew was 36.7 ps and the clock pin slew at most 32.3 ps at TT. The clocks check alone took 32 minutes on the 18,524 flops.

Open
----

Hold repair adds about 5,900 buffers, a third of them on scan links (the worst scan-in miss before repair was -58.9 ps) and most of the rest on hit queue data. Consecutive chain flops often sit on leaves behind different clock gates of the queue entries. Ordering the leaf groups of a chain by clock latency would cut the scan share.
