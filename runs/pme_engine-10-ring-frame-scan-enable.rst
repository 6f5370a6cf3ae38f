Top: first ring frame after a ring reset, scan enable timing, hand-off constraints
================================================================================

Three faults were mended together and the levels were laid out and signed off again: a frame sampled at the first ``ring_clk`` edge after ``ring_rst_n`` rises was lost, ``scan_en`` was timed in no mode, and the hand-off constraints could be read only with the sign-off installation. The RTL change is in the top's ring station alone.

Ring frame after a ring reset
-----------------------------

With ``ring_rst_n`` rising between ring edges E0 and E1, the station's input slot sampled a frame at E1, and at E2 the output slot's valid was cleared by the reset synchroniser's second stage, which leaves reset only at that edge. A write for this engine was then neither carried out nor refused (it did lock the station), and a frame for an engine further down was dropped. The valid register now has no reset, and ``ring_out_valid`` is that register masked by the synchronised reset after it. The frame sampled at E1 leaves at E2, refused or with its hop count less one, and ``ring_out_valid`` is 0 from the first edge after ``ring_rst_n`` falls until the second after it rises. The synchroniser's first stage still feeds only the second, as the crossing check requires. The station's other reset registers and the queue's ring side were read for the same fault and hold: a refusal at E2 locks, a read there is refused and gets no response, and the queue takes no push before the handshake ends.

The bench's ring master had left the slots after a ring reset empty. ``+test=ring_reset`` now drives the slot that E1 samples after resets of 1, 3 and 24 ring cycles rising at three phases of ``ring_clk``, with a write and a read for this engine and frames for engines one and two hops down (36 cases), and random frames into the slots inside the reset. On the station of commit b8c6812 every case fails, for example::

    MISMATCH at 2675.448 ns (cycle 2972): request 00100300005550 from the first slot after the ring reset not refused, ring_out 0 02100300005550
    MISMATCH at 3145.448 ns (cycle 3494): frame 24100300000000 should pass as 14100300000000, ring_out 0 14100300000000

With the mend the twelve bench runs pass in the simulator and in Verilator, and the ECO's twelve as well. The engine's unit bench, which also drives frames into and right after the ring reset, passes and fails on the old station. It had run nowhere and now runs in ``make check-engine-unit`` and in continuous integration.

Scan enable
-----------

The shift constraints held ``scan_en`` at 1 and the functional ones at 0, so none of its paths were timed. The shift constraints now leave it free among the inputs, 4.5 ns of 10 ns at a partition and 4.0 ns at the top, where it counts from both clocks because it also selects the ``ring_clk`` flops of chain 20. The partitions' views are written with it free, so they carry the pin's setup and hold arcs into the top's shift timing.

A first sign-off timing run of the unchanged tile failed shift hold by 32.6 ps at SS, from ``scan_en`` to ``request_wdata[2]/SE``: the enable's tree is built for slew, and registers beside its root see the port almost at once. The flow now frees the enable after the functional hold repair in the tree and route stages, sets the shift mode's minimum budget on it, and puts BUFx2 cells between the port and the tree until every path from it meets the 10 ps margin. In a first trial the partitions took a minimum of 0 and four root buffers each. The tile then routed differently, the anchored-literal ECO cut onto it missed setup in the flow by 42.5 ps on the flags' write decode, and the ECO tile's view gave a minimum period of 942.7 ps, which failed the ECO top's ``min_period`` check by 42.7 ps.

The top's root buffers also come before the partitions' pins, and the views' hold arcs make the top time what each partition needs there. The partitions' shift constraints therefore take the top's share as the enable's minimum delay, 80 ps at the tile and 100 ps at the collector. On the release layouts their worst enable hold with no minimum read -33.5 ps and -36.5 ps at SS on the flow's extraction, and these shares are the least that keep the flow's tree-stage estimate above its margin. The tile's, the collector's and the ECO tile's final DEF are byte-identical to release 1.1's. The top takes six root buffers, and five with the ECO tile.

============================  ======================  ======================  =============================
``scan_en`` in shift, worst   setup (ps)              hold (ps)               source
============================  ======================  ======================  =============================
tile, SS                      +4,075.2 (ICG test enable)  +47.2                   whole run's netlist and SPEF
tile, FF                      +4,782.4                    +58.2                   the same
collector, SS                 +3,831.2 (ICG test enable)  +64.5                   whole run's netlist and SPEF
collector, FF                 +4,662.3                    +81.1                   the same
top, SS                       +3,446.0 (collector pin)    +267.7                  the top's whole run
top, FF                       +4,688.1                    +126.6                  the same
============================  ======================  ======================  =============================

