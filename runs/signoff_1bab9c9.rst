Run 19: make signoff at 1bab9c9 (stopped)
=========================================

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` at 1bab9c9 in a fresh
clone under /var/cache with the lock beside it, started at 02:37 UTC on
2026-12-27: the first with the own checks in three lanes beside the top's
sign-off (10 cores), the ECO route stripping every blocked pin's nets in
one session, and the BIST bench built without Verilator's data-flow graph
optimisation (runs/signoff_ef93a7a.rst, Run time). Two earlier starts of
the same run, at dba6651 and a58806c, were stopped within their first 45
minutes for the changes that 1bab9c9 holds.

The session's stop ended the run at 07:27 during the top's ECO route, so
the top's sign-off and the own checks did not start.

Partition flow
--------------

The partition's flow ran on 12 threads from 02:37 to 04:50 (2 h 13 min;
run 18: 2 h 37 min). Its netlists are those of run 18 to the byte (the
synthesised and the final netlist compared with the clone's path taken
out), and its stage figures repeat run 18's::

  CHAMOIS global_place: slow setup WNS -52.0 ps TNS -591.2 ps, fast hold WNS -6.4 ps
  CHAMOIS place_repair: slow setup WNS -4.5 ps TNS -33.6 ps, fast hold WNS 0.0 ps
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  CHAMOIS eco_before: slow setup WNS -8.6 ps TNS -9.9 ps, fast hold WNS 0.0 ps
  CHAMOIS eco: 918 nets to route again
  CHAMOIS eco: u_sequencer/slot\[0\].pass/row_store/queue\[13\]\[11\]$_DFF_P_ has a pin without access, its nets are routed again
  CHAMOIS eco: u_sequencer/rotation/single.u_core/final_y\[34\]$_SDFF_PN0_ has a pin without access, its nets are routed again
  CHAMOIS eco_after: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

The ECO's route stopped once on the two pins of run 18's first stop, and
with both instances' nets stripped the second session (04:21 to 04:39)
ended with the ECO met; run 18 needed three sessions.

Partition sign-off
------------------

``signoff run signoff/chamois_chain.toml -j 6 --record``, 04:50 to about
05:37, beside the top's flow, the partition's shift-workload run and a DRC
run of run 18's top on three cores (runs/signoff_ef93a7a.rst)::

  PASS  electrical   19 of 19 items passed, 404 s
  PASS  slack        54 of 54 items passed, 409 s
  PASS  clocks       15 of 15 items passed, 1652 s
  PASS  ir           2 of 2 items passed, 2220 s
  PASS  drc          3 of 3 items passed, 2531 s
  FAIL  rtl          5 of 6 items passed, 2650 s
        fail registers: 1028 of 13415 registers' next states differ from the RTL: u_regressor.regressor[0], u_regressor.regressor[100], u_regressor.regressor[101], u_regressor.regressor[102], u_regressor.regressor[103] and 1023 more
        note: 172 registers of the RTL have no partner: u_sequencer.boundary.phase_bits_x[0], u_sequencer.rotation.single.u_core.final_y[40], u_sequencer.rotation.single.u_core.final_y[39], u_sequencer.rotation.single.u_core.final_x[40], u_sequencer.rotation.single.u_core.final_x[39] and 167 more
  PASS  mutants      2 of 2 items passed, 2777 s
  SIGNOFF FAIL chamois_chain-func (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

Every other check passed with run 18's figures. The RTL comparison's
folder holds the comparison of the optimised RTL (``read_slang-optimised``,
ABC at 100 conflicts), which the command tries when its comparison of the
RTL as written does not end equal; in run 18 the comparison of the RTL as
written ended at 3,000 conflicts and passed. The netlist is run 18's, so
the difference lies in the run and not in the design. Run alone on the
same databases after the sign-off (``signoff run
signoff/chamois_chain.toml --only rtl -j 1 --out build/signoff/r19-rtl``,
05:37 to 05:40)::

  PASS  rtl          6 of 6 items passed, 152 s

The command's time-outs (each tool's minutes times ``patience``) are the
only part of the check that load changes, and the partition's patience
was 4 against the top's 8. 160a732 sets the partition's to 8. The DRC run
beside it was this session's own and added three cores of load; the next
whole run has nothing beside make signoff.

The shift-workload run ended SIGNOFF PARTIAL with 3 passed (27.2 mW).

Top flow (to the stop)
----------------------

The top's flow started at 04:50 on 12 threads. To its global route it
repeats run 18 (622 shift-mode hold buffers after the tree, 243 more and
43 slew buffers at the global route). The detailed route took 1 h 9 min
(7 h 33 min of CPU, 15.0 GB at its peak; run 18: 1 h 17 min). The ECO,
with main's sizing step (its target from the timer's limit) and delays
renewed after each re-estimate::

  CHAMOIS eco_before: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -7.4 ps
  CHAMOIS slew size: 18 pins over the limit and 0 over their own target before
  CHAMOIS slew size: 55 cells resized, 3 pins over their target after
  [INFO RSZ-0032] Inserted 187 hold buffers.
  CHAMOIS eco: 595 nets to route again
  CHAMOIS eco_before_shift: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -54.4 ps
  [INFO RSZ-0032] Inserted 183 hold buffers.
  CHAMOIS eco_shift: 340 nets to route again

The ECO's first route session stopped at 06:57 on one pin without access
(``u_register_bus/return_overrun[0][3]$_SDFF_PN0_/SE``, DRT-1231), the
first such stop at the top; its instance's nets were stripped and the
second session started at 06:57. The session's stop ended it at 07:27, in
its fourth guides-tiles iteration, the last lines of its log::

  [INFO DRT-0195] Start 4th guides tiles iteration.
      Completing 70% with 44 violations.
      elapsed time = 00:01:40, memory = 9150.32 (MB).
  make[2]: *** [flow/flow.mk:187: eco-top] Killed

Run 18's ECO route took one session of 33 minutes; run 19's took 37
minutes to its first stop and at least 30 in its second. Run 20 at
4ed594b, which differs from 1bab9c9 in the partition's patience and in
records, repeats the run from a fresh clone.
