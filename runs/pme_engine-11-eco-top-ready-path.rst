Top: the ECO top's configuration paths and the event ready path
================================================================

The top rebuilt with the anchored-literal ECO tile for record pme_engine-10 missed setup by 131.9 ps at SS on 29 paths from the spine's configuration registers into the collector, and hold by 2.6 ps at FF on the event ready path. Both had one cause, in the route stage, and the mend changes the route stage of both tops.

Cause
-----

The route stage repairs on the global routes: first slew and long wires, then setup, then hold. On the ECO top the electrical repair, which buffers long nets for slew, left the spine's configuration nets to the collector's west edge, about 550 um away, at -301.7 ps on the global routes. The setup repair brought every endpoint to +6.7 ps of its own margin. On the way it also sped up the event ready path, ``m_axis_tready`` into ``u_collector/m_axis_tready``, whose hold at FF was already -2.9 ps with the tree stage's hold buffer in it. The repair then judged that it had cost hold slack and took back all of its changes, the spine's nets with them (``The repair is taken back (WNS 6.658, TNS 0.0, area -0.7%): it cost hold slack``). The ready path's own cells, set by the top's hook after the repairs, then left it at -2.6 ps of hold in sign-off, and the configuration nets kept their slow chains: on the path to ``cfg_addr[3]`` the data took 685 ps from the spine register's output to the collector's pin through an inverter and 13 BUFx2 to BUFx5 cells, against 335 ps through an inverter and six BUFx6f to BUFx16f cells at the frozen top.

The frozen top's repair had stood, since its ready path had hold to give; the two tops run the same scripts, and the ECO top differs by the ECO tile's views and the tree that they lead to.

Mend
----

The ready path's cells now go in ahead of the repairs (``flow/pme_engine/route_early.tcl``): the tree stage's hold buffers between the port buffer and the pin are taken out, the chosen buffers go in front of the pin, the port buffer takes its chosen cell, and the cells and nets of the path are held out of every repair of the stage with ``set_dont_touch``. After the hold repair they are free again (``flow/pme_engine/route.tcl``). The path's window, between hold at FF and setup at SS, is set by the top's tree and the collector's view, and no repair on estimated wires can place it within a few ps.

The ECO top's cells were chosen on the failed build's sign-off extraction, swapping the port buffer and the buffer in front of the pin in an OpenSTA session of that run's netlist and SPEF, one corner a session:

====================================  ====================  ====================
port buffer, buffer at the pin        setup at SS (ps)      hold at FF (ps)
====================================  ====================  ====================
RVT BUFx4, LVT BUFx3 (as built)       +18.0                 -2.6
RVT BUFx4, LVT BUFx2                  +14.7                 -1.3
RVT BUFx4, RVT BUFx2                  +6.8                  +0.9
RVT BUFx8, RVT BUFx2                  +8.9                  +0.2
RVT BUFx24, LVT BUFx3                 +12.8                 -0.3
RVT BUFx24, LVT BUFx2                 +9.2                  +1.1
RVT BUFx24, RVT BUFx3                 +6.0                  +1.6
====================================  ====================  ====================

A larger port buffer loads the port's own net, which is driven by the constraints' driving cell, and so slows the path more at FF for its setup cost than a slower buffer at the pin does. The window, setup at SS plus hold at FF, is 10 to 15 ps with any of these cells. The ECO top takes an RVT BUFx24 behind the port and one LVT BUFx2; the frozen top keeps an RVT BUFx2 port buffer and two LVT BUFx3.

Results
-------

With the mend, on commit 1ec6f51, the flow's own extraction at the end of the route stage:

==============  ======================  =====================
level           setup at SS (ps)        hold at FF (ps)
==============  ======================  =====================
top             +25.8                   +6.4
ECO top         +19.8                   +2.5
==============  ======================  =====================

