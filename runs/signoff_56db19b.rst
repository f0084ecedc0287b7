Run 12: partition signed off with its ECO, top rebuilt on wire-timed views
=========================================================================

Run 12 built the partition with ``make signoff-flow-chain`` in a clean clone
of 5573c36, the first whole partition flow with the ECO stage, the narrow
synthesis (e83487c) and the grids of c41ad98. Its views were then written
again with their wires (9e1a843), it was signed off whole, and the top was
rebuilt on those views at 56db19b. The sign-off runs had the lock to compare
against. The partition's flow is not byte for byte that of main: the top's
stitch and the ECO's route sessions changed after 5573c36, and main's make
signoff has not run since.

Partition flow
--------------

The flow's figures at each stage, at SS and FF with the flow's own
parasitics::

  CHAMOIS global_place: slow setup WNS -52.0 ps TNS -591.2 ps, fast hold WNS -6.4 ps
  CHAMOIS cts: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps
  CHAMOIS eco_before: slow setup WNS -6.1 ps TNS -7.2 ps, fast hold WNS -3.5 ps
  CHAMOIS eco: 949 nets to route again
  CHAMOIS eco_after: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

Global routing ended with no overflow, and the detailed route took 40 min 55
s and 27.7 GB on 8 threads. Before the ECO, the worst path ran from the
rotation core's enable register through a 33-load buffer and a 14-stage carry
chain of the core's own adder; its launch clock arrived 47 ps after the
capture clock.

The ECO's detailed route stopped after 12 minutes on a pin that it had not
touched::

  [ERROR DRT-1231] Pin u_sequencer/rotation/single.u_core/final_y\[34\]$_SDFF_PN0_/SI does not have access point

Stripped of that flop's wires and started again in the same session, the
router ran 60 iterations without work and ended with 187 markers. A fresh
session on that database ended with none in 21 minutes (0 markers after the
tenth iteration). From 1e8cfd6 the ECO's route runs in sessions of its own,
and a stop on a pin without access starts a fresh one.

Partition sign-off
------------------

``signoff run signoff/chamois_chain.toml -j 6 --record`` took 39 minutes
and ended ``SIGNOFF FAIL``, with 28 checks passed and clocks failed::

  PASS  slack        54 of 54 items passed
  PASS  electrical   19 of 19 items passed
  PASS  rtl          6 of 6 items passed
  PASS  ir           2 of 2 items passed
  FAIL  clocks       12 of 15 items passed
          fail slew/func/TT: 72.079 ps (at most 60), u_sequencer/rotation/single.u_core/phase_x_operand[6][24]$_DFF_P_/CLK; 7 of 13273 pins over

=========================  ========================  ========================
Figure                     Run 11                    Run 12
=========================  ========================  ========================
Setup at SS                -20.8 ps (20 endpoints)   +6.0 ps
Hold at FF                 +2.5 ps                   +7.2 ps
Slew pins over the limit   14                        0
Register check             1,617 registers differ    13,451 proved equal
IR drop, func              0.887% VDD, 0.846% VSS    0.318% VDD, 0.306% VSS
IR drop, shift             0.317%                    0.116%
Power, func (TT)           76.59 mW                  76.69 mW
Clock slew at TT           59.2 ps                   72.1 ps (7 pins)
Port skew at SS            within 50.9 ps            14.9 ps
=========================  ========================  ========================

The seven pins hang on one leaf, ``clknet_leaf_532_clk``, which also carries
the two clock pins of factor bank 2, 13 um away. The flow joins each memory's
clock pin to the nearest leaf after the tree, and that leaf's slew was at the
limit in run 11 too. A leaf of its own for each memory clock pin is the next
change. The row is in the pending list.

The shift run (``--only power,ir,lvs``) passed: 27.23 mW and 0.116%. It now
runs lvs, which reads the GDS, so that the top's shift run finds the
partition's power.

Top
---

The top was built at 56db19b on these views, through the tree and global
routing, and its detailed route was running when this record was written.
The flow's own lines::

  CHAMOIS column: 644 cells of u_register_port u_test_control moved into the west column (east edge 10.800 um), 79 already there
  CHAMOIS scan: chain 32 has 1789 flops ..., lockup after flop 157 (..., DHLx1)
  CHAMOIS scan: chain 33 has 1790 flops ..., lockup after flop 1710 (..., DLLx1)
  CHAMOIS tree: 62 delay buffers on shift inputs
  CHAMOIS tree: 40 delay buffers on the register mux's shift input, register tree 749.6 ps behind the core tree before, 0.4 ps after (80 and 1869 sinks)
  CHAMOIS tree: 577 strip port registers on 72 leaves, leaf spread 34.8 ps before and 19.7 ps after 52 delay buffers
  [INFO RSZ-0046] Found 1165 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4909 hold buffers.
  worst slack min -193.28   (shift mode, before its repair)
  worst slack min 10.01     (shift mode, after 1089 hold buffers)

Two findings on the way, both from run 12b (the same top on the partition's
views from before its ECO):

