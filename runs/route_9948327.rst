Partition routed with the frozen RTL
====================================

Run 9 took the RTL of 9948327, whose rotation core registers the signs of its
gain terms from the next values of its registers, from synthesis to GDS and
views, in build/flow2 with the flow of c330eac (no repair at global route),
the views written with the open M6 of 4a17be3. The scan stitch of 12d54d3 ends
every chain on a flop that the reset sets.

===================================  ============================
Quantity                             Value
===================================  ============================
Cells after synthesis                76,196
Flops on the four chains             3,318, 3,318, 3,318, 3,319
Chain ends                           cfg_ack, cancel_valid, delta[23], delta[30]
Die                                  81.648 x 341.010 um
Routed standard cells                11,972.5 um2, 80,643 cells
Utilization, cells and macros        53.9% of the core (target 54%)
SLVT share                           18.5% of the cell area
Detailed route                       36.5 min on 8 threads, 27.1 GB, 0 violations
===================================  ============================

Timing
------

Setup at the slow corner, hold at the fast corner.

=======================================  ==================  ==================
Stage                                    Run 8               Run 9
=======================================  ==================  ==================
Global placement, WNS / TNS              -112.9 / -6,235 ps  -37.5 / -692 ps
After placement repair, WNS / TNS        -8.7 / -53.0 ps     -3.9 / -15.4 ps
After the tree and its repair, WNS       -32.2 ps            0 ps
Hold after the tree                      0 ps                0 ps
Routed, flow's final report              not routed          -22.7 ps setup, -1.6 ps hold
Routed, extracted per scene (ECO stage)  not routed          0 ps setup, -28.8 ps hold
=======================================  ==================  ==================

The rotation core's gain stage left the failing list with its fix. With no
repair at global route, detailed routing started at the timing of the tree
and ended clean after its optimisation passes.

The flow's final report reads one set of parasitics for both corners, and its
worst setup path (rotation core ``out_tag`` to a row store queue, -22.7 ps)
did not appear when the ECO stage extracted the layout with each corner in
its own scene. That stage found hold short by up to 28.8 ps at the fast
corner on 799 endpoints, led by ``scan_in[0]`` into the first scan input of
its chain and by the memories' read enables. Its first attempt was stopped by
the kernel's memory limit during detailed routing while the sign-off run and
the top ran beside it.

The picture is ``chamois_chain_routed_9948327.png``.

Not checked
-----------

* The ECO's result, and the sign-off run on it.
