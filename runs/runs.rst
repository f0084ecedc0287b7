Runs
====

One row per run that decided something. Slack is setup at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks, hold at the fast corner; overflow is
from global routing; area is the synthesized cell area with the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, area (um2)
     - Record
   * - 1
     - 18 iterations, 24-pass flush (working tree before 712268f)
     - partition
     - placement repair
     - -1.7 (-29.1 at global placement)
     - -4.6
     - 0
     - 0
     - not run
     - 207,274, 28,477
     - placement.rst
   * - 1
     - same
     - top
     - placement repair
     - -50.3 (-266.2 at global placement)
     - -51.6
     - 0
     - not run
     - not run
     - 11,793 without the partitions
     - placement.rst
   * - 2
     - 712268f (12 iterations, back-substitution flush)
     - partition
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 166,602, 22,700
     - synthesis_712268f.rst
   * - 3
     - cb6f54d (folded CORDIC units, queue row stores)
     - partition
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 76,068, 13,100
     - synthesis_cb6f54d.rst
   * - 4
     - 2b9e03a (12 iterations, smaller sequencer), floorplan from the netlist
     - partition
     - placement repair
     - -2.7 (-65.7 at global placement)
     - -3.7
     - 0
     - 0
     - not run
     - 148,206, 21,200
     - placement_2b9e03a.rst
   * - 4
     - same
     - top
     - placement repair
     - 0 (+113.7)
     - 0
     - 0
     - not run
     - not run
     - not run
     - placement_2b9e03a.rst
   * - 5
     - b44a27d (folded CORDIC units), scan counted in the floorplan growth
     - partition
     - placement repair
     - -4.2 (-75.2 at global placement)
     - -34.5
     - 0
     - 0
     - not run
     - 76,472, 13,100
     - placement_b44a27d.rst
   * - 5
     - same
     - top
     - placement repair
     - 0 (+236.5)
     - 0
     - 0
     - not run
     - not run
     - not run
     - placement_b44a27d.rst
   * - 6
     - f17b4e1 with ROTATION_CYCLES = 1
     - partition
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 104,153, 17,100
     - synthesis_rotation_cycles.rst
   * - 7
     - bb20c52 (root flag registered), scan inserted, flow of 281d52c
     - partition
     - clock tree
     - -49.0 after the tree (-5.1 after placement repair)
     - -1,374 (-36.4)
     - 0
     - not run
     - not run
     - 76,462, 13,100
     - placement_281d52c.rst
   * - 7
     - same, against views of the partition without scan
     - top
     - clock tree
     - -153.2 after the tree (0 after placement repair)
     - -153.2 (0)
     - 0
     - not run
     - not run
     - not run
     - placement_281d52c.rst
   * - 8
     - 6befa22 (boundary gain operand registered), flow of 6befa22
     - partition
     - global route (stopped on congestion after its repair)
     - -32.2 after the tree (-8.7 after placement repair)
     - -156.6 (-53.0)
     - 0
     - 0 at the first route
     - not run
     - 75,903, 13,100
     - route_6befa22.rst
   * - 8
     - same, trials against run 7's views
     - top
     - clock tree
     - 0 after the tree, once the views and scan-port constraints were fixed
     - 0
     - 0
     - not run
     - not run
     - not run
     - route_6befa22.rst
   * - 9
     - 9948327 (frozen RTL), flow of c330eac, views of 4a17be3
     - partition
     - GDS, views, whole sign-off run (FAIL on stale pending rows; open: slack, gatesim, rtl, power, IR, slew)
     - -22.7 routed at sign-off (0 after the tree, -3.9 after placement repair)
     - -428.6
     - -15.0 (one endpoint)
     - 0
     - clean (sign-off drc, routing)
     - 76,196, 13,100; 80,643 routed
     - route_9948327.rst
   * - 9
     - same, against run 9's final views, flow of f08fa67
     - top
     - GDS, whole sign-off run
     - 0 after the tree; -58.9 in the flow's final report
     - -85.4 (flow's final report)
     - -61.5 (flow's final report)
     - 0
     - 0 after detailed route
     - not recorded
     - route_9948327.rst
   * - 10
     - 9948327 (frozen RTL), make signoff from a clean clone of 031a8c8 (flow and sign-off files of faed41a)
     - partition
     - GDS, views, whole sign-off run (FAIL: rtl, electrical, a stale clocks row; open: IR in func, slack) and the shift workload (pass)
     - -20.8 routed at sign-off (-15.2 after the tree, -5.4 after placement repair)
     - -266.0
     - +2.5
     - 0
     - clean (sign-off drc, routing)
     - 75,528, 13,000; 77,180 placed
     - route_faed41a.rst
   * - 10
     - same
     - top
     - global route (36 overflows); sign-off and own checks found no layout
     - 0 after the tree
     - 0
     - 0
     - 36
     - not run
     - 11,785 without the partitions
     - route_faed41a.rst
   * - 10b
     - same, routed again from run 10's tree with the layer adjustment of 685d85f
     - top
     - GDS, whole sign-off run and the shift workload
     - -155.6 at sign-off (0 after the tree)
     - -376.4 (flow's final report)
     - -77.3 at FF (201 endpoints)
     - 0
     - see route_faed41a.rst
     - 11,785 without the partitions
     - route_faed41a.rst
   * - 11
     - 9948327 (flow of bc1b0f5), make signoff from a clean checkout
     - partition
     - GDS, views, whole sign-off run (OPEN: rtl, ir, slack, electrical, all pending) and the shift workload (pass)
     - -20.8 at sign-off
     - -266.0
     - +2.5
     - 0
     - clean (sign-off drc, routing)
     - 75,528, 13,000
     - signoff_bc1b0f5.rst
   * - 11
     - same
     - top
     - GDS, whole sign-off run, shift workload and own checks
     - -155.6 at sign-off
     - -376.4 (flow's final report)
     - -77.3 at FF
     - 0
     - see signoff_bc1b0f5.rst
     - 11,785 without the partitions
     - signoff_bc1b0f5.rst
   * - 11a
     - same, ECO stage on run 10's routed partition
     - partition
     - ECO, GDS, views, whole sign-off run
     - -6.5 at sign-off (1 endpoint)
     - -6.5
     - +9.6 at FF
     - 0
     - clean (sign-off drc, routing)
     - 75,528, 13,000
     - route_c41ad98.rst
   * - 11b
     - same, top rows above the strip in the west column only (not adopted)
     - top
     - global route (164 overflows in the strip)
     - 0 after the tree
     - 0
     - 0
     - 164
     - not run
     - 11,785 without the partitions
     - route_c41ad98.rst
   * - 11c
     - same, synthesis of e83487c
     - partition
     - placement repair; register check on the placed database (pass)
     - -4.2 after placement repair
     - -51.6
     - 0
     - not run
     - not run
     - 75,383, 13,005
     - route_c41ad98.rst
   * - 11d
     - same, synthesis of e83487c and grid of c41ad98
     - partition
     - global route
     - 0 after the tree (-4.5 after placement repair)
     - 0
     - 0
     - 0
     - not run
     - 75,383, 13,005
     - route_c41ad98.rst
   * - 11e
     - same, ECO stage on run 10b's routed top
     - top
     - ECO repair and detailed route of the touched nets (3 markers after iteration 32; ended by the session's stop, never finished)
     - repair met setup on the estimate (-155.6 before)
     - -376.4 before
     - -77.3 before, 460 hold buffers
     - 0
     - see route_c41ad98.rst
     - 11,785 without the partitions
     - route_c41ad98.rst

   * - 12
     - frozen RTL, 5573c36 (make signoff-flow-chain in a clean clone), ECO route again in a fresh session (1e8cfd6)
     - partition
     - sign-off, FAIL on clock slew alone (72.1 ps on 7 pins against 60); setup, hold, slew, IR (0.318%), register check, DRC, LVS, routing pass
     - +6.0 at sign-off (-6.1 before the ECO)
     - 0 at sign-off (-7.2 before the ECO)
     - +7.2 at sign-off (-3.5 before the ECO)
     - 0
     - 0 at sign-off (ECO route: DRT-1231, then 187 markers in the same session, 0 in a fresh one)
     - 75,383, 13,005
     - signoff_56db19b.rst
   * - 12a
     - same, top at 44ad2a1 on run 11's partition views
     - top
     - global route
     - 0.0 (after the tree)
     - 0
     - +9.9 shift, +1.2 func (after the shift repair, placement parasitics)
     - 0
     - not run
     - see top_clocks_44ad2a1.rst
     - top_clocks_44ad2a1.rst
   * - 12b
     - same, top at 726059c and 56db19b on run 12's partition views before the ECO
     - top
     - global route
     - 0.0 (after the tree)
     - 0
     - +8.9 func, +9.5 shift (placement parasitics, before the stitch by clock net)
     - 153 after ten iterations keeping a fifth of each layer (12 keeping a tenth), 0 with a tenth after the full route
     - not run
     - see signoff_56db19b.rst
     - signoff_56db19b.rst
   * - 12c
     - same, the routed top of 56db19b finished on its own (partition views from before the route repair)
     - top
     - sign-off without a top ECO: setup, hold, port skew, clock slew, slew pins open; IR met (1.69%); macros and one LVS short from the stale views
     - -34.6
     - see the record
     - -26.0 at FF, -74.7 in shift
     - 0
     - 0 routing markers; 1 LVS short over partition 4
     - 11,785 without the partitions
     - signoff_56db19b.rst
   * - 13a
     - 9948327, memory clocks of be08e4b, on run 12's placed partition
     - partition
     - clock tree (trial)
     - 0.0 (after the tree)
     - 0
     - 0.0
     - not run
     - not run
     - see trials_49d023d.rst
     - trials_49d023d.rst
   * - 13b
     - 9948327, top at 49d023d (column buffers, 10% slew and load margins) on run 12's partition views
     - top
     - global route (trial)
     - -7.9 (global route parasitics)
     - -7.9
     - 0.0 (after the tree)
     - 0
     - not run
     - see trials_49d023d.rst
     - trials_49d023d.rst
   * - 13c
     - same, with the repair on the global route
     - top
     - global route with repair (trial)
     - 0.0
     - 0
     - repaired (962 hold buffers)
     - 0
     - not run
     - see trials_49d023d.rst
     - trials_49d023d.rst
   * - 13d
     - same, sink clusters of 20 within 40 um (not kept)
     - top
     - clock tree (trial)
     - 0.0 (after the tree)
     - 0
     - 0.0
     - not run
     - not run
     - see trials_49d023d.rst
     - trials_49d023d.rst
   * - 13e
     - same as 13c, with wide leaves cut after the tree
     - top
     - global route with repair (trial)
     - 0.0
     - 0
     - repaired (180 hold buffers)
     - 0
     - not run
     - see trials_49d023d.rst
     - trials_49d023d.rst
   * - 13
     - 9948327, make signoff at be08e4b (meant as release 1.0)
     - partition
     - sign-off: SIGNOFF PASS, also under the release bars
     - +4.8
     - 0
     - +9.8 at FF
     - 0
     - 0 markers; DRC, LVS pass
     - 75,377 synthesized, 76,797 placed
     - signoff_be08e4b.rst
   * - 13
     - same
     - top
     - sign-off: SIGNOFF OPEN (slack, clocks, electrical), release bars SIGNOFF FAIL (28 passed; the same three); own flat timing fails; release 1.0
     - 0 (met, every mode)
     - 0
     - -43.9 at FF, -48.8 in shift
     - 0
     - 0 markers; DRC, LVS pass
     - 11,908 without the partitions
     - signoff_be08e4b.rst
   * - 14a
     - 9948327, top at 58c2f35 on run 13's partition views
     - top
     - global route (trial)
     - 0.0 (global route parasitics)
     - 0
     - -3.9 func, -27.2 shift (global route parasitics)
     - 0
     - not run
     - see trials_58c2f35.rst
     - trials_58c2f35.rst
   * - 14b
     - same, hold in shift mode again on a second global route
     - top
     - global route (trial), not kept
     - 0.0
     - 0
     - -18.2 func, -10.6 shift
     - 0
     - not run
     - see trials_58c2f35.rst
     - trials_58c2f35.rst
   * - 14c
     - same, both modes in one timing session
     - top
     - stopped reading the shift constraints (trial), not kept
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - see trials_58c2f35.rst
     - trials_58c2f35.rst
   * - 14d
     - same, leaves cut through wire buffers on every tree
     - top
     - global route (trial), kept
     - 0.0
     - 0
     - -8.9 func, -73.0 shift
     - 0
     - not run
     - see trials_58c2f35.rst
     - trials_58c2f35.rst
   * - 14e
     - same, on the strip tree only
     - top
     - global route (trial)
     - -0.5 (global route parasitics)
     - not read
     - +2.3 func, -55.4 shift
     - 0
     - not run
     - see trials_58c2f35.rst
     - trials_58c2f35.rst
   * - 14
     - 9948327 (release run, 58c2f35)
     - partition
     - sign-off: SIGNOFF PASS (29), release bars SIGNOFF PASS (30)
     - +4.8
     - 0
     - +9.8
     - 0
     - 0 markers; DRC, LVS pass
     - 75,377 synthesized, 76,797 placed
     - signoff_58c2f35.rst
   * - 14
     - same
     - top
     - sign-off: SIGNOFF OPEN (slack, clocks, electrical), release bars SIGNOFF FAIL (28 passed; the same three); own flat timing fails; release 1.0
     - 0 (met, every mode)
     - 0
     - -10.7 at FF, -65.3 in shift at SS
     - 0
     - 0 markers; DRC, LVS pass
     - 11,908 without the partitions, 20,477 placed
     - signoff_58c2f35.rst
   * - 15a
     - 9a4f408 tree, core leaves delayed one by one
     - top
     - global route (trial), not kept
     - 0.0
     - not read
     - -16.3 func
     - 0
     - not run
     - 991 delay buffers; port skew 26.4 ps
     - trials_9a4f408.rst
   * - 15b
     - same, whole core branches delayed
     - top
     - global route (trial), not kept
     - -11.1 func, -93.4 shift
     - not read
     - -13.7 func, -69.4 shift
     - 0
     - not run
     - 122 delay buffers; port skew 28.1 ps
     - trials_9a4f408.rst
   * - 15c
     - same, partition views with a 160 ps input edge
     - top
     - global route (trial), not kept
     - 0.0 func, -272.9 shift
     - not read
     - -20.9 func, -10.2 shift
     - 0
     - not run
     - port skew 104.8 ps
     - trials_9a4f408.rst
   * - 15d
     - same, second balance on a first global route, scan-enable tree in the placement repair
     - top
     - global route stopped on EST-0104 (trial)
     - not reached
     - not reached
     - not reached
     - not read
     - not run
     - see trials_9a4f408.rst
     - trials_9a4f408.rst
   * - 15e
     - same, estimate reset after the balance
     - top
     - global route repair stopped after 20 min (trial)
     - not reached
     - not reached
     - not reached
     - not read
     - not run
     - see trials_9a4f408.rst
     - trials_9a4f408.rst
   * - 15f
     - second balance in the tree step, clock nets on M4 to M7
     - top
     - global route (trial), not kept
     - -39.5 func, -284.0 shift
     - not read
     - -8.2 func, -7.3 shift
     - 0
     - not run
     - port skew 93.1 ps
     - trials_9a4f408.rst
   * - 15g
     - same on M2 to M7, scan-enable tree before the clock tree
     - top
     - global route (trial), not kept
     - -10.7 func, met shift
     - not read
     - -70.8 func, -63.7 shift
     - 0
     - not run
     - port skew 64.4 ps
     - trials_9a4f408.rst
   * - 15h
     - scan-enable tree and the views' edge budget, no core balance
     - top
     - global route (trial), not kept
     - -546.3 func, met shift
     - not read
     - -141.2 func, -125.2 shift
     - 0
     - not run
     - port skew 315.5 ps; worst setup behind a 1,140 ps edge
     - trials_9a4f408.rst
   * - 14f
     - 9948327 (run 14's routed top), top ECO, incremental legalisation
     - top
     - ECO functional pass routed, shift pass stopped on RSZ-0074 (trial)
     - -24.8 (1 endpoint)
     - -24.8
     - 0.0 func
     - not read
     - 0 markers at the 33rd pass
     - 1,133 nets routed again
     - trials_9a4f408.rst
   * - 15i
     - core balance after the constraints are read again (post_cts.tcl)
     - top
     - global route repair crawled, ended by the session's stop (trial)
     - not read
     - not read
     - -177 at the start of the global route's hold repair
     - not read
     - not run
     - 170 delay buffers; register bus leaves 200 ps ahead of the register port's at FF
     - trials_9a4f408.rst, trials_0a41bb1.rst
   * - 16a
     - core tree delayed on its mux's functional input (entry balance)
     - top
     - global route hold repair crawled, stopped (trial)
     - not read
     - not read
     - -102.2 at the start of the repair (register port scan input)
     - not read
     - not run
     - 5 delay buffers; column leaves 126 ps behind their input edge at FF
     - trials_0a41bb1.rst
   * - 16b
     - entry balance and scan-enable tree
     - top
     - routed and signed off for timing only (trial)
     - met
     - 0
     - -12.3 func FF (9), -79.0 shift SS (48)
     - 0
     - 0 markers
     - port skew 40.7 ps, clock slew 30.5 ps (clocks pass); 40 slew pins, worst 386.6 ps
     - trials_0a41bb1.rst
   * - 16c
     - scan-enable tree, no balance
     - top
     - global route hold repair crawled, stopped (trial)
     - not read
     - not read
     - -68.1 at the start of the repair (register port read data)
     - not read
     - not run
     - column leaf 175 ps behind its input edge at FF; clock wire bound tried on its database
     - trials_0a41bb1.rst
   * - 14g
     - 9948327 (run 14f's routed top), ECO shift-mode pass estimated on placement
     - top
     - ECO shift pass routed (trial)
     - 0.0
     - 0.0
     - -21.2 shift FF (u_chain0/scan_in[3])
     - not read
     - 0 markers at the 21st pass
     - 186 nets routed again, 1 h 58 min at 4 threads
     - trials_0a41bb1.rst
   * - 16d
     - 14cc221 settings: entry balance, scan-enable tree, clock wires to 80 um
     - top
     - routed and signed off for timing only (trial)
     - met
     - 0
     - -8.7 func FF (9), -80.7 shift SS (42)
     - 0
     - 0 markers at the 27th pass
     - port skew 41.3 ps, clock slew 28.4 ps (clocks pass); 31 slew pins, worst 394.4 ps
     - trials_0a41bb1.rst
   * - 16e
     - 16d's settings and the shift-mode hold repair on the global route
     - top
     - global route's shift-mode repair crawled, stopped (trial)
     - not read
     - not read
     - -74.7 shift at the start of the repair
     - not read
     - not run
     - repair switched off (CHAMOIS_GRT_SHIFT_HOLD)
     - trials_0a41bb1.rst
   * - 16f
     - 16d's settings on partition views with the 160 ps input-edge budget
     - top
     - global route stopped on DPL-0036 (trial)
     - not read
     - not read
     - not read
     - not read
     - not run
     - 38 slew nets at the partitions' inputs, 48 buffers, one not legalised
     - trials_0a41bb1.rst
   * - 16b-eco
     - trial 16b's routed top, ECO functional pass (incremental legalisation)
     - top
     - ECO functional pass routed, finishing step stopped on PSM-0069 (trial)
     - met
     - 0
     - met func; -78.9 shift SS (48)
     - not read
     - 0 markers at the 11th pass
     - 654 nets routed again; 25 slew pins, worst 367.4 ps; 11 new cells off their rows' orientation
     - trials_0a41bb1.rst
   * - 17a
     - 85bf8d1 with the shift-mode repair on the fastest wire (CHAMOIS_HOLD_WIRE), on trial 16d's tree
     - top
     - global route (trial), then the global route's shift-mode repair
     - -3.7 at global route
     - not read
     - -58.4 shift (65), -8.6 func (12); after the global route's repair -2.1 shift, -32.0 func (48)
     - 0
     - not run
     - scan inputs into partition 0 met by 48 to 101 ps at global route; option left off
     - trials_85bf8d1.rst
   * - 17b
     - trial 16b's routed top: functional ECO pass, shift pass on its placed database, one detailed route
     - top
     - routed, finished and signed off for timing only (trial)
     - met
     - 0
     - met func and capture; -43.0 shift SS (47), -29.3 TT (3), -34.9 FF (3)
     - not read
     - 0 markers, one route session
     - clocks pass; 23 slew pins, worst 404.4 ps; route 3 h 59 min of CPU
     - trials_85bf8d1.rst
   * - 17
     - 85bf8d1, make signoff SIGNOFF_ARGS=--record (cut short by the session's end)
     - partition and top
     - partition signed off (SIGNOFF PASS, 29 passed); top finished, signed off for timing only
     - partition +4.8; top met
     - 0
     - partition +9.8; top -7.2 func FF (4), -80.2 shift SS (43)
     - 0
     - top: 0 markers at the 41st iteration (one M4 spacing marker from the 12th to the 40th)
     - top clocks pass; 35 slew pins, worst 393.9 ps; partition figures equal run 14's
     - signoff_85bf8d1.rst
   * - 17c
     - 7af8de2 eco-top (constraints after parasitics, shift pass on the fastest wire, one route) with a 35% slew margin, on trial 16b's top
     - top
     - routed, finished and signed off for timing only (trial)
     - met
     - 0
     - met shift SS; -17.4 func FF (6), -58.2 shift FF (63)
     - not read
     - 0 markers
     - 75 slew pins, worst 847.8 ps; 3 load pins; port skew 52.2 ps; slew margin taken out
     - trials_85bf8d1.rst
   * - 17d
     - ef93a7a eco-top (constraints after parasitics, shift pass on the fastest wire, driver sizing at 90% of the slew limit, one route) on run 17's top
     - top
     - routed, finished and signed off for timing only (trial)
     - met
     - 0
     - met in every mode (worst +5.4 SS shift)
     - not read
     - 0 markers
     - 1 slew pin (333.6 ps, a shift-pass hold buffer); clocks pass (port skew 47.2 ps)
     - trials_dbf9744.rst
   * - 17e (first start)
     - 505b4ee eco-top with every partition input sized to 100 ps, on run 17's top
     - top
     - ECO functional pass, stopped in legalisation (DPL-0036 on 20 scan-input drivers)
     - not read
     - not read
     - not read
     - not read
     - not run
     - 1,926 cells resized; scan pins then left out of the target
     - trials_dbf9744.rst
   * - 17e
     - 505b4ee eco-top with the partitions' functional inputs sized to 100 ps and one sizing after the hold repair, on run 17's top
     - top
     - routed, finished, signed off for timing and flat-timed in func (trial)
     - met (flat -43.7 at SS, TNS -691.4)
     - 0
     - met in every mode (worst +5.4 SS shift); flat -3.7 at FF
     - not read
     - 0 markers
     - 4 slew pins (393.4 ps); 1,941 cells resized; input targets taken out
     - trials_dbf9744.rst
   * - 18
     - ef93a7a, make signoff SIGNOFF_ARGS=--record (cut short by the session's end)
     - partition and top
     - partition signed off (SIGNOFF PASS, 29 passed); top flow with the ECO finished; top sign-off to LVS (DRC decks stopped)
     - partition +4.8; top met (flat -33.3 at SS, TNS -353.8)
     - 0
     - partition +9.8; top met in every mode (worst +0.06 shift SS); flat -3.0 at FF (1)
     - 0
     - partition 3 of 3 passed; top stopped at 187 of 512 windows, then 3 of 3 passed alone (--only drc)
     - every top slack, clock and electrical item passes; ECO route one session, 0 markers; views, fourstate pass after the stop
     - signoff_ef93a7a.rst
   * - 19
     - 1bab9c9, make signoff SIGNOFF_ARGS=--record (stopped by the session's end in the top's ECO route)
     - partition (top to its ECO route)
     - partition flow in 2 h 13 min; partition sign-off SIGNOFF FAIL on the RTL comparison alone (passes alone in 152 s)
     - partition +4.8
     - 0
     - partition +9.8
     - 0
     - partition 3 of 3 passed
     - partition ECO route in two sessions, netlists equal to run 18's; top ECO route stopped once on DRT-1231, second session stopped by the session's end; patience 8 for the partition since 160a732
     - signoff_1bab9c9.rst
   * - 20
     - 4ed594b, make signoff SIGNOFF_ARGS=--record (whole, 5 h 19 min)
     - partition and top
     - partition SIGNOFF PASS (29 passed); top SIGNOFF FAIL, 29 passed, electrical failed (8 slew pins on one net, 322.6 ps against 320)
     - partition +4.8; top met (flat -38.4 at SS, TNS -447.0)
     - 0
     - partition +9.8; top +5.7 (shift SS); flat -2.1 at FF (func), -26.6 (shift)
     - 0
     - partition 3 of 3 passed; top 3 of 3 passed
     - the top's detailed route differs from run 19's at the same thread count; the ECO's route of a resized driver's net put its far sinks 43 ps slower; own checks pass but chains and flat timing (listed)
     - signoff_4ed594b.rst
   * - 21
     - e5526a6, make signoff SIGNOFF_ARGS=--record (stopped in the partition's ECO route when the machine was replaced)
     - partition
     - partition flow to its ECO route; logs and databases lost with the machine
     - partition global place -27.7 (TNS -296.2), after placement repair -2.7 (TNS -6.6), before the ECO -23.5 (TNS -306.4), as read from the flow's log while it ran
     - see WNS
     - partition -4.9 at global place
     - not read
     - not reached
     - 13,276 scan flops in 4 chains of 3,319; CTS met; 576 nets sent to the ECO's route; the first layout of the RTL after design review rows 21 to 25
     - none (this row)
   * - 22
     - 91479ed, make signoff SIGNOFF_ARGS=--record (ended in the top's detailed route, too late in the session for the top); partition sign-off again at 31bac3c
     - partition (top to its detailed route)
     - partition flow in 2 h 48 min; partition sign-off SIGNOFF FAIL on rebuilt (pin-order files of the previous layout) and rtl; at 31bac3c, with the top's route stopped, 28 passed and rtl failed again (passes alone, --only rtl, in 196 s)
     - partition +11.4
     - 0
     - partition +8.5
     - 0
     - partition 3 of 3 passed
     - the first layout of the RTL after design review rows 21 to 25; partition ECO route one session; top chains 1,799 and 1,799 at scan insertion; this machine ran the partition's flow 1.25 times as long as run 20's
     - signoff_91479ed.rst
   * - 23
     - 7e4f776, partition sign-off on run 22's databases (patience 16) beside make signoff-top
     - partition sign-off; top to its detailed route
     - partition sign-off SIGNOFF FAIL on rtl alone (28 passed; the check passes alone in 196 s and beside the simulation checks in 1,340 s, and does not end inside the whole sign-off; listed as a tool row); top detailed route still repairing after 3.5 h
     - partition +11.4
     - 0
     - partition +8.5
     - top 0 at global route
     - partition 3 of 3 passed; top 151 violations after 17 iterations
     - figures equal to run 22's; top flow to its global route equal to run 22's (same chains and pins), its detailed route not
     - signoff_7e4f776.rst
   * - 23a
     - 7e4f776, the top placed again with PLACE_DENSITY=0.45 (setting 0.60), to its clock tree
     - top
     - clock tree; global route; detailed route stopped in its first iteration
     - 0
     - 0
     - 0 (-43.6 at global place)
     - 0
     - 5,469 at 70% of the first iteration (run 23: 9,078)
     - fullest 20 um of the south strip 136.6 um2 (53%) against run 23's 165.6 (64%); 216 of 735 pins moved within their regions; 327,189 um of global route
     - signoff_7e4f776.rst
   * - 24
     - ad88832 (design review row 26), make signoff-flow-chain; partition sign-off at 7ce4079; top flow from 23:31
     - partition (top to its detailed route)
     - partition flow in 3 h 06 min; partition sign-off SIGNOFF OPEN, 27 passed, rtl open on its tool row; top detailed route running at the session's end
     - partition +10.1
     - 0
     - partition +6.1
     - top 0 at global route
     - partition 3 of 3 passed; top 10,749 after the first iteration
     - 76,437 synthesized cells; utilization 53.97%; top chains 1,799 and 1,799; placement density 0.45 at the top
     - signoff_7ce4079.rst
   * - 24b
     - ad88832, run 24's top tree database with one site of space each side of the south strip's 18,079 cells (strip_spread.tcl), then global route
     - top
     - global route; its repair did not end in 25 min and the trial was stopped
     - not run
     - not run
     - not run
     - 0
     - not run
     - 363,681 um of global route (run 24: 339,917); 10,318 cells moved, at most 10.9 um; the step stays switched off
     - signoff_7ce4079.rst
   * - 25
     - ad88832, make signoff-flow-chain from a fresh clone at 9409aa7; partition sign-off at 9409aa7
     - partition
     - sign-off SIGNOFF PASS, 28 passed (the RTL comparison among them); flow in 2 h 08 min, every stage figure equal to run 24's
     - +10.1
     - 0
     - +6.1
     - 0
     - 3 of 3 passed
     - 76,437 synthesized cells, 69,001 logic cells at sign-off; utilization 53.97%; chains 3,318 to 3,319
     - signoff_9409aa7.rst
   * - 25
     - ad88832, top flow from 02:12 on run 25's partition views; top sign-off at be2000f
     - top
     - routed (20 iterations, 1 marker), ECO (1 marker cell moved; its route clean in two sessions), finished; sign-off SIGNOFF FAIL on slack, clocks and electrical, drc unfinished
     - -20.6 (21 input endpoints)
     - -170.2
     - -10.5 at FF in shift (3 endpoints)
     - 0
     - not ended
     - 11,990 synthesized cells; 43,444 cells at the own SLVT check; global route 339,905 um; chains 1,799 and 1,799
     - signoff_9409aa7.rst
   * - 26
     - ad88832, make signoff-flow-chain from a fresh clone at be2000f; partition sign-off at 188afbc
     - partition
     - sign-off SIGNOFF FAIL, 27 passed, rtl failed (1,028 regressor registers, as in runs 22 to 24; tool row back in signoff/pending); flow in 3 h 50 min on a slower machine, every stage figure equal to run 25's
     - +10.1
     - 0
     - +6.1
     - 0
     - 3 of 3 passed
     - 76,437 synthesized cells, 69,001 logic cells at sign-off; utilization 53.97%; vt_swap.tcl tried on the routed partition: setup -8.8 to +5.1 ps with 9 cells
     - signoff_188afbc.rst
   * - 26
     - ad88832, top flow at 188afbc on run 26's partition views
     - top
     - detailed route, stopped at 09:30 in its iterations (10,717, 2,341, 1,821 after the first three)
     - not routed
     - not routed
     - 0 at the tree
     - 0
     - not run
     - 11,990 synthesized cells; global route 339,917 um on 22,274 nets
     - signoff_188afbc.rst
