Run 22: make signoff at 91479ed
===============================

Run 22 is ``make signoff SIGNOFF_ARGS=--record`` at 91479ed in a fresh
clone under /var/cache with the lock beside it, started at 03:19 UTC on
2026-12-28. It is the first whole run of the RTL at e5526a6, which mends
the five faults of the design review's rows 21 to 25, and of the ECO's slew
split (trial 20a, runs/trials_slew_split.rst). 91479ed holds that RTL and
flow with the top slew row taken off the pending list; the commits between
e5526a6 and 91479ed are records, documents and that flow change. A clean
clone's CI ran beside the partition's synthesis and placement (03:21 to
03:42); nothing else ran beside the partition's route and sign-off.

Run 21, the same at e5526a6, was stopped in the partition's ECO route when
the machine was replaced; its figures to that point are those below to the
last digit (runs/runs.rst, row 21).

Partition flow
--------------

The partition's flow ran on 12 threads from 03:19 to 06:07 (2 h 48 min).
Scan insertion put 13,276 flops on four chains of 3,319 each (3,318 to
3,319 before the RTL change). The stage figures::

  CHAMOIS global_place: slow setup WNS -27.7 ps TNS -296.2 ps, fast hold WNS -4.9 ps
  CHAMOIS place_repair: slow setup WNS -2.7 ps TNS -6.6 ps, fast hold WNS 0.0 ps
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  CHAMOIS eco_before: slow setup WNS -23.5 ps TNS -306.4 ps, fast hold WNS 0.0 ps
  [INFO RSZ-0051] Resized 19 instances: 3 up, 0 up match, 0 down, 16 VT
  [INFO RSZ-0032] Inserted 204 hold buffers.
  CHAMOIS eco: 576 nets to route again
  CHAMOIS eco_after: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

The detailed route took 57 min (04:14 to 05:11, 3,338 s in the router,
28.5 GB at its peak; run 20: 33 min), and ended with no violation. The
ECO's setup repair took 52 endpoints (-23.5 ps before, against -8.6 ps in
run 20), and its route one session (05:17 to 05:52, 27 min 49 s in the
router, 29.7 GB at its peak), ending with no violation and the ECO met.

Partition sign-off
------------------

``signoff run signoff/chamois_chain.toml -j 6 --record``, 06:07 to 07:15,
beside the top's flow (12 threads) and the partition's shift-workload
run::

  FAIL  rebuilt      0 of 1 items passed, 0 s
        fail doc/chamois_chain_pins.csv: differs from build/views/chamois_chain/chamois_chain_pins.csv
  PASS  equiv        6 of 6 items passed, 176 s
  PASS  crossings    6 of 6 items passed, 352 s
  PASS  slack        54 of 54 items passed, 976 s
  PASS  bench        14 of 14 items passed, 1543 s
  PASS  clocks       15 of 15 items passed, 1995 s
  PASS  gatesim      22 of 22 items passed, 3621 s
  PASS  drc          3 of 3 items passed, 3652 s
  FAIL  rtl          5 of 6 items passed, 3749 s
        fail registers: 1028 of 13418 registers' next states differ from the RTL: u_regressor.regressor[0], ...
  PASS  mutants      2 of 2 items passed, 4070 s
  SIGNOFF FAIL chamois_chain-func (not signed off): 27 passed; failed: rtl, rebuilt; ...

Every other check passed. The two failures:

