Tile whole sign-off run
=======================

The tile's whole sign-off run (``signoff run signoff/pme_tile.toml --record``, 22 minutes on 6 cores), on the final database built after the clock pockets were closed (record 06) and the scan outputs were stitched without their tie cones, failed one check. Its figures stand in ``runs/signoff.csv``. The verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  macros       7 of 7 items passed, 46 s
   PASS  crossings    2 of 2 items passed, 72 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  rtl          6 of 6 items passed, 149 s
   PASS  lvs          7 of 7 items passed, 160 s
   FAIL  electrical   11 of 13 items passed, 273 s
   PASS  parasitics   3 of 3 items passed, 274 s
   PASS  corners      11 of 11 items passed, 275 s
   PASS  slack        36 of 36 items passed, 275 s
   PASS  exceptions   3 of 3 items passed, 520 s
   PASS  clocks       10 of 10 items passed, 521 s
   PASS  constrained  19 of 19 items passed, 521 s
   PASS  sdc          22 of 22 items passed, 521 s
   PASS  coverage     3 of 3 items passed, 530 s
   PASS  bench        15 of 15 items passed, 554 s
   PASS  power        3 of 3 items passed, 686 s
   PASS  routing      6 of 6 items passed, 738 s
   PASS  ir           2 of 2 items passed, 900 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1229 s
   PASS  mutants      2 of 2 items passed, 1322 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pme_tile (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The miss is on the slew of the ``scan_en`` tree, at most 2.3 ps over the 320 ps limit on 29 pins:

.. code-block:: text

   fail slew/func/SS: 29 pins over; worst load_slew6197/A 0.3223 ns (at most 0.32), g_state_gate[4].u_gate.u_icg/SE 0.3221 ns (at most 0.32)

Repair leaves the ``scan_en`` tree alone, because the functional constraints hold ``scan_en`` at 0 by case analysis. A trial that gave repair on the global routes a 10% slew margin changed the buffering and left one pin worse, which shows that margin alone is not the fix:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst g_output_gate[3].u_gate.u_icg/SE 0.3499 ns (at most 0.32)

The trial was not kept. The tree needs a buffer tree of its own, built and sized without the case analysis, and the miss stands in the pending list until then. The run before this one, on the previous database, had failed structure on the four scan outputs (each with a second driver left by the stitcher), which this run passes.

==============================  ============  ==========================
figure                          measured      limit
==============================  ============  ==========================
setup slack, func, SS           +30.3 ps      0
hold slack, func and shift, FF  +13.0 ps      0
static IR drop                  0.47%         0.75% (the tile's share)
power, workload                 111.6 mW      --
synthesised cells               19,284        195,000 (1.5 x 130,000)
die area                        44,704 um2    --
==============================  ============  ==========================

Power and IR drop rest on the table SRAMs' typical-only views and the specification's 3 mW a macro, so they are estimates.
