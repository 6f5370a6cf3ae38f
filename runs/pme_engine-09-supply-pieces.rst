Top: the partitions' supply pins in pieces
==========================================

The top's static drop in sign-off read 6.80% on VDD and 6.94% on VSS (6.82% and 6.96% with the ECO) against the top's 2.25%, while the project's own check, which spreads each partition's current along its straps, read 1.88% and 1.71% (records pme_engine-06 and pme_engine-08). This record finds where the analysis draws a partition's current, changes the partitions' views so that it draws it where the partition takes it, and shows that the top's layout does not change.

Cause
-----

The analysis (OpenROAD's PDNSim) builds a terminal node at the centre of each rectangle of an instance's supply pin, ties each of them to one node for the instance by a terminal connection of negligible resistance, and draws the instance's current at that node. The abstract wrote each of a tile's M6 supply straps as one 355 um rectangle, so a tile's 23 straps a rail put all of its 160 mA on 23 points along its centre line, which the top's grid has to feed from bumps about 25 um away. The specification (section Top grid) derives about 32 mV for that alone. The straps' nodes 100 um and more from the centre read 0.6 to 4.5 mV (record pme_engine-06).

Fix
---

The views stage (``flow/views.tcl``) now writes each M6 supply strap of a partition as pieces of at most 5.4 um, the pitch of the partition's own M5 straps, where its grid takes the current from the strap. The pieces overlap by 0.6 um. A first trial with abutting pieces changed the top's grid: where one of the top's 0.544 um M7 straps crossed the end of a piece, the grid generator cut the V6 array to the piece, and 384 VDD and 522 VSS arrays came out with 3 to 6 cuts instead of 7. With the overlap, every crossing lies whole on one piece.

=====================================================  ==============================  ==============================
comparison with the top of commit e896a00              abutting pieces                 pieces overlapping by 0.6 um
=====================================================  ==============================  ==============================
supply shapes and vias after the grid stage            same count, 906 V6 arrays cut   144,156, identical one by one
top's final DEF                                        not built                       identical byte for byte
top's final GDS                                        not built                       identical but for time stamps
=====================================================  ==============================  ==============================

The metal of the partitions is the same, and so is their GDS. Only the rectangles that the LEF lists for the supply pins change.

Results
-------

==============================================  ===============  ===============  =====================================
run                                             VDD              VSS              worst node
==============================================  ===============  ===============  =====================================
sign-off ``ir``, whole straps (release-1.0)     6.80%            6.94%            the tiles' nodes
sign-off ``ir``, pieces (``--only power,ir``)   2.135%           1.911%           the top's cells at x = 23.7 um
ECO top, whole straps (release-1.0)             6.82%            6.96%            the tiles' nodes
ECO top, pieces (``--only power,ir``)           1.955%           1.780%           the top's cells at x = 24.0 um
==============================================  ===============  ===============  =====================================

With the pieces, the tiles' nodes read 2.7 to 3.5 mV and the worst nodes are the top's own cells beside the front end's class memories at the west edge (14.9 mV on VDD at ``_08026_``, 23.68, 168.21 um), where the own check also found its worst point (13.2 mV). The subset runs counted the collector by its Liberty view alone, because this build held no whole run of the collector, so they left out its 36.3 mW at the east edge. The whole release runs of commit cb5c511, which count it, read the same figures to the digit and gave SIGNOFF PASS at both tops (record release-1.1).

The pieces' nodes are tied together through the instance's node, so sign-off reads about the mean of a tile's pins, not the worst piece. The project's own check (``make check-ir-partitions``) draws each partition's current from load points along its straps. With the pieces, its first run still left the partition's pins on the net, so their pieces were tied as in sign-off, and it read the tiles' load points at 2.8 to 3.5 mV. The check now makes each partition's straps plain wires of the net and takes the instance off it (commit c98d6a1); it reads the tiles' load points at 4.8 to 7.6 mV, as on whole straps, and 1.88% and 1.71% overall, and its corner-bump case still fails both rails (73.0% and 71.0%). Both views stand within the top's 15.75 mV. The four 'tool:' rows ``pme_engine:ir:drop/*`` and ``pme_engine_eco:ir:drop/*`` leave ``signoff/pending``.

The subset figures come from ``signoff run signoff/pme_engine.toml --only power,ir`` and the same for the ECO top, on the views of commit cb5c511 in the working build.
