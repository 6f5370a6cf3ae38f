Runs
====

Each row is one run of the flow at full size. Timing is at SS in func unless a column says otherwise; the records beside this file give the cause and fix of each run that decided something.

=======================  ==========  ===============  ========  =========  ========  ==========  =====  ==========  ========================
run                      commit      stage reached    WNS (ps)  TNS (ps)   hold WNS  overflow    DRC    cell area   record
=======================  ==========  ===============  ========  =========  ========  ==========  =====  ==========  ========================
tile trial               3c7c015     global route     +63.7     0          --        8,336       --     3,618 um2   pme_tile-00-trial-placement
=======================  ==========  ===============  ========  =========  ========  ==========  =====  ==========  ========================
