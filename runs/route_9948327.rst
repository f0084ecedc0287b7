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

ECO
---

The ECO stage (``eco-chain``, run on a copy in build/flow3) was stopped twice
by the kernel's memory limit and crashed the third time. With the parasitics
read back for each corner it saw sign-off's figures (-22.7 ps setup, 428.6 ps
of TNS, -8.6 ps hold at FF). Repair resized 35 cells for the 56 setup
endpoints and added 224 hold buffers (with a 10 ps margin), and 753 nets lost
their wires. Detailed routing then needed 32.8 GB and stopped in its
connectivity check with pins that no guide reached, on nets such as
``net206`` and ``bist_done[0]`` next to ports::

  Error: u_weight0/_000_ 52 pin not visited #guides = 317
  Error: checkConnectivity break, net net206

The incremental global route of a freshly loaded database does not give
guides for every touched net. The stage is kept, but it has not yet produced
a routed database.

Top
---

The top was built against run 9's final views in build/flow2: placement and
tree with the flow of f08fa67 (11.88 um west column), no repair at global
route, detailed route with 4 threads.

=======================================  ==================
Stage                                    Top
=======================================  ==================
Placement repair, WNS / hold             0 / -0.2 ps
After the tree, setup / hold WNS         0 / 0 ps
Global route overflow                    0 (M6 7.1%, M2 11.1%)
Detailed route                           73.5 min, 10.1 GB, 0 violations
Routed, flow's final report              -58.9 ps setup, -61.5 ps hold
=======================================  ==================

The chains end on reset flops (32 on ``cancel_valid``, 33 on the register
port's ``acknowledged``). The flow's final report reads one set of parasitics
for both corners. Its worst setup path is the core reset synchroniser into
the enable of the meter's result clock gate, and its worst hold path runs
from ``scan_in[32]`` to the first flop of chain 32. The GDS merge first
stopped because ``GDS_ALLOW_EMPTY`` is a regular expression, which the list
``fake.* chamois_chain`` did not match; it is now ``fake.*``.

The picture is ``chamois_routed_9948327.png``.

Own checks
----------

``make signoff-checks`` on run 9's final databases and netlists
(``SIGNOFF_BUILD=build/flow2``):

==============  =======  ===================================================
Row             Verdict  Detail
==============  =======  ===================================================
inputs          PASS     every final view present
chains          MISS     lengths 1,632 to 3,319, 50.8% apart (limit 10%)
slvt            PASS     18.5% partition, 5.3% top (limit 28%)
utilization     PASS     53.9% of the partition's core (target 54%)
channels        PASS     widest 11.880 um, the west column (limit 12 um)
fourstate       PASS     control outputs known for 400 clk cycles after reset
shift           PASS     shift through all 34 chains and the two-pulse capture
==============  =======  ===================================================

BIST on the netlists and flat timing were not run on the final views.

Not checked
-----------

* No ECO result and no sign-off run after one.
* The top's whole sign-off run ended SIGNOFF FAIL (5,506 s) on pending rows
  that no longer failed and on the shift-mode port delays (sdc); its open
  items are in signoff/pending, with one DRC marker (M6 bend over partition 0)
  and one LVS short into partition 0.