- With the partition's views timed with their wires, global routing
  overflowed in the strip under partition 0's configuration pins (153 gcells
  after ten iterations). Most of the 4,400 to 5,000 hold buffers stand in the
  strip. About 1,000 of the 1,674 endpoints that needed them were scan
  inputs, where the stitch passed between gated branches of the core tree at
  almost every flop. Stitching each clock net's flops together took the
  endpoints to 1,181 and the buffers to 4,430 (726059c), and keeping a tenth
  of each layer instead of a fifth (56db19b) ended global routing with no
  overflow at 4.5% usage.
- The register tree needs about 40 delay buffers in shift mode, and their
  derates leave up to 193 ps of hold in shift mode at the register port's
  crossings, which the second hold repair takes up.

The top's detailed route took 1 h 24 min (12 minutes of it held while the
partition's route repair ran, 12.5 GB), from 12,124 markers in the first
iteration (8,573 in run 11) to none. Its finishing stage then began the whole
top flow again from synthesis, because the partition's views had been written
again after the route repair and are prerequisites of every stage. That
rebuild was stopped. The routed top was copied to a folder of its own
(run 12c) and finished there with ``do-finish do-gds``, so it stands on the
partition's views from before the route repair.

Run 12c's sign-off first stopped in the Verilog reader: the buffer in front
of each partition's clock pin and its output net had the same name
(``u_chain0_clock_pin``). The nets were renamed in the final database, the
netlist, DEF and SPEF written again, and the flow names the net apart from
75fdfa6. The top's pin-order file differed from the committed one: the IO
placer put chain 2's slices 12.3 um further west inside their region, so the
file was written again from run 12c.

Top sign-off (run 12c)
----------------------

``signoff run signoff/chamois.toml -D flow=flowB -j 8 --record`` on run
12c, without a top ECO, beside the own checks, ended::

  SIGNOFF FAIL chamois-func (not signed off): 22 passed; failed: macros, ir, lvs, rebuilt; open: slack, clocks, electrical, levels

DRC, routing, crossings, equivalence, the register check, power, gatesim,
coverage and mutants passed. The ir row failed only because its pending row
was still listed while the drop met its limit; the row is gone from the
list. Against run 11:

==========================  ==========================  ==========================
Figure                      Run 11                      Run 12c
==========================  ==========================  ==========================
Setup at SS, func           -155.6 ps (6 endpoints)     -34.6 ps (3)
Setup at SS, capture        -155.6 ps                   -19.1 ps (2)
Hold at FF, func            -77.3 ps (201)              -26.0 ps (73)
Hold, shift                 -495 ps (106)               -74.7 ps (63)
Port skew at SS, func       79 ps (126 of 581)          69.6 ps (176 of 582)
Port skew, shift            361 ps                      passes
Clock slew at TT            160 ps (28 pins)            166.7 ps (12 pins)
Slew pins at SS             189, worst 757 ps           195, worst 719 ps
IR drop, func               2.70% VDD, 2.78% VSS        1.69% VDD, 1.59% VSS
IR drop, shift              0.55% (partitions at 0 mW)  0.77% VDD, 0.92% VSS
==========================  ==========================  ==========================

The shift run now counts the partitions (222.3 mW against 4.19 mW), and the
functional drop meets its 2% with the grid of c41ad98. The worst setup path
is the register write into the scan-mode bit, the worst holds are the
register port's synchroniser and the scan input of partition 0. The slew
pins are the register port's scan-enable pins: the scan-enable tree is built
at the floorplan, before the column move, and its buffers stayed where the
register port's cells had been. The clock slew is on leaves of the strip
whose delay buffers the legaliser moved. The top's ECO (run 12d) was started
on a copy of run 12c to take the remaining setup and hold misses.

Two failures belong to run 12c alone, because its top was built on the
partition's views from before the partition's route repair: ``macros``
finds the partition's M6 obstruction changed, and ``lvs`` one short, a top
net (``net3141``) over partition 4 where the repair added M6 wires. The
``rebuilt`` row failed on the pin-order file, which was written again from
run 12c afterwards.

The own flat-timing check on run 12c's netlists (both levels, SPEF for each
instance) failed setup by 127.2 ps at SS, from the top's
``u_receive/chain_rst_n[0]`` into partition 0's boundary unit
(``gain_operand``), where the top's own view of the partition reads -19.1 ps.
The partition's reset input reaches thousands of flops inside it, and its
timing view does not carry that path's length. Flat hold was -26.0 ps at FF,
as the top's own figure. SLVT share (6.1%), utilization (53.9%), channels,
the open-M6 check, the final views' presence, the four-state simulation and
the views row (every view built, read back and failing on its spoiled copy)
passed; the chain check failed on the known length miss only (the top's two
chains within 0.1%). The BIST and shift simulations had not ended when this
record was written.

Not checked
-----------

- Run 12c's top was built on the partition's views from before the partition's
  route repair. Those views differ only in the M6 obstruction of one area of
  the partition (x 27 to 44 um, y 80 to 86 um), where the repair added M6
  wires. A top wire there would meet them.
- The ECO make target's loop of fresh route sessions has not run end to end;
  the repair above was run by hand with ``eco_route.tcl``.
