Collector whole sign-off run
============================

The collector's whole sign-off run (``signoff run signoff/pme_collector.toml --record``, 36 minutes on 4 cores) gave SIGNOFF PASS on the final database that the flow of commit eb01bc2 built, with the ready path taken as a plain enable and the scan outputs stitched without their tie cones. Its figures stand in ``runs/signoff.csv``. The verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  crossings    2 of 2 items passed, 378 s
   PASS  equiv        6 of 6 items passed, 634 s
   PASS  electrical   13 of 13 items passed, 690 s
   PASS  parasitics   3 of 3 items passed, 693 s
   PASS  corners      11 of 11 items passed, 696 s
   PASS  slack        36 of 36 items passed, 696 s
   PASS  macros       7 of 7 items passed, 824 s
   PASS  routing      6 of 6 items passed, 1117 s
   PASS  bench        15 of 15 items passed, 1272 s
   PASS  rtl          7 of 7 items passed, 1331 s
   PASS  power        3 of 3 items passed, 1446 s
   PASS  coverage     3 of 3 items passed, 1518 s
   PASS  ir           2 of 2 items passed, 1549 s
   PASS  drc          3 of 3 items passed, 1820 s
   PASS  gatesim      24 of 24 items passed, 1825 s
   PASS  mutants      2 of 2 items passed, 2070 s
   PASS  exceptions   3 of 3 items passed, 2177 s
   PASS  clocks       10 of 10 items passed, 2178 s
   PASS  constrained  19 of 19 items passed, 2179 s
   PASS  sdc          22 of 22 items passed, 2180 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pme_collector: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  ============  ==========================
figure                          measured      limit
==============================  ============  ==========================
setup slack, func, SS           +28.7 ps      0
hold slack, func and shift, FF  +11.3 ps      0
static IR drop                  0.38%         0.75% (the collector's share)
power, workload                 36.7 mW       --
synthesised cells               41,319        99,000 (1.5 x 66,000)
die area                        17,386 um2    --
==============================  ============  ==========================

Power and IR drop rest on the register files' typical-only views and the specification's 1.5 mW a macro, so they are estimates.
