Runs 15a to 15g: the top's port skew, scan enable and partition edges
=====================================================================

Trials on the top after release 1.0, on main at 9a4f408 with the changes
named in each, read at global route. Each ran the top's tree step and
global route (``make -f flow/flow.mk cts-top grt-top``, 3 or 4 threads)
from a placement of the top, and was read in an OpenSTA session on the
global route's database with its parasitics (estimates, not the sign-off's
extracted figures). The port register skew is computed as sign-off
defines it (the registers at ports against the mean arrival of all the
clock's sinks, at SS in func), with run 14's lists of sinks and port
registers. None was routed in detail or signed off. Run 14's own global
route, read the same way, gives 80.5 ps of port skew (272 of 582 over)
where its routed sign-off gave 98.1 ps (355 over).

The cause read on run 14's routed top
-------------------------------------

The sign-off's mean is over all 3,512 sinks of ``clk``. The strip hangs on
one tree (1,632 sinks, mean 0.898 ns at SS), the core (meter, scheduler,
register bus, test control; 1,869 sinks, mean 0.804 ns) on another; the
meter's 1,057 flops arrive at 0.78 ns. The strip's port registers (0.881 to
0.944 ns) sat 36 to 98 ps after the mean of 0.845 ns. The trees' muxes are
fed through the tree builder's delay chains, the strip's two buffers longer
than the core's. A uniform delay of the whole core tree by 90 ps would have
left 51.8 ps (one register over), since the core's own spread is 123 ps.

Run 15a: the core tree's leaves delayed, one by one
----------------------------------------------------

Every leaf of the core tree whose flops arrived more than half a buffer
before the middle of the strip's port registers got delay buffers at its
input, on the placed estimate, after the strip's own balance::

  CHAMOIS tree: 141 core leaves (0 sinks skipped), mean 1417.5 ps before and 1544.0 ps after 991 delay buffers

(A first form skipped the 1,492 sinks whose leaf nets also carry the tree
builder's dummy loads, inverters with no output net; they count for nothing
now.) At global route: port skew 26.4 ps, none over; hold at FF -16.3 ps
(run 14's global route: -3.9 ps), setup met. The register tree's delay in
shift mode stopped at its cap of 40 buffers, 75.6 ps short; the cap is 64
now. Not kept: 991 buffers.

Run 15b: whole branches delayed
-------------------------------

The same target, with buffers at the input of the highest branch under
which every group of flops is early (``core_balance.tcl``)::

  CHAMOIS tree: core tree mean 1417.5 ps before and 1541.1 ps after 122 delay buffers in 16 rounds

At global route: port skew 28.1 ps, none over (strip 998.9 ps, core 1045.2
ps). But functional setup missed by 11.1 ps on the register bus's address
into partition 1's configuration pin, and shift mode missed setup by 66.9
ps on the same kind of path into partition 0 and by 93.4 ps on the strip's
scan-enable pins, and hold by 69.4 ps on 148 endpoints (the partitions'
read data into the register bus). The scan-enable path, read in full, runs
through 55 buffers in series, 5.04 ns from the port to the strip's east
end; its input delay is taken from the core tree's mean arrival, which the
delay moved. Changes from here: the register bus's registers that launch
into the partitions keep their clock (``CHAMOIS_CORE_HELD``), and the scan
enable gets a tree (``scan_enable_tree.tcl``).

Run 15c: the partition views with an input edge budget
------------------------------------------------------

New partition views (``view_edges.tcl``): setup arcs taken at a 160 ps input
edge, hold arcs at a sharp edge, ``max_transition : 160`` on the 109 data
input pins; written from run 14's final partition (``make -f flow/flow.mk
abstract-chain``). Partition 0's reset, slow view: setup 295.7 to 336.0 ps
(rise), hold 178.1 ps as before (a first form took the hold arcs at 160 ps
too and lowered them to 137.8 ps, which a sharper edge would not meet; not
kept). The top from synthesis to global route on these views, with the
branch delay of 15b (no held registers, no scan-enable tree): one partition
pin left over 160 ps at global route (``u_chain7/cfg_addr[2]``, 278 ps).
The branch delay balanced the trees on the placed estimate (core 1476.7
ps, port registers 1469.3 to 1489.8 ps), but at global route the core came
out 76 ps before the strip, and port skew read 104.8 ps (427 over).

Runs 15d to 15f: the balance taken again on a global route
-----------------------------------------------------------

15d ran the balance a second time before the flow's global route, on a
first global route in the same session, with the scan-enable tree and the
held registers. The flow's repair after the global route then stopped::

  [ERROR EST-0104] inconsistent parasitics state

15e estimated on the placement again after the balance; the repair ran,
but its hold repair crawled (about 10 iterations in 5 minutes, WNS -90.8 ps
on ``u_scheduler/frame_count[30]`` unchanged) and was stopped after 20
minutes. 15d and 15e also showed the balance taking one buffer a round for
24 rounds: branches with no flops below them (dummy loads only) took a
buffer every round. They are left alone now, and a round puts in as many
buffers as a branch's least early group can take (converged in 3 rounds,
64 buffers).

