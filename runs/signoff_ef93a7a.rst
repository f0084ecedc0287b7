Run 18: make signoff at ef93a7a (partial)
=========================================

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` at ef93a7a in a fresh
clone under /var/cache with the lock beside it, started at 19:39 UTC on
2026-12-26: the first whole run with the top's ECO stage (constraints after
parasitics, a shift-mode pass on the fastest wire, driver sizing to 90% of
the slew limit, one route). It had to confirm trial 17d's top
(runs/trials_dbf9744.rst) inside make signoff.

The session's stop ended the run at about 01:24 on 2026-12-27, with the
top's DRC decks and three of the six flat-timing sessions still running and
the views, four-state, BIST and shift rows not started. Those rows then ran
on run 18's databases with the rows' own commands (``make
signoff-check-<row>`` in the clone, below); the DRC decks did not run again.

Partition flow and sign-off
---------------------------

The partition's flow ran on 12 threads from 19:39 to 22:16 (2 h 37 min).
Its stage figures repeat runs 13, 14 and 17::

  CHAMOIS global_place: slow setup WNS -52.0 ps TNS -591.2 ps, fast hold WNS -6.4 ps
  CHAMOIS place_repair: slow setup WNS -4.5 ps TNS -33.6 ps, fast hold WNS 0.0 ps
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  CHAMOIS eco_before: slow setup WNS -8.6 ps TNS -9.9 ps, fast hold WNS 0.0 ps
  CHAMOIS eco: 918 nets to route again
  CHAMOIS eco: u_sequencer/rotation/single.u_core/final_y\[34\]$_SDFF_PN0_ has a pin without access, its nets are routed again
  CHAMOIS eco: u_sequencer/slot\[0\].pass/row_store/queue\[13\]\[11\]$_DFF_P_ has a pin without access, its nets are routed again
  CHAMOIS eco_after: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

The detailed route took 40 min 41 s. The ECO's route took three sessions
of about 17 minutes each (21:15 to 22:06). The first stopped at its second
optimisation iteration on two pins without access::

  [ERROR DRT-1231] Pin u_sequencer/slot\[0\].pass/row_store/queue\[13\]\[11\]$_DFF_P_/D does not have access point
  [ERROR DRT-1231] Pin u_sequencer/rotation/single.u_core/final_y\[34\]$_SDFF_PN0_/SI does not have access point

but the retry stripped the nets of the last pin named alone, so the second
session stopped on the first pin again, and only the third ended with no
marker. Since dba6651 every pin that a session names has its instance's
nets stripped (flow/scripts/eco_route.tcl); read on run 18's databases,
the new code finds both instances in the first session's log (10 wires).

``signoff run signoff/chamois_chain.toml -j 6 --record``, 22:16 to 23:13,
beside the top's flow::

  PASS  electrical   19 of 19 items passed, 954 s
  PASS  slack        54 of 54 items passed, 960 s
  PASS  clocks       15 of 15 items passed, 1855 s
  PASS  ir           2 of 2 items passed, 2824 s
  PASS  drc          3 of 3 items passed, 3151 s
  PASS  mutants      2 of 2 items passed, 3424 s
  SIGNOFF PASS chamois_chain-func: 29 passed; not applicable: frozen, antenna, levels, faults, record

with setup +4.8 ps at SS and hold +9.8 ps at FF (the figures of runs 14
and 17). The shift-workload run (LVS, power, IR) ended SIGNOFF PARTIAL
with 3 passed (27.2 mW). ``chamois_chain`` is signed off again at ef93a7a.

Top flow
--------

The top's flow ran on 12 threads from 22:16 to 00:47 (2 h 31 min). To its
tree it repeats run 17 (runs/signoff_85bf8d1.rst). The shift-mode hold
repair after the tree inserted 622 hold buffers, the global route's repair
243 more (43 buffers for slew first); the detailed route took 1 h 17 min
(7 h 17 min of CPU, 15.8 GB at its peak) and ended with no marker. The ECO::

  CHAMOIS eco_before: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -6.0 ps
  [INFO RSZ-0032] Inserted 180 hold buffers.
  CHAMOIS slew size: 18 pins over the limit before
  CHAMOIS slew size: 56 cells resized, 3 pins over 288 after
  CHAMOIS eco: 568 nets to route again
  CHAMOIS eco_before_shift: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -52.0 ps
  [INFO RSZ-0032] Inserted 167 hold buffers.
  CHAMOIS eco_shift: 312 nets to route again
  CHAMOIS eco_after: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

The ECO's route (one session, 00:11 to 00:44) ended with no violation.

Top's whole sign-off (as far as it ran)
---------------------------------------

``signoff run signoff/chamois.toml -j 8 --record``, started at 00:47; by
01:05 every check but the DRC decks had reported::

  FAIL  electrical   19 of 20 items passed, 128 s
        fail pending/*: nothing fails under the pending row chamois:electrical: remove the row
  FAIL  slack        45 of 46 items passed, 129 s
        fail pending/*: nothing fails under the pending row chamois:slack: remove the row
  PASS  clocks       24 of 24 items passed, 526 s
  PASS  ir           2 of 2 items passed, 852 s
  PASS  mutants      2 of 2 items passed, 995 s
  PASS  lvs          7 of 7 items passed, 1115 s

and lock, rebuilt, placement, size, structure, grid, design, macros,
crossings, parasitics, corners, equiv, exceptions, bench, constrained, sdc,
rtl, routing, power, coverage and gatesim passed too. Every slack,
electrical and clock item of the top passes; the two failures are the
sign-off command's demand that the pending rows under which nothing fails
come off, which b7d353a and 887abbb did. Worst slacks from the run's
timing reports: setup met in every mode and corner; hold +23.2 ps at SS,
+15.4 ps at TT and +9.7 ps at FF in func and capture, +0.06 ps at SS,
+11.9 ps at TT and +9.7 ps at FF in shift.

The DRC decks had written 187 of their 512 windows' reports by 01:22
(about 11 a minute on 8 cores beside the own checks), and the session's
stop ended them. They ran again alone on run 18's final top, beside run
19's partition flow (``signoff run signoff/chamois.toml --only drc -j 3
--out build/signoff/r18-drc``, 02:49 to 05:10 on 2026-12-27)::

  PASS  drc          3 of 3 items passed, 8480 s
        note: the deck ran on 512 of the die's 2556 windows; --seed draws others
        note: 490832 markers lie in 17 rules that stock blocks break too, and are not judged

So the top's layout with the ECO passes the DRC decks on the windows that
the command draws; the run with --only is no sign-off, and the verdict of
the whole run stays with the next make signoff.

The top's shift-workload run (power and IR drop) ended SIGNOFF PARTIAL
with 2 passed (222.36 mW with the partitions' shift power counted).

Own checks
----------

Inside make signoff, one after another, to the stop:

=============  =======  ==============================================================
Row            Verdict  Detail
=============  =======  ==============================================================
inputs         PASS     every final view present
openlayer      PASS     none of the partition's 503 M6 polygons within 0.05 um of open
                        M6 or of the block edge
chains         MISS     longest 3,319, shortest 1,789, 46.1% apart (listed in pending)
slvt           PASS     partition 18.5% of 11,974.6 um2, top 6.1% of 3,378.7 um2 (limit 28%)
utilization    PASS     partition 53.9%, target 54%
channels       PASS     widest 11.880 um (u_chain0 west), limit 12.0 um
timing         FAIL     func and capture: setup -33.3 ps at SS (TNS -353.8 ps), hold
                        -3.0 ps at FF (one endpoint); three of six sessions had ended
=============  =======  ==============================================================

After the stop, with the rows' own commands on run 18's databases
(2026-12-27, beside run 19's partition flow):

=============  =======  ==============================================================
Row            Verdict  Detail
=============  =======  ==============================================================
views          PASS     every view read back, negative tests failing as they must
                        (736 s, 2.8 GB)
fourstate      PASS     control outputs known for 400 clk cycles after reset, data
                        outputs while valid (235 s, 9.7 GB)
shift          PASS     all 34 chains through both final netlists (3,383 shift cycles),
                        the negative run failing as it must
bist           PASS     all 48 macros, then the planted stuck bit found in chain 6,
                        macro 3, word 45 (3,529.5 s, 7.0 GB)
=============  =======  ==============================================================

The BIST row's Verilator build, as committed at ef93a7a, took 3,490.4 s,
3,269.9 s of it in Verilator's conversion (run 14's: 4,433.6 s). Built the
same way but without Verilator's data-flow graph optimisation
(``-fno-dfg``, in the row since 1bab9c9), run 18's netlists built in
469.7 s (conversion 333.7 s, C++ 107.3 s) and 11.5 GB, and the simulation
gave the same lines in 6.4 s::

  BIST ended 1727 clk cycles after BIST_START, STATUS 00000018
  bit 12 of word 45 stuck at 0 in u_chain6.u_factor2/u_macro
  BIST ended 1727 clk cycles after BIST_START, STATUS 00000008
  chain 6 macro 3 fails first at word 45
  BIST PASS all 48 macros, then the stuck bit found in chain 6 macro 3 word 45

and the three flat-timing sessions that the stop ended, one at a time with
the commands of the timing row (``sta -no_splash -exit
scripts/measure/flat_timing.tcl`` with MODE and CORNER set)::

  FAIL flat timing capture fast: setup WNS 0.0 TNS 0.0, hold WNS -3.0 TNS -3.0 ps
  PASS flat timing shift slow: setup WNS 0.0 TNS 0.0, hold WNS 7.3 TNS 0.0 ps
  FAIL flat timing shift fast: setup WNS 0.0 TNS 0.0, hold WNS -21.8 TNS -492.0 ps

Each session took about 480 s and 10.4 GB. The first start of the session
at FF in shift was stopped after 5 minutes when the machine ran short of
memory beside a CI trial; it ran again alone.

Flat timing
-----------

The worst setup path is the one of runs 13, 14 and 17, 2.7 ps better than
run 17::

  Startpoint: u_receive/chain_rst_n[0]$_DFF_P_
  Endpoint: u_chain0/u_sequencer/boundary/gain_operand[5]$_DFF_P_
  1007.9 1007.9   clock network delay (propagated)
    96.5 1178.2 ^ u_receive/_4848_/Y (INVx2_ASAP7_75t_R)
   100.9 1279.0 ^ u_chain0/hold15825/Y (BUFx2_ASAP7_75t_R)
   ...
   788.2 1805.4   clock network delay (propagated)
   -33.3   slack (VIOLATED)

The hold miss at FF is one endpoint, a partition's BIST result into the
register bus, where the top's capture clock (608.5 ps) comes 111.5 ps
after the partition's launch clock (497.0 ps)::

  Startpoint: u_chain1/u_bist/u_weight0/done$_SDFFE_PP0P_
  Endpoint: u_register_bus/return_bist_pass[0]$_DFF_P_
     17.0  574.7 v u_chain1/output310/Y (BUFx2_ASAP7_75t_L)
     26.7  601.4 v u_register_bus/_2137_/Y (AND4x1_ASAP7_75t_SL)
     -3.0   slack (VIOLATED)

The hold miss in shift at FF (-21.8 ps, TNS -492.0 ps) lies in the top
alone, on the register port's read data::

  Startpoint: u_register_port/reg_rdata[14]$_DFFE_PP_ (clocked by shift_clk3)
  Endpoint: reg_rdata[14] (output port clocked by shift_clk3)
   493.4 4243.4   clock network delay (propagated)
    17.3 4300.3 ^ output689/Y (BUFx2_ASAP7_75t_L)
   566.2 4316.2   clock network delay (propagated)
         4324.2 ^ u_register_bus/pending[6]$_SDFF_PN0_/CLK
   -21.8   slack (VIOLATED)

The shift constraints count the register port's outputs from the flop
nearest the mean clock arrival of shift_clk3 (``at_mean_arrival``). Over
the top's own flops that is ``u_scheduler/frame_count[8]`` (the top's
sign-off); in the flat netlist the flops of partitions 3 and 7, which
shift on shift_clk3 too, join the mean, and the reference moves to
``u_register_bus/pending[6]``, 72.8 ps later at FF than the launching
flop. A probe session, the flat-timing script with the outputs' budget
set again from ``u_scheduler/frame_count[8]``, met hold at FF in shift
(+4.7 ps, setup met; 464 s, 10.5 GB). The miss is the reference's move,
not a path; the own check is left as it is, and the row stays failed.

The setup and functional hold misses lie across the partition boundary,
where each level's own sign-off, timed with the other's views, passes. They stay in the pending row for
flat timing, with the three attempts that it names.

Picture
-------

runs/chamois_block_ef93a7a.png (with its key, .txt), drawn from run 18's
final databases by ``make -f flow/flow.mk picture-block
RUN_NAME=ef93a7a``: the west column, the south strip and the eight
partitions, as in run 17.

Run time
--------

From its start to the top's flow's end make signoff took 5 h 8 min; the
top's sign-off was 35 minutes into its DRC decks, and the own checks,
one at a time, would have needed well over two more hours (the BIST row's
Verilator build alone took 4,433.6 s on run 14's netlists). So that the
whole run fits in a session, dba6651 and a58806c run the own checks in
three lanes beside the top's sign-off (the simulations, the flat timing
one session at a time, and the layout checks with the views), give the
top's sign-off 10 cores for its DRC windows, and strip every blocked
pin's nets in the ECO's first route session; 1bab9c9 builds the BIST
bench without Verilator's data-flow graph optimisation. Run 19 is make
signoff at 1bab9c9.
