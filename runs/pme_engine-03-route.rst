Top routing, final database and layout sign-off
================================================

The top was routed on the partitions' final views (the tile and the collector from their routed databases, with their clock trees) and merged with their final GDS. Signals route on M2 to M7, clocks on M4 to M7, and M8 and M9 carry only the supply mesh.

Routing
-------

The global route after the tree's repairs left no gcell over its adjusted capacity, and detailed routing converged to no violations in seven passes.

.. code-block:: text

   [INFO GRT-9011] Tightest area (267.9, 206.3) (270.2, 208.6) um: 88% of what detailed routing can fill; 0.0% of the die is above 100%.
   gcells over the adjusted capacity: 0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The GDS merge first failed: it walked the layout's cells while the partitions' layouts were being copied in, and met the copies of kit cells that each partition brings. The merge now takes the list of cells before it copies, and it is given absolute LEF paths, because the reader takes relative ones from the DEF's folder and had turned the partitions into empty macros.

Figures
-------

=====================================  =================  ===================
figure                                 flow, final stage  sign-off
=====================================  =================  ===================
setup WNS, func, SS                    -27.2 ps           +3.3 ps
setup TNS, func, SS                    -261.2 ps          0
hold WNS                               -43.5 ps (SS)      -40.8 ps (SS)
global route overflow                  0                  --
router DRC                             0                  0
standard cells (without fill, taps)    19,446, 2,290 um2  --
hold buffers, tree and route stages    686 + 1,231        --
partition clock delay buffers          25                 --
=====================================  =================  ===================

The flow's own extraction saw ten scan outputs of the tiles miss setup by up to 27 ps, each behind a hold buffer that the route stage had added, while sign-off, with its own extraction and one corner a session, met setup with 3.3 ps to spare. The hold buffers on those outputs are not needed at the final database (91.7 ps of hold slack at FF with them).

Sign-off
--------

``signoff run signoff/pme_engine.toml --only slack,electrical,clocks,parasitics,routing,placement,macros,grid``:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 42 items passed
         fail hold/func/SS: -0.040791 ns (at least 0), m_axis_tready to u_collector/m_axis_tready
   PASS  parasitics   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   figures: die_area_um2=2.9176e+05 core_area_um2=2.9047e+05 cell_area_um2=2290 wire_length_um=6.7158e+05 period_ns=0.9 setup_slack_ns=0.00326 hold_slack_ns=-0.040791

Every hold failure but two is the one path from ``m_axis_tready`` into the collector, in both modes and at every corner (-40.8 ps at SS, -29.1 ps at FF). In shift mode at FF, ``scan_in[0]`` and ``scan_in[4]`` also miss hold into the tiles by 2.4 ps. The same paths keep 21.9 ps of hold in func at FF, from the same reference register, and the flow repairs hold in func only. Antenna, DRC, LVS and IR drop were not run here.

Open
----

The ``m_axis_tready`` path has 46 ps of setup slack and needs 41 ps more hold at SS, and at FF a delay cell gives about half of its SS delay, so no delay at the top closes both. The window is what remains of the period after the 450 ps outside, the collector's 398 ps inside and 5% derate on about 900 ps of clock latency on each side. It needs a new budget between the top and the collector, or less latency in the top's tree.

The two scan inputs that miss hold in shift mode at FF stay open as well. The flow times func alone, and the cause of the 24 ps between the modes on the same paths was not found.

The database was built on the tile's views of its routed database and the collector's of its routed database, as they stood when the top was placed, and it must be rebuilt when either partition's views change.
