Run 25: both levels of the RTL at ad88832 from a fresh clone
============================================================

Run 25 lays out the RTL at ad88832 (design review, rows 21 to 26) again
from nothing, on a machine whose build folders held nothing of run 24, in
a clone under /var/cache taken at 9409aa7. The partition's flow ran as
``make signoff-flow-chain`` from 00:04 UTC on 2026-12-30, alone but for
the top's synthesis (2 threads, 00:04 to 00:05) and one CI run of a clean
clone (00:05 to 00:26, rc 0 in 1,291 s). When it ended, the top's flow
(``make -f flow/flow.mk repair-top cts-top route-top``, 12 threads)
started beside the partition's sign-off and shift run.

Partition flow
--------------

The flow ran on 12 threads from 00:04 to 02:12 (2 h 08 min; run 24, with
other runs beside it: 3 h 06 min). Every stage figure equals run 24's:
76,437 synthesized cells, scan insertion of 13,275 flops on four chains of
3,318 (chain 0) and 3,319 flops, the same stage slacks, and the same
detailed-route and ECO counts::

  CHAMOIS floorplan: 10661 um2 of cells (13286 flops) grown by 19.1%, 3478 um2 of macros with keep-outs, core of 26988 um2 needed
  CHAMOIS global_place: slow setup WNS -14.9 ps TNS -191.7 ps, fast hold WNS -6.4 ps
  CHAMOIS place_repair: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  [INFO RSZ-0032] Inserted 1943 hold buffers.
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  [INFO DRT-0199]   Number of violations = 25059.      (first iteration)
  CHAMOIS eco_before: slow setup WNS -8.8 ps TNS -19.5 ps, fast hold WNS -3.5 ps
  [INFO RSZ-0032] Inserted 232 hold buffers.
  CHAMOIS eco: 667 nets to route again

The detailed route took 40 min 45 s (29.1 GB at its peak). The ECO's
route stopped in its first session on the scan-enable pin of
``u_sequencer/slot[1].pass/row_store/queue[15][7]`` (DRT-1231), as in
run 24, and its second session, from the retry database, ended with no
violation. The pin-order file that the views step wrote from the final
database equals doc/chamois_chain_pins.csv (7ce4079).

Partition sign-off
------------------

``signoff run signoff/chamois_chain.toml -j 6 --record`` at 9409aa7,
02:12 to 02:52, beside the shift-workload run (``-D workload=shift --only
power,ir,lvs -j 2``, 02:12 to 02:33) and the top's flow on 12 threads::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 123 s
  PASS  slack        54 of 54 items passed, 631 s
  PASS  bench        15 of 15 items passed, 1215 s
  PASS  clocks       15 of 15 items passed, 1405 s
  PASS  gatesim      24 of 24 items passed, 2037 s
  PASS  rtl          6 of 6 items passed, 2060 s
        note: nothing fails under the pending row chamois_chain-func:rtl in signoff 1.6d: remove the row if its fault is mended
  PASS  drc          3 of 3 items passed, 2067 s
  PASS  mutants      2 of 2 items passed, 2368 s
  SIGNOFF PASS chamois_chain-func: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The RTL comparison, which inside the whole sign-off had failed in runs 19,
22, 23 and 24 and passed alone, passed inside it under signoff 1.6d, and
its pending row was removed (be2000f). The shift run ended ``SIGNOFF
PARTIAL`` with lvs, power and ir passed (27.1 mW, IR drop 0.12%). The
figures that --record wrote equal run 24's in runs/signoff.csv:

=============================  ================
Figure                         Run 25 (9409aa7)
=============================  ================
Synthesized cells              76,437
Logic cells at sign-off        69,001
Setup slack, SS                +10.1 ps
Hold slack, FF                 +6.1 ps
Port skew                      21.0 ps
Clock skew                     36.6 ps
Clock slew                     40.8 ps
Utilization (sign-off)         53.97%
Power, func                    76.6 mW
Power, shift                   27.1 mW
IR drop, func and shift        0.32%, 0.12%
=============================  ================

