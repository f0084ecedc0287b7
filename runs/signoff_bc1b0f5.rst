make signoff from a clean checkout, both levels (run 11)
========================================================

Run 11 was the second ``make signoff`` from a clean checkout, the first that
built both levels to GDS and signed both off. It ran in a clean clone of
bc1b0f5 with ``SIGNOFF_ARGS=--record``, from 02:42 to 08:08 (5 h 27 min), beside the
partial runs 11a to 11e (runs/route_c41ad98.rst), which took up to four
threads and, twice, enough memory for the kernel to stop one of them (never
one of this run's jobs). Nothing in the clone changed while it ran.

========================  ===========  ==========================================
Step                      Time         Result
========================  ===========  ==========================================
partition flow            02:42-04:27  GDS and three views; detailed route
                                       45.7 min, 27.4 GB, 0 markers
partition sign-off        04:27-05:14  OPEN: all that failed is pending
top flow                  04:27-05:53  GDS; global route 0 overflows; detailed
                                       route 60.0 min, 21.9 GB, 0 markers
top sign-off              05:53-06:56  FAIL on its record row only (see below)
shift workloads           both levels  power and IR pass
own checks                05:53-08:08  every row ran; chains a miss, timing
                                       fails as sign-off does
========================  ===========  ==========================================

The flow is deterministic at a fixed thread count: both levels came out with
the figures of runs 10 and 10b, to the picosecond and the pin.

Verdicts
--------

The table that ``make signoff`` printed:

========================  =======  ================================================
Step                      Verdict  Detail
========================  =======  ================================================
flow-chamois_chain        PASS     GDS and views
signoff-chamois_chain     FAIL     SIGNOFF OPEN: 22 passed; open rtl, ir, slack,
                                   electrical
shift-chamois_chain       PASS     power and IR in the shift workload
flow-chamois              PASS     GDS; floorplan check passed
signoff-chamois           FAIL     SIGNOFF FAIL: 23 passed; failed record; open
                                   ir, slack, clocks, electrical, levels
shift-chamois             PASS     power and IR in the shift workload
inputs                    PASS     every final view present
openlayer                 PASS     every M6 shape of the partition under its view
chains                    FAIL     MISS: 1,632 to 3,319, 50.8% apart
slvt                      PASS     6.2% top, 17.5% partition
utilization               PASS     54.0% of the partition's core
channels                  PASS     widest 11.880 um (u_chain0 west)
timing                    FAIL     setup func slow WNS -155.6 ps
fourstate                 PASS     control outputs known 400 cycles after reset
bist                      PASS     all 48 macros, then the stuck bit found
shift                     PASS     SCAN PASS
========================  =======  ================================================

``make signoff`` counts OPEN as a failure, since only SIGNOFF PASS is signed
off, and the table ended the run with an error, as it should.

Partition
---------

The whole run ended ``SIGNOFF OPEN chamois_chain-func: 22 passed; open: rtl,
ir, slack, electrical``, every failure on the pending list:

========================  ======================================
Item                      Run 11 (as run 10)
========================  ======================================
Setup, SS                 -20.8 ps (20 endpoints)
Hold, FF                  +2.5 ps
Slew over 320 ps          14 pins at SS (335 ps), 19 at FF
IR drop, func             0.887% VDD, 0.846% VSS
IR drop, shift            0.317% (pass)
Register check            1,617 registers
Utilization, SLVT         54.0%, 17.5%
========================  ======================================

Runs 11a and 11c found the fixes for the slack, slew and register items, and
run 11d for the IR drop; they are in the flow after bc1b0f5 and not in this
run.

Top
---

The whole run ended ``SIGNOFF FAIL chamois-func: 23 passed; failed: record;
open: ir, slack, clocks, electrical, levels``. The record check failed only
on its pending row: the run wrote the top's 20 layout figures to
runs/signoff.csv (copied into the project), so the row is gone and the
verdict would have been OPEN. Placement, size, structure, design, grid,
parasitics, corners, crossings, macros, equivalence, bench, power,
constraints, exceptions, SDC, routing, gatesim (18 of 18), coverage,
mutants, LVS, the register check, DRC and goals pass.

==========================  ==========================================
Item                        Run 11 (as run 10b)
==========================  ==========================================
Setup, SS                   -155.6 ps (6 endpoints), register port
Hold, FF                    -77.3 ps (201 endpoints)
Hold, shift, SS             -495.3 ps
Slew over 320 ps            189 pins at SS, worst 757 ps
Clock slew at TT            160 ps (28 register port pins)
Port skew, func SS          79 ps (limit 50.9)
IR drop, func               VDD 2.70%, VSS 2.78%
IR drop, shift              0.55% (pass)
Power, func                 621.1 mW (eight partitions at 76.6 mW)
Levels                      the partition's run is OPEN, not PASS
==========================  ==========================================

The top's detailed route took 60.0 min (run 10b: 41.9 min), with the
partial runs beside it on the same cores.

Own checks
----------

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
                         capture, SS), hold -118.8 ps (func, FF)
fourstate       PASS     control outputs known 400 clk cycles after reset
bist            PASS     all 48 macros, then the planted stuck bit found at
                         chain 6, macro 3, word 45
shift           PASS     shift through all 34 chains, two capture pulses
==============  =======  ===================================================

The BIST row finished for the first time in a ``make signoff``: its
Verilator build of both final netlists took 3,755 s and 7.0 GB, and the
simulation 21 s.
