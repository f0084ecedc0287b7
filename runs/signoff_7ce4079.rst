Run 24: the partition of the RTL at ad88832
===========================================

Run 24 lays out the RTL at ad88832, which adds the design review's row 26
(the update count taken when a frame completes) to rows 21 to 25, in a
fresh clone under /var/cache. The partition's flow ran as
``make signoff-flow-chain`` from ad88832 (started 20:02 UTC on
2026-12-28); the clone was taken to f9dcad0 during its placement (top
density, floorplan check, documents; nothing that the partition's flow
reads) and to 7ce4079, which holds the regenerated pin-order file, before
the sign-off. Beside the flow ran two CI runs of clean clones (20:02 to
20:24 and 20:35 to 20:58), trial 23a's route until 20:13 and the top's
synthesis from 20:59.

Partition flow
--------------

The flow ran on 12 threads from 20:02 to 23:08 (3 h 06 min; run 22: 2 h
48 min). Synthesis gave 76,443 cells (run 22: 76,158) and 10,661 um2 of
standard cells, of which the rotation core is 30 um2 more with its RTL
unchanged; the floorplan check's allowance then needs a core of 26,988 um2
against the frozen 26,935 um2, listed in signoff/pending (flow/README.rst).
Scan insertion put 13,275 flops on four chains of 3,318 to 3,319. The
stage figures::

  CHAMOIS global_place: slow setup WNS -14.9 ps TNS -191.7 ps, fast hold WNS -6.4 ps
  CHAMOIS place_repair: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  [INFO RSZ-0032] Inserted 1943 hold buffers.
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  CHAMOIS eco_before: slow setup WNS -8.8 ps TNS -19.5 ps, fast hold WNS -3.5 ps
  [INFO RSZ-0051] Resized 31 instances: 3 up, 0 up match, 0 down, 28 VT
  [INFO RSZ-0032] Inserted 232 hold buffers.
  CHAMOIS eco: 667 nets to route again
  CHAMOIS eco_after: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

The detailed route took 64 min (3,824 s, 28.6 GB at its peak; run 22: 57
min), 25,059 violations after its first iteration and none at its end. The
ECO's route needed two sessions: the first found a scan-enable pin of one
row-store flop without access, and the stage routed that pin's nets again
from its retry database; the second ended with no violation.

Partition sign-off
------------------