15f moved the second balance into the tree step, on a global route of the
built tree before the step's own repair (``top_post_cts.tcl``), with the
clock nets on M4 to M7::

  CHAMOIS tree (global_routing): core tree mean 1538.0 ps before and 1537.4 ps after, 42 delay buffers put in and 8 taken out in 3 rounds

At the flow's global route the core still came out 48 ps before the strip
(port skew 93.1 ps, 92 over): the flow's global route puts clock nets on the
signal layers, M2 to M7, where this route had kept them on M4 and above.
The scan-enable chain was still there (shift setup -284 ps on the strip's
SE pins): the tree step reads ``3_place.odb``, the platform's copy of the
detailed placement, not the repair step's database, where the scan-enable
tree had been put (``post_place_repair.tcl``). The repair step's database
is read by nothing after it; the scan-enable tree now runs before the clock
tree (``pre_cts.tcl``).

Run 15g: the same on the flow's layers, with the scan-enable tree
------------------------------------------------------------------

15f with the tree step's global route on M2 to M7 for clock nets too, and
the scan-enable tree before the clock tree::

  CHAMOIS scan enable: 3582 sinks of net259, 98 buffers taken out, 341 put in a tree
  CHAMOIS tree (placement): core tree mean 1513.9 ps before and 1550.3 ps after, 49 delay buffers put in and 0 taken out in 6 rounds
  CHAMOIS tree (global_routing): core tree mean 1645.0 ps before and 1646.1 ps after, 28 delay buffers put in and 4 taken out in 4 rounds; strip port registers 1621.0 to 1667.7 ps
  [INFO RSZ-0046] Found 844 endpoints with hold violations.

The flow's global route has no overflow (4.66%). Read on it:

==============================  =====================  ======================
At global route                 Run 14 (58c2f35)       Run 15g
==============================  =====================  ======================
Port register skew, SS          80.5 ps (272 over)     64.4 ps (66 over)
Core and strip trees, mean      922.9 / 1000.4 ps      1020.1 / 1053.5 ps
Hold, func, FF                  -3.9 ps (3)            -70.8 ps (31)
Setup, func, SS                 met                    -10.7 ps
Hold, shift, FF                 -27.2 ps (5, run 14a)  -63.7 ps (91)
Setup, shift, SS                met                    met
==============================  =====================  ======================

The scan-enable tree took the strip's SE pins from 5.04 ns behind the port
to within the shift budget (shift-mode setup met, where 15b and 15f missed
by 93 and 284 ps). The core tree still came out 33 ps before the strip at
the flow's global route, where the tree step's own route had it balanced,
and the delayed core left partition 0's read data into the register bus
70.8 ps short of hold at FF, which the global route's repair did not mend.
Not kept: the core tree's balance is in the flow but switched off
(``CHAMOIS_CORE_BALANCE``), and port skew stays open.

Run 15h: the scan-enable tree and the partition views, without the balance
--------------------------------------------------------------------------

15g's placement and views, with the core tree's balance switched off. The
tree step's repair inserted 6,018 hold buffers and the shift-mode repair
892 (run 14: 5,083 and 843); the global route had no overflow (4.66%) but
its step took 25 min 25 s (run 14: 8 min). Read at global route: setup
-546.3 ps and hold -141.2 ps in func, hold -125.2 ps in shift, and port
skew 315.5 ps on the strip's reset synchroniser (its clock at 1,269 ps).
The worst setup path runs from the register port's word select into the
register bus's read data through a ``NOR2x1`` that takes 647.5 ps behind a
1,140 ps edge, on a net (``net5266``) driven by the same ``BUFx12f`` at the
same place as in 15g, where it was no failure; the global route of that net
and the step's long incremental route are the place to read next. (The
long tie net of the core capture's clock gate, 173 um from its tie cell,
stands in run 14 and 15g as well, and is not among run 14's sign-off
slew pins.) The
cause has not been read. Not kept: the
scan-enable tree and the views' edge budget are in the flow but switched
off (``CHAMOIS_SE_PORT``, ``CHAMOIS_VIEW_INPUT_SLEW_PS``).

