Run 20: make signoff at 4ed594b
===============================

Run 20 is ``make signoff SIGNOFF_ARGS=--record`` at 4ed594b in a fresh
clone under /var/cache with the lock beside it, started at 07:45 UTC on
2026-12-27 with nothing else on the machine during the partition's flow
and sign-off. 4ed594b holds the code of 1bab9c9 (run 19) with the
partition's time-outs doubled (patience 8, 160a732); the commits between
are records.

Partition flow
--------------

The partition's flow ran on 12 threads from 07:45 to 10:00 (2 h 15 min).
Its synthesised and final netlists are those of runs 18 and 19 to the
byte (compared with the clone's path taken out), and its stage figures
repeat theirs::

  CHAMOIS global_place: slow setup WNS -52.0 ps TNS -591.2 ps, fast hold WNS -6.4 ps
  CHAMOIS place_repair: slow setup WNS -4.5 ps TNS -33.6 ps, fast hold WNS 0.0 ps
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  CHAMOIS eco_before: slow setup WNS -8.6 ps TNS -9.9 ps, fast hold WNS 0.0 ps
  CHAMOIS eco: 918 nets to route again
  CHAMOIS eco: u_sequencer/slot\[0\].pass/row_store/queue\[13\]\[11\]$_DFF_P_ has a pin without access, its nets are routed again
  CHAMOIS eco: u_sequencer/rotation/single.u_core/final_y\[34\]$_SDFF_PN0_ has a pin without access, its nets are routed again
  CHAMOIS eco_after: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

The detailed route took 33 minutes (08:32 to 09:05), the ECO's route two
sessions (09:10 to 09:27, stopped on the two pins above, whose instances'
nets were stripped; 09:27 to 09:47, ended with the ECO met).

Partition sign-off
------------------

``signoff run signoff/chamois_chain.toml -j 6 --record``, 10:00 to 10:42,
beside the top's flow (12 threads) and the partition's shift-workload
run::

  PASS  electrical   19 of 19 items passed, 737 s
  PASS  slack        54 of 54 items passed, 740 s
  PASS  clocks       15 of 15 items passed, 1404 s
  PASS  ir           2 of 2 items passed, 2014 s
  PASS  gatesim      18 of 18 items passed, 2034 s
  PASS  rtl          6 of 6 items passed, 2040 s
  PASS  drc          3 of 3 items passed, 2101 s
  PASS  mutants      2 of 2 items passed, 2489 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS chamois_chain-func: 29 passed; not applicable: frozen, antenna, levels, faults, record

with setup +4.8 ps at SS and hold +9.8 ps at FF (report.json:
``setup_slack_ns`` 0.00479, ``hold_slack_ns`` 0.009797), the figures of
runs 14, 18 and 19. The RTL comparison, which failed under load in run 19,
passed (reported 2,040 s into the run). The shift-workload run (LVS,
power, IR) ended SIGNOFF PARTIAL with 3 passed (27.2 mW, IR drop 0.116%),
which make signoff counts as a pass when no check failed or stayed open.

Top flow
--------

The top's flow started at 10:00 on 12 threads. To its global route it
repeats runs 18 and 19 (622 shift-mode hold buffers after the tree, 243
more and 43 slew buffers at the global route, the global route's log the
same but for its times). The detailed route (10:22 to 11:28) took 1 h 5
min (6 h 51 min of CPU, 13.3 GB at its peak; run 19: 1 h 9 min) and ended
with no violation. The ECO::

  CHAMOIS eco_before: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -6.5 ps
  CHAMOIS slew size: 15 pins over the limit and 0 over their own target before
  CHAMOIS slew size: 56 cells resized, 3 pins over their target after
  [INFO RSZ-0032] Inserted 47 hold buffers.
  CHAMOIS eco: 562 nets to route again
  CHAMOIS eco_before_shift: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -54.3 ps
  [INFO RSZ-0032] Inserted 173 hold buffers.
  CHAMOIS eco_shift: 320 nets to route again
  CHAMOIS eco_after: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

The ECO's route took one session (11:31 to 12:05, 32 min 33 s, 5 h 16 min
of CPU, 12.0 GB at its peak) and ended with no violation.

The top's detailed route is not the same from run to run at 12 threads:
its synthesised netlist (compared with the clone's path taken out) and the
global route's log (compared without times) match run 19's, but the detailed
route's first guide count differs by one (``M2 guide region query size``
55,414 in run 19, 55,415 here) and its iterations' violation counts differ
from the first. So the ECO's figures differ too (run 18: hold -6.0 ps and
180 buffers; run 19: -7.4 ps and 187 buffers, its route stopped once on a
pin without access; run 20: -6.5 ps and 47 buffers). The partition's
flow, whose detailed route is a third of the size, repeated to the byte.