Sign-off's slack check alone on those layouts: the top +7.3 ps of setup (``scan_in[16]`` into the collector) and +7.3 ps of hold (the ready path, FF); the ECO top +9.1 ps and +1.5 ps (the ready path, FF). The ready path reads +11.7 ps of setup at SS at the top. The partitions' layouts did not change (their route stage runs the same scripts, and their final DEFs are byte-identical to release 1.1's).

The top with the ECO tile, drawn by ``make doc-images`` from its final database of this commit:

.. image:: ../doc/images/pme_engine_eco.png
   :width: 720

Whole sign-off runs
-------------------

One ``make -j 3 signoff SIGNOFF_THREADS=13`` on commit 1ec6f51, with every level built anew from an empty build folder (the partitions' final DEFs and the tops' route-stage figures came out as above), ran the five whole runs one at a time with ``--record``, then the project's own checks:

==============  ==========================================================================================================
level           verdict
==============  ==========================================================================================================
pme_tile        SIGNOFF PASS, 28 passed; setup +22.5 ps at SS, hold +9.5 ps at FF
pme_collector   SIGNOFF PASS, 28 passed; setup +13.1 ps, hold +7.4 ps
pme_engine      SIGNOFF OPEN, 28 passed, ``constrained`` open on its 'tool:' row; setup +7.3 ps at SS, hold +7.3 ps at FF
                (both modes); power 527.3 mW, drop 1.98% on VDD and 1.61% on VSS against 2.25%; ``levels`` passed
pme_tile_eco    SIGNOFF PASS, 29 passed (frozen: 0 changes); setup +12.9 ps, hold +10.5 ps
pme_engine_eco  SIGNOFF OPEN, 29 passed, ``constrained`` open on its 'tool:' row; setup +9.1 ps at SS, hold +1.5 ps at FF
                (the event ready path, both modes); power 528.6 mW, drop 2.22% on VDD and 2.01% on VSS against 2.25%
==============  ==========================================================================================================

The 'tool:' rows are those of record pme_engine-10: the check takes the shift mode's duplicate paths of ``scan_en`` from the other clock's delay for crossings that need a bound of 0.9 ns. Neither top is signed off.

=====================================================  =======  ====================================================
own check on the same runs                             verdict  figures
=====================================================  =======  ====================================================
flat timing, frozen (``make check-flat-timing``)       PASS     setup +8.5 ps at SS, hold +2.3 ps at FF, both modes
flat timing, ECO (``FLAT_VARIANT=eco``)                PASS     setup +11.0 ps at SS, hold +2.5 ps at FF
``scan_en`` in shift, flat, frozen                     PASS     setup +3,477.1 ps, hold +262.9 ps at SS; +4,706.9
                                                                and +119.1 ps at FF
``scan_en`` in shift, flat, ECO                        PASS     setup +3,542.5 ps, hold +158.2 ps at SS; +4,737.0
                                                                and +74.5 ps at FF
drop with the partitions' loads spread                 PASS     1.62% VDD, 1.41% VSS (``make check-ir-partitions``)
clock tree, frozen (``make check-clock-tree``)         FAIL     flat offsets 62.7 ps (between the levels) and 55.4 ps
                                                                (ports) at SS against 45 ps; pending
                                                                ``clock_tree_flat_balance``
clock tree, ECO (``CLOCK_VARIANT=eco``)                FAIL     ECO tile skew 80.1 ps at SS; flat offsets 68.6 and
                                                                64.4 ps at SS; the top's registers at 726.2 ps at SS
                                                                against 700 ps; pending ``clock_tree_eco_balance``
                                                                and ``clock_tree_eco_insertion``
scan shift, 21 chains                                  PASS     every chain, tile, collector and top
equivalence of the final netlists                      PASS     tile, collector, top
reset check, floorplan rules, bad cases                PASS     every bad case failed as it must
=====================================================  =======  ====================================================

The ECO top's own registers now take their clock 726.2 ps after its pin at SS, against 662.2 ps on release 1.1's layout and 652.2 ps at the frozen top. Its clock tree stage estimated them at 786.2 ps against the frozen top's 716.7 ps, with the same 1,677 sinks, 236 clock buffers against 235 and 20 levels in both, and delayed the partitions' clock pins to match (466 to 473 ps at SS in sign-off against 388 to 396 ps). The cause within the top's tree was not traced in this run. The figure is over the specification's 700 ps, which is listed in ``signoff/pending`` as ``clock_tree_eco_insertion``; the chip balances each variant to its own insertion delay, and the integration notes give both.

Hand-off
--------

``make handoff`` on these runs first failed on the ECO tile: its functional constraints read back alone gave -1377.8 ps of setup at SS against sign-off's +12.9 ps. The file had been written in a session of the run's netlist, where cell names keep their escapes (``g_mask_half\[0\]``), and the ECO's multicycle paths from the anchor flags to the start masks select those masks with a regular expression that then matched nothing (``not found`` in the session's log), so the write left the exception out. The constraints are now written on the run's database, which names cells as the sign-off timing does, and a source that names no cell of the design fails the hand-off; that test, run over the failed session's log, finds its three lines. They are still read back on the netlist, as an integrator reads them.

The second ``make handoff`` (commit b19a378, with only this record and the runs table uncommitted) wrote 90 files, 36 of them constraints, one for each variant, level, mode and corner (``build/handoff/VARIANT/LEVEL/LEVEL.MODE.CORNER.sdc``), every one of which read back alone to its run's worst setup and hold; the manifest names for each the level's run (PASS for the partitions, OPEN for the tops). ``make check-handoff-read`` then read the tile's functional SS file with the sign-off installation hidden: setup 22.5 ps and hold 27.8 ps, the run's figures.

``scan_en`` in the shift mode, worst paths from the hand-off files read back on each whole run (setup, then hold, in ps):

==============  ======================  ======================  ======================
level           SS                      TT                      FF
==============  ======================  ======================  ======================
tile            +4,075.2 / +47.2        +4,532.9 / +56.7        +4,782.4 / +58.2
collector       +3,831.2 / +64.5        +4,370.3 / +79.5        +4,662.3 / +81.1
top             +3,457.3 / +262.9       +4,263.2 / +178.8       +4,695.1 / +124.6
ECO tile        +4,040.7 / +41.2        +4,509.8 / +52.5        +4,765.0 / +54.7
ECO top         +3,522.8 / +158.2       +4,306.2 / +108.7       +4,728.2 / +74.1
==============  ======================  ======================  ======================

The setup paths end at clock gates' test enables in the partitions and at the collector's ``scan_en`` pin at the tops, the hold paths at scan selects.

Not run on this build: the release bars (``--release``).
