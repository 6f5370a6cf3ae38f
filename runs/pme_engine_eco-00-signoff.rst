ECO top: rebuild on the ECO tile, and its sign-off
===================================================

The top with the anchored-literal ECO tile (``make pme_engine_eco-final pme_engine_eco-views``) is rebuilt by the frozen top's own scripts from the patched RTL, on the ECO tile's views and the frozen collector's, with 4 threads. Its sign-off is ``signoff/pme_engine_eco.toml`` under sign-off 1.6d, with the frozen top's limits and a ``[frozen]`` table that keeps the frozen top's ports, pins, pin order and outline.

First build: a tree built against a stale tile view
----------------------------------------------------

The first ECO top read -9.4 ps of setup from ``scan_in[15]`` into ``u_tile3`` and -10.0 ps of hold on ``m_axis_tready`` into the collector (``signoff run --only slack``). Its clock tree was 110 ps deeper than the frozen top's (the top's mean register arrival 807.8 ps at SS, against 697.8 ps; each tile's clock pin delayed by eight or nine buffers instead of four). The tree had been built against an earlier ECO tile view, whose flags stood 177 ps late behind delay buffers (record pme_tile_eco-02, run L): the top's placement, tree and route stages read the partitions' timing views, but their stamps did not list them, so a new tile view with the same LEF left those stages as they were. The stamps of those stages now list the partitions' Liberty views at SS and FF, in the frozen flow and in the ECO's rules.

Rebuilt on the current views, the top's mean arrival came to 726.6 ps at SS, with four buffers before each tile's clock pin and two before the collector's, and the flow's timing read +6.7 ps of setup and -7.7 ps of hold, on the event ready path again. That path is set by two cells (``flow/pme_engine/route.tcl``), in a window of about 15 to 25 ps between hold at FF and setup at SS. With the port buffer that repair had chosen here (RVT BUFx2) the window sat at +31.0 ps of setup and -7.7 ps of hold; the ECO top's make rule names the frozen top's port buffer (RVT BUFx4) and an RVT BUFx2 in front of the collector's pin, which gave +7.5 ps and +1.3 ps in the flow. The frozen top keeps its own cells.

Sign-off
--------

``signoff run signoff/pme_engine_eco.toml -j 12 --record`` on the build of commit c9de68f: 28 checks passed, ``ir`` open on its two 'tool:' rows, ``levels`` failed, SIGNOFF FAIL, in 2,390 s.

==========================  ====================================================================================
check                       figures
==========================  ====================================================================================
frozen                      ports, pins, pin order and outline: 0 changes each (2,940 cells added, 3,483 removed,
                            7,611 resized and 15,651 moved against the frozen top, which is rebuilt)
slack                       setup +6.3 ps (func, SS, ``m_axis_tready`` into the collector), hold +2.7 ps (FF)
clocks                      port skew 9.1 ps at SS against 45; mean arrival 662.2 ps at SS, 475.6 at TT, 368.9 at FF
ir                          6.82% VDD at ``u_tile3``, 6.96% VSS at ``u_tile0``: the frozen top's one-node model of a
                            partition's supply pins, open as 'tool:' rows as on the frozen top
power                       492.3 mW at TT on the workload test
levels                      failed: the ECO tile's whole run predates a change of two assertions in the patched
                            RTL (the netlists are unchanged), and the frozen collector had no whole run on this
                            machine
==========================  ====================================================================================

The whole runs of the ECO tile (SIGNOFF PASS, record pme_tile_eco-02) and of the frozen collector (SIGNOFF PASS, 28 passed) were then made again on this machine, and the ECO top's whole run again, ``-j 14 --record`` on commit 1739ac5: SIGNOFF OPEN, 29 checks passed, ``levels`` among them, and ``ir`` open on its two 'tool:' rows (6.82% VDD, 6.96% VSS), in 2,568 s. Setup +6.3 ps and hold +2.7 ps as before; power 528.6 mW at TT on the workload test. The top with the ECO is not signed off, for the same reason as the frozen top.