Top flow
--------

From 02:12 the top's flow ran on 12 threads on run 25's partition views::

  CHAMOIS scan: chain 32 has 1799 flops and 3922 um between them, lockup after flop 167 (u_meter/square\[0\]\[16\]$_DFF_P_, DHLx1), ends on u_test_control/strip_rst_n$_DFF_P_
  CHAMOIS scan: chain 33 has 1799 flops and 6911 um between them, lockup after flop 1719 (u_meter/sums\[7\]\[22\]$_DFF_P_, DLLx1), ends on u_register_port/acknowledged$_SDFFE_PN0P_
  CHAMOIS global_place: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -37.7 ps
  [INFO RSZ-0032] Inserted 299 hold buffers.
  CHAMOIS place_repair: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -0.1 ps
  [INFO RSZ-0032] Inserted 6376 hold buffers.
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  [INFO RSZ-0032] Inserted 735 hold buffers.            (shift-mode hold after the tree)
  [INFO RSZ-0032] Inserted 597 hold buffers.            (repair after the global route)
  [INFO GRT-0018] Total wirelength: 339905 um

The global route ended at 02:34 with no overflow (22,274 nets; run 24:
339,917 um and 602 hold buffers after it). The detailed route ran from
02:34 to 03:35 (1 h 01 min, 12.7 GB at its peak) to its limit of 20
iterations; violations after each iteration::

  0: 10,635   1: 2,319   2: 1,782   3: 360   4: 170   5: 150   6: 148
  7: 142      8: 128     9: 107    10: 100  11: 42   12: 40    13: 32
  14: 29     15: 22     16: 2      17: 2    18 to 20: 1

After the fifth iteration 144 of the 150 markers lay at x 100 to 120 um,
y below 10 um, the patch under slice 1's pins where runs 23 and 24 left
theirs, and 6 at x 460 to 470 um. The one marker left is a metal spacing
on M4 between VDD and ``net6884`` at (109.5, 5.6) um.

Top ECO
-------

``make -f flow/flow.mk eco-top`` ran from 03:36 to 04:38 on 12 threads,
the first whole run of the ECO with the marker step and the slew split::

  CHAMOIS eco_before: slow setup WNS -18.4 ps TNS -18.4 ps, fast hold WNS -9.1 ps
  CHAMOIS slew size: 17 pins over the limit and 0 over their own target before
  CHAMOIS slew size: 46 cells resized, 0 nets split, 31 pins over their target after
  [INFO RSZ-0094] Found 4 endpoints with setup violations.
  [INFO RSZ-0059] Removed 1 buffers.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 232 hold buffers.
  CHAMOIS eco: marker cell hold9125 moved 4 sites west
  CHAMOIS eco: 1 route markers, 1 cells moved, 1 nets named
  CHAMOIS eco: 622 nets to route again
  CHAMOIS eco_before_shift: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -73.8 ps
  [INFO RSZ-0032] Inserted 97 hold buffers.
  CHAMOIS eco_shift: 182 nets to route again

