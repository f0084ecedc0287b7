Run 14: release 1.0
===================

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` at 58c2f35, the release
commit, in a fresh clone under /var/cache with the lock beside it, started
at 21:26 UTC on 2026-12-25. It rebuilt both levels from RTL to GDS and
views, signed each off whole with ``--record``, ran the shift-workload runs
and the project's own checks. The release bars (``signoff run
signoff/<level>.toml --release``, the commands of ``make signoff-release``)
then ran on its databases, each level as soon as its recorded run had
ended: the partition's beside the top's flow, the top's beside the own
checks. The chained ``make signoff-release`` was stopped before it started,
so that the bars did not run twice.

Partition flow and sign-off
---------------------------

The partition's flow ran alone on 12 threads, 2 h 1 min from synthesis to
its views (21:26 to 23:27); its detailed route took 30 min 51 s and 29.0 GB
at its peak. Its stage figures repeat run 13's to the picosecond (the
partition's flow has not changed since be08e4b)::

  CHAMOIS global_place: slow setup WNS -52.0 ps TNS -591.2 ps, fast hold WNS -6.4 ps
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  CHAMOIS eco_before: slow setup WNS -8.6 ps TNS -9.9 ps, fast hold WNS 0.0 ps
  CHAMOIS eco: 918 nets to route again
  CHAMOIS eco_after: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

The ECO's route stopped twice on a pin without access, as in run 13, and
the third session ended with no marker.

``signoff run signoff/chamois_chain.toml -j 6 --record``, 37 min::

  PASS  electrical   19 of 19 items passed, 843 s
  PASS  slack        54 of 54 items passed, 848 s
  PASS  clocks       15 of 15 items passed, 1529 s
  PASS  rtl          6 of 6 items passed, 1700 s
  PASS  ir           2 of 2 items passed, 1732 s
  SIGNOFF PASS chamois_chain-func: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +4.8 ps at SS, hold +9.8 ps at FF, clock slew 18.4 ps at TT, port
register skew 13.8 ps, worst slew 296.2 ps, power 76.725 mW: run 13's
figures, and the record it wrote left runs/signoff.csv unchanged. The
shift-workload run (power, IR, LVS) ended SIGNOFF PARTIAL with 3 passed.

Release bars, ``signoff run signoff/chamois_chain.toml --release -j 6 --out
build/signoff/chamois_chain-release``, 00:05 to 00:42::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS chamois_chain-func: 30 passed; not applicable: frozen, antenna, levels, faults

``chamois_chain`` is signed off, under the release bars too.

Top flow
--------

The top's flow ran on 8 threads beside the partition's sign-off, from
23:27 to 01:45 (2 h 18 min). To its global route it repeats trial 14a
(runs/trials_58c2f35.rst)::

  CHAMOIS column: 612 cells of u_register_port u_test_control moved into the west column (east edge 10.800 um), 109 already there
  CHAMOIS column: 30 of the placer's buffers and inverters followed their sinks into the column
  CHAMOIS tree: 46 leaves wider than 40 um cut, 56 leaf buffers added
  CHAMOIS tree: 577 strip port registers on 96 leaves, leaf spread 56.9 ps before and 19.9 ps after 133 delay buffers
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  [INFO RSZ-0034] Found 70 slew violations.
  [INFO RSZ-0032] Inserted 736 hold buffers.

Global routing ended with no overflow (4.58%). The detailed route took
1 h 46 min (run 13: 47 min): it stood at 76 markers from the 12th to the
15th iteration, in M2 to M4 shorts and end-of-line spacing, and ended with
none at the 17th. It shared the machine with trial 14e and the
partition's release bars.

Top sign-off
------------

``signoff run signoff/chamois.toml -j 8 --record``, 01:45 to 02:40, most of
it the DRC decks (3,555 s)::

  OPEN  electrical   10 of 19 items passed
          fail slew/func/SS: 43 pins over; worst u_register_port/access_wdata[8]$_DFFE_PP_/SE 0.4943 ns (at most 0.32)
  OPEN  slack        36 of 45 items passed
          fail hold/func/FF: -0.010651 ns (at least 0), tx_data[15] to u_broadcast/tx_pins[15]$_DFF_P_/D; 48 of 8000 endpoints miss
          fail hold/func/SS: -0.006814 ns (at least 0), scan_lockup_32_0/Q to u_receive/cancel_valid$_SDFF_PN0_/SI; 1 of 8000 endpoints miss
          fail hold/shift/SS: -0.065322 ns (at least 0), scan_in[0] to u_chain0/scan_in[0]; 3 of 11594 endpoints miss
          fail hold/shift/FF: -0.026386 ns (at least 0), scan_in[3] to u_chain0/scan_in[3]; 24 of 11594 endpoints miss
  OPEN  clocks       15 of 24 items passed
          fail port_skew/func/SS/clk: 0.098093 ns (at most 0.05086), u_receive/cancel_valid$_SDFF_PN0_/CLK at 0.9435, mean 0.8454; 355 of 582 port registers over
          fail slew/func/TT: 127.54 ps (at most 60), u_receive/chain_rx_data[191]$_DFFE_PP_/CLK; 7 of 3604 pins over
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN chamois-func (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record

=========================  ========================  ========================
Figure                     Run 13                    Run 14
=========================  ========================  ========================
Setup, every mode          met                       met
Hold at FF, func           -43.9 ps (128)            -10.7 ps (48)
Hold at SS, func           -2.7 ps (1)               -6.8 ps (1)
Hold in shift mode         -48.8 ps (122) at FF      -26.4 ps (24) at FF,
                                                     -65.3 ps (3) at SS
Port register skew, SS     70.9 ps (108 of 582)      98.1 ps (355 of 582)
Clock slew at TT           160.7 ps (15 pins)        127.5 ps (7 pins)
Slew pins over 320 ps, SS  217 (worst 642.6 ps)      43 (worst 494.3 ps)
IR drop, func              1.632% / 1.574%           1.936% / 1.789%
IR drop, shift             0.757% / 0.943%           0.770% / 0.929%
Power, func / shift        622.6 / 222.2 mW          623.2 / 222.4 mW
Placed cells               -                         20,477
DRC, LVS                   pass                      pass
=========================  ========================  ========================

The repair on the global route's wires and the column buffers took the slew
pins from 217 to 43 and functional hold at FF from -43.9 to -10.7 ps, as
runs 13b and 13c had judged at global route. The worst slews are now the
register port's scan-enable pins in the west column. The clock slew left is
the one that trial 14a traced: the strip flops behind the tree builder's
wire buffer below ``clknet_leaf_15_strip_clk``, which the cut of 422de59
takes in (run 14d, no clock pin over 60 ps at SS at global route). Port
register skew got worse: the strip's port registers are balanced on
placement parasitics after the tree, and the routed arrivals spread
further; the worst register, ``u_receive/cancel_valid``, arrives 98.1 ps
after the mean at SS. Shift-mode hold is on partition 0's scan inputs
from the top's scan ports, which the functional repair on the global route
moved after the shift-mode pass of the tree step. IR drop in func rose to
1.936% (limit 2.0%), worst at a leaf buffer that the cut added in the
strip. The shift-workload run passed (SIGNOFF PARTIAL, power and IR).


Own checks
----------

Make signoff's own rows on run 14's databases. The rows up to fourstate
ran inside make signoff; the BIST and shift rows ran after it had been
stopped (below), by ``make -j2 signoff-check-bist signoff-check-shift`` in
the same clone at 58c2f35, on the same databases, 03:32 to 04:46 on
2026-12-26:

=============  =======  =================================================================
Row            Verdict  Detail
=============  =======  =================================================================
inputs         PASS     every final view present
openlayer      PASS     no M6 shape of the partition's GDS within 0.05 um of open M6
chains         MISS     the listed one: longest 3,319, shortest 1,789, 46.1% apart
slvt           PASS     partition 18.5%, top 5.9% (limit 28%)
utilization    PASS     53.9% (target 54%)
channels       PASS     widest 11.880 um (limit 12.0 um), 25 gaps
timing         FAIL     flat setup -44.9 ps at SS (TNS -550.3 ps), hold -11.9 ps at FF
views          (fault)  read back while the views were being written; by hand: PASS
fourstate      PASS     control outputs known for 400 cycles after reset
bist           PASS     BIST PASS on all 48 macros, then the stuck bit found in chain 6
                        macro 3 word 45 (run again after the stop, see above)
shift          PASS     34 chains shifted through (3,383 shift cycles), scan_enable
                        protocol met; negative test passed (run again after the stop)
=============  =======  =================================================================

The views row ran its read-back beside the writing of the views, because
the row's sub-make inherited make signoff's -j4, and found no view::

  FAIL no view chamois_chain.gds

The views themselves were all written (02:26 to 02:36). 55913ae gives the
row's sub-makes -j1; the row was run again by hand with that Makefile on
run 14's databases (``make -f <55913ae's Makefile> signoff-check-views
SIGNOFF_RECORD=build/signoff-record-hand``), 02:46 to 02:55: PASS. Every
view of both levels was written and read back (pin order against the
interface document, LEF against the routed DEF, Liberty against the
netlist, SPEF against the netlist), and the negative tests passed::

  PASS pin order chamois: 735 ports against doc/interface.rst (south in order, west in order)
  PASS lef chamois: 737 pins, shapes on M1 848778, ... against the obstruction and pins
  PASS liberty chamois: 735 ports and 2 supplies in 3 views, 1195 arcs each
  PASS spef chamois: 21272 nets in 3 files (1 distinct), 21272 nets that join two pins in the netlist

Make signoff, its BIST row's Verilator build and the top's release bars
were stopped at 02:56, so that a CI trial of main could run alone on the
machine before the session's landing: a first trial beside them had run
short of memory. The BIST and shift rows then ran again on run 14's
databases with the rows' own commands (above). The BIST row's Verilator
build of both final netlists took 4,433.6 s and 6.97 GB, its simulation
27.9 s::

  BIST ended 1727 clk cycles after BIST_START, STATUS 00000018
  bit 12 of word 45 stuck at 0 in u_chain6.u_factor2/u_macro
  BIST ended 1727 clk cycles after BIST_START, STATUS 00000008
  chain 6 macro 3 fails first at word 45
  BIST PASS all 48 macros, then the stuck bit found in chain 6 macro 3 word 45

The shift row simulated both final netlists through all 34 chains::

  chamois_chain chain 3: length 3319 (expected 3319), output inverted (expected inverted)
  3383 shift cycles
  SCAN PASS
  u_chain7: 2 capture pulses (expected 2)
  scan_enable protocol: no shift pulse within two cycles of a change
  SCAN PASS

and its negative run, with a shift pulse 5 ns after a change of
scan_enable, failed as it must (``SCAN FAIL: 1 checks``).

Flat timing of both netlists with each instance's SPEF fails setup at SS by
44.9 ps (run 13: 107.9 ps) on the same path::

  Startpoint: u_receive/chain_rst_n[0]$_DFF_P_
  Endpoint: u_chain0/u_sequencer/boundary/gain_operand[5]$_DFF_P_
   964.0  964.0   clock network delay (propagated)
    92.4 1130.7 ^ u_receive/_4848_/Y (INVx2_ASAP7_75t_R)
   127.0 1257.8 ^ u_chain0/hold15825/Y (BUFx2_ASAP7_75t_R)
   ...
   759.2 1776.4   clock network delay (propagated)
   -44.9   slack (VIOLATED)

The top's driver is now an ``INVx2`` (92.4 ps; run 13: ``INVx1``, 169.9 ps).
The partition's hold buffer on rst_n still takes 127 ps, against 30.7 ps
with the BUFx2 edge that the partition's constraints assume: the slow edge
at the pin (runs/trials_58c2f35.rst) is in neither level's timing.

Make signoff's table
--------------------

Make signoff was stopped at 02:56 (above), before its BIST and shift rows
and its table, so it printed no table of its own. The rows are in the
table above: every row passes but for chains (the listed miss), timing
(flat setup and hold, listed) and the top's sign-off row (SIGNOFF OPEN on
its three listed items); views passed by hand with 55913ae's Makefile, and
bist and shift passed when run again with their own commands.

Release
-------

The partition's release bars passed (above). The top's (``signoff run
signoff/chamois.toml --release -j 8 --out build/signoff/chamois-release``)
first started at 02:41 and was stopped at 02:56 with 25 checks reported. It
ran again whole on run 14's databases, 03:32 to 04:50 on 2026-12-26 (DRC
4,666 s)::

  PASS  drc          3 of 3 items passed, 4666 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL chamois-func (not signed off): 28 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, faults

The three failures are the top's listed open items (hold at FF and in
shift mode, port register skew and clock slew, 43 slew pins), which the
release bars do not take as pending. Every other check passed, the record
comparison among them (22 figures).

Release 1.0 is stated at 58c2f35 on this run: ``chamois_chain`` is signed
off (SIGNOFF PASS, and PASS under the release bars); ``chamois`` is not
(SIGNOFF OPEN; SIGNOFF FAIL under the release bars on its three open
items). The own checks pass but for chains and flat timing, both listed.
