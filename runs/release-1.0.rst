Release 1.0: one make signoff on a clean checkout, release runs and the hand-off set
====================================================================================

Commit a89f1f2 was cloned into a fresh folder beside the repository, with build/ linked to an empty folder, and built and judged there under sign-off 1.6d on one machine of 15 cores:

1. ``make -j 3 signoff SIGNOFF_THREADS=13`` (all levels, frozen and ECO, each with ``--record``): every level from the RTL to GDS, the five whole sign-off runs one at a time, then flat timing of both variants and the project's own checks. 139 minutes from the empty build; the record file did not change, since every figure stood within the command's tolerance of ``runs/signoff.csv``.
2. ``make handoff`` on the same build.
3. ``signoff run signoff/LEVEL.toml --release -j 13`` at each level, one at a time, on the same build (pme_tile, pme_collector, pme_tile_eco, pme_engine, pme_engine_eco).

The make signoff run
--------------------

=================  ===============  =========================================================================================
level              verdict          figures
=================  ===============  =========================================================================================
pme_tile           SIGNOFF PASS     28 passed; setup +22.5 ps (SS), hold +9.5 ps (FF), drop 0.44% VDD, 0.47% VSS, 112.0 mW
pme_collector      SIGNOFF PASS     28 passed; setup +13.1 ps, hold +7.4 ps, drop 0.38%, 36.3 mW
pme_engine         SIGNOFF OPEN     28 passed, ``ir`` open on its 'tool:' rows (6.80% VDD, 6.94% VSS); setup +6.4 ps,
                                    hold +7.85 ps, 527.6 mW
pme_tile_eco       SIGNOFF PASS     29 passed; frozen: ports, pins, pin order, outline and placement 0 changes each;
                                    1,773 cells added, 1 removed, 0 resized, 0 moved; setup +12.9 ps, hold +10.5 ps,
                                    drop 0.44%/0.47%, 112.3 mW
pme_engine_eco     SIGNOFF OPEN     29 passed, ``ir`` open on its 'tool:' rows (6.82% VDD, 6.96% VSS); frozen ports, pins,
                                    pin order and outline 0 changes each
=================  ===============  =========================================================================================

The project's own checks in the same run:

========================================================  ======  ==================================================================
check                                                     result  figures
========================================================  ======  ==================================================================
flat timing, frozen (``make check-flat-timing``)          PASS    setup +8.3 ps at SS, hold +7.4 ps at FF, both modes
flat timing, ECO (``FLAT_VARIANT=eco``)                   PASS    setup +8.2 ps at SS, hold +2.1 ps at FF, both modes
top's drop, partitions' current spread                    PASS    1.88% VDD, 1.71% VSS against 2.25% (``make check-ir-partitions``)
clock tree, frozen (``make check-clock-tree``)            FAIL    flat offsets 54.0 ps (between the levels) and 50.7 ps (ports) at
                                                                  SS against 45 ps, pending ``clock_tree_flat_balance``
scan shift, every chain at every level                    PASS    21 chains, 45,599 flops at the top through the partitions
equivalence of the final netlists                         PASS    three levels
reset, floorplan rules, bad cases                         PASS    each bad case failed as it must
========================================================  ======  ==================================================================

The clock tree check of the ECO (``make check-clock-tree CLOCK_VARIANT=eco``, added after this commit) was run on the same whole runs' netlists and extraction: FAIL, on the ECO tile's register skew (80.1 ps at SS, 59.5 ps at TT, 48.0 ps at FF against 45 ps) and the flat offsets at SS (64.3 ps between the levels, 56.2 ps at the ports). The tile's 64 anchor flag registers hang on clock leaf buffers of their own under the frozen leaves and reach 382.7 ps at SS, against 302.6 to 329.4 ps for the tile's other registers. They are written only while the engine is stopped and read through the three-cycle exception, and setup and hold pass with them at every level and flat. The item stands in the pending list as ``clock_tree_eco_balance``.

Hand-off set
------------

``make handoff`` wrote 66 files into ``build/handoff/`` (3.0 GB): for each variant, frozen and ECO, and each level, the GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF at SS, TT and FF from the level's whole run, and the SDC of each mode, with ``manifest.csv`` naming the source, SHA-256 sum, commit and sign-off run of every file. The verdicts that it names are those of the make signoff run above. The manifest's last column counted 36 files read by their level's own run; the partitions' LEF and Liberty are read by the top's run, which the manifest now also counts (commit after this one), and the netlists and the top's own LEF and Liberty are read by no sign-off run (sign-off writes its own netlist from the layout, and the top's views are written for the chip).

Release runs
------------

Each release run is a whole run with the release bars, in which nothing may be open and coverage and mutants count the design's own bench alone, without the levels' extra benches; each compared its figures with ``runs/signoff.csv`` (``record``).

=================  ===============  ==========  ===============================================================================
level              verdict          time        notes
=================  ===============  ==========  ===============================================================================
pme_tile           SIGNOFF PASS     8 min       29 passed, ``record`` among them (18 figures); by the own bench alone lines and
                                                branches 100%, mutants 93.3% (all) and 95% (control)
pme_collector      SIGNOFF PASS     17 min      29 passed, ``record`` 17 figures; lines 98.9%, branches 98.3%, mutants 96.7%
                                                and 90%
pme_tile_eco       SIGNOFF PASS     8 min       30 passed, ``frozen`` and ``record`` among them; lines and branches 100%,
                                                mutants 93.3% and 95%
pme_engine         SIGNOFF FAIL     40 min      29 passed, ``levels`` on the partitions' release runs; ``ir`` failed on its
                                                'tool:' rows (6.80% VDD, 6.94% VSS), which a release does not allow open
pme_engine_eco     SIGNOFF FAIL     40 min      30 passed, ``frozen``, ``levels`` and ``record`` among them; ``ir`` failed on its
                                                'tool:' rows (6.82% VDD, 6.96% VSS)
=================  ===============  ==========  ===============================================================================

With the design's own bench alone the mutant checks still pass their bars, but more mutants survive than with the extra benches in: the tile's mutant 8 (bit 2 of a slot's first lane held at 0 in ``g_output[34].first_lane``, also in the ECO tile) and the collector's mutants 21 (``idle`` held while the formation is busy) and 104 (the event buffer's ``empty`` held at its read side) are caught only by the levels' extra benches. The top's bench therefore does not observe those three faults at the partitions' ports; no better test has been written for them yet. The survivors of the whole runs (tile 12 and 93, collector 90, ECO tile 13 and 97) are proved to change no output at their level's ports (``make check-mutant-proofs``).

Not run: a release run from another machine; the ECO's clock tree check in the make signoff run itself (the target came after the commit).
