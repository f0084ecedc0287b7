ECO, register names, grids and the top's channels
==================================================

Runs 11a to 11e were taken beside run 11, the second ``make signoff`` from a
clean checkout (runs/signoff_bc1b0f5.rst). Each tried one fix on run 10's
databases or on a new partial build, at 4 threads or fewer, and each decided
whether the fix goes into the flow. The RTL is unchanged (frozen at
9948327).

ECO on the routed partition (run 11a)
-------------------------------------

``make -f flow/flow.mk eco-chain`` ran on a copy of run 10's routed
partition, then ``final-chain``, the three views and a whole sign-off run
(``-D flow=eco11``, 3 jobs). The stage's own report:

.. code-block:: text

   CHAMOIS eco_before: slow setup WNS -20.8 ps TNS -266.0 ps, fast hold WNS 0.0 ps
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0040] Inserted 19 buffers.
   [INFO RSZ-0051] Resized 76 instances: 6 up, 0 up match, 0 down, 70 VT
   [INFO RSZ-0032] Inserted 244 hold buffers.
   CHAMOIS eco: 906 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   CHAMOIS eco_after: slow setup WNS -6.5 ps TNS -6.5 ps, fast hold WNS 0.0 ps

It took 50.3 min and 31.9 GB, more than the full detailed route (27.3 GB at
8 threads), so in ``make signoff`` it runs while nothing else does.

==============================  ==================  ==================
Partition sign-off              Run 10              Run 11a (ECO)
==============================  ==================  ==================
Setup, SS (func and capture)    -20.8 ps (20)       -6.5 ps (1)
Hold, FF                        +2.5 ps             +9.6 ps
Slew over 320 ps                14 pins             none
Router markers, DRC, LVS        0, pass, pass       0, pass, pass
IR drop, func                   0.887%              0.89% (grid unchanged)
Register check                  1,617 registers     same (synthesis of run 10)
==============================  ==================  ==================

The last setup endpoint is ``u_core/row_x_operand[0][78]`` from the
rotation unit's ``u_rotate``. The repair aimed at 0 ps on the touched nets'
global routes, so it now has a 10 ps margin. The stage is now part of the
partition's flow in ``make signoff``.

Top floorplan without channel rows (run 11b, not adopted)
---------------------------------------------------------

Run 10b's worst paths ran between register port cells in the west column and
others that the legaliser had put in the channel between partitions 0 and 1.
Global placement had left them over partition 0. It stops at 10% overflow
(final overflow 0.099), and at its end 178 of the port's 577 cells and 391
of the register bus's cells stood over partitions, 150 of the port's over
partition 0. We tried three things
on run 10's partition views:

* ``-overflow 0.03`` for global placement. It diverged after the
  timing-driven step (``GPL-0324``) and went back to an iteration at 18.9%
  overflow, with 454 port cells over partition 0. Dropped.
* Rows above the strip kept only in the west column, cut before the tap
  cells, and the register port's pins moved from y = 83-90 um to the bottom of
  the west edge. Placement then kept every cell of the top in the strip and
  the west column, and the port within x = 7-144 um and y = 5-29 um (run 10b:
  x = 3-136 um, y = 11-87 um, split across partition 0).
* After the tree, the hold repair needed 4,542 buffers. The resizer's cap of
  20% of the instances had been met only because of the end caps in the
  channels (run 10b: 4,610 buffers), and a wire buffer over a partition lay
  beyond the legaliser's 60 um reach. With a 40% cap and a reach of 500 x
  360 um the tree stage ended with setup and hold met.

Global route then ended with 164 overflows (M2 16, M4 59, M6 22, M7 64), all
in the strip between x = 80 and 131 um, where the port and the bus now sat
beside partition 0's and 1's pins:

.. code-block:: text

   Total         10340994        545733            5.28%            11 /  3 / 164
   [ERROR GRT-0116] Global routing finished with congestion.

The floorplan changes were reverted, and the register port's paths are left
to the ECO stage at the top (run 11e).

Register names after synthesis (run 11c)
----------------------------------------

Run 10's register check paired only 5,958 of the 13,284 flops with an RTL
register by name. The hierarchical synthesis runs the coarse script twice,
and only the first pass had the memory pass without widening. The second
(``synth -flatten -run coarse:fine``) widened the register arrays again, so
``queue`` became 512 x 4 instead of 64 x 24 and ``row_x`` 156 x 4 instead of
39 x 12. Flops of the wide words then paired with the wrong RTL word, and the
rest were left without a name. With both passes spelt out (e83487c) the
partition synthesizes to 75,383 cells and 13,284 flops, and 13,273 flops keep
their RTL names.

The partition was built with it up to placement repair (setup -4.2 ps after
placement repair), and the sign-off command's register check ran on that
placed database in place of the final one:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 149 s
           fail pending/*: nothing fails under the pending row chamois_chain:rtl: remove the row

So the check passes, and the pending row is gone. The final netlist of the
next whole run decides.

Power grids (run 11d)
---------------------

The drop was traced on the routed databases of runs 10 and 10b: each grid
was rebuilt with pdngen in place, the instance powers and sources of the
sign-off runs were applied, and the drop was solved by the same analysis.
These are design studies, not sign-off runs. The current grids gave exactly
0.887% and 2.70% this way.

===========  ===================================  =========  =========
Level        Grid                                 VDD        VSS
===========  ===================================  =========  =========
partition    run 10                               0.887%     0.846%
partition    narrow memories at 1.35 um only      0.360%     0.418%
partition    + core M5 at 2.7 um (adopted)        0.318%     0.306%
top          run 10b                              2.697%     2.78%
top          M7 over the partitions' centres      2.432%
top          + M8 at 5 um pitch                   2.096%
top          + M9 3.2 um wide (adopted)           1.798%     1.525%
top          + top M5 at 2.7 um (not adopted)     1.619%     1.478%
===========  ===================================  =========  =========

The top's M5 stays at 5.4 um, because the strip already carries the most
congested gcells of the top. The partition was placed and globally routed
with its new grid and the new synthesis (4 threads): 0 overflows, M5 at
12.7% usage (run 10: 10.3%) and M3 at 41.1% (39.4%), setup and hold met
after the tree. Its detailed route was not run.

ECO on the routed top (run 11e)
-------------------------------

The stage ran on a copy of run 10b's routed top (run 10's partition views).
Two attempts, at 4 threads, were stopped by the kernel's memory limit at
10 to 11 GB while two sign-off runs compiled their gate-level benches beside
them. The third, at 6 threads, repaired:

.. code-block:: text

   CHAMOIS eco_before: slow setup WNS -155.6 ps TNS -376.4 ps, fast hold WNS -77.3 ps
   [INFO RSZ-0034] Found 83 slew violations.
   [INFO RSZ-0038] Inserted 137 buffers in 81 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 460 hold buffers.
   CHAMOIS eco: 5439 nets to route again

After the slew repair only 4 setup endpoints were left, and they were met by
resizing, so the register port's long wires were the cause of the -155.6 ps.
The 5,439 touched nets (hold buffers on the meter's scan paths among them)
made the detailed route nearly a full one: 12,655 markers after its first
iteration (the full route of run 11: 8,573), 610 after the fourth, then 13
from the twelfth on, and 3 after iteration 32, in the stubborn-tile iterations,
when this record was written, after about 90 min of detailed routing. The run did
not finish here, so the stage's timing after routing on the top is not
known, and the stage is not part of the top's flow in ``make signoff``.
