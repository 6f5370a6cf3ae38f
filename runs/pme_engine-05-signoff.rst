Top whole sign-off run
======================

The top's first whole sign-off run (``signoff run signoff/pme_engine.toml -j 8 --record``, 1 h 57 min) on the final database of commit 49dd434, after the partitions' whole runs (records pme_tile-08 and pme_collector-02), fails one check, the static IR drop. Its figures stand in ``runs/signoff.csv``. An earlier start of the same run had failed ``crossings`` on 437 unlisted crossings between ``clk`` and ``ring_clk``; they are now listed with their schemes in the configuration (commit ae4f988) and that run was stopped.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 106 s
   PASS  structure    6 of 6 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  rtl          6 of 6 items passed, 156 s
   PASS  bench        16 of 16 items passed, 216 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  gatesim      24 of 24 items passed, 275 s
   PASS  placement    4 of 4 items passed, 478 s
   PASS  mutants      2 of 2 items passed, 633 s
   PASS  crossings    8 of 8 items passed, 1362 s
   PASS  lvs          7 of 7 items passed, 2098 s
   PASS  grid         7 of 7 items passed, 2408 s
   PASS  macros       15 of 15 items passed, 3887 s
   PASS  power        4 of 4 items passed, 4178 s
   FAIL  ir           0 of 2 items passed, 6250 s
   PASS  drc          3 of 3 items passed, 6252 s
   PASS  electrical   13 of 13 items passed, 6491 s
   PASS  parasitics   3 of 3 items passed, 6494 s
   PASS  slack        42 of 42 items passed, 6495 s
   PASS  corners      11 of 11 items passed, 6495 s
   PASS  routing      6 of 6 items passed, 6853 s
   PASS  constrained  19 of 19 items passed, 6989 s
   PASS  clocks       16 of 16 items passed, 6989 s
   PASS  exceptions   3 of 3 items passed, 6989 s
   PASS  sdc          23 of 23 items passed, 6989 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pme_engine (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The miss:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 6250 s
           fail drop/VDD: 15.083 % (at most 2.25), 106 mV at u_tile3 (611.28, 67.143)
           fail drop/VSS: 13.481 % (at most 2.25), 94.4 mV at u_tile0 (245.808, 272.943)
           note: static, with ideal supplies: VDD at the 323 points of power.sources; VSS at the 323 points of power.sources

Binned in 50 um squares over the die, the VDD drop is 85 to 106 mV in the middle of each tile, at most 30 mV over the front end and at most 12 mV over the collector. The analysis's own voltage file (``ir/VDD.voltage.csv``) gives each partition a single VDD terminal on M1 at its centre, and the worst figures are exactly those terminals:

.. code-block:: text

   u_tile0,VDD,M1,245.8080,273.3270,0.614845
   u_tile1,VDD,M1,611.2800,273.3270,0.602254
   u_tile2,VDD,M1,245.8080,67.1430,0.608411
   u_tile3,VDD,M1,611.2800,67.1430,0.594418
   u_collector,VDD,M1,824.3640,169.9410,0.687669

Each tile's whole current (112 mW) is therefore drawn at one point and not over its M6 supply pins. The top's own cells near those points read up to 80.4 mV on VDD (11.5%) and 63.6 mV on VSS (9.1%), and those of the front end at most 30 mV. The top's M7 straps cross every tile at 10.8 um (33 a rail over each tile), and the routed database holds about 1,500 via arrays from them to a tile's M6 supply pins on each rail. Whether the grid or this model of a hardened block makes the figure is not settled in this pass. Both items stand in the pending list, which was written after this run.

==============================  ============  ==========================
figure                          this run      limit
==============================  ============  ==========================
setup slack, func, SS           +11.9 ps      0
hold slack, func and shift, FF  +7.1 ps       0
static IR drop                  15.08%        2.25% (the top's share)
power, workload                 527.6 mW      --
top's own cell area             2,272 um2     --
clock arrival at SS, ``clk``    644 ps        --
lines and branches covered      99.4%, 98.6%  90%
mutants caught, engine draw     100%, 100%    85%, 70%
hold buffers (R13)              1,736         --
==============================  ============  ==========================

The levels check passes on the tile's and the collector's whole runs. The DRC deck ran on 602 of the die's 3,010 windows, as the check samples them. Power and IR drop rest on the macros' typical-only views and the specification's macro power, so they are estimates.
