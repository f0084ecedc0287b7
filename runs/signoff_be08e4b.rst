Run 13: release 1.0
===================

Run 13 is ``make signoff`` at be08e4b, the release commit, in a clean clone
under /var/cache with the lock beside it, started at 15:42 UTC. It rebuilt
both levels from RTL to GDS and views and ran the project's own checks on
them.

It was started with ``SIGNOFF_ARGS="--record --release"``. The sign-off
command refuses the two together::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so both whole sign-off runs of make signoff ended at once, and the flows,
the shift-workload runs and the own checks went on. Each level's whole
sign-off was then run by hand with the command that make signoff gives it
with ``SIGNOFF_ARGS=--record`` (``signoff run signoff/<level>.toml -j N
--record``), on the databases that make signoff had built, and the release
bars after it, in folders of their own. ``make signoff-release`` (f6831ce)
now runs the release bars that way.

Partition flow
--------------

The partition's flow ran alone on 12 threads (be08e4b), 2 h 14 min from
synthesis to its views (15:42 to 17:56). Its figures at each stage, with
the flow's own parasitics::

  CHAMOIS global_place: slow setup WNS -52.0 ps TNS -591.2 ps, fast hold WNS -6.4 ps
  CHAMOIS place_repair: slow setup WNS -4.5 ps TNS -33.6 ps, fast hold WNS 0.0 ps
  CHAMOIS tree: 9 memory clock pins held off the tree
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  CHAMOIS eco_before: slow setup WNS -8.6 ps TNS -9.9 ps, fast hold WNS 0.0 ps
  CHAMOIS eco: 918 nets to route again
  CHAMOIS eco: u_sequencer/rotation/single.u_core/final_y\[34\]$_SDFF_PN0_ has a pin without access, its nets are routed again
  CHAMOIS eco: u_sequencer/slot\[0\].pass/row_store/queue\[13\]\[11\]$_DFF_P_ has a pin without access, its nets are routed again
  CHAMOIS eco_after: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

Global placement repeated run 12's figures to the picosecond on 12 threads
instead of 8, and the IO placer put every pin where run 12 had (the
pin-order file was checked against the committed one after placement).
The detailed route took 33 min 32 s and 29.3 GB at its peak. The ECO's
route stopped twice on a pin without access and went on each time in a
fresh session, as 1e8cfd6 planned; the third session ended with no marker
(17:49). This is the first run of that loop end to end.

Partition sign-off
------------------

``signoff run signoff/chamois_chain.toml -j 6 --record``, 29 min::

  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  electrical   19 of 19 items passed
  PASS  rtl          6 of 6 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS chamois_chain-func: 29 passed; not applicable: frozen, antenna, levels, faults, record

``chamois_chain`` is signed off. Figures against run 12:

=========================  ========================  ========================
Figure                     Run 12                    Run 13
=========================  ========================  ========================
Setup at SS                +6.0 ps                   +4.8 ps
Hold at FF                 +7.2 ps                   +9.8 ps
Clock slew at TT           72.1 ps (7 pins over 60)  18.4 ps
Port register skew, SS     14.9 ps                   13.8 ps (limit 50.9)
Worst slew, SS             291.5 ps                  296.2 ps (limit 320)
IR drop, func              0.318% / 0.306%           0.318% / 0.306%
IR drop, shift             0.116%                    0.116%
Power, func / shift        76.69 / 27.23 mW          76.72 / 27.22 mW
Cells placed               77,076                    76,797
Utilization                53.9%                     53.9%
=========================  ========================  ========================

The clock slew row that failed run 12 now passes: the memories hang on leaf
buffers of their own (be08e4b; runs/trials_49d023d.rst, run 13a). The
shift-workload run (power, IR, LVS) passed, SIGNOFF PARTIAL with 3 passed.

Top flow
--------

The top's flow ran on 8 threads beside the partition's sign-off, 62 min from
synthesis to its pin-order file (17:56 to 18:58)::

  CHAMOIS column: 612 cells of u_register_port u_test_control moved into the west column (east edge 10.800 um), 109 already there
  CHAMOIS scan: chain 32 has 1789 flops and 3460 um between them, lockup after flop 157 (u_meter/high_low\[0\]\[1\]$_DFF_P_, DHLx1), ends on u_test_control/strip_rst_n$_DFF_P_
  CHAMOIS global_place: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -37.7 ps
  CHAMOIS tree: 577 strip port registers on 76 leaves, leaf spread 37.4 ps before and 19.9 ps after 58 delay buffers
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

Global routing ended with no overflow at 4.53% usage, and the detailed
route took 47 min 27 s and 11.5 GB on 8 threads (run 12c: 1 h 24 min).
There is no top ECO in make signoff.

