Flat timing across both levels
==============================

``make check-flat-timing`` links the final netlists of the top, the tile and the collector into one design, reads the top's parasitics and each partition's at its instance path (four tiles, one collector), and times it with the top's constraints in each mode at SS and FF, one corner to a session. The run below read the netlists and per-corner extraction of the whole sign-off runs of all three levels (``FLAT_SOURCE=signoff``, commit 6d1cc62) in OpenSTA, four sessions side by side, about six minutes.

.. code-block:: text

   flat func ss setup_wns 13.1 setup_tns 0.0 hold_wns 0.9 hold_tns 0.0 adv_setup 97.6 outputs_from_pin -549.2 setup_misses 0/0 hold_misses 0/0 (port/internal) PASS
   flat func ff setup_wns 217.0 setup_tns 0.0 hold_wns 6.3 hold_tns 0.0 adv_setup 432.8 outputs_from_pin -100.2 setup_misses 0/0 hold_misses 0/0 (port/internal) PASS
   flat shift ss setup_wns 554.1 setup_tns 0.0 hold_wns 32.1 hold_tns 0.0 adv_setup 9197.6 outputs_from_pin none setup_misses 0/0 hold_misses 0/0 (port/internal) PASS
   flat shift ff setup_wns 736.7 setup_tns 0.0 hold_wns 6.4 hold_tns 0.0 adv_setup 9532.8 outputs_from_pin none setup_misses 0/0 hold_misses 0/0 (port/internal) PASS
   flat timing: PASS

==========  ==========  =========  =====================================  =======================
mode        corner      setup      hold                                   worst setup via ``adv``
==========  ==========  =========  =====================================  =======================
func        SS          +13.1 ps   +0.9 ps (``scan_in[7]`` into u_tile1)  +97.6 ps (R11)
func        FF          +217.0 ps  +6.3 ps                                +432.8 ps
shift       SS          +554.1 ps  +32.1 ps                               --
shift       FF          +736.7 ps  +6.4 ps                                --
==========  ==========  =========  =====================================  =======================

Against the levels alone (tile +22.5 and +9.5 ps, collector +13.1 and +7.4 ps, top on the partitions' views +11.9 and +7.1 ps), flat setup is unchanged at the worst path and flat hold is 6 ps thinner, on a scan input of a tile chain in functional mode.

Timer
-----

The first flat runs were made in the place-and-route tool's timer. On the same netlists and extraction it put the clock at the top's reference register 89 ps earlier than OpenSTA, which the sign-off timing uses, and seven tile ``scan_out`` ports then missed their functional budget by up to 29.6 ps, where OpenSTA gives +45.1 ps. Flat timing therefore runs in OpenSTA (``tools/README.rst``).

Reference pin
-------------

The port budgets count from the register that sign-off takes as the reference at the top alone (``u_spine.tile_rdata[15]`` for ``clk``), read from the constraints that sign-off's timing wrote. A first run on the flow's extraction took the mean over every register of the flat netlist instead, which moved the reference into the partitions about 37 ps later, and the ``m_axis_tready`` paths into the collector's output stage then missed by up to 43.3 ps. The top's constraints now take the reference pins from ``::flat_reference`` when a flat run sets it, and use sign-off's mean arrival otherwise.

Outputs timed from the pin
--------------------------

Timed from the ``clk`` pin, the event outputs miss their 423 ps by 549.2 ps at SS, because the clock reaches the collector's output registers 727 ps after the pin. This figure is reported apart from the verdict, and the pending row ``event_output_pin_budget`` keeps it open.

The bad case (``make check-flat-timing-case``) adds 700 ps of setup uncertainty to ``clk`` on the flow's own extraction, and the check must then fail with internal setup misses.
