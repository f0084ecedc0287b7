Slew split of wire-dominated nets, trial 20a
============================================

Work on run 20's routed top (4ed594b, runs/signoff_4ed594b.rst), in a copy
of its flow folder: the ECO stage of the top with the changed sizing step,
its route, the finishing step, and the top's sign-off for slack, clocks and
electrical alone.

Cause
-----

Run 20's top failed electrical on eight pins at SS, all far sinks of one
31-sink net along the south strip::

  u_meter/_5711_/A1    0.320000    0.322600   -0.002600 (VIOLATED)

Before the ECO the far sinks were at 319.1 ps behind an ``INVx4``. The
sizing step took the driver to ``INVx8``, which gave 279.7 ps on the wires
as they were. The ECO then routes every net of a resized cell again, and
the new route (25.06 fF, 7.42 kOhm summed against 6.91 kOhm) put the same
sinks at 322.6 ps. Probes on the new wires gave 360.9 ps with ``INVx4``
and 309.4 ps with ``INVx13``: the slew at those sinks is set by the wire,
not by the driver.

Fix
---

Before it sizes the driver of an input pin over the target, the step now
checks whether the net is wire-dominated, that is, whether its worst sink
is more than a quarter of the target (72 ps) above the driver's own output
slew. If so, the sinks above the midpoint of the two move to a ``BUFx4`` of
the driver's threshold voltage, placed at their centroid
(``insert_buffer -load_pins -location``, named by the step), and the
driver keeps its cell. The summary line adds the nets split. Left to the
resizer, the new buffer's name crashed OpenROAD (signal 11 in
``makeNewInstName``), so the step names it.

Results
-------

The ECO on run 20's ``5_route_routed.odb`` at 12 threads::

  split u_meter/_2493_: 25 of 31 sinks, worst 319.1, driver 202.9, BUFx4_ASAP7_75t_R at 110.54 6.05
  split net2835: 45 of 46 sinks, worst 300.0, driver 137.0, BUFx4_ASAP7_75t_L at 111.06 5.76
  52 cells resized, 2 nets split, 3 pins over their target after

==============================  ==========================  ================================
Figure                          Run 20                      Trial 20a
==============================  ==========================  ================================
Functional pass                 56 sized, 47 hold buffers   52 sized, 2 split, 48 hold buffers
Shift pass hold buffers         173                         173
ECO route                       one session, 0 markers      one session, 0 markers
Slew pins over 320 ps at SS     8 (322.6 ps)                none (worst 315.2 ps)
Worst hold                      +5.7 ps                     +5.9 ps
Slack and clocks                passed                      45 of 45, 24 of 24
==============================  ==========================  ================================

The trial's ECO routed 568 nets again after the functional pass and 320
after the shift pass, in one session of 35 min 7 s (12.6 GB).

The worst slew left is a driver's own output (``u_broadcast/_1259_/Y``,
315.2 ps at SS, 250.1 ps at TT), which the sizing handles. The sign-off
was run with ``--only electrical,slack,clocks``, so DRC, LVS and IR drop
were not checked on this database. The top's detailed route differs from
run to run at 12 threads, so a whole run may meet other nets.
