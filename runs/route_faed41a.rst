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

Top, routed again (run 10b)
---------------------------

The top was taken on from run 10's tree in build/flow10, against run 10's
partition views, with a fifth of each layer kept for detailed routing
instead of a quarter (``flow/scripts/top_global_route.tcl``) and 100
congestion iterations, passed to the flow on the command line and committed
in the top's configuration afterwards (685d85f). Its whole sign-off run
(``-D flow=flow10``, partition report of run 10) and the shift-workload run
followed, with the bench of a833c8e, whose fault injection now finds the
macro in the top's synthesized netlist.

=======================================  ===================  ==================
Stage                                    Run 9                Run 10b
=======================================  ===================  ==================
After the tree, setup / hold WNS         0 / 0 ps             0 / 0 ps
Clock mux select nets repaired           none                 14 nets, 33 buffers
Global route overflow                    0                    0 (4.95% usage, 3.1 min)
Detailed route                           73.5 min, 4 threads  41.9 min, 8 threads
Router violations                        0                    0
Peak memory, detailed route              10.1 GB              21.8 GB
=======================================  ===================  ==================

The whole run ended ``SIGNOFF FAIL chamois-func: 24 passed; failed: ir,
electrical, record; open: slack, clocks, levels``. Placement, size,
structure, grid, parasitics, corners, crossings, macros, equivalence, the
register check against the RTL, constraints, exceptions, SDC, bench, power,
routing, gatesim, coverage, mutants, LVS and DRC (512 of 2,556 windows, 48
min) pass. The record check failed because run 10 wrote no layout figures for
the top and run 10b ran without ``--record``.

Sign-off, against run 9:

========================  ==================================  ==================================
Item                      Run 9                               Run 10b
========================  ==================================  ==================================
Crossings                 81 and 1,488 unlisted               pass
LVS                       one short into partition 0          pass
DRC                       one M6.AUX.3 marker over partition  pass
SDC                       shift port delays outside [0, 2]    pass
Gatesim                   bist run fails                      pass, 18 of 18
Setup, SS                 -58.9 ps (2)                        -155.6 ps (6), register port
Hold, FF                  -27.3 ps (190)                      -77.3 ps (201), meter sums into
                                                              the register port's scan inputs
Slew over 320 ps          clock mux selects, 2.68 ns          189 pins at SS, worst 757 ps in
                                                              the register port
Clock slew at TT          81 ps (4 pins)                      160 ps (28 pins), register port
Port skew, func SS        76 ps                               79 ps (limit 50.9)
Port skew, shift_clk3     553 ps                              361 ps (limit 250)
IR drop, func             VDD 1.04%, VSS 9.26% (strip)        VDD 2.70%, VSS 2.78% (limit 2%),
                                                              worst inside partitions 7 and 0
IR drop, shift            VDD 0.50%, VSS 2.25%                0.55%, pass
========================  ==================================  ==================================

The strip's VSS rail is fed now: the worst drop moved from the strip into the
partitions. Run 9's top counted no power inside the partitions, because the
partition's power workload had been stopped by the memory limit; run 10's
partition report gives 76.6 mW each, so the top's func drop rose on both
rails. Most of the register port's 629 cells lie in the west column (median
x = 10.0 um), but placement put some of them in the channel between
partitions 0 and 1, such as ``_839_`` at (97.6, 53.2) and the request
synchroniser at (96.9, 64.8) um. The worst slews (757 ps), the clock slews
and the setup miss (-155.6 ps, from the request synchroniser) are on those
long wires. Placement of the top's logic in the channels is the next fix.

Own checks on run 10b
---------------------

``make signoff-checks`` on build/flow10 (run 10's partition, run 10b's top);
four-state, shift and BIST ran beside it as single rows in another record
folder, since the sequential loop was stopped after the timing row to keep
two gate-level builds apart from the sign-off run.

==============  =======  ===================================================
Row             Verdict  Detail
==============  =======  ===================================================
inputs          PASS     every final view present
openlayer       PASS     every M6 shape of the partition under its view
chains          MISS     lengths 1,632 to 3,319, 50.8% apart (limit 10%)
slvt            PASS     17.5% partition, 6.2% top (limit 28%)
utilization     PASS     54.0% of the partition's core
channels        PASS     widest 11.880 um, the west column (limit 12 um)
timing          FAIL     flat, SPEF per instance: setup -155.6 ps (func and
                         capture, SS), hold -118.8 ps (FF) and -495.3 ps
                         (shift, SS); every mode ran, shift no longer crashes
fourstate       PASS     control outputs known 400 clk cycles after reset
shift           PASS     shift through all 34 chains, two capture pulses
bist            none     not finished: its Verilator build of both netlists
                         was still compiling after 65 minutes, beside the
                         sign-off run, when this record was written
==============  =======  ===================================================

The BIST row passed on run 9's final netlists (48 macros, then the planted
stuck bit found), and sign-off's gatesim, whose bist run plants the same
fault, passes on the netlists of runs 10 and 10b.
