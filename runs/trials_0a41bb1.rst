Trials 16a to 16e: the core tree's entry balance, the scan enable tree and the clock wires
==========================================================================================

Trials on the top after release 1.0, on main at dc50919 and 0a41bb1 with
the settings named in each. Each built the top from synthesis through the
detailed route and its finishing step, in a clone of its own
(``make -f flow/flow.mk synth-top cts-top route-top final-top``, 5 or 6
threads) against run 14's partition views, unless it is said to have been
stopped. The routed ones were signed off for timing alone, with the
project's sign-off command on the clone's databases
(``signoff run signoff/chamois.toml --only slack,clocks,electrical``);
no other check was run on them.

Trial 15i, read at this session's start
---------------------------------------

Trial 15i (the branch balance after the constraints are read again) had
stopped with the last session. Its tree-step database, read on the placed
estimate at the fast corner, shows why its global route's hold repair
crawled: the register bus's leaves, which hold the registers that launch
into the partitions' configuration pins, kept their clock, while the
register port's leaf was delayed behind a ``core_delay`` buffer and a
repair buffer::

  u_register_bus/access_rdata[22]$_DFFE_PP_/CLK   581.5 ps
  u_register_port/read_data[22]$_DFFE_PP_/CLK     781.5 ps
  clkbuf_leaf_14_core_clk_regs/Y                  120.4 ps (delay)
  slack                                           -28.1 ps (VIOLATED)

and the global route started its hold repair at -177 ps on the port's read
data, with a full legalisation after every few buffers in the west column.

Trial 16a: the core tree delayed as a whole
--------------------------------------------

``CHAMOIS_CORE_BALANCE = entry``: delay buffers on the core mux's
functional input, so that the core's sinks keep their skew among
themselves and shift mode keeps its own balance::

  CHAMOIS tree (placement): 5 delay buffers on the core mux's functional input; core tree mean 850.1 ps before and 941.9 ps after (1869 of 3501 sinks); strip port registers 931.7 to 952.1 ps, mean of both trees' sinks 888.8 ps before and 937.7 ps after

Its global route's hold repair started at -102.2 ps on the register port's
scan input (``access_word[3]/SI``) and had not passed its tenth iteration
after 20 minutes, with a full legalisation between buffers; it was
stopped. On its tree-step database the two register-port leaves of that
path differ by 131 ps at FF, each behind a leaf buffer of 126 to 128 ps fed
through a length-repair buffer 88 um east of the column.

Trial 16b: the entry balance and the scan enable tree
------------------------------------------------------

``CHAMOIS_CORE_BALANCE = entry`` and ``CHAMOIS_SE_PORT = scan_enable``::

  CHAMOIS scan enable: 3582 sinks of net259, 100 buffers taken out, 344 put in a tree
  CHAMOIS tree: 44 leaves wider than 40 um cut, 51 leaf buffers added, 3 wire buffers below leaves removed
  CHAMOIS tree (placement): 4 delay buffers on the core mux's functional input; core tree mean 873.7 ps before and 947.0 ps after (1869 of 3501 sinks); strip port registers 935.7 to 956.5 ps, mean of both trees' sinks 904.7 ps before and 943.7 ps after

The global route's hold repair started at -41.2 ps and ended with 607
buffers in 149 s; global route 7 min, detailed route 1 h 14 min at 6
threads, 0 markers. Timing sign-off on the routed top::

  OPEN  electrical   16 of 19 items passed
        fail slew/func/SS: 40 pins over; worst u_broadcast/_1259_/Y 0.3866 ns (at most 0.32)
  OPEN  slack        40 of 45 items passed
        fail hold/func/FF: -0.012322 ns, u_register_bus/adapt_enable[3]$_SDFFE_PN1P_/QN to u_receive/spine_enable[0][3]$_DFF_P_/D; 9 of 8000 endpoints miss
        fail hold/shift/SS: -0.079017 ns, scan_in[1] to u_chain0/scan_in[1]; 48 of 11594 endpoints miss
        fail hold/shift/TT: -0.067129 ns; 2 of 11594 endpoints miss
        fail hold/shift/FF: -0.057562 ns; 12 of 11594 endpoints miss
  clocks: every item passes
        port_skew/func/SS/clk: 0.04069 ns (at most 0.05086), u_test_control/strip_rst_n$_DFF_P_/CLK at 0.9345, mean 0.8938; 0 of 582 port registers over
        slew/func/TT: 30.484 ps (at most 60); 0 of 3604 pins over

