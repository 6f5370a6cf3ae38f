ECO tile: repair confined to the change, and taps on frozen nets
================================================================

Three runs of the ECO stage (``make pme_tile_eco-final``) on the frozen tile's final database, rebuilt from an empty build folder at commit 84619a5, with 4 threads. Timing is the flow's own, at SS after the detailed route and extraction; the routes had 0 violations in each. Not run: sign-off's ``frozen`` check and the rest of the ECO tile's sign-off on any of them.

What changed between the runs
-----------------------------

* Run A (commit 183bdc0). The new registers take their clock from a register on the same leaf, the repair reads the frozen tile's extracted parasitics on every net that the patch left alone and holds those nets, sees only the 580 endpoints that the patch reaches (26,862 others are set apart), and places the flag registers at their data drivers. A slew limit of 100 ps holds while the patch is repaired.
* Run B. Each of the 97 frozen nets that the patch taps feeds its new loads through a buffer of its own, placed at the frozen driver, and the tapped net is held like the rest.
* Run C. A net that only lost a sink to a removed cell (the old cone of read bit 0) is held too, when a frozen driver and a frozen sink remain on it.

Results
-------

===========  ==============  =============  =======  =============  ==========  ========
run          setup WNS (ps)  endpoints < 0  hold     cells added    5_eco (s)   DRC
===========  ==============  =============  =======  =============  ==========  ========
first pass   -122.9          10             +10.1    1,748          --          0
A            -145.3          10             +9.5     1,849          275         0
B            -70.5           10             +9.5     2,049          361         0
C            -49.0           10             +9.1     2,020          226         0
===========  ==============  =============  =======  =============  ==========  ========

Each run removed 63 cells (the old cone of read bit 0) and reconnected 513 registers; runs B and C also added the 97 tap buffers counted above.

Causes
------

Run A: the worst path, ``request_addr[3]`` to ``u_config.cfg_rdata[0]`` (the flags' read-back, -145.3 ps), crossed 14 cells, 8 of them new AND-OR cells of x1 drive at 53 to 119 ps each. The next nine were frozen read-back paths into ``cfg_rdata[20]``, ``[28]`` and others (-80.5 to -44.1 ps): repair had put a load buffer on ``request_addr[4]``'s net and one on the decode net ``_11112_``, 64 to 70 ps each, which the frozen tile does not have. The first net carried new loads of the flags' read logic; the second had only lost a sink to the removed cone. Both were counted as touched and so were open to repair.

Run B moved the new loads behind their own buffers: ``cfg_rdata[20]`` rose from -80.5 to -31.9 ps and the read-back to -70.5 ps, and the load buffer on ``_11112_`` was still there. Run C held that net as well, and ``cfg_rdata[20]`` and the other frozen read-back paths now meet.

Left after run C: the read-back of the flags, -49.0 ps (``request_addr[1]`` through a tap buffer, the 64-to-1 flag select and the old read mux into ``cfg_rdata[0]``, captured 63 ps earlier than launched), and eight frozen paths from ``request_valid`` and ``request_write`` to the address pins of tables in lanes 0, 4 and 5 of half 1 and the staging clock gate (-31.1 to -0.2 ps). On those, the last net into the table's pin reads 17.4 fF and 15.9 ps of wire: the incremental route took it again beside the changed nets, as in the first pass.

Next
----

Take the flag select out of the read-back's cycle. The flags are written only while the engine is stopped, and a read names its address a cycle ahead, so the select can be registered from the request's address without a change to the ring protocol. Keep the frozen nets near the table pins from being taken up again by the incremental route (their guides and wires held), or repair them after the route on the extracted wires.
