pme_engine-08: static IR drop under sign-off 1.6d
=================================================

Run: ``signoff run signoff/pme_engine.toml -j 6 --only grid,ir`` on the top's final database of commit 183bdc0 (the grid of record pme_engine-06, unchanged since), sign-off 1.6d, rebuilt from an empty build folder.

==========  =========  ======================================================  =======
check       result     figure                                                  seconds
==========  =========  ======================================================  =======
grid        PASS       7 of 7 items                                            812
ir VDD      PASS       2.1066% (14.7 mV) at a cell at (23.68, 168.21) um        2,121
ir VSS      PASS       1.8894% (13.2 mV) at a hold buffer at (24.27, 168.48) um
==========  =========  ======================================================  =======

The analysis fed both rails at the 323 feed points of ``power.sources``, as ideal supplies. The sign-off command noted that nothing failed under the two pending rows of the drop, so the rows were removed from ``signoff/pending``. The worst nodes now lie in the top's own rows at the west edge, 24 um in from the die's edge, where the nearest bumps stand on one side only; the tiles' nodes no longer lead. The figure is the one that the project's own check had read with each partition's current spread along its straps (2.11% and 1.89% against 1.88% and 1.71% there, record pme_engine-06), so that check, which stood in for the 'tool:' rows, is removed with them.

Not run here: the rest of the top's sign-off, which the whole ``make signoff`` run records.
