pme_engine-08: static IR drop under sign-off 1.6d
=================================================

Two runs of the top's drop under sign-off 1.6d, on the top's final database with the grid of record pme_engine-06, unchanged.

=========================================================  ==========  ==========  =======
run                                                        VDD         VSS         result
=========================================================  ==========  ==========  =======
``--only grid,ir`` (commit 183bdc0, 6 threads)             2.11%       1.89%       PASS
whole ``make signoff`` run, clean checkout (84619a5, 10)   6.80%       6.94%       FAIL
=========================================================  ==========  ==========  =======

The first run passed, with its worst nodes in the top's own rows 24 um from the west edge (14.7 mV VDD, 13.2 mV VSS), and the sign-off command noted that nothing failed under the two pending rows. It had not run the ``power`` check, and its drop carries only the top's own cells: the partitions' current, which that check supplies, was absent. The whole run, with ``power`` before ``ir``, read 6.802% (47.6 mV at ``u_tile3``, 611.28, 67.14 um) and 6.943% (48.6 mV at ``u_tile0``, 245.81, 272.94 um), the figures of 1.6c to the digit. So 1.6d has not changed the one-node model of a partition's supply pins, the subset run is no judge of the top's drop, and the two 'tool:' rows and the project's own spread-current check (``make check-ir-partitions``) stay. The subset run's 2.11% and 1.89% do confirm the top's own share of the drop: the own check reads 1.88% and 1.71% with the partitions' current spread along their straps.

The first run's commit removed the rows; that commit was reverted once the whole run had read the same figures as before.