Setup is met in every mode and corner. Against run 14 (routed, no ECO):
port skew 98.1 -> 40.7 ps, clock slew 127.5 -> 30.5 ps, slew pins 43 ->
40 (worst 494.3 -> 386.6 ps; the register port's scan-enable pins are no
longer among them), functional hold at FF -10.7 ps on 48 -> -12.3 ps on 9,
shift-mode hold -65.3 -> -79.0 ps at SS.

The slew pins are small gates of the broadcast unit and the register bus
driving long wires. The global route's estimate had put them well inside
the 10% margin of its repair: read on the global route at SS,
``u_broadcast/_1259_/Y`` at 253.5 ps (routed 386.6), ``u_register_bus/_1306_/Y``
at 205.3 ps (routed 368.9), ``place3041/A`` at 186.8 ps (routed 344.9). A
larger margin at the global route would have to be about 45% to cover
them; the ECO's repair on the extracted wires is the place for them.

The shift-mode misses are the scan inputs into the partitions
(``scan_in[1]`` into ``u_chain0/scan_in[1]``): the partition's view asks
for 178.8 ps of hold at the pin at SS, and the top's path (input buffer,
one placement buffer, 39.7 fF of wire) gives 165 ps behind an input delay
taken at the partition clock pin's early arrival (417.2 ps) against a
late capture arrival of 474.8 ps. The tree step's shift-mode repair
(``mode_hold.tcl``, placed estimate) had met shift-mode hold (+8.9 ps
worst) and left no buffer on that path.

Run 14g: the ECO's shift-mode pass on run 14's top, estimated on placement
--------------------------------------------------------------------------

The shift-mode pass of ``eco-top`` on the functional pass's routed result
of run 14f (which had stopped there on ``RSZ-0074``), with the nets that it
changes estimated on their placement (``CHAMOIS_ECO_PARASITICS =
placement``, 2 threads for the repair, 4 for the route)::

  CHAMOIS eco_before_shift: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -25.8 ps
  [INFO RSZ-0046] Found 85 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -64.537 | -180.025 | u_chain0/scan_in[0]
  [INFO RSZ-0032] Inserted 20 hold buffers.
  CHAMOIS eco_shift: 186 nets to route again

The repair ran through. Its detailed route took 1 h 58 min at 4 threads
in one session (09:08 to 11:10): 2,747 markers after the first pass and
888 after the second, each of these two passes about 32 minutes and 2 h 8
min of processor time, as much as the first pass of the top's whole
detailed route (trial 16b: 2 h 9 min), then 0 at the 21st pass. So the
router takes up the whole top again in its first two passes, however few
nets the ECO touched, and a pass of the ECO costs about a whole detailed
route. Read on its own extraction::

  CHAMOIS eco_after_shift: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -21.2 ps

with, at the fast corner, ``u_chain0/scan_in[3]`` at -21.2 ps,
``u_chain0/scan_in[1]`` at -6.3 ps and ``u_scheduler/frame_next[18]/SI`` at
-7.9 ps. The placed estimate of the new buffers' nets (about 200 um from
the west column to partition 0's scan inputs) was short by up to 31 ps
against the repair's 10 ps margin. The pass now runs end to end on a
routed ECO database, but does not close shift-mode hold.

Trial 16d: trial 16b's settings and the clock wire bound (main's settings)
---------------------------------------------------------------------------

``CHAMOIS_CORE_BALANCE = entry``, ``CHAMOIS_SE_PORT = scan_enable`` and
``CHAMOIS_CLOCK_WIRE_UM = 80``, the top's configuration from 14cc221::

  CHAMOIS tree: 44 leaves wider than 40 um cut, 51 leaf buffers added, 3 wire buffers below leaves removed
  [INFO RSZ-0047] Found 24 long wires.
  [INFO RSZ-0048] Inserted 39 buffers in 24 nets.
  CHAMOIS tree (placement): 4 delay buffers on the core mux's functional input; core tree mean 909.5 ps before and 982.7 ps after (1869 of 3501 sinks); strip port registers 974.0 to 994.5 ps, mean of both trees' sinks 940.7 ps before and 979.8 ps after
  [INFO RSZ-0032] Inserted 5186 hold buffers.            (tree step)
  [INFO RSZ-0032] Inserted 622 hold buffers.             (shift mode, mode_hold.tcl)
  [INFO RSZ-0032] Inserted 372 hold buffers.             (global route, from -30.3 ps on 228 endpoints)

