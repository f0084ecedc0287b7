Runs 14a to 14e: the top's tree, shift-mode hold and the partition's reset
==========================================================================

Trials on single stages of the top, run beside release run 14 (58c2f35)
at 2 or 3 threads, on the partition views of run 13. The partition's
flow is unchanged since be08e4b and run 14 rebuilt it to the same
database, so these views are the ones that run 14's top reads. Each trial
reads its figures from the flow's own reports or from OpenSTA sessions on
the stage's database with the global route's parasitics (these are
estimates, not the sign-off's extracted figures). None was routed in
detail or signed off.

Run 14a: the top of 58c2f35 to global route
-------------------------------------------

The top flow of 58c2f35 (column buffers, slew margins, repair on the
global route, leaf cut) from synthesis to global route, 3 threads::

  CHAMOIS tree: 46 leaves wider than 40 um cut, 56 leaf buffers added
  CHAMOIS tree: 577 strip port registers on 96 leaves, leaf spread 56.9 ps before and 19.9 ps after 133 delay buffers
  [INFO RSZ-0034] Found 70 slew violations.
  [INFO RSZ-0032] Inserted 736 hold buffers.

No overflow (4.58%), setup met, 4 slew pins over 320 ps in the flow's
report (worst ``u_register_bus/_1306_/Y``). Read in a fresh session with the
global route's parasitics:

========================================  =================================
Figure                                    Run 14a, global route
========================================  =================================
Hold at the fast corner, func             -3.9 ps on 3 endpoints
Hold at the fast corner, shift            -27.2 ps on 5, partition 0's
                                          scan inputs the worst
Clock pins over 60 ps at SS               8, worst 195.1 ps
========================================  =================================

The worst clock pins, ``u_receive/chain_rx_data[191]`` and four more strip
flops, hang on ``net3874``, driven by ``wire3875``, a wire buffer that the
tree builder's own repair of long clock wires put below
``clknet_leaf_15_strip_clk``. That leaf reached flops from x = 184.7 to
627.7 um through two such buffers; the leaf cut saw only the buffer, not
the flops behind it.

Run 14b: hold in shift mode again on the global route, not kept
----------------------------------------------------------------

Change tried: ``mode_hold.tcl`` run a second time after the global route,
with the shift constraints, its router state built by a global route of
the loaded database, tried on the tree of run 14d's first form (wire
buffers named ``wire*`` only). Shift-mode hold went from -20.3 ps (96 endpoints) to
+10.0 ps inside the step, and read back -10.6 ps on 26; but the new global
route of every net moved the functional figures that the flow's repair had
just met, and functional hold read -18.2 ps on 64 endpoints (run 14a:
-3.9 ps on 3). Not kept.

Run 14c: both modes in one session, not kept
---------------------------------------------

The installed OpenSTA defines scenes by mode. Reading the shift
constraints into a second mode of the session that holds the functional
ones stopped at the first scan input::

  scan_in[0] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

and the session ended. The two modes' input delays on the scan ports are
both referred to partition clock pins, so a shared session needs the scan
ports' delays in one mode only. Not pursued here.

Run 14d: the leaf cut through wire buffers, every tree
-------------------------------------------------------

Change tried (``leaf_split.tcl``): a leaf's sinks are taken through the wire
buffers below it (names ``wire*`` and ``max_length*``), which are removed;
sinks are grouped by position so that no run spans more than 40 um (the
runs of equal count had left ``clknet_leaf_3_strip_clk`` over 67.5 um);
``repair_clock_nets`` then buffers the branch nets that feed the moved
leaf buffers. Tree step and global route of run 14a again, 3 threads::

  CHAMOIS tree: 47 leaves wider than 40 um cut, 55 leaf buffers added, 3 wire buffers below leaves removed
  [INFO RSZ-0047] Found 3 long wires.
  [INFO RSZ-0048] Inserted 5 buffers in 3 nets.

