Run 26: the partition of the RTL at ad88832 again, and the threshold-voltage ECO
================================================================================

Run 26 lays out the RTL at ad88832 (design review, rows 21 to 26) again
from nothing, on a machine whose build folders held nothing of run 25, in
a clone under /var/cache taken at be2000f. Its partition sign-off ran at
188afbc, which adds the top's threshold-voltage ECO (``vt-top``,
flow/README.rst, "Threshold-voltage ECO on the routed top") and changes
nothing that the partition's flow reads.

Partition flow
--------------

``make signoff-flow-chain`` ran on 12 threads from 02:50 to 06:41 UTC on
2026-12-31 (3 h 50 min; run 25: 2 h 08 min on the same settings). Every
stage figure equals run 25's (runs/signoff_9409aa7.rst)::

  CHAMOIS floorplan: 10661 um2 of cells (13286 flops) grown by 19.1%, 3478 um2 of macros with keep-outs, core of 26988 um2 needed
  CHAMOIS global_place: slow setup WNS -14.9 ps TNS -191.7 ps, fast hold WNS -6.4 ps
  CHAMOIS place_repair: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  [INFO RSZ-0032] Inserted 1943 hold buffers.
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  [INFO DRT-0199]   Number of violations = 25059.      (first iteration)
  CHAMOIS eco_before: slow setup WNS -8.8 ps TNS -19.5 ps, fast hold WNS -3.5 ps
  [INFO RSZ-0032] Inserted 232 hold buffers.
  CHAMOIS eco: 667 nets to route again
  CHAMOIS eco_after: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

The detailed route took 1 h 22 min (03:59 to 05:21; run 25: 40 min 45 s)
with 51,258 s of processor time, alone on the machine; its counts are run
25's, so the machine ran at about half the speed. The ECO's route stopped
in its first session on the scan-enable pin of
``u_sequencer/slot[1].pass/row_store/queue[15][7]`` (DRT-1231), as in runs
24 and 25, and its second session ended with no violation (05:39 to
06:24; 1,001, 61, 48, 1, 1, 0). The pin-order file that the views step
wrote from the final database equals doc/chamois_chain_pins.csv.

Threshold-voltage ECO, tried on the partition
---------------------------------------------

``vt_swap.tcl`` was tried on a copy of this run's routed partition
(``5_route_routed.odb``) with the ECO's extraction of it
(``5_route_eco_before.spef``) and the partition's functional constraints,
4 threads, 05:30 to 05:35, beside the ECO's route; this is a trial of the
script, and the partition's flow does not run the stage::

  CHAMOIS vt_before_1_func: slow setup WNS -8.8 ps TNS -19.5 ps, fast hold WNS -3.6 ps
  CHAMOIS vt_1_func: slew, 2 drivers faster, 25 pins over the target of 288.0 ps after
  CHAMOIS vt_1_func: clock clk, 741 port registers, mean arrival 323.3 ps, farthest 26.6 ps (u_registers/cfg_rdata[22]$_DFFE_PP_/CLK)
  CHAMOIS vt_1_func: u_sequencer/slot[0].pass/row_store/_9481_ AOI22x1_ASAP7_75t_R to AOI22x1_ASAP7_75t_L (setup to u_sequencer/slot[0].pass/row_store/queue[10][22]$_DFF_P_/D -8.8 to -0.3 ps)
  CHAMOIS vt_1_func: u_sequencer/slot[0].pass/row_store/place8802 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL (setup to u_sequencer/slot[0].pass/row_store/queue[10][22]$_DFF_P_/D -0.3 to 9.0 ps)
  CHAMOIS vt_1_func: setup, 9 cells swapped, 0 endpoints left under 5.0 ps
  CHAMOIS vt_1_func: scan_head_3 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R (hold to u_registers/cfg_rdata[13]$_DFFE_PP_/SI -3.6 to 0.0 ps)
  CHAMOIS vt_1_func: hold, 9 cells swapped, 1 endpoints left under 5.0 ps
  CHAMOIS vt_1_func: 20 cells swapped, 25 pins over the slew target after

The 25 pins over the target (288 ps, 90% of the limit) are under the
limit, at most 306.1 ps, on wire-dominated scan-enable nets where a faster
driver gains 2.6 ps. The session's own closing report gave a worst setup
slack of -1,148.2 ps where its path report's worst path met setup by 5.1
ps: the timer's worst slack, kept across the swaps, was stale, and the
script now finds delays and arrivals again before that report. A second
session in shift mode on the written database found setup and hold met
(worst hold 0.0 ps at ``u_registers/cfg_rdata[13]``, under the 5 ps target,
which no further swap raised) and swapped nothing. A first version of the
script stopped in ``Path::vertex``: it read a path end's pins after a slack
query, which the timer's path ends do not outlive; it now keeps only the
pins.

Partition sign-off
------------------

``signoff run signoff/chamois_chain.toml -j 6 --record`` at 188afbc,
06:41 to 07:55, beside the shift-workload run (``-D workload=shift --only
power,ir,lvs -j 2``) and the top's flow on 12 threads::

  PASS  equiv        6 of 6 items passed, 366 s
  PASS  lvs          7 of 7 items passed, 443 s
  PASS  slack        54 of 54 items passed, 1519 s
  PASS  clocks       15 of 15 items passed, 2725 s
  PASS  bench        15 of 15 items passed, 3218 s
  FAIL  rtl          5 of 6 items passed, 4369 s
        fail registers: 1028 of 13417 registers' next states differ from the RTL: u_regressor.regressor[0], u_regressor.regressor[100], u_regressor.regressor[101], u_regressor.regressor[102], u_regressor.regressor[103] and 1023 more
  PASS  mutants      2 of 2 items passed, 4765 s
  SIGNOFF FAIL chamois_chain-func (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna, levels, faults, record

The RTL comparison failed inside the whole sign-off as in runs 19 to 24,
after passing there in run 25, so its tool row is back in signoff/pending
(the row turns the verdict to ``SIGNOFF OPEN`` on the same reports). Its
stand-in, ``--only rtl -j 4`` alone on the same netlist, started at 09:37
after the top's flow had been stopped, passed: ``PASS  rtl  6 of 6 items
passed, 245 s``. Every figure equals run 25's, and --record left runs/signoff.csv
as it was: setup +10.1 ps at SS, hold +6.1 ps at FF, port skew 21.0 ps,
clock skew 36.6 ps, clock slew 40.8 ps, utilization 53.97%, power 76.6 mW,
IR drop 0.32%, 69,001 logic cells. The shift run passed lvs, power (27.1
mW) and ir (0.12%).

Top flow
--------

``make signoff-flow-top SIGNOFF_TOP_ALONE=1`` at 188afbc on 12 threads
from 06:41, on this run's partition views. Its figures to the global route
equal run 24's: 299 hold buffers after placement (hold -0.1 ps), 6,376 at
the tree and 735 in its shift-mode repair, tree met, a global route of
339,917 um on 22,274 nets with no overflow (07:27), and 602 hold buffers
after it. Its detailed route started at 07:37 (10,717, 2,341 and 1,821
violations after the first three iterations, run 25: 10,635, 2,319 and
1,782) and was stopped at 09:30 with the session's end in sight, so the
top of this run has no routed database, and ``vt-top`` has not run on a
top.