Tree step 3 min 52 s, global route 6 min 34 s, detailed route 2 h 4 min at
5 threads (12.4 GB; 1 marker from its 20th to its 26th pass, 0 at the
27th). Timing sign-off on the routed top::

  OPEN  slack        40 of 45 items passed
        fail hold/func/FF: -0.008746 ns, u_receive/rx_delayed[188]$_DFF_P_/QN to u_receive/chain_rx_data[191]$_DFFE_PP_/SI; 9 of 8000 endpoints miss
        fail hold/shift/SS: -0.08065 ns, scan_in[3] to u_chain0/scan_in[3]; 42 of 11594 endpoints miss
        fail hold/shift/TT: -0.06882 ns; 3 of 11594 endpoints miss
        fail hold/shift/FF: -0.058297 ns; 11 of 11594 endpoints miss
  OPEN  electrical   16 of 19 items passed
        fail slew/func/SS: 31 pins over; worst u_register_bus/_1321_/Y 0.3944 ns (at most 0.32)
  clocks: every item passes
        port_skew/func/SS/clk: 0.04133 ns (at most 0.05086), u_test_control/strip_rst_n$_DFF_P_/CLK at 0.9746, mean 0.9333; 0 of 582 port registers over
        port_skew/func/TT/clk: 0.0365 ns; port_skew/func/FF/clk: 0.03424 ns
        slew/func/TT: 28.44 ps (at most 60); 0 of 3604 pins over

