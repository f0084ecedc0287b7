make signoff from a clean checkout
===================================

Run 10 was the first ``make signoff`` from start to end. It ran in a clean
clone with ``SIGNOFF_ARGS=--record``, started at 031a8c8 at 21:40 and ended at
00:17 (2 h 37 min). The clone was fast-forwarded twice while it ran, each time
before any step that reads the changed files: to e554997 during the
partition's tree (top grid, shift constraints, top crossing list, pending
rows) and to faed41a during the top's global route (shift constraints for
flat timing). The partition's flow and the top's flow up to global routing
therefore equal a clean build of faed41a.

Against run 9 the flow changed in these ways (RTL unchanged, frozen at
9948327):

* synthesis maps register arrays without widening, so flops keep their RTL
  names (75,528 cells instead of 76,196, same 13,284 flops);
* a head buffer takes each scan_in port (run 9 left scan_in[0] on a flop);
* 20 ps setup margin at both levels and a 10% slew margin in the partition;
* the top repairs the clock mux select nets with scan mode free;
* the partition's views obstruct every M6 wire between two vias (run 9 left
  37 open, one of which shorted the top);
* the top's grid reaches the strip's top VSS rail (south halo 0.81 um).

Verdicts
--------

The table that ``make signoff`` printed:

========================  =======  ================================================
Step                      Verdict  Detail
========================  =======  ================================================
flow-chamois_chain        PASS     GDS and views
signoff-chamois_chain     FAIL     21 passed; failed rtl, clocks, electrical; open
                                   ir, slack
shift-chamois_chain       PASS     power and IR in the shift workload
flow-chamois              FAIL     global route ended with 36 overflows
signoff-chamois           FAIL     no top layout (6 passed: size, design, bench,
                                   coverage, mutants, goals)
shift-chamois             FAIL     no top layout
inputs                    FAIL     no top views
openlayer                 PASS     every M6 shape of the partition under its view
chains                    FAIL     no top database
slvt                      FAIL     no top database (partition 17.5%)
utilization               PASS     54.0% of the partition's core
channels                  FAIL     no top database
timing                    FAIL     no top netlist
fourstate                 FAIL     no top netlist
bist                      FAIL     no top netlist
shift                     FAIL     no top database
========================  =======  ================================================

The partition's ``clocks`` failed only on its pending row: its clock pins
now meet the 60 ps slew limit (59.2 ps worst), so the row is gone.

Partition
---------

===================================  ==================  ==================
Quantity                             Run 9               Run 10
===================================  ==================  ==================
Cells after synthesis                76,196              75,528
Utilization, routed                  53.9%               54.0%
SLVT share                           18.5%               17.5%
Detailed route                       36.5 min, 27.1 GB   42.5 min, 27.3 GB
Router violations                    0                   0
Setup after the tree (flow)          0 ps                -15.2 ps
Setup at sign-off, SS                -22.7 ps (56)       -20.8 ps (20)
Hold at sign-off                     -15.0 ps (1)        +2.5 ps
Slew over 320 ps                     35 pins             14 pins (335 ps)
Clock slew at TT                     79.5 ps             59.2 ps
Port buffers                         scan_in[0] missing  all present
IR drop, func workload               0.886%              0.887%
IR drop, shift workload              0.317%              0.317%
Power, func workload                 not run (killed)    76.6 mW
===================================  ==================  ==================

Equivalence, structure, crossings, placement, grid, macros, routing, DRC, LVS,
parasitics, corners, SDC, constraints, exceptions, bench, coverage (99.9% of
lines, 99.7% of branches), mutants and gatesim (18 of 18, so the bench's
fault now lands in the flattened macro) pass.

The register check against the RTL still finds 1,617 of 11,625 registers
whose next states differ, the same count as in run 9. The netlist now holds
the RTL's word names (``row_x_operand[1][0]``), so widening was not the cause.
The cause is not yet found; the outputs, clocks, resets and macro inputs
prove equal, and gatesim and equivalence pass.

The 20 ps setup margin made the repair after the tree chase 665 endpoints,
and it ended at -15.2 ps where run 9 ended at 0 ps. Routing then cost about
5 ps, against 22.7 ps in run 9.

The IR drop is worst at the weight memories on the east edge, where each
memory counts at its Liberty power plus the estimate of the specification.

Top
---

The top's global route ended with 36 overflows of one track each, in one
column of the strip (x = 82.1 um, M2 and M4) and in three columns of M7 over
the south edge of partition 0 (x = 63.8, 74.1 and 78.1 um), at 5.5% usage:
``GRT-0116 Global routing finished with congestion``. The views now obstruct
2,183 of 24,016 M6 tiles (run 9: 1,568), and the grid change added M6 to M7
vias over the partitions. The top's sign-off run and the own checks of the
top then found no layout.