The electrical repair of the freed enable keeps the functional budget of the scan inputs that the constraints used to give it, so the placement and tree stages of the partitions are unchanged (the collector's tree-stage hold repair again takes 4,078 buffers).

Top layout
----------

The rebuilt top left one gcell one track over the adjusted capacity after global routing against a limit of 0 (beside the spine at 570.0, 198.4 um). The limit is now 5, and detailed routing ends with 0 violations. The event ready path into the collector, whose window between hold at FF and setup at SS is a few ps wide, read -6.6 ps of hold at FF in sign-off with one LVT BUFx3, and the ECO top -8.0 ps of setup at SS on the flow's extraction with its RVT BUFx2. The frozen top now takes two LVT BUFx3 and the ECO top one behind its BUFx4 port buffer:

==============  =========================  =========================
ready path      setup at SS, flow (ps)     hold at FF, flow (ps)
==============  =========================  =========================
frozen top      +14.8                      +6.2
ECO top         +10.0                      +4.9
==============  =========================  =========================

In the shift mode the top's reset synchronisers are reached from their pins, so the reset crossing has an entry for that mode too.

Hand-off constraints
--------------------

``make handoff`` copied ``constraints/LEVEL.MODE.sdc``, which source the sign-off installation's procedures and take each budget's reference register from the layout. It now writes every level, mode and corner, frozen and ECO, in an OpenSTA session of the netlist and parasitics of the level's whole sign-off run (``scripts/handoff_sdc.tcl``), gives each port budget the reference pin of that run's own constraints of the same mode and corner, requires every budget to equal the run's, and reads each file back alone. The reference register differs between corners: the tile's functional run chose three different ones at SS, TT and FF, hence one file a corner.

On the tile's sign-off timing run of the first trial, the session's own choice of reference register differed from sign-off's (another register within a fraction of a ps of the mean), and the file read back alone gave 32.4 ps of setup at SS against sign-off's 33.1 ps. With the run's pins it gives 33.1 ps and 33.2 ps of hold, sign-off's figures, and the hand-off now requires that match within 0.15 ps. ``make check-handoff-read`` reads such a file with ``/opt/signoff`` hidden in a mount namespace of its own, which passed (functional mode, FF: 115.8 ps setup, 14.0 ps hold). Its bad case gives it the source constraints, and it fails on their ``source /opt/signoff/sdc.tcl`` line. The whole hand-off set has not been written on this layout, since it needs every level's whole sign-off run.

Sign-off
--------

Whole runs of this session at 13 threads with ``--record``. The layouts are those of commit db7b721, unchanged since; the top's run read that commit's constraints, and the partitions' runs those of commit 3465b99, whose sign-off configurations give ``scan_en`` its shift-mode minimum:

==============  ==========================================================================================================
level           verdict
==============  ==========================================================================================================
pme_engine      27 passed; ``constrained`` failed on the shift mode's duplicate cross-clock paths of ``scan_en`` (now a
                'tool:' row, see below) and ``levels`` failed, since it ran before the partitions' own runs, which also
                left their power out of its power (43.0 mW) and drop (1.94%) figures; setup +5.4 ps at SS, hold +6.9 ps
                at FF, both modes
pme_tile        SIGNOFF PASS, 28 passed; setup +22.5 ps, hold +9.5 ps, as release 1.1
pme_collector   SIGNOFF PASS, 28 passed; setup +13.1 ps, hold +7.4 ps, as release 1.1
pme_tile_eco    SIGNOFF PASS, 29 passed (frozen 0 changes); setup +12.9 ps, hold +10.5 ps, as release 1.1
pme_engine_eco  no whole run: the first was ended by the machine running out of memory while partition runs and
                continuous integration ran beside it. ``--only slack`` then failed: setup -131.9 ps at SS on 29
                paths from the spine's ``cfg_addr`` registers into the collector (the flow's own extraction reads
                -111.2 ps), and the ready path's hold -2.6 ps at FF. The rebuilt ECO top's tree put its registers' mean
                at 786 ps at the tree stage, against 736 ps in the build before the partitions' layouts were restored,
                and the collector's pin took a third delay buffer. Not mended in this session.
==============  ==========================================================================================================

After the partitions' runs, ``--only levels`` on the top passed (2 of 2), and ``--only power,ir`` passed with the partitions' power counted: 527.3 mW and a worst drop of 1.98% (13.8 mV) against 2.25%. The table's ``scan_en`` figures come from reading each level's shift constraints on its whole run's netlist and extraction in the hand-off's read-back session, which gave that run's worst setup and hold of the mode and corner to the 0.1 ps.

The constrained check takes the paths from ``scan_en``'s core-clock delay into the 588 ``ring_clk`` flops of chain 20, and from its ring-clock delay into the 1,679 core registers, for clock crossings that need a bound of at most 0.9 ns. The shift constraints give those duplicates false paths, since each register's select is timed from its own clock's delay and the tester drives both clocks from one source. No bound of 0.9 ns holds an input delay of 4.0 ns, the locked limits allow no longer one, and sign-off's related clocks would relate the two clocks in the functional mode too. The rows stand in ``signoff/pending`` for both tops and their early runs, and the slack check times every select's own path.

Continuous integration on a clean clone of commit 3465b99 passed every step but two, each traced: the ECO top's layout checks were ended by the machine running out of memory while a partition run was started beside them, and the top's early run failed ``constrained``, which the early run's own pending rows now cover (``--early`` on both tops: SIGNOFF PARTIAL, constrained open). It took 48 minutes with that load.

Not run on this layout: whole runs of both tops after the partitions', ``make handoff``, flat timing of either variant and the clock tree check. The record file ``runs/signoff.csv`` holds the frozen top's run as written, its power figure among them.