Setup is met in every mode and corner. The picture of the routed block is
runs/chamois_block_16d.png (trial 16b's, runs/chamois_block_16b.png).

The two routed trials agree: with the core tree delayed on its entry, the
clocks check passes (port skew 40.7 and 41.3 ps at SS, clock slew 30.5 and
28.4 ps), and what is left open at the top is hold on a few functional
endpoints (-12.3 and -8.7 ps at FF, 9 each), shift-mode hold on the scan
inputs into the partitions (-79.0 and -80.7 ps at SS) and 40 and 31 slew
pins (386.6 and 394.4 ps), for which the repair on the extracted wires
(eco-top) is the stage in the flow, as yet outside make signoff.

Why the tree step's shift-mode repair passes the scan inputs
------------------------------------------------------------

Trial 16d's tree-step database (after ``mode_hold.tcl``), read as that
step reads it (shift constraints, placed estimate, clock wires on M5), at
SS::

    0.6  401.1 ^ u_chain0/clk (chamois_chain)
    0.0  401.1 v input external delay
    6.0  407.1 v scan_in[3] (in)
  172.3  656.6 v u_chain0/scan_in[3] (chamois_chain)
  165.4  629.3   library hold time
          27.4   slack (MET)

The placed estimate gives the last wire, about 200 um from the west column
to partition 0's pin, 172.3 ps, with the platform's average signal wire
(32 ohm a micron); routed, the wire runs mostly on M6 (12 ohm a micron) and
the whole data path takes about 165 ps (trial 16b: 75.1 ps on the last
wire). So the placed estimate is pessimistic for the long nets' delay, which
hides their hold misses, and the tree step's shift-mode repair leaves them.
(The order of the estimate and the constraints in that session changes
nothing here: read either way, the same 27.4 ps.) The global route's
estimate sees them (trial 16e: -74.7 ps), which is why the repair there was
tried; its crawl in the west column is the obstacle left.

Trial 16b's ECO: the functional pass on the routed top
------------------------------------------------------

The functional pass of the ECO (``eco.tcl`` and ``eco_route.tcl``, as
``eco-top`` runs them, at 4 threads) on trial 16b's routed top, then the
finishing step and the timing sign-off::

  CHAMOIS eco_before: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -12.3 ps
  [INFO RSZ-0034] Found 32 slew violations.
  [INFO RSZ-0038] Inserted 10 buffers in 29 nets.
  [INFO RSZ-0046] Found 151 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 203 hold buffers.
  CHAMOIS eco: 654 nets to route again
  CHAMOIS eco_after: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS 0.0 ps

Repair 11:13 to 11:15, detailed route 11:15 to 12:49 (1,977 markers after
its first pass, 0 at its 11th). Timing sign-off on the result::

  OPEN  slack        42 of 45 items passed
        fail hold/shift/SS: -0.078913 ns, scan_in[1] to u_chain0/scan_in[1]; 48 of 11594 endpoints miss
  OPEN  electrical   16 of 19 items passed
        fail slew/func/SS: 25 pins over; worst u_register_bus/_1318_/Y 0.3674 ns (at most 0.32)
  clocks: every item passes

Functional hold at every corner is met (before: -12.3 ps at FF on 9); the
shift-mode misses are as before, for the shift pass was not run; slew pins
40 -> 25. The 25 pins keep their slews to the picosecond
(``u_register_bus/_1318_/Y`` 367.4 ps before and after), and the flow's
own extraction of the result gives each of them the same slew as the
sign-off. The repair's ``repair_design`` reported 32 slew violations and
buffers on 29 nets, yet left these pins as they were; why was not read
(whether it judged them on the global route's estimate, which it builds
before the extraction is read in, or could not place a buffer on nets
that run over the partitions).

The finishing step then stopped on the power grid's connectivity::

  [WARNING PSM-0039] Unconnected instance u_meter/hold10691/VDD at location (32.805um, 9.720um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

The incremental legalisation had left 11 of the new hold buffers in the
resizer's R0 on rows that run mirrored (MX), so their supply pins missed
their rails; the routed copy before the ECO has no such cell. From this
commit ``eco.tcl`` turns every cell whose orientation is not its row's to
the row's after the incremental legalisation. Applied to the ECO's
database, it turned the 11 cells and left none mismatched, with
``check_placement`` clean; no ECO has yet been routed with it. (The
timing sign-off above read the database with the 11 cells as placed; their
timing does not depend on the orientation.)

Trial 16e: a shift-mode hold repair on the global route
--------------------------------------------------------

Trial 16d's settings, and ``grt_mode_hold.tcl`` after the flow's global
route: hold repaired again in shift mode's constraints on the global
route's parasitics, before the detailed route. Run first on a copy of
trial 16d's global route, it met 81 endpoints with 101 buffers in under a
minute::

  worst slack min -25.91
  [INFO RSZ-0046] Found 81 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 101 hold buffers.
  worst slack min 9.02

In trial 16e's own flow it started at -74.7 ps on ``u_chain0/scan_in[2]``,
whose input buffers stand in the west column, logged a legalisation of the
whole top (20,486 cells) after its first iteration and made no progress in
10 minutes; the trial was stopped. A form that estimated only the changed
nets on their placement, over the global route's parasitics of the rest,
could not be built in the session: the global route's estimate cannot be
written out to be read back under another estimate::

  [INFO RCX-0134] Can't execute write_spef command. There's no extraction data.

The repair stays in the flow switched off (``CHAMOIS_GRT_SHIFT_HOLD``).

Why the repair legalises the whole top there is not read. The column is
not full by area: on trial 16d's global route the cells that lie wholly in
its 11.88 um cover 284.7 um2 of its 4,192 um2 (6.8%; 4,275 cells, 2,574 of
them tap cells; the register port's cells take 122.6 um2). Whether its rows are cut by the power grid or by the
keep-outs beside the partitions is the next thing to read.

Trial 16f: the partition views' input-edge budget, with trial 16d's settings
-----------------------------------------------------------------------------

The partition's views written again from run 14's routed partition with
``CHAMOIS_VIEW_INPUT_SLEW_PS = 160`` (``make -f flow/flow.mk
abstract-chain``)::

  CHAMOIS view: 107 data inputs taken at a 160 ps edge for setup
  CHAMOIS view: 109 data input pins limited to 160 ps, 1 clock pins left alone

and the top built on them with trial 16d's settings. The tree step put 7
buffers on the core mux's input (strip port registers 1,001.4 to 1,021.8
ps on the placed estimate, against 974.0 to 994.5 ps in trial 16d). The
global route's repair of slews found 38 nets over, put 48 buffers on them,
and the legalisation after it could not place one of them::

  [INFO RSZ-0034] Found 38 slew violations.
  [INFO RSZ-0038] Inserted 48 buffers in 38 nets.
  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  u_register_bus/wire12870
  [ERROR DPL-0036] Detailed placement failed.

The flow stopped there (the platform's global route step legalises with
the default reach of 100 rows, not the flow's 200). The edge budget, the
cure for the flat-timing miss on the partitions' reset, therefore still
has no routed trial; the buffer's place was not read, since the step
wrote no database on failure.

Both modes in one session: a probe for a single ECO pass
---------------------------------------------------------

An ECO that repairs functional and shift-mode timing in one pass would
need one detailed route instead of two. The installed timer has modes and
scenes (``read_sdc -mode``, ``define_scene``, ``set_mode``). A session on
trial 16b's ECO result read the functional constraints, then the shift
constraints into a mode of their own, and stopped there::

  Error: chamois_shift.sdc, 109 scan_in[0] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

after which the functional scenes held no constraint. The port budgets
that both modes set on the same scan inputs, each against its own clock
arrival, do not yet go into two modes of one session; nothing further was
tried.