ECO on run 14's top
-------------------

``make -f flow/flow.mk eco-top`` (functional pass first) on a copy of run
14's routed top. Its functional pass read the extracted top before repair::

  CHAMOIS eco_before: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -12.3 ps
  [INFO RSZ-0039] Resized 4 instances.
  [INFO RSZ-0038] Inserted 7 buffers in 22 nets.
  [INFO RSZ-0032] Inserted 91 hold buffers.

With the whole legalisation after the repair, 3,972 nets lost their wires
(2,495 um of displacement over the top, up to 7 um); the detailed route had
12,120 markers after its first pass, 45 minutes at 4 threads, and was
stopped (a first attempt had been stopped by a memory watchdog beside the
release runs). With ``detailed_placement -incremental``::

  CHAMOIS eco: 1133 nets to route again

and its detailed route at 10 threads, markers after each pass: 4,492,
1,845, 1,706, 1,240, 1,059, 948, 881, 855, 769, 645, 473, 291, 192, 183,
183, 163, 133, 361, 35, 21, 20, 20, 8, 4, 4, 4, 4, then 4 until the 32nd
pass and 0 at the 33rd (05:30 to 07:40, 10.9 GB in use at its 25th pass).
The route's own timing read on the extracted result::

  CHAMOIS eco_after: slow setup WNS -24.8 ps TNS -24.8 ps, fast hold WNS 0.0 ps

Hold at FF is met (run 14's sign-off: -10.7 ps on 48). Setup misses on one
endpoint, ``rx_data[1]`` into ``u_receive/rx_pins[1]``: the path runs
through 12 hold buffers (about 450 ps) after its 460 ps input delay, which
is taken from the mean arrival of the strip's flops, while the port
register's clock arrives 37.9 ps earlier. Run 14's sign-off met setup on
it; the ECO's repair, whose hold pass follows its setup pass, left it
24.8 ps short. The port registers' clock against
the mean arrival is the cause here as in the port skew.

The shift-mode pass (b4538ed) then read the functional pass's routed
database in shift mode's constraints::

  CHAMOIS eco_before_shift: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -25.8 ps

and stopped in its first repair, on the global route that the pass builds
over the routed wires::

  [WARNING EST-0026] Missing route to pin hold7526/Y in net net7525.
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_receive/rx_pins\[92\]$_DFF_P_/QN' and net 'u_receive/_0865_' at grid (292125, 3135): found route to 1 pins, expected 2

So the ECO's second pass does not yet run on a database that an ECO has
routed, and eco-top ends in error after its functional pass. eco-top is
not part of make signoff: its functional pass alone took 2 h 18 min at 10
threads, and its shift pass fails.

A clue for the next trial
-------------------------

Run 14's database after the tree step (``4_cts.odb``), read in a session of
its own with the step's written constraints (``4_cts.sdc``) on the placed
estimate, and balanced there by ``chamois_balance_core`` (not written
back)::

  CHAMOIS tree (placement): core tree mean 969.0 ps before and 1030.7 ps after, 129 delay buffers put in and 0 taken out in 7 rounds; strip port registers 991.6 to 1062.3 ps

Read this way, the core tree is 58 ps before the middle of the port
registers on the placed estimate too, as at the flow's global route,
whereas inside the tree step (``top_post_cts.tcl``, where the clock mux
selects' case analysis is lifted for their repair) the same estimate had
found the trees balanced (runs 15c to 15g). The balance belongs after the
step has read its constraints again, and that is the next trial.

Run 15i: the balance after the constraints are read again
----------------------------------------------------------

Run 14's placement and views, with the core tree's balance moved into
``post_cts.tcl``, after the step has read its constraints again and before
its repair (``CHAMOIS_CORE_BALANCE`` set in the trial's copy of the
configuration)::

  CHAMOIS tree (placement): core tree mean 850.1 ps before and 924.7 ps after, 170 delay buffers put in and 0 taken out in 3 rounds; strip port registers 931.8 to 952.1 ps, mean of both trees' sinks 888.8 ps before and 928.6 ps after
  [INFO RSZ-0046] Found 1475 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5484 hold buffers.

Read this way the core tree was 92 ps before the strip's port registers,
as in run 14's routed sign-off (94 ps). The tree step's repair then put in
5,484 hold buffers (run 14: 5,083) and the shift-mode repair 957 (843). At
the global route the flow's repair found 392 hold endpoints and was still
working on them, at -144 ps on the register port's read data, when this
record was written; its result is not read. The balance's call stays in
``post_cts.tcl``, switched off.
