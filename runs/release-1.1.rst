Release 1.1: one make signoff with the release bars on a clean checkout
=======================================================================

Commit cb5c511 differs from release 1.0 (commit a89f1f2) in the partitions' views alone: each M6 supply strap of a partition's LEF is written as overlapping pieces (record pme_engine-09), and the four 'tool:' rows of the tops' static drop left ``signoff/pending``. Every level's final database and GDS is the same as in release 1.0.

The commit was cloned into a fresh folder beside the repository, with build/ linked to an empty folder, and built and judged there under sign-off 1.6d on one machine of 15 cores:

``make -j 3 signoff SIGNOFF_THREADS=13 SIGNOFF_FLAGS=--release``

This built every level of the frozen design and of the anchored-literal ECO from the RTL to GDS, ran the five whole sign-off runs one at a time with the release bars (nothing may be open, coverage and mutants count the design's own bench alone, and the ``record`` check compares every figure with ``runs/signoff.csv``), then flat timing of both variants and the project's own checks. It took 140 minutes. A release run cannot write the record file, and none of its figures differed from it.

Sign-off
--------

=================  ===============  =========================================================================================
level              verdict          figures
=================  ===============  =========================================================================================
pme_tile           SIGNOFF PASS     29 passed; setup +22.5 ps (SS), hold +9.5 ps (FF), drop 0.44% VDD, 0.47% VSS, 112.0 mW;
                                    lines and branches 100%, mutants 93.3% and 95%
pme_collector      SIGNOFF PASS     29 passed; setup +13.1 ps, hold +7.4 ps, drop 0.34% and 0.38%, 36.3 mW; lines 98.9%,
                                    branches 98.3%, mutants 96.7% and 90%
pme_engine         SIGNOFF PASS     30 passed, ``levels`` on the partitions' release runs; setup +6.4 ps, hold +7.85 ps,
                                    drop 2.14% VDD and 1.91% VSS, 527.6 mW; lines 99.4%, branches 98.6%, mutants 100%
pme_tile_eco       SIGNOFF PASS     30 passed; frozen: ports, pins, pin order, outline and placement 0 changes each;
                                    setup +12.9 ps, hold +10.5 ps, drop 0.44% and 0.47%, 112.3 mW; mutants 93.3% and 95%
pme_engine_eco     SIGNOFF PASS     31 passed; frozen ports, pins, pin order and outline 0 changes each; setup +6.3 ps,
                                    hold +2.7 ps, drop 1.95% and 1.78%, 528.6 mW; lines 99.4%, branches 99.0%
=================  ===============  =========================================================================================

The tops' drop::

    pme_engine      2.135 % (at most 2.25), 14.9 mV at _08026_ (23.679, 168.21)
                    1.9111 % (at most 2.25), 13.4 mV at hold18549 (24.273, 168.48)
    pme_engine_eco  1.9549 % (at most 2.25), 13.7 mV at hold18734 (24.003, 169.29)
                    1.7801 % (at most 2.25), 12.5 mV at hold18744 (24.543, 169.56)

Both worst nodes are the top's own cells beside the front end's class memories at the west edge, the least fed corner of the mesh.

Own checks
----------

========================================================  ======  ==================================================================
check                                                     result  figures
========================================================  ======  ==================================================================
flat timing, frozen (``make check-flat-timing``)          PASS    setup +8.3 ps at SS, hold +7.4 ps at FF, both modes
flat timing, ECO (``FLAT_VARIANT=eco``)                   PASS    setup +8.2 ps at SS, hold +2.1 ps at FF, both modes
top's drop, partitions' current spread                    PASS    1.88% VDD, 1.71% VSS against 2.25%
clock tree, frozen (``make check-clock-tree``)            FAIL    flat offsets 54.0 ps (between the levels) and 50.7 ps (ports) at
                                                                  SS against 45 ps, pending ``clock_tree_flat_balance``
clock tree, ECO (``CLOCK_VARIANT=eco``)                   FAIL    ECO tile register skew 80.1, 59.5 and 48.0 ps at SS, TT and FF;
                                                                  flat offsets 64.3 and 56.2 ps at SS; pending
                                                                  ``clock_tree_eco_balance``
scan shift, every chain at every level                    PASS    21 chains at the top through the partitions
equivalence of the final netlists                         PASS    three levels
reset, floorplan rules, bad cases                         PASS    each bad case failed as it must
========================================================  ======  ==================================================================

The own drop check of this run tied each partition's pin pieces together through the instance's node, and read the tiles' worst load points at 2.8 to 3.5 mV. The check was then changed to turn the partitions' straps into plain wires (commit c98d6a1); on this run's database it reads 4.8 to 7.6 mV at the tiles' load points and the same 1.88% and 1.71% overall, and its corner-bump case still fails on both rails.

With the design's own bench alone, the tile's mutant 8 and the collector's mutants 21 and 104 survive, as in release 1.0. Each changes its partition's pins but no port of the engine: lock-step runs of the original and the mutated engine compared every port in every cycle of the bench's twelve runs and found no difference, and induction on a miter of the collector and the top's stopped logic showed 21 and 104 equivalent at the engine's ports (scratch proofs, not part of ``make check-mutant-proofs``; 8 was left undecided). The partitions' own benches catch all three at the partitions' pins (design review, section Mutants that survive the benches).

Hand-off
--------

``make handoff`` on the same build wrote 66 files of both variants into ``build/handoff/``, with a manifest that names commit cb5c511 and, for each file, the level's run of this release (every verdict PASS).

Not run: a release from another machine; the new control test of the own bench (commit 95ec479) came after this commit, and its whole runs are not part of this release.