The slew step's 31 pins left over their target (288 ps, 90% of the limit)
were all under the limit on its extraction, the worst
``u_register_bus/_1648_/B2`` at 315.8 ps. The ECO's route stopped in its
first session (03:38 to 04:08) on the scan-enable pin of
``u_meter/results[15][29]`` (DRT-1231), and its second session, from the
retry database with that pin's nets stripped, ended with no violation
(04:08 to 04:38; 2,273, 288, 225, 15, 15, 0). The finishing step took 3
minutes. The pin-order file written from the final database moved 360
of the top's pins within their regions against doc/chamois_pins.csv
(run 22's, from its pin-placed top); it was copied into the clone before the sign-off, and into
the tree.

Top sign-off
------------

``signoff run signoff/chamois.toml -j 10 --record`` from 04:41, in the
clone at be2000f with the new pin-order file, beside the shift-workload
run (``-D workload=shift --only power,ir -j 2``) and ``make
signoff-checks``::

  PASS  rebuilt      1 of 1 items passed, 0 s
  FAIL  electrical   16 of 19 items passed, 82 s
        fail slew/func/SS: 1 pins over; worst hold12461/Y 0.3465 ns (at most 0.32)
        fail slew/capture/SS: 1 pins over; worst hold12461/Y 0.3465 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst hold12461/Y 0.3465 ns (at most 0.32)
  FAIL  slack        42 of 45 items passed, 83 s
        fail setup/func/SS: -0.020598 ns (at least 0), tx_data[148] to u_broadcast/tx_pins[148]$_DFF_P_/D; 21 of 8044 endpoints miss, by 0.1702 ns in all
        fail setup/capture/SS: -0.020598 ns (at least 0), tx_data[148] to u_broadcast/tx_pins[148]$_DFF_P_/D; 21 of 8054 endpoints miss, by 0.1702 ns in all
        fail hold/shift/FF: -0.010544 ns (at least 0), u_register_bus/forward_wdata[3][31]$_DFF_P_/QN to u_chain7/cfg_wdata[31]; 3 of 11650 endpoints miss, by 0.01513 ns in all
  PASS  equiv        6 of 6 items passed, 162 s
  FAIL  clocks       22 of 24 items passed, 377 s
        fail port_skew/func/SS/clk: 0.058101 ns (at most 0.05086), u_test_control/settle[3]$_SDFFE_PP1P_/CLK at 1.046, mean 0.9879; 1 of 582 port registers over
        fail port_skew/capture/SS/clk: 0.058101 ns (at most 0.05086), u_test_control/settle[3]$_SDFFE_PP1P_/CLK at 1.046, mean 0.9879; 1 of 582 port registers over
  PASS  bench        16 of 16 items passed, 417 s
  PASS  power        4 of 4 items passed, 996 s
  PASS  rtl          6 of 6 items passed, 1040 s
  PASS  gatesim      24 of 24 items passed, 1057 s
  PASS  ir           2 of 2 items passed, 1108 s
  PASS  lvs          7 of 7 items passed, 1339 s
  PASS  mutants      2 of 2 items passed, 1590 s

The drc check had given no verdict at 05:37, when the session stopped, so
the run has no final ``SIGNOFF`` line; the machine that held its
databases, logs and recorded figures was replaced before the next session.

Every other check passed (placement, size, structure, design, grid,
parasitics, corners, crossings, macros, constrained, exceptions, sdc,
routing, coverage). The shift run passed power (221.8 mW with the
partitions counted) and ir (0.70% VDD, 0.91% VSS).

The setup misses are all input ports into the strip's input registers
(``tx_data`` into ``u_broadcast/tx_pins`` and ``rx_data`` into
``u_receive/rx_pins``). The worst path, ``tx_data[148]``, runs through
eleven hold buffers and the input buffer. An OpenROAD session on the
sign-off's FF extraction with the flow's constraints (a probe, not part
of the flow) gave it +73.2 ps of hold slack in func and +87.7 ps in shift,
and ``tx_data[147]`` +53.4 and +68.0 ps: the chains hold more delay than
hold needs, and the ECO's setup repair removed one buffer and stopped
(RSZ-0062). The hold buffers came from the tree step's repair (6,376) and
the ECO's functional pass (232), which ran after its setup repair. The
slew pin ``hold12461/Y`` is a BUFx2 at (10.4, 113.9) um that the ECO's
shift pass put on the net into ``u_chain0``'s ``scan_in[0]``; the slew
step runs before each pass's hold repair, so that buffer was never
sized. The three hold misses in shift lie behind ``place3214``, a BUFx2
at (527.0, 10.0) um that drives ``cfg_wdata[31]`` of partitions 6 and 7.
The late port register ``u_test_control/settle[3]`` arrives 58 ps after
the clock's mean at SS.