With the global route's parasitics no clock pin was over 60 ps at SS (worst
38.8 ps), and functional hold read -8.9 ps on 15 endpoints. Shift-mode hold
became worse: -73.0 ps on 51 endpoints, the register port's access
registers, captured on ``clkbuf_leaf_14_core_clk_regs`` 142.7 ps behind
``max_length3878``, a buffer that the length repair had put on a branch of
the core register tree after its leaves had been cut and moved (that tree
shares shift_clk[3] with the register tree in shift mode). No clock pin of
the core register tree had been over 60 ps before.

Run 14e: the leaf cut on the strip tree only
---------------------------------------------

Change (``leaf_split.tcl``, ``CHAMOIS_LEAF_SPLIT = clknet_leaf_*_strip_clk``
in the top's configuration): the cut of run 14d, on the strip tree's
leaves only. Tree step and global route again, 2 threads::

  CHAMOIS tree: 39 leaves wider than 40 um cut, 46 leaf buffers added, 3 wire buffers below leaves removed
  CHAMOIS tree: 577 strip port registers on 90 leaves, leaf spread 74.9 ps before and 19.7 ps after 213 delay buffers
  [INFO RSZ-0032] Inserted 504 hold buffers.

No overflow (4.58%). With the global route's parasitics: functional hold
met (+2.3 ps), setup -0.5 ps at SS, 10 clock pins over 60 ps at SS (worst
82.8 ps, ``u_register_bus/access_rdata[17]`` on the core register tree), and
shift-mode hold -55.4 ps on 60 endpoints (partition 0's scan inputs and the
register port's access registers).

=======================  ====================  ====================  ====================
At global route          Run 14a (58c2f35)     Run 14d (all trees)   Run 14e (strip)
=======================  ====================  ====================  ====================
Clock pins over 60 ps    8, worst 195.1 ps     0, worst 38.8 ps      10, worst 82.8 ps
Hold, func, fast         -3.9 ps (3)           -8.9 ps (15)          +2.3 ps
Hold, shift, fast        -27.2 ps (5)          -73.0 ps (51)         -55.4 ps (60)
=======================  ====================  ====================  ====================

Kept (after release run 14): the cut of run 14d on every tree
(``CHAMOIS_LEAF_SPLIT = clknet_leaf_*``). Clock slew has no repair after
the tree, while hold has one on the routed database. Shift-mode hold moves
by tens of picoseconds between trials that change the tree, so it is to be
repaired on the routed top in shift mode's constraints, after the
functional repair; that stage is not written yet.

The partition's reset across the boundary
-----------------------------------------

Run 13's flat timing failed setup by 107.9 ps on the top's reset register
for partition 0 into its boundary gain registers, through the partition's
128 ps hold buffer on rst_n. Read on run 13's partition alone (its final
database and SPEF, its own constraints): that buffer takes 13.2 ps at FF
and 30.7 ps at SS behind the BUFx2 that the partition's constraints assume
as the driver, and the partition meets setup from rst_n by 98.0 ps. In
run 14a's top, at global route, the top's ``INVx2`` drives the pin with a
218.9 ps edge at SS (partitions 2 to 7: 285 to 306 ps), within the 320 ps
limit, and the top's timing of the pin, through the partition's slow view,
meets setup by 57.8 ps::

  24.0  195.8   83.7 1162.8 ^ u_receive/_4848_/Y (INVx2_ASAP7_75t_R)
        218.9   36.9 1199.7 ^ u_chain0/rst_n (chamois_chain)
              -295.7 1257.5   library setup time
                       57.8   slack (MET)

The view's setup and hold values on rst_n are scalars, taken with the
driver that the partition's constraints assume, so the slow edge that the
top gives the pin, and the delay that it adds in the buffer behind the pin
(about 97 ps more than the view holds in run 13's flat timing), are in
neither level's timing. The fix belongs to the boundary: the views' input
pins need a transition bound that the top is repaired to, or input
constraints indexed by transition. It is not made yet.
