Runs 13a to 13d: memory clocks, the top's column buffers, slews and leaves
=========================================================================

Four trials on single stages, run beside release run 13 (be08e4b) on
copies of earlier databases, at 2 or 3 threads. Each reads its figures
from the flow's own reports at that stage; none was routed in detail or
signed off.

Run 13a: memory clock pins on leaf buffers of their own (partition)
--------------------------------------------------------------------

Cause read first: in run 12 the partition failed one sign-off row, clock
slew 72.1 ps at TT on the flops of leaf ``clknet_leaf_532_clk`` (limit 60).
On run 12's final database with its TT parasitics, that leaf drove 12 pins
including factor bank 2's ``wclk`` and ``rclk``: 56.1 fF of pin load
against 6 fF for the 16 flops of a typical leaf, since each memory clock pin
loads about 25 fF. Sizing the leaf's ``BUFx12`` up did not help (114.4 ps at
the memory pin with ``BUFx12``, 107.7 ps with ``BUFx24``): the wire to the
memory carried the slew.

Change (be08e4b, ``post_cts.tcl``): each memory clock pin gets its own
``BUFx12`` just outside the memory's nearest edge, fed from the net that
drives the nearest register leaf.

Trial: the tree step (``do-4_1_cts``) on run 12's placed partition, 8
threads, 15 min::

  CHAMOIS tree: u_factor2/u_macro/wclk on a leaf buffer of its own fed from clknet_7_125__leaf_clk (clkbuf_leaf_532_clk), the register leaf nearest to it 29.4 um away
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

With placement parasitics at TT, the leaf ``clknet_leaf_530_clk`` went
from 54.8 ps (60.9 fF) to 14.5 ps (9.2 fF), the worst flop clock pin to
17.4 ps, and every memory clock pin to 19.9 to 20.3 ps (run 12's tree: 26
to 101.8 ps). The repair after the tree started from the same -64.3 ps on
664 endpoints as run 12 (661) and ended met. The change is in release run
13, which signs it off on the routed partition.

Run 13b: the placer's buffers follow the west column (top)
------------------------------------------------------------

Cause read first: run 12c's 195 slew pins (worst 719 ps) were mostly the
register port's SE pins. Their driver ``place3440`` (``BUFx5``) stood at x =
96.9 um, in the channel between partitions 0 and 1, 85 um east of its 22
flops in the column, already in the placed database. The timing-driven
global placer had buffered the scan-enable net while the port's cells were
still in the channel, and ``top_column.tcl`` moved only the cells of the
port's and test control's modules; the placer's buffers belong to no module.

Change (49d023d): after the move, every buffer or inverter outside the
column whose sinks all lie in it follows them, one tree level a pass; slews
and loads are repaired with a 10% margin, as in the partition. Trial: the
top from global placement through global route on run 12's partition views
(synthesis and pins as run 12c; the pin-order file came out identical), 3
threads::

  CHAMOIS column: 619 cells of u_register_port u_test_control moved into the west column (east edge 10.800 um), 102 already there
  CHAMOIS column: 26 of the placer's buffers and inverters followed their sinks into the column

The SE pins' driver then stood at x = 10.3 um. At global route the flow's
report counted 75 slew pins over 320 ps (run 12b's global route: 160,
worst 849 ps at those SE pins), worst 560.8 ps at
``u_register_port/_874_/A2``: the register bus's read data
``access_rdata[17]``, driven by an ``INVx1`` at x = 96.9 um into the port at
x = 9.7 um, which the placed estimate had repaired to the limit.

Run 13c: repair on the global route's wires (top)
--------------------------------------------------

Change (49d023d): ``SKIP_INCREMENTAL_REPAIR = 0`` at the top, so the flow
repairs design rules and timing on the global route's parasitics and routes
the changed nets again. Trial: the global route of run 13b again, 3
threads, 9 min 44 s::

  [INFO RSZ-0034] Found 62 slew violations.
  [INFO RSZ-0038] Inserted 50 buffers in 56 nets.
  [INFO RSZ-0032] Inserted 962 hold buffers.

One pin stays over, ``u_register_bus/_1305_/Y`` at 329.6 ps (9.6 ps over),
setup met (-7.9 ps before the repair), and both incremental routes ended
with no overflow (4.52% usage). This is judged at global route only; the
top's detailed route and sign-off with these changes have not run.

Run 13d: tighter sink clusters (top), not kept
----------------------------------------------

Cause read first: run 12c's clock slew of 166.7 ps at TT is at the flops of
``clknet_leaf_15_strip_clk``, one ``BUFx12`` driving 17 strip flops spread
over 127.8 um of the strip (x = 407.8 to 535.5 um). Run 12c's top has 24
leaves wider than 60 um, the widest 175.3 um; run 13b's tree 27, widest
121.8 um.

Trial: the tree step of run 13b again with ``CTS_CLUSTER_DIAMETER = 40`` and
``CTS_CLUSTER_SIZE = 20``. The tree builder warned that automatic clustering
might do better (CTS-0205), and the leaves came out wider: 32 over 60 um,
widest 219.8 um (``clknet_leaf_13_strip_clk``, 21 sinks). The setting is
not kept. The wide leaves lie along the 11.88 um strip; splitting such a
leaf by position after the tree is the next attempt, not yet written.

Run 13e: wide leaves cut after the tree (top)
----------------------------------------------

Change (``leaf_split.tcl``, sourced by ``top_post_cts.tcl`` before the
clock balance): a leaf whose sinks spread over more than
``CHAMOIS_LEAF_SPAN_UM`` (40 um) is cut along its longer side into runs of
about that length; the leaf buffer moves to the middle of the first run and
each other run gets a ``BUFx12`` of its own, fed from the same net.

First on run 13b's finished tree (4_cts.odb), with placement parasitics at
SS: 54 leaves were cut and 63 buffers added, and the clock pins over 60 ps
went from 13 (worst 112.7 ps at ``u_receive/spine_enable[1][0]``) to 1.
Then inside the flow, the tree step and the global route of run 13c again,
3 threads::

  CHAMOIS tree: 577 strip port registers on 84 leaves, leaf spread 48.6 ps before and 19.9 ps after 88 delay buffers
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

After the tree 1 clock pin stays over 60 ps at SS (placement parasitics):
``u_broadcast/bus_data[3][0]`` at 97.5 ps, which the tree builder hung on a
leaf 240 um away through two of its own wire-repair buffers, a net that
the cut does not look at. At global route the flow counted 2 slew pins over
320 ps (worst 325.5 ps), setup met, 180 hold buffers, no overflow. The
clock slew limit is judged at TT on the routed layout, which these trials
do not reach.