Top sign-off
------------

``signoff run signoff/chamois.toml -j 10 --record``, from 12:08, beside
the three lanes of own checks::

  FAIL  electrical   16 of 19 items passed, 120 s
        fail slew/func/SS: 8 pins over; worst u_meter/_5711_/A1 0.3226 ns (at most 0.32), u_meter/_5651_/A1 0.3225 ns (at most 0.32)
        fail slew/capture/SS: 8 pins over; worst u_meter/_5711_/A1 0.3226 ns (at most 0.32), u_meter/_5651_/A1 0.3225 ns (at most 0.32)
        fail slew/shift/SS: 8 pins over; worst u_meter/_5711_/A1 0.3226 ns (at most 0.32), u_meter/_5651_/A1 0.3225 ns (at most 0.32)
  PASS  slack        45 of 45 items passed, 123 s
  PASS  clocks       24 of 24 items passed, 530 s
  PASS  gatesim      18 of 18 items passed, 557 s
  PASS  ir           2 of 2 items passed, 677 s
  PASS  lvs          7 of 7 items passed, 890 s
  PASS  mutants      2 of 2 items passed, 908 s

  PASS  drc          3 of 3 items passed, 3346 s
        note: the deck ran on 512 of the die's 2556 windows; --seed draws others
  SIGNOFF FAIL chamois-func (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, faults, record

Every other check passed, among them lock, rebuilt, placement, size,
structure, grid, design, macros, crossings, equiv, parasitics, corners,
bench, constrained, exceptions, sdc, rtl, power, routing, coverage and
goals. From the run's report (report.json): setup met in every mode and
corner; hold +24.7 ps at SS, +15.8 ps at TT and +7.0 ps at FF in func and
capture, +5.7 ps at SS, +15.8 ps at TT and +7.1 ps at FF in shift; IR drop
1.77% in func. The top's shift-workload run (power and IR) ended SIGNOFF
PARTIAL with 2 passed (222.35 mW with the partitions' shift power counted,
IR drop 0.93%). The DRC decks, which the stops of runs 18 and 19 ended,
ran whole inside make signoff for the first time since the ECO (56 min on
10 cores beside the own checks).

The eight slew pins
-------------------

All eight pins over the limit are sinks of one net, ``u_meter/_2493_``:
the inverter ``u_meter/_4847_`` drives the A1 pins of 31 meter cells from
the register port's ``u_register_port/_549_``, along the south strip (the
driver at x = 58.8 um, its sinks from 52.7 to 121.7 um). Before the ECO (the flow's
extraction of the routed top, 25.1 fF, the segments' resistance summing to
6.91 kOhm) its farthest sinks were at 319.1 ps at SS under an INVx4 whose
own output was at 202.9 ps: under the 320 ps limit and over the sizing
step's target (90%, 288 ps). The ECO's sizing step took the inverter to an
INVx8 in three rounds::

  CHAMOIS slew size: round 1, u_meter/_4847_ INVx4_ASAP7_75t_R to INVx5_ASAP7_75t_R for u_meter/_5679_/A1, worst slew on its nets 319.1 to 301.7
  CHAMOIS slew size: round 2, u_meter/_4847_ INVx5_ASAP7_75t_R to INVx6_ASAP7_75t_R for u_meter/_5705_/A1, worst slew on its nets 302.6 to 292.8
  CHAMOIS slew size: round 3, u_meter/_4847_ INVx6_ASAP7_75t_R to INVx8_ASAP7_75t_R for u_meter/_5709_/A1, worst slew on its nets 292.8 to 280.6

and, as for every net of a resized cell, took the net's wires off for the
ECO's route. Routed again the net holds the same load (25.06 fF) on a
longer resistive path (7.42 kOhm summed), and the far sinks came out at
322.6 ps.

Two probes (OpenROAD, the sign-off's Liberty files and SDC, the driver
replaced in place and the slews read at SS) separate the size from the
wires:

============================  =========  ==========  ============
Wires                         Driver     Its output  _5711_/A1
============================  =========  ==========  ============
before the ECO (its extract)  INVx4      202.9 ps    319.1 ps
before the ECO                INVx8      138.5 ps    279.7 ps
after the ECO (sign-off's)    INVx4      197.2 ps    360.9 ps
after the ECO                 INVx8      124.9 ps    322.6 ps
after the ECO                 INVx13     94.0 ps     309.4 ps
============================  =========  ==========  ============

The sizing step judged the INVx8 on the wires as they were and was right
there (279.7 ps, the same whether or not the resizer's estimate stands
beside the extraction); the ECO's route of the resized net made the same
driver's far sinks 43 ps slower, more than the step's 10% margin. So the
cause is that a driver resize takes a whole long net back to the router,
which may route it worse, and that on a net whose far sinks sit behind
kilohms of wire a larger driver buys little (INVx8 to INVx13: 13 ps).
The failure is new in run 20 only because the top's detailed route varies
from run to run (Top flow, above): in run 18 the same step left no pin
over the limit after its route.

Own checks
----------

In three lanes beside the top's sign-off, from 12:08 to 13:04::

  inputs                   PASS    PASS every final view present
  openlayer                PASS    PASS
  chains                   FAIL    MISS chain lengths not within 10%: longest 3319, shortest 1789, 46.1% apart, each chain needs 2988 flops or more
  slvt                     PASS    PASS SLVT share of chamois: 6.1% of 3378.8 um2 standard-cell area (limit 28%), 4.5% of 41486 cells
  utilization              PASS    PASS utilization of chamois_chain: 53.9% (cells and macros over the core), target 54%, -0.1 points (tolerance 2)
  channels                 PASS    PASS channels of chamois: widest 11.880 um (u_chain0 west), limit 12.0 um, 25 gaps measured
  timing                   FAIL    FAIL setup func    slow WNS     -38.4 ps  TNS      -447.0 ps
  views                    PASS    negative tests passed (views_negative.log)
  fourstate                PASS    FOURSTATE PASS control outputs known for 400 clk cycles after reset, data outputs while valid
  bist                     PASS    BIST PASS all 48 macros, then the stuck bit found in chain 6 macro 3 word 45
  shift                    PASS    negative test passed (shift_negative.log)

The chains miss is the listed one (its derivation in signoff/pending). The
flat timing's six sessions::

  FAIL flat timing func slow: setup WNS -38.4 TNS -447.0, hold WNS 17.2 TNS 0.0 ps
  FAIL flat timing func fast: setup WNS 0.0 TNS 0.0, hold WNS -2.1 TNS -2.1 ps
  FAIL flat timing capture slow: setup WNS -38.4 TNS -447.0, hold WNS 17.2 TNS 0.0 ps
  FAIL flat timing capture fast: setup WNS 0.0 TNS 0.0, hold WNS -2.1 TNS -2.1 ps
  PASS flat timing shift slow: setup WNS 0.0 TNS 0.0, hold WNS 5.7 TNS 0.0 ps
  FAIL flat timing shift fast: setup WNS 0.0 TNS 0.0, hold WNS -26.6 TNS -641.6 ps

The worst setup endpoint is run 18's, partition 0's boundary gain register
``u_chain0/u_sequencer/boundary/gain_operand[5]`` (-38.4 ps; run 18:
-33.3 ps), the listed miss; hold at FF is -2.1 ps in func (run 18: -3.0)
and -26.6 ps in shift (run 18: -21.8), the causes of the pending row. The
figures move with the top's detailed route.

Verdict and run time
--------------------

make signoff ended at 13:04 (5 h 19 min, rc 2)::

  signoff-chamois_chain    PASS    SIGNOFF PASS chamois_chain-func: 29 passed; not applicable: frozen, antenna, levels, faults, record
  signoff-chamois          FAIL    SIGNOFF FAIL chamois-func (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, fa

The partition is signed off at 4ed594b. The top is not: eight slew pins
on one net, 2.6 ps over at worst. Run 20 ran whole inside its session, with
nothing run by hand (the partition's flow 2 h 15 min, the top's flow
2 h 8 min, its sign-off and the own checks 56 min).

Picture
-------

runs/chamois_block_4ed594b.png (with its key, .txt), drawn from run 20's
final databases by ``make -f flow/flow.mk picture-block RUN_NAME=4ed594b``:
the floorplan of run 18; the slew net runs along the south strip from x =
52.7 to 121.7 um.

Pending row
-----------

The slew pins are listed in signoff/pending (``chamois:electrical:slew/*``,
with run 20's figure and cause). Read with that row, ``signoff run
signoff/chamois.toml --only electrical`` on run 20's databases gives
``OPEN  electrical   16 of 19 items passed``. The row comes off in the
commit that starts the whole run which is to meet the limit, since a row
under which nothing fails fails the run (run 18).