- ``rebuilt``: the pin-order file in doc/ was that of run 20's layout. The
  pins keep their edges, order and layers (flow/scripts/chain_pins.tcl
  gives each group a region), but once the logic changed the placer set
  the sample group's 78 pins 7.488 um and the register group's 75 pins
  7.2 um further west within their regions (the other 21 stayed). The
  top's pin-order file had moved the same way: written by
  scripts/pin_order.tcl from the top's pin-placed database of this run
  (3_2_place_iop.odb; in the partition the pins of that stage equal the
  routed database's to the byte), it put the 72 pins of chain 4's slice
  (from ``tx_data[119]``) 6.912 um and the 72 of chain 6's slice 19.2 um
  further west, and the other 591 where they were. Both files were regenerated and committed (31bac3c) while the top's
  flow ran, and the clone taken to that commit; the commits between
  91479ed and 31bac3c change documents and records only.
- ``rtl``: the comparison with the RTL as written did not end within its
  time under the load, and the fall-back to the optimised RTL left the
  1,028 registers of the regressor unmatched, as in run 19 (which passed
  alone in 152 s on its netlist). The check's points list gives
  ``unmatched registers u_regressor.regressor[...]``.

The shift-workload run (LVS, power, IR) ended ``SIGNOFF PARTIAL`` with 3
passed (27.1 mW, IR drop 0.116%), which make signoff counts as a pass.

Partition sign-off, run again at 31bac3c
----------------------------------------

The same command on the same databases, at 31bac3c, from 07:16, with the
top's detailed route (its OpenROAD process) stopped by ``SIGSTOP`` from
07:16 until the sign-off ended, so that the comparison had the machine
that the top's route took from it in the first run::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 318 s
  PASS  crossings    6 of 6 items passed, 647 s
  PASS  slack        54 of 54 items passed, 1004 s
  PASS  bench        14 of 14 items passed, 1753 s
  PASS  clocks       15 of 15 items passed, 2296 s
  PASS  gatesim      22 of 22 items passed, 3292 s
  PASS  drc          3 of 3 items passed, 3340 s
  FAIL  rtl          5 of 6 items passed, 3400 s
        fail registers: 1028 of 13418 registers' next states differ from the RTL: u_regressor.regressor[0], ...
  PASS  mutants      2 of 2 items passed, 3678 s
  SIGNOFF FAIL chamois_chain-func (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

The RTL comparison failed again in the same way: the comparison with the
RTL as written ran from 07:35 to 08:08 without an end, and the fall-back
to the optimised RTL left the regressor's 1,028 registers unmatched (172
registers of the RTL without a partner, among them
``u_sequencer.boundary.phase_bits_x[0]`` and the rotation core's
``final_x`` and ``final_y`` top bits). Then, alone on the same netlist and
with the top's route still stopped::

  signoff run signoff/chamois_chain.toml --only rtl -j 6 --out build/signoff/chain-rtl-alone
  PASS  rtl          6 of 6 items passed, 196 s
  SIGNOFF PARTIAL chamois_chain-func (not signed off): 1 passed; ...

Alone, the proof problem handed to ABC was 40.2 KB (``abc.aig``); inside
the whole run it was 64.6 KB before the fall-back. So the comparison
passes on run 22's partition when it runs alone, and fails inside the
whole sign-off even with nothing else on the machine; in run 19 it failed
in the same way beside the top's flow, and in run 20 it passed inside the
whole run (2,040 s). The cause inside the command is not known. Two probes on the same netlist
(patience 8, beside a CI run in a clean clone) narrow it: with ``--only
equiv,rtl`` the comparison passed in 266 s, and with fifteen checks
(``--only rtl,equiv,crossings,lvs,parasitics,slack,electrical,corners,
structure,placement,size,grid,design,macros,routing``) in 614 s. So it
fails only beside the checks left out there: bench, coverage, gatesim,
mutants, drc, power, ir, exceptions, constrained, clocks and sdc. Every
other check of the partition passed at 31bac3c: setup +11.4 ps at SS,
hold +8.5 ps at FF (report.json ``setup_slack_ns`` 0.011446,
``hold_slack_ns`` 0.008461), port skew 16.2 ps, clock skew 28.9 ps, clock
slew 23.1 ps, mean ``clk`` arrival 308.7 ps at SS, 233.5 ps at TT and
190.5 ps at FF, IR drop 0.318% (76.5 mW), 68,721 logic cells, 53.8%
utilisation. The partition of the current RTL is therefore not signed off.

Top flow
--------

The top's flow started at 06:07 on 12 threads. Scan insertion::

  CHAMOIS scan: 3598 flops swapped for scan flops, 23 kept off the chains
  CHAMOIS scan: chain 32 has 1799 flops and 3805 um between them, lockup after flop 167 (u_meter/high_low\[0\]\[8\]$_DFF_P_, DHLx1), ends on u_test_control/strip_rst_n$_DFF_P_
  CHAMOIS scan: chain 33 has 1799 flops and 5909 um between them, lockup after flop 1719 (u_meter/sums\[8\]\[26\]$_DFF_P_, DLLx1), ends on u_register_port/acknowledged$_SDFFE_PN0P_
  CHAMOIS global_place: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -42.1 ps
  CHAMOIS place_repair: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

The global route ended at 06:41, and the detailed route's first iteration
at 07:11 with 13,434 violations. Its process was stopped at 07:16 for the
partition's second sign-off. Once that sign-off had ended, too late in the
session for the top's route, ECO, finishing step and sign-off (about
3.5 h on this machine), the whole run was ended at 08:23: the top's
detailed route, its ECO, its finishing step, its sign-off and the own
checks did not run. The partition's databases of run 22 stay in the
clone's build folder for the next layout of the top.

Time on this machine
--------------------

The partition's flow took 2 h 48 min against run 20's 2 h 15 min at the
same settings and thread count (detailed route 57 min against 33), and
its sign-off 62 min against 42. At these times a whole make signoff takes
longer than a session, so the next layout of the top reads run 22's
partition: the top's flow and sign-off alone (``make signoff-top``), then
the own checks (``make signoff-checks``). The partition's sign-off is to be
run again whole with patience 16 (signoff/chamois_chain.toml), which
doubles the RTL comparison's time-outs.
