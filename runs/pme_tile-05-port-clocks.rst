Tile port timing: reference pin, port register clocks and the packing selects
=============================================================================

The routed tile of the previous record met every register-to-register path but missed setup at SS by 72.5 ps on the paths from the beat metadata pins to the packing selects (TNS -1,396 ps). The flow's report put the capture registers at 313 ps and the launch at 393 ps:

.. code-block:: text

   393.1  393.1   clock network delay (propagated)
   550.0  943.1 v input external delay
  1238.8          slot_valid3[3]$_SDFF_PP0_/D            (txt_keep[2], 9 cells)
   313.5 1213.5   clock network delay (propagated)
                -72.5  slack (VIOLATED)

Cause
-----

Three things added up. The real imbalance was the smallest of them.

- Every stage read the constraints before the parasitics, so the reference pin (the register nearest the mean clock arrival) was chosen on timing without wires. On the extracted wires that pin was 12 ps later than the mean (393.1 ps late against 381.0 ps for the right one), and repair worked against the wrong budget.
- The input delay counts from the reference pin's late arrival and the capture from its early arrival, with no reconvergence credit between them. At about 380 ps of insertion delay that costs 60 to 65 ps on every input path at SS.
- The capture registers were 8 ps early of the mean, and about 120 configuration registers on ungated leaves 11 buffers deep were 15 to 40 ps late. The bound at the ports is 5% of the period (45 ps).

Timed again with the reference pin chosen on the extracted wires, the same database gave -60.3 ps on these paths. The sign-off run of the previous record had also found hold misses on ``txt_keep`` and a write-data channel buffer at 332 ps of slew against 320.

Fix
---

- The stages read the constraints after the parasitics, once the tree exists: after the estimate in the tree and route stages, and after extraction in the final, ECO and view stages.
- After the tree, the port registers are measured against the mean at SS. Late groups get their leaf buffer, and then the buffer above it, resized to the candidate that brings them nearest the mean. No buffer is added there, because a new load on the shared net slowed every branch it fed, and in a first try the late groups ended later than they began. Early groups get a buffer of their own on their leaf net.
- Capture registers whose input path misses setup, and whose outputs have 60 ps in hand, are aimed 30 ps after the mean (34 registers, the packing selects and their valid bits).
- Flops and clock gates that still end a failing path take the LVT flavour of the same cell. On the packing selects this cut the SDFHx1 setup time from 34.8 to 16.6 ps.
- A buffer is put back at every input that repair had merged into logic (``txt_valid``).
- The write-data channel buffers are ``BUFx6f`` in place of ``BUFx4f``.
- The tree's skew bound went from 30 to 60 ps. At 30 ps the builder padded the ungated leaves to the depth of the gated ones, up to 11 buffers. At 60 ps the mean arrival at SS fell from 378.7 to 335.2 ps, which cuts the clock variation on every port path.

Padding the class code inputs for hold in scan shift, where the tester's 0 ps applies, took 74 ps of hold buffers and left the class registers 31 ps short of their 700 ps functional budget. The class codes come from the top's class SRAMs in shift too, so the shift constraints now give them the same 150 ps minimum as the functional ones.

Results
-------

Flow figures at the final stage, on extracted parasitics, in ps.

==============================================  =======  =========  =======  =======  ============  ===
run                                             WNS SS   TNS SS     hold SS  hold FF  hold buffers  DRC
==============================================  =======  =========  =======  =======  ============  ===
previous record (stale reference)               -72.5    -1,396.4   +32.0    +7.7     567 + 1,590   0
balanced, selects 20 ps late                    -45.4    -421.3     +13.2    +9.2     513 + 1,098   0
ECO round on that database                      -45.6    -420.7     +13.0    +9.1     + 66          15
selects 30 ps late, class codes at 0 in shift   -34.9    -1,427.1   +5.6     +5.7     604 + 1,081   0
selects 30 ps late, class codes at 150 in shift -30.7    -251.7     +11.0    +8.7     513 + 999     0
as above, tree skew bound 60 ps                 -26.5    -162.2     +16.5    +8.2     422 + 606     0
==============================================  =======  =========  =======  =======  ============  ===

After the tree of the last run the port registers sat between -13.6 and +31.7 ps of the mean at SS and between -15.5 and +16.6 ps at FF. It routed with 17 gcells over the adjusted capacity (all with free tracks) and 0 violations, at 29,243 um2 and 67% utilization.

The ECO stage gained nothing on these paths. It may only size cells on the routed database, and the paths already use the LVT cells that repair picks. A separate try that also let repair rebuild the logic gained 2.5 ps. The round on the second database left 15 router violations. On the last database it ended at -27.8 ps (TNS -167.9 ps) with 0 violations, 34 more hold buffers and five more LVT flops, which is no better than the final stage, so the final database stays the one for sign-off.

Sign-off
--------

``signoff run`` with ``slack, electrical, clocks, parasitics, routing, placement, macros, grid, antenna`` on the last run passed everything but setup:

.. code-block:: text

   fail setup/func/SS: -0.020223 ns (at least 0), txt_valid to slot_select[6]$_SDFF_PP0_/D; 9 of 16648 endpoints miss, by 0.09524 ns in all

With the skew bound of 30 ps the same check had given -28.7 ps at 20 endpoints (TNS -219 ps).

Clocks passed with the port registers at most 32.6 ps from the mean at SS (``slot_valid3[5]``, aimed at +30), 25.2 ps at TT and 24.1 ps at FF, against the bound of 45 ps (5% of the period). The register skew was 59.8 ps, the clock pin slew at most 29.9 ps at TT, and the worst hold slack +6.6 ps at FF. Cell area was 4,322.5 um2. On the run with the class codes at 0 ps in shift, the class code hold (-47.9 ps) and the missing ``txt_valid`` buffer had failed. There is no antenna check for the kit.

Open
----

The packing selects need about 10 cells from ``txt_keep`` and ``txt_valid``, and the metadata budget leaves them 350 ps inside the tile. About 55 ps of that goes to clock variation between the reference pin and the capture register. Clocking the selects 30 ps late helps setup, but the inputs may change at 0 ps, so the short paths into the same registers then need about 65 ps of hold delay, and repair puts part of it on nets that the long paths share (three hold buffers, 95 ps, on the worst path). Closing the last 20 ps needs a change to the RTL or the budget. The prefix count of the keep bits could be formed in the top ahead of its stage 2 register, or the metadata could be given about 525 ps.

The port budget of the sign-off configuration still allows the class codes at most 0 ps as their shift minimum, so its ``sdc`` check fails on the 150 ps in the shift constraints (48 ports) until a shift budget of [0.15, 4.5] ns is given for ``cls_code*``. The other 21 items of that check passed.
