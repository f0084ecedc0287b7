Run 23: the partition's sign-off and the top's flow at 7e4f776
==============================================================

Run 23 is two commands in run 22's clone under /var/cache, taken to
7e4f776 (the commits after 91479ed change documents, records, the
pin-order files and the partition's patience only), started at 11:01 UTC
on 2026-12-28:

- ``signoff run signoff/chamois_chain.toml -j 4 --record`` on run 22's
  partition databases, with patience 16;
- ``make signoff-top SIGNOFF_ARGS=--record``: the top's flow (12 threads)
  on run 22's partition views, then its sign-off and shift-workload run.

The two ran side by side. Clean clones' CI runs (three, from 15:05) ran
beside the top's detailed route only.

Partition sign-off
------------------

From 11:01 to 12:27 (5,162 s)::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 196 s
  PASS  lvs          7 of 7 items passed, 387 s
  PASS  slack        54 of 54 items passed, 2148 s
  PASS  bench        14 of 14 items passed, 3065 s
  PASS  clocks       15 of 15 items passed, 3529 s
  PASS  gatesim      22 of 22 items passed, 4440 s
  FAIL  rtl          5 of 6 items passed, 4558 s
        fail registers: 1028 of 13418 registers' next states differ from the RTL: u_regressor.regressor[0], ...
  PASS  drc          3 of 3 items passed, 4745 s
  PASS  mutants      2 of 2 items passed, 5162 s
  SIGNOFF FAIL chamois_chain-func (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

The 18 figures that ``--record`` wrote equal run 22's (runs/signoff.csv
unchanged): setup +11.4 ps at SS, hold +8.5 ps at FF, 76.5 mW, 68,721
logic cells. With the pin-order files of 31bac3c, ``rebuilt`` passed.

The RTL comparison failed as in run 22, now with its time-outs doubled:
the read of the written RTL ran from 11:03:05 to 11:03:45 (its folder's
times), the step that followed did not end before the fall-back to the
optimised RTL, whose read started at 11:55:44, and the fall-back
left the regressor's 1,028 registers unmatched and 172 registers of the RTL
without a partner.

Two runs of the same check on the same netlist after it, each with its own
``--out``:

- alone, from 14:56, the stand-in::

    signoff run signoff/chamois_chain.toml --only rtl -j 1 --out build/signoff/chain-rtl-stand
    PASS  rtl          6 of 6 items passed, 196 s

  From the end of the RTL read to the end of ABC took 110 s; the last
  problem handed to ABC held 40.2 KB with a budget of 3,000 conflicts
  (``&fraig -x -C 3000``).
- beside the simulation checks, from 15:00, with the top's detailed route
  (one to two threads) and a clean clone's CI run on the machine::

    signoff run signoff/chamois_chain.toml --only rtl,bench,coverage,gatesim,mutants -j 4 --out build/signoff/chain-probe-sim
    PASS  bench        14 of 14 items passed, 764 s
    PASS  coverage     5 of 5 items passed, 995 s
    PASS  rtl          6 of 6 items passed, 1340 s

  Here ABC was first handed a problem of 64.8 KB with a budget of 100
  conflicts (``&fraig -x -C 100``), from 15:03 to 15:21, then the same
  40.2 KB problem as alone, which it ended in a minute.

So the check's verdict on one netlist and one RTL depends on what runs
beside it: its time runs from 196 s alone to 1,340 s beside four other
checks, and inside the whole sign-off past the time-out that patience 16
gives it. Run 20, on the previous RTL, passed it inside its whole sign-off
(2,040 s). The cause inside the command is not known. It is listed in
signoff/pending as ``chamois_chain-func:rtl`` with a reason that starts
with ``tool:``, and the check alone on the same netlist stands in for it.
With that row the partition's whole sign-off ends ``SIGNOFF OPEN`` at
best, never ``SIGNOFF PASS``, and an ``--only rtl`` run fails on the row,
since nothing fails under it there. A whole sign-off with fewer checks
side by side (``-j 2``, nothing else on the machine) has not been tried.

Top flow
--------

The top's flow started at 11:01 on 12 threads. To its detailed route it
repeats run 22: the same scan insertion (3,598 flops, 23 off the chains;
chains 32 and 33 of 1,799 flops, lockup latches after flops 167 and
1,719), the same stage figures::

  CHAMOIS global_place: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -42.1 ps
  CHAMOIS place_repair: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

and the same pin positions (scripts/pin_order.tcl on this run's
3_2_place_iop.odb gives doc/chamois_pins.csv of 31bac3c to the byte). The
global route ended at 11:34 with no overflow (20,816 nets, 339,075 um).

The detailed route started at 11:34 (``M2 guide region query size``
55,585). Its violation counts differ from run 22's from the first
iteration: 12,951 after it (run 22: 13,434),
then 4,355, 3,768, 1,843, 1,543 and down to 151 after the seventeenth
iteration at 15:04, up to 674 after the eighteenth, 272 after the nineteenth (23 min), then
126 and 122 after the twentieth and twenty-first at 16:07. The first two
iterations took 25 min each with the
12 threads busy (4 h 8 min and 4 h 32 min of CPU); from the fourth on,
each took 6 to 12 min at one to two and a half threads' worth of CPU,
and from the twelfth at about one: in each iteration one worker spends
about 5 min on one region while the rest of the die takes a minute, so
the remaining violations lie in a few dense regions. After the fifteenth
iteration, 177 violations on M2 to V4: 90 end-of-line keep-outs, 34
shorts, 23 metal spacings, 20 end-of-line and 10 cut spacings. Run 20's
top route, on the previous RTL, took 1 h 5 min; the top's RTL changes of
rows 21 to 25 are in the register port and the register
bus, and the west column holds 724 cells as it did in runs 14 to 20.

Where the route stalls
----------------------

The router's reports every fifth iteration (reports/5_route_drc.rpt-N.rpt
in the top's build folder) put the violations in one patch: after the
fifth iteration 1,464 of 1,466 lie in the south strip between x = 75 and
120 um, below y = 20 um; after the tenth all 666, after the fifteenth all
177 (x 80.0 to 115.2 um, y 1.7 to 8.7 um). Their nets are the strip's:
u_receive (113 of the markers), u_meter (73) and u_broadcast (17).

The strip is 12.96 um high under the partitions (their origin is at y =
12.96 um). Summed standard-cell area of the global-routed database
(5_1_grt.odb) per 20 um of the strip::

  x   0-  20 cells   524 area   92.2
  x  60-  80 cells  1036 area  153.8
  x  80- 100 cells  1211 area  164.9
  x 100- 120 cells  1373 area  166.4
  x 120- 140 cells   924 area  139.0
  x 200- 220 cells   206 area   29.5
  x 320- 340 cells   107 area   15.3
  x 640- 660 cells    70 area    4.2

So the patch is where the strip is fullest, about 165 of its 259 um2 per
20 um (64%, before the rows lost to the partitions' halos), and where the
72 pins of slice 1 (``tx_data[47:24]``, ``rx_data[47:24]``,
``cancel_data[47:24]``, x 109.6 to 116.4 um) and the 72 of slice 0 (x
79.5 to 86.3 um) enter on M5 at one track's pitch. These pin positions
are the same as run 20's (doc/chamois_pins.csv at 0b7a64c and 31bac3c).
The strip's east half (x 360 to 720 um) holds 731 um2 of cells, its west
half 1,703 um2. The placed picture, runs/chamois_placed_7e4f776.png (key in
runs/chamois_placed_7e4f776.txt), shows the meter (orange) and the
receive unit (blue) crowded in the strip's west quarter.

Trial 23a: a lower placement density at the top
------------------------------------------------

To see whether the strip's cells spread when the placer may spread them,
the top's synthesis and floorplan of run 23 were copied to a build folder
of their own and placed again with ``FLOW_ARGS='PLACE_DENSITY=0.45'``
(the top's setting is 0.60), then repaired and given their clock tree
(``make -f flow/flow.mk place-top repair-top cts-top``, 4 and 8 threads,
15:38 to 16:05). Stage figures::

  CHAMOIS global_place: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -43.6 ps
  CHAMOIS place_repair: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -0.1 ps
  [INFO RSZ-0032] Inserted 4916 hold buffers.
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  [INFO RSZ-0032] Inserted 851 hold buffers.

(run 23: -42.1 ps, 0.0 ps, 5,046 and 787 hold buffers, CTS met). The
strip's cell area per 20 um on the clock-tree database (4_cts.odb), run
23 against the trial::

  x   0-  20   91.6  126.1
  x  40-  60  142.1  127.5
  x  60-  80  152.2  136.6
  x  80- 100  163.9  106.2
  x 100- 120  165.6  118.8
  x 120- 140  138.6  128.6
  x 180- 200   52.8   96.8

The fullest 20 um of the strip falls from 165.6 um2 (64%) to 136.6 um2
(53%), and the patch where the route stalls from 164 to 166 um2 to 106 to
119 um2, with timing met at each stage as before. 216 of the 735
pins took other places within their regions (scripts/pin_order.tcl on the
trial's 3_2_place_iop.odb against doc/chamois_pins.csv; the pin placement
follows the first global placement), so the pin-order file would change
with it. 0.45 is not a derived figure, only the first value tried.

The trial's route ran in the next session, on 8 threads (``make -f
flow/flow.mk route-top`` with the same ``FLOW_ARGS``, 19:39 to 20:13 on
2026-12-28). The global route ended with no overflow, 20,958 nets and
327,189 um of wire (run 23: 20,816 nets, 339,075 um). Its detailed route
was stopped in its first iteration to leave the cores to run 24's
partition flow, and its log went with the stop; the counts below were
read from it while it ran. Violations at each tenth of the first
iteration, run 23 (12 threads) against the trial::

  10%   2,726      -
  20%   4,059  2,450
  30%   4,258  2,644
  40%   6,875  4,009
  50%   7,352  4,266
  60%   8,642  5,003
  70%   9,078  5,469

Run 23's first iteration ended at 12,951. The trial's counts are about
0.6 of run 23's at each point; whether its later iterations converge was
not seen.

This patch is the next work at the top: the strip's cells at x 60 to 140
um spread at the placement (a lower density limit, as in trial 23a, or
the meter's cells drawn east towards the partitions that they serve),
judged on the global route and on the markers that the first
detailed-route iterations leave in the patch (reports/5_route_drc.rpt-5.rpt)
before a whole run. The run was ended by the session's stop in the top's detailed route;
its ECO, finishing step and sign-off, and the own checks, did not run on
the current RTL.