Top sign-off
------------

``signoff run signoff/chamois.toml -j 8 --record``, 49 min, most of it the
DRC decks (2,943 s)::

  OPEN  electrical   10 of 19 items passed
          fail slew/func/SS: 217 pins over; worst u_register_port/_874_/A2 0.6426 ns (at most 0.32)
  OPEN  slack        36 of 45 items passed
          fail hold/func/FF: -0.04395 ns (at least 0), u_register_port/read_data[24]$_DFFE_PP_/QN to u_register_port/access_wdata[5]$_DFFE_PP_/SI; 128 of 8000 endpoints miss
          fail hold/shift/FF: -0.048816 ns (at least 0), scan_enable to u_register_port/access_wdata[27]$_DFFE_PP_/SE; 122 of 11594 endpoints miss
  OPEN  clocks       17 of 24 items passed
          fail port_skew/func/SS/clk: 0.070914 ns (at most 0.05086), u_test_control/strip_rst_n$_DFF_P_/CLK at 0.9288, mean 0.8579; 108 of 582 port registers over
          fail slew/func/TT: 160.74 ps (at most 60), u_receive/spine_enable[1][0]$_DFF_P_/CLK; 15 of 3604 pins over
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN chamois-func (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record

=========================  ========================  ========================
Figure                     Run 12c                   Run 13
=========================  ========================  ========================
Setup at SS                -34.6 ps (3 endpoints)    met (0 ps, every mode)
Hold at FF                 -26.0 ps (73)             -43.9 ps (128)
Hold in shift mode         -74.7 ps (63)             -48.8 ps (122) at FF
Port register skew, SS     69.6 ps (176 of 582)      70.9 ps (108 of 582)
Clock slew at TT           166.7 ps (12 pins)        160.7 ps (15 pins)
Slew pins over 320 ps, SS  195 (worst 719 ps)        217 (worst 642.6 ps)
IR drop, func              1.69% / 1.59%             1.632% / 1.574%
IR drop, shift             0.77% / 0.92%             0.757% / 0.943%
Power, func / shift        -                         622.6 / 222.2 mW
DRC, LVS                   LVS short (stale views)   pass
=========================  ========================  ========================

The macros, LVS and rebuilt rows that failed run 12c on stale views pass:
the top now stands on the partition's final views. The levels row passes,
since the partition passes. The shift-workload run passed (SIGNOFF
PARTIAL, power and IR).

The worst slew pins are the ones that runs 13b and 13c traced: the register
bus's read data into the west column, driven from the channel by an
``INVx1``, and the placer's scan-enable buffers left in the channel. The
clock slew is on strip leaves up to about 120 um long (run 13e).

Own checks
----------

Make signoff's own rows on run 13's databases (its Verilator build for the
BIST check took 2,744 s and 7.0 GB):

=============  =======  =================================================================
Row            Verdict  Detail
=============  =======  =================================================================
inputs         PASS     every final view present
openlayer      PASS     no M6 shape of the partition's GDS within 0.05 um of open M6
slvt           PASS     partition 18.5%, top 6.2% (limit 28%)
utilization    PASS     53.9% (target 54%)
channels       PASS     widest 11.880 um (limit 12.0 um), 25 gaps
timing         FAIL     flat setup -107.9 ps at SS, hold -43.9 ps at FF (below)
fourstate      PASS     control outputs known for 400 cycles after reset
chains         (fault)  ended on a quoting error in make signoff; by hand: MISS
views          (fault)  ended on a quoting error in make signoff; by hand: PASS
shift          (fault)  ended on a quoting error in make signoff; by hand: PASS
bist           PASS     all 48 macros, then the planted stuck bit found (chain 6, macro 3, word 45)
=============  =======  =================================================================

The chains, views and shift rows of be08e4b lost their commands at a comma
inside them, which the row macro took as an argument separator::

  /bin/bash: -c: line 1: unexpected EOF while looking for matching `"'

They were run by hand on run 13's databases with the commands of 5dbac52
(``make -f <5dbac52's Makefile> signoff-check-ROW SIGNOFF_RECORD=...``):

- chains: MISS, the listed one (longest 3,319, shortest 1,789, 46.1%
  apart); every chain links, ends on a reset flop, and has its lockup
  latches; the negative test passed.
- views: PASS. Every view of both levels was written and read back (pin
  order against the interface document, LEF against the routed DEF,
  Liberty against the netlist, SPEF against the netlist), and the negative
  tests passed.
- shift: the shift simulation through all 34 chains passed (3,383 shift
  cycles, two capture pulses in each partition, the scan_enable protocol
  met). Its negative run then failed to build: written again from the final
  database, the top's netlist held fill and decap cells. Given the top's
  final netlist, as 94a8ca7 now does, the negative run caught the late
  scan_enable as it should.

Flat timing of both netlists with each instance's SPEF fails setup at SS by
107.9 ps (TNS -3,988 ps) in func and capture::

  Startpoint: u_receive/chain_rst_n[0]$_DFF_P_
  Endpoint: u_chain0/u_sequencer/boundary/gain_operand[5]$_DFF_P_
   948.6  948.6   clock network delay (propagated)
   169.9 1189.5 ^ u_receive/_4848_/Y (INVx1_ASAP7_75t_R)
   127.7 1317.2 ^ u_chain0/hold15825/Y (BUFx2_ASAP7_75t_R)
   ...
   757.8 1775.0   clock network delay (propagated)
  -107.9   slack (VIOLATED)

The top's reset register for chain 0 is clocked 191 ps after the partition's
flop, its ``INVx1`` drives the partition's rst_n pin in 170 ps, and the
partition's hold repair put a 128 ps buffer on its rst_n input. The top's
sign-off, timed by the partition's Liberty view, meets setup on the same
path, so the view is optimistic here by more than 100 ps. The partition's
slow view gives rst_n a pin capacitance of 0.80 fF and scalar setup values
(295.7 ps rising, 250.5 ps falling), so neither the wire and hold buffer
behind the pin nor the slow edge that they make at the pin shows in the
view; why the partition's hold repair put 128 ps on its reset input has not
been read yet. Hold is -43.9 ps at
FF on the paths that the sign-off also finds, and -2.7 ps at SS.

Make signoff's table
--------------------

make signoff ended at 20:45, 5 h 3 min after it started, with this table
(its signoff-chamois row shows the verdict of the run by hand, which wrote
to the same file; before it, that row held the refusal)::

  flow-chamois_chain       PASS    [ERROR DRT-1231] Pin u_sequencer/slot\[0\].pass/row_store/queue\[13\]\[11\]$_DFF_P_/D does not have access point
  signoff-chamois_chain    PASS    SIGNOFF PASS chamois_chain-func: 29 passed; not applicable: frozen, antenna, levels, faults, record
  shift-chamois_chain      PASS    SIGNOFF PARTIAL chamois_chain-shift (not signed off): 3 passed
  flow-chamois             PASS    check_floorplan: chamois passed
  signoff-chamois          FAIL    SIGNOFF OPEN chamois-func (not signed off): 27 passed; open: slack, clocks, electrical
  shift-chamois            PASS    SIGNOFF PARTIAL chamois-shift (not signed off): 2 passed
  inputs                   PASS    PASS every final view present
  openlayer                PASS    PASS
  chains                   FAIL    did not run
  slvt                     PASS    PASS SLVT share of chamois: 6.2% of 3232.4 um2 standard-cell area (limit 28%), 4.5% of 39945 cells
  utilization              PASS    PASS utilization of chamois_chain: 53.9% (cells and macros over the core), target 54%, -0.1 points (tolerance 2)
  channels                 PASS    PASS channels of chamois: widest 11.880 um (u_chain0 west), limit 12.0 um, 25 gaps measured
  timing                   FAIL    FAIL setup func    slow WNS    -107.9 ps  TNS     -3988.3 ps
  views                    FAIL    did not run
  fourstate                PASS    FOURSTATE PASS control outputs known for 400 clk cycles after reset, data outputs while valid
  bist                     PASS    BIST PASS all 48 macros, then the stuck bit found in chain 6 macro 3 word 45
  shift                    FAIL    did not run

The flow row's detail is the first error line of a flow that recovered from
it (the ECO route's restart); from f6831ce a passing row shows its last
verdict line instead.

Release bars
------------

``signoff run signoff/chamois_chain.toml --release -j 6``, after the recorded
run, 29 min::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS chamois_chain-func: 30 passed; not applicable: frozen, antenna, levels, faults

The top's release run (``signoff run signoff/chamois.toml --release -j 8``)
was killed by the kernel for want of memory after 6 minutes (19:56), beside
the own BIST check's Verilator build (6.9 GB) and a CI trial; it was started
again alone beside the build at 20:18 and ended::

  FAIL  electrical   10 of 19 items passed, 394 s
  FAIL  slack        36 of 45 items passed, 394 s
  FAIL  clocks       17 of 24 items passed, 466 s
  SIGNOFF FAIL chamois-func (not signed off): 28 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, faults

Its open items fail under the release bars, as expected; every other check
passed again.

Release 1.0 is not declared on this run: its whole sign-off runs and three
own-check rows had to be run by hand. The next ``make signoff``, with the
fixes of f6831ce, 5dbac52 and 94a8ca7 and the top's fixes of runs 13b to
13e, is to be the release run.