``signoff run signoff/chamois_chain.toml -j 6 --record`` at 7ce4079, 23:31
to 00:38, beside the shift-workload run (``-D workload=shift --only
power,ir,lvs -j 2``) and the top's flow on 8 threads::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 452 s
  PASS  slack        54 of 54 items passed, 1328 s
  PASS  bench        15 of 15 items passed, 2480 s
  PASS  clocks       15 of 15 items passed, 2534 s
  PASS  gatesim      24 of 24 items passed, 3212 s
  PASS  drc          3 of 3 items passed, 3265 s
  OPEN  rtl          5 of 6 items passed, 3314 s
        fail registers: 1028 of 13417 registers' next states differ from the RTL: u_regressor.regressor[0], ...
  PASS  mutants      2 of 2 items passed, 3616 s
  SIGNOFF OPEN chamois_chain-func (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, levels, faults, record

The RTL comparison failed inside the whole run as in runs 22 and 23, and
stands open on the pending list's tool row. The stand-in, the comparison
alone (``--only rtl --out build/signoff/chain-rtl-stand``, 00:39 to 00:43,
beside a CI run and the top's route), passed in 238 s, with the note that
nothing fails under the pending row in that run. The
shift run ended ``SIGNOFF PARTIAL`` with lvs, power and ir passed.

=============================  ================  ================
Figure                         Run 22 (91479ed)  Run 24 (7ce4079)
=============================  ================  ================
Synthesized cells              76,152            76,437
Setup slack, SS                +11.4 ps          +10.1 ps
Hold slack, FF                 +8.5 ps           +6.1 ps
Port skew                      16.2 ps           21.0 ps
Clock slew                     23.1 ps           40.8 ps
Utilization (sign-off)         53.9%             54.0% (53.97)
Power, func                    76.5 mW           76.6 mW
IR drop, func and shift        0.32%, 0.12%      0.32%, 0.12%
=============================  ================  ================

The bench passed its twelve runs at this level, ``frame_end`` among them,
and gatesim all 24 (12 runs on the synthesized and the final netlist).

Top flow
--------

From 23:31 the top's flow ran in the same clone on 8 threads
(``make -f flow/flow.mk repair-top cts-top route-top``, placement density
0.45) on run 24's partition views::

  CHAMOIS scan: chain 32 has 1799 flops ..., lockup after flop 167
  CHAMOIS scan: chain 33 has 1799 flops ..., lockup after flop 1719
  CHAMOIS global_place: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -37.7 ps
  CHAMOIS place_repair: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -0.1 ps
  [INFO RSZ-0032] Inserted 6376 hold buffers.
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

The global route ended at 00:05 with no overflow (22,274 nets, 339,917
um). The detailed route's first iteration ended with 10,749 violations
(run 23: 12,951; at 70% of it 7,133 against trial 23a's 5,469 and run
23's 9,078). It was still running when that session ended, which stopped
it.

Top detailed route
------------------

The next session started the same make targets again from the global
route's database (``make -f flow/flow.mk route-top eco-top final-top``,
12 threads; make found the databases up to ``5_1_grt.odb`` current and
ran the detailed route only), at 04:28. Violations after each
iteration::

  0: 10,749   1: 2,190   2: 1,696   3: 434   4: 219   5: 137   6: 120
  7: 111      8: 111     9: 104    10: 35   11: 34   12: 34   13: 9
  14 to 15: 9            16 on: 5

The first iteration repeated the stopped session's count exactly. After
the fifth, 137 markers lay in two patches of the south strip, 102 at x
105 to 115 um and 22 at x 460 to 465 um, all below y = 8 um; after the
tenth, all 35 at x 105 to 115 um. From the sixteenth iteration on, the
same 5 markers stayed: a metal spacing on M3 between a signal net and VDD
at (109.6, 4.6) um, and four end-of-line markers on M2 between the flop
``u_scheduler/frame_next[11]`` and the wire of
``u_scheduler/frame_low_next[10]`` at (109.5, 6.9) um. Iterations 17
to 39 took one to two minutes each; the 40th had run 26 minutes, with the
same 5 markers, when the route was stopped at 07:03 (the router's limit is
64 iterations). Its database was not written.

The detailed route was started again at 06:53 from the same global route
(a copy of the folder) on 8 threads with a limit of 20 iterations
(``TOP_ROUTE_ITERATIONS``, flow.mk), which leaves its markers to the ECO
below; its first iteration's counts at each tenth equal the stopped
route's (1,549 and 2,934 at 10% and 20%).

The patch is under slice 1's pins (x 109.6 to 116.4 um). On the global
route's database the 20 x 10 um box at x 100 to 120 um, y 0 to 10 um holds
1,037 cells, 60% of its area: 488 hold buffers, 133 scan flops, 112
inverters, 68 buffers and 47 input buffers. The 20 um boxes at x 60 to
100 and 120 to 160 um hold 54% and 43%. The hold buffers are the input
paths' (the tree step's repair, 6,376 buffers over the top).

Trial 24b: space between the strip's cells
------------------------------------------

To see whether the strip routes without markers when its cells do not
abut, the tree database was copied to a folder of its own and
``flow/scripts/strip_spread.tcl`` gave each of the strip's 18,079 movable
cells one site of space on each side and legalised them again (10,318
moved, at most 10.9 um, median 0.76 um); the global route then ran on
8 threads::

  CHAMOIS strip before: x  100- 120 cells  1169 area  136.4
  CHAMOIS strip after: x  100- 120 cells  1168 area  136.4
  [INFO GRT-0018] Total wirelength: 363681 um
  Total         11252332        558190            4.96%             0 /  0 /  0

No overflow, with 7.0% more wire than run 24's global route (339,917
um). Its repair after the global route (``repair_design``), which took 34
s on run 24's database, then printed nothing after its 16,000th net for
25 minutes, and the trial was stopped at 06:31 with the main route at 5
markers. The step stays in the flow switched off (``CHAMOIS_STRIP_PAD_SITES``
on the make command line, flow.mk); the repair's stall on the spaced
strip was not diagnosed.

Markers left to the ECO
-----------------------

The router moves wires, never cells, so the ECO's functional pass now
reads the route's last report (``reports/5_route_drc.rpt``) and moves each
cell that a marker names, or else the nearest cell of a net that it names,
four sites west (``CHAMOIS_ECO_MARKER_SHIFT_SITES``, eco.tcl); the nets
that the markers name lose their wires, and the ECO's route lays them out
again. A report line that the step does not read stops the ECO: its
reading loop, run alone in tclsh on the report after the 35th iteration,
read the 5 markers and their sources, and with one line added it stopped
on that line. The step itself, run on the global route's database with
that report, first stopped on a cell that it could not find (the report's
names were read as a Tcl list, which dropped the backslashes of their
escaped brackets); reading them as words, it moved
``u_scheduler/frame_next[11]`` and ``hold4592`` (the cell of ``net9124``
nearest to its marker) four sites west and named the two signal nets, and
the incremental legalisation placed them with 4 cells moved (2.1 um in
all).
