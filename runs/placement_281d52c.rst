Placement with scan and the tree
================================

The RTL of bb20c52, whose boundary unit registers its root flag a cycle
ahead, was run with scan insertion (the flops swapped for SDFH twins after the
floorplan and stitched by placement after global placement) through placement
repair and the clock tree at the full 1.0172 ns clock, in build/pd2 with the
flow of 281d52c. The top was placed and given its tree against the placed
partition's views (``CHAIN_ABSTRACT_STAGE = 4_cts``) of an earlier run of the
same RTL without scan, in build/pd.

===================================  ============================
Quantity                             Value
===================================  ============================
Partition cells after synthesis      76,462
Flops on the four chains             3,301, 3,302, 3,301, 3,302
Partition die                        82.080 x 342.900 um
Top die                              709.992 x 355.050 um
Top chains 32 and 33                 1,632 and 1,947 flops, one lockup latch
===================================  ============================

Results
-------

Setup at the slow corner, hold at the fast corner.

=======================================  ==================  ==================
Stage                                    Partition           Top
=======================================  ==================  ==================
Global placement, WNS / TNS              -112.7 / -6,681 ps  0 / 0 ps
After placement repair, WNS / TNS        -5.1 / -36.4 ps     0 / 0 ps
Hold after placement repair              0 ps                -0.3 ps
After the tree and its repair, WNS       -49.0 ps            -153.2 ps (one endpoint)
Hold after the tree                      0 ps                0 ps
=======================================  ==================  ==================

Placed with ideal clocks, both levels are within 5% of the period. With the
tree the partition loses 44 ps on the boundary unit's output diagonal. The path
now starts at the registered root flag, but the gain's operand select, its
carry-save terms, a 40-bit add and the saturation still share one stage::

  u_sequencer/boundary/root$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)     438.2
  u_sequencer/boundary/out_diag[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1362.6  -49.0 (VIOLATED)

The scan flop's setup time (29 ps against 15 for DFFHQNx1) accounts for part
of the loss. Registering the gain before the saturation would end it, at one
cycle more of boundary latency.

The top's tree needed two changes. The legaliser after the tree failed on 15
buffers that had been placed over the partitions (DPL-0036), so its reach is
now 60 um. The tree builder then delayed the free-running capture
controllers by about 1.1 ns to match the partitions' insertion delay, which
broke their clock gates' setup by 259 ps, so those delay chains are taken out
after the tree. One path remains, from the register port's write data
(gated core tree, 1,080 ps) to the scan-mode bit (free-running, 127 ps)::

  u_register_port/access_wdata[0]$_DFFE_PP_/CLK       1080.0
  u_test_control/scan_mode$_SDFFE_PN0P_/D             1237.1   -153.2 (VIOLATED)

The scan-mode bit must stay on the free-running clock, so the fix is for the
tree: a branch of its own for the bit, between the two latencies.

The pictures are ``chamois_chain_placed_281d52c.png`` and
``chamois_placed_281d52c.png``.

Not checked
-----------

* The top here reads views of a partition without scan, taken after its
  tree, not the routed partition's.
* Hold at the top with the partitions' final views.
