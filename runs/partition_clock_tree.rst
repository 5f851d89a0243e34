====================
Partition clock tree
====================

Run 05 of the table, on the placed partition of 19:43. The bank clock pins
were taken off the macro tree and hung on the register tree, the clock wires
were estimated on M5, and the SDC was read again after the tree so that the
port budgets follow it::

    figures 4_cts: SS mean register clock arrival 313.4 ps
    figures 4_cts: FF mean register clock arrival 179.4 ps
    figures 4_cts: clock tree buffers 504
    figures 4_cts: SS setup WNS 4.3 ps, TNS 0.0 ps, hold WNS 16.3 ps, TNS 0.0 ps
    figures 4_cts: FF setup WNS 169.6 ps, TNS 0.0 ps, hold WNS 7.8 ps, TNS 0.0 ps

Register arrivals at SS spread from 290 to 346 ps, with the gated branches
about 28 ps ahead of the free ones. A first tree, on the run 01 outline,
took 1,681 hold buffers, and the leaves that carried the banks arrived about
40 ps late there. This tree gives each bank a leaf buffer of its own (its two
clock pins load 50 fF) and took 403.

The 313 ps of insertion inside the partition leaves about 280 ps of the
hierarchy's 595 ps for the top's trunk. Routing of this database was stopped
at global route (run 03's overflow), so no figure here comes from extracted
parasitics.
