Collector whole sign-off run on the rebuilt database
====================================================

The collector was rebuilt from a clean build folder at commit 6d0f841, with the enable tree's repair of that commit, and its whole sign-off run (``signoff run signoff/pme_collector.toml -j 6 --record``, 49 minutes beside other runs) gives SIGNOFF PASS. Its figures stand in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pme_collector: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  ============  ============  ==========================
figure                          record 01     this run      limit
==============================  ============  ============  ==========================
setup slack, func, SS           +28.7 ps      +13.1 ps      0
hold slack, func and shift, FF  +11.3 ps      +7.4 ps       0
static IR drop                  0.38%         0.38%         0.75% (the collector's share)
power, workload                 --            36.3 mW       --
cell area                       --            10,332 um2    --
hold buffers (R13)              5,290         4,837         --
lines and branches covered      --            98.9%, 98.3%  90%
==============================  ============  ============  ==========================

The setup slack fell by 15.6 ps against record 01. The layout changed throughout with the enable tree's buffering, and the worst path is now inside the event former, from ``u_form.prefix_found[49]`` to ``u_form.bit_window[63][1]`` (+13.1 ps); the next is ``hit_valid`` into the input clock gate (+23.3 ps). The top's ready path into the collector was rebalanced for the new pin timing (runs table). The hold buffers are counted from the flow's logs (4,078 after the tree, 759 on the global routes), and most sit on hit-queue data and scan links between leaves behind different clock gates.

Three mutants survive, within the check's bar (29 of 30 and 18 of 20 caught): 21 on the idle flag's queue term, 90 on the bank write select and 104 on the buffer's empty flag. Each needs a better test. The DRC deck ran on a sample of the die's windows, as the check draws them. Power and IR drop rest on the event buffers' typical-only views, so they are estimates.
