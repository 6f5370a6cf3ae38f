ECO tile: read-back after the register, clocks for the new registers, pinned taps
==================================================================================

Twelve runs of the ECO stage (``make pme_tile_eco-final``) on the frozen tile's final database of commit 0e95cce's sources, rebuilt from an empty build folder, with 4 threads. Timing is the flow's own, at SS after the detailed route and extraction; hold is the worse of SS and FF. The sign-off run of the last one is at the end.

What changed between the runs
-----------------------------

The record pme_tile_eco-01 ended at -49.0 ps (run C): the flags' 64-to-1 read-back select inside the read data's cone of ``u_config.cfg_rdata[0]``, and frozen table-address paths from the request registers, whose clock leaf had taken 30 of the new flags (slew 32 to 85 ps at the request registers, launch 28 ps later).

* Run D. The flag select is registered a cycle ahead from the tile's ``cfg_addr`` pins (a register ``read_flag``, dropped again in run N), and the new registers that would load a frozen leaf with more than two sinks hang on copies of the leaf's driver on the leaf's input net.
* Run E. The flag's read-back is ORed into the ``cfg_rdata[0]`` pin after the frozen read data register (``flag_rdata``), so the read data's cone stays as frozen, and the new registers' buffers hang on the frozen leaf itself, at most 12 registers each.
* Run F. The new cells keep two free sites on each side while they are legalised.
* Run G. A second round of repair on the extraction of the first route, buffering allowed, and the changed nets routed again.
* Run H. The second round sizes cells only; ``PNR_AREA_PER_PERIOD=20`` in the environment.
* Run I. No second round. The repair reads its settings file (``tools/eco_settings.tcl``, the tool's price of speed against area raised to 20) and repairs setup again after hold.
* Run J. The tap buffers and the leaf buffers are legalised on their own beside the frozen driver that they hang on, before the rest of the patch, and keep those places.
* Run K. Setup margin of the repair on placement estimates 250 ps in place of 150.
* Run L. The leaf buffers of the new registers stand behind three more buffers on the leaf, so that the flags and the read-back registers capture later.
* Run M. No delay buffers. The flags are cleared from a register of their own, ``flag_clear`` (``rst`` or the clear, a cycle later), and the tile's views read the ECO's constraints too.
* Run N. ``read_flag`` is dropped: ``flag_rdata`` selects the flag from the request registers' address, a whole cycle from a register, in place of the ``cfg_addr`` pins' 650 ps.
* Run O. ``flag_rdata`` and ``flag_clear``, which take the ``rst`` pin, hang on the frozen leaf itself rather than behind a leaf buffer.

Results
-------

=====  ==============  ============  =======  ===========  =====  ===============================================
run    setup WNS (ps)  TNS (ps)      hold     cells added  DRC    worst path
=====  ==============  ============  =======  ===========  =====  ===============================================
D      -149.3          --            --       --           0      ``request_addr[0]`` to ``u_config.cfg_rdata[0]``
E      --              --            --       1,858        430    no extraction: the route did not close
F      -128.5          -1,635.3      +7.5     1,864        0      ``rst`` to ``u_config.anchor[36]``
G      --              --            --       2,120        4,147  no extraction: the second route did not close
H      --              --            --       1,866        2,735  no extraction: the second route did not close
I      -58.2           -509.6        +7.5     1,967        0      ``request_clear`` to a table address, half 1
J      -69.7           -322.0        +10.2    1,884        0      ``rst`` to ``u_config.anchor[8]``
K      -69.6           -320.0        +10.2    1,884        0      ``rst`` to ``u_config.anchor[8]``
L      +0.6            0             +10.0    2,137        0      ``request_valid`` to a table address, half 1
M      -64.8           -65.9         +10.1    2,073        0      ``cfg_addr[2]`` to ``u_config.read_flag``
N      -17.5           -17.5         +8.6     1,775        0      ``request_addr[0]`` to ``u_config.flag_rdata``
O      +4.2            0             +9.3     1,773        0      ``request_valid`` to a table address, half 1
=====  ==============  ============  =======  ===========  =====  ===============================================

Runs E to O removed one cell (``_23090_``, the inverter that drove the ``cfg_rdata[0]`` pin's buffer) and reconnected 512 mask registers and that buffer; run L added 95 tap buffers, 7 leaf buffers with 21 delay buffers in front of them, and 66 hold buffers. Run O added 69 registers, 95 tap buffers and 7 leaf buffers among its 1,773 cells.

Causes
------

Run D: the read data's cone of bit 0 (the staging word's 8-to-1 and the segments' 64-to-1 select) was resynthesised with new cells placed at the mean of their connections, x1 AND-OR cells at 100 to 133 ps each on 8 to 9 fF of wire; the copies of the leaf driver clocked the flags and ``cfg_rdata[0]`` 44 ps before the request registers, whose reloaded and rerouted input net launched them 20 ps later than in the frozen tile.

Run E: 372 new cells stood within 18 um of the configuration ports, where the tap buffers of ``cfg_addr`` drew the read-back select, and the route kept 430 violations there.

Runs F and J: the flags' reset from the ``rst`` pin (200 ps input budget, fanout 64 through ``rst || clear_start``) read about 30 ps of slack on the placement estimates after repair and missed by 70 to 130 ps on the routed wires. Two hold buffers on the reset's tap cost 83 ps in run F. In run I the setup repair after hold took those paths to the frozen paths' level, and a frozen path became the worst: ``request_clear``'s output net, which the patch taps, grew from 2.2 to 29.6 um when it was routed again, because its tap buffer had been legalised 13 um away among the padded new cells. Pinning the taps (run J) brought that net to 3.8 um and the frozen paths back to slack.

Runs G and H: the second round on routed wires added 256 cells (G) or resized 253 (H) in the crowded rows by the ports, the legaliser moved 477 cells up to 30 um, and the second detailed route stopped with thousands of violations. The environment variable of run H did not reach the repair; the settings file of run I did (the repair's note gives the price as 20).

Run K: the repair on estimates stops at about +31 ps whatever margin it is given; the gap to the routed wires stays about 100 ps on the reset path.

Run L: what the flags drive has time to spare (the mask registers under the three-cycle exception, and ``read_flag`` behind a 64-to-1 select), so a later clock for the flags moves slack to their inputs. The three delay buffers put the flags' capture after the request registers' launch, and the 64 hold buffers that this needs stand on the flags' data paths from ``request_wdata[0]``, which have slack. Setup closes at +0.6 ps in the flow's timing, with the frozen table-address paths of half 1 again the worst (+0.6 to +12.3 ps), as in the frozen tile.

Sign-off of run L failed the ``clocks`` check alone (28 passed, ``frozen`` and ``slack`` among them): the flags stood 177 ps after the mean clock arrival at SS, and they count as port registers, since their clear came from the ``rst`` pin, against the specification's 45 ps port skew. The tile's views also gave a minimum period of 2,291 ps, because the view writer had not read the ECO's three-cycle exception; the views now read it.

Run M: with the clear registered, the flags' inputs met, and the worst path became ``read_flag``'s 64-to-1 select from the ``cfg_addr`` pins, whose 250 ps input budget leaves 650 ps for it. Run N selects from the request registers' address and gains those 250 ps; what was left were two hold buffers (82 ps) that the hold repair put at ``flag_rdata``'s data pin for its reset from the ``rst`` pin, which arrives with no minimum delay while the register, behind a leaf buffer, captured 25 ps late. Its view's minimum period read 917.7 ps. Run O hangs that register and ``flag_clear`` on the leaf itself, and the view's minimum period reads 896.0 ps.

Sign-off of run O
-----------------

``signoff run signoff/pme_tile_eco.toml --record`` under sign-off 1.6d, on the build of commit 4c2cfcc: SIGNOFF PASS, 29 checks passed; antenna (no rules in the kit), rebuilt, levels, faults and record not applicable. Commit c9de68f changed only two assertions of the patched RTL (the netlists stayed byte for byte the same), and the whole run made again on it, with 14 threads, gave the same verdict and figures.

==========================  ====================================================================================
check                       figures
==========================  ====================================================================================
frozen                      ports, pins, pin order, outline and placement of frozen cells: 0 changes each; 1,773
                            cells added, 1 removed (``_23090_``, listed under except), 0 resized, 0 moved; 8,546
                            nets routed again
slack                       setup +12.9 ps (func, SS, ``txt_keep[5]`` to ``slot_select[47]``), hold +10.5 ps (FF)
clocks                      port skew 15.4 ps at SS against 45; mean arrival 318.0 ps at SS; clock slew 39.5 ps
ir                          0.44% VDD, 0.47% VSS against 0.75%
drc, routing, lvs           0 violations, 0 opens, 0 shorts
mutants                     29 of 30 caught (96.7%), control 19 of 20; survivors 13 and 97 are the frozen tile's
                            mutants 12 and 93 on the patched copy (``make check-mutant-proofs``)
coverage                    lines 100%, branches 100%
==========================  ====================================================================================

The picture of the changed region is ``doc/images/pme_tile_eco.png`` (``make doc/images/pme_tile_eco.png``), with the added cells highlighted.
