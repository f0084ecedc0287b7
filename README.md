# Chamois-SIC

Chamois-SIC is the digital self-interference canceller of an 8T8R full-duplex
radio unit. Each of the eight receive chains subtracts a 24-tap complex FIR
replica of the eight transmit streams, with three taps and one coarse delay per
transmitter, and adapts the taps by QR-decomposition RLS computed in CORDIC
units. The design is one hardened partition, `chamois_chain`, placed eight
times under the top level `chamois`, in ASAP7 at 983.04 MHz.

**The top of the current RTL is laid out but not signed off.** The RTL at
ad88832 mends six faults found after its freeze (design review, rows 21 to
26). Run 25 laid out both levels of it from a fresh clone
(runs/signoff_9409aa7.rst). The partition `chamois_chain` gives `SIGNOFF
PASS` (28 checks, at 9409aa7); run 26 gave the same figures and failed
only the RTL comparison, a tool row of signoff/pending. The top `chamois` was routed, repaired by
its ECO and finished, and its sign-off at be2000f gives `SIGNOFF FAIL`
on slack, clocks and electrical, with its drc check unfinished when the
session ended; a threshold-voltage ECO aimed at those misses (`vt-top`,
188afbc) has not yet run on a top. No top has yet been signed off: run 20 (4ed594b), the last
finished top of the RTL before the mends, failed on electrical alone, and
its layout and release 1.0 (58c2f35) hold the six faults. See "Status".

![The whole block: the west column (register port purple, test control cyan), the south strip, and the cells of the eight partitions coloured by unit (run 25, partition at 9409aa7 and top at be2000f, final databases)](runs/chamois_block_9409aa7.png)

## Targets and results

Figures name the run that gave them (runs/runs.rst) and the commit. Run
25 is the layout of the current RTL (ad88832) at both levels; figures of
run 20 (4ed594b) and earlier are of the RTL before the design review's
rows 21 to 26, and are named as such.

| Target (requirements) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sample interval | 32 cycles | 32 | bench workload, cb6f54d; sign-off bench, run 13 | met (RTL) |
| Update interval | 1,024 cycles | 1,024 | bench workload, cb6f54d; sign-off bench, run 13 | met (RTL) |
| Weight flush interval | 16,384 cycles | 16,384 | bench workload, cb6f54d; sign-off bench, run 13 | met (RTL) |
| Receive to cancelled latency | 10 cycles | 5 | bench workload, cb6f54d; sign-off bench, run 13 | met (RTL) |
| Residual against floating point | within 1 dB | 0.24 to 0.35 dB over five channels | model check, fadee38 | met (model) |
| Partition size | about 76,000 cells at ROTATION_CYCLES = 2 (sign-off limit 152,000), corrected from the first estimate of 26,000 because the rotation unit alone maps to about 27,000 cells at this clock | 76,437 synthesized cells, 69,001 logic cells at sign-off | run 25 sign-off, 9409aa7 | within the sign-off limit |
| Setup, slow corner, every mode | 0 ps | partition +10.1 ps at SS; top -20.6 ps at SS in func and capture on 21 input ports into the strip's input registers (TNS -170.2 ps), after one ECO round; own flat timing of both netlists: setup -39.7 ps at SS in func and capture from the top's reset into partition 0 (run 18's -33.3 ps on the previous RTL is the best of three attempts) | run 25, 9409aa7 (partition) and be2000f (top) | partition met; **top open** (listed); flat timing open (listed) |
| Hold, every corner | 0 ps | partition +6.1 ps at FF; top -10.5 ps at FF in shift on 3 endpoints (the register bus into partition 7's configuration data), met in func and capture; own flat timing: hold -17.6 ps at FF in func and capture (a partition's BIST result into the register bus) | run 25, 9409aa7 (partition) and be2000f (top) | partition met; **top open** (listed); flat timing open (listed) |
| Clock skew and slew | port skew 50.9 ps (5% of the period), clock slew 60 ps at TT | partition port skew 21.0 ps and clock slew 40.8 ps, 15 of 15 clock items; top 22 of 24 items, port skew 58.1 ps at SS in func and capture on one of 582 port registers (u_test_control/settle[3]) | run 25, 9409aa7 (partition) and be2000f (top) | partition met; **top open** (listed) |
| Slew 320 ps, load 23.04 fF | every pin | partition: none over; top: one pin over at SS in every mode, hold12461/Y at 346.5 ps, a buffer that the ECO's shift pass added after its slew step; load within its limit at both levels | run 25, 9409aa7 (partition) and be2000f (top) | partition met; **top open** (listed) |
| SLVT share per level | 28% | partition 17.0%, top 4.7% of standard-cell area | run 25 own checks, be2000f | met |
| Partition utilization | 54% | 54.0% routed (cells and macros over the core; 53.97% at sign-off) | run 25 own checks, be2000f | met, outline frozen |
| Top channels | 12 um | widest 11.880 um (west column), 25 gaps measured | run 25 own checks, be2000f | met |
| Static IR drop | 3% at 1.25x power (2.0% top, 0.4% partition) | partition 0.32% in func, 0.12% in shift; top 1.62% VDD and 1.55% VSS in func, 0.70% VDD and 0.91% VSS in shift with the partitions' power counted (221.8 mW) | run 25, 9409aa7 (partition) and be2000f (top) | met |
| Scan chains | 34, within 10% | own chain check on run 25's final databases: 32 partition chains of 3,318 to 3,319 flops, the top's two of 1,799 with lockup latches, 45.8% apart; the shift simulation through all 34 chains of the final netlists passes, and fails on its spoiled run | run 25 own checks, be2000f | miss across the levels: the top would need at least 5,976 scan flops against its 3,598, which only padding would give |
| BIST on 48 macros, gate level | pass | gatesim passes at both levels in run 25 (24 of 24 each); the own BIST check on run 25's final netlists passes (48 macros, then the planted stuck bit found at chain 6, macro 3, word 45) | run 25 sign-off and own checks, 9409aa7 and be2000f; runs 18 and 20 | met |
| Memory BIST catches a planted stuck bit | caught with its address | caught (bench run bist) | cb6f54d | met (RTL) |

## Status

The RTL stands at ad88832 (specification, RTL freeze). Its changes after
the freeze at 9948327 mend six faults at the register port, in BIST, in
the overrun flag, in the first frame after a clear and twice in the update
count; the design review (rows 21 to 26) gives each with the bench run
that fails without the change (`reset_min`, `bist`, `overrun`,
`clear_samples`, `frame_end`; tb/README.rst). The twelve runs of the
self-checking testbench pass bit for bit against the reference model. The
partition outline is fixed at 81.648 x 341.010 um.

The last finished layout of each level:

| Level | RTL | Run, commit | Sign-off |
|---|---|---|---|
| `chamois_chain` | current (ad88832) | run 25, 9409aa7; run 26, 188afbc | `SIGNOFF PASS`, 28 checks (run 25); `SIGNOFF FAIL` on the RTL comparison alone, a tool row of signoff/pending (run 26) |
| `chamois` | current (ad88832) | run 25, be2000f | `SIGNOFF FAIL` on slack, clocks and electrical; drc unfinished |

Run 25 (runs/signoff_9409aa7.rst) laid out the current RTL from a fresh
clone. The partition's flow ran whole in 2 h 08 min on 12 threads, with
every stage figure equal to run 24's, and its sign-off gave `SIGNOFF
PASS`: setup +10.1 ps at SS, hold +6.1 ps at FF, port skew 21.0 ps, clock
slew 40.8 ps, utilization 53.97%, IR drop 0.32% (0.12% in shift). Its RTL
comparison, which in runs 19 to 24 failed inside the whole sign-off and
passed alone, passed inside it (2,060 s).

The top's flow on run 25's partition views took 2 h 29 min on 12 threads
(02:12 to 04:41 UTC): its global route had no overflow, its detailed route
ended its 20 iterations with one marker in the south strip, its ECO moved
the cell beside that marker, and the ECO's route ended with no violation.
Its sign-off at be2000f gives `SIGNOFF FAIL` on three checks; its drc check had not
ended when the session stopped, and the machine that held the run was
replaced, so its databases and logs are gone:

- slack: setup -20.6 ps at SS in func and capture on 21 of 8,044
  endpoints, every one an input port into the strip's input registers
  (`tx_data` into `u_broadcast/tx_pins`, `rx_data` into
  `u_receive/rx_pins`). These paths carry chains of up to eleven hold
  buffers, while their hold slack at FF is +53 to +88 ps in func and in
  shift (own probe in OpenROAD on the sign-off's extraction, two
  endpoints); the ECO's setup repair removed one buffer and stopped
  (RSZ-0062). Hold -10.5 ps at FF in shift on 3 of 11,650 endpoints
  (`u_register_bus/forward_wdata` into `u_chain7/cfg_wdata`, behind one
  buffer that drives two partitions).
- electrical: one pin over the 320 ps slew limit at SS in every mode,
  `hold12461/Y` at 346.5 ps, a BUFx2 that the ECO's shift pass put on
  `u_chain0`'s `scan_in[0]` after the ECO's slew step had run.
- clocks: port skew 58.1 ps at SS in func and capture (limit 50.9 ps) on
  one of 582 port registers, `u_test_control/settle[3]`.

The threshold-voltage ECO after the top's ECO (`vt-top`, 188afbc; see the
flow's parts below) is aimed at all four: the input paths' hold buffers
are BUFx2 cells of the slowest threshold voltage (R), and each of the
misses is a few picoseconds against the 7 to 12 ps that one step of
threshold voltage moves such a cell at SS. It has been tried on run 26's
routed partition only (setup -8.8 to +5.1 ps with 9 cells swapped), not
on a top.

Run 26 (runs/signoff_188afbc.rst) laid out the partition again from a
fresh clone on a machine at about half the speed (3 h 50 min), with every
figure equal to run 25's. Its sign-off at 188afbc gave `SIGNOFF FAIL` on
the RTL comparison alone, which failed inside the whole sign-off as in
runs 19 to 24 and passed alone before, so its tool row is back in
signoff/pending. Run 26's top flow reached its detailed route and was
stopped when the session ran out; it has no routed top.

**Release 1.0 is 58c2f35**, on run 14 (runs/signoff_58c2f35.rst), from
the RTL as frozen at 9948327, before the six mends. Under the release bars
the partition gives `SIGNOFF PASS` and the top `SIGNOFF FAIL` on its then
open items (slack, clocks and electrical), so release 1.0 hands off a
signed-off partition and a top that is not signed off.

The flow (flow/README.rst) has these parts beyond the installed flow's
own steps at the top, each decided by a routed trial (runs/trials_*.rst):

- The top's clock tree: the core tree delayed as a whole on its mux's
  functional input towards the strip's port registers, the scan enable
  through a tree of buffers, leaves cut through the tree builder's wire
  buffers, and no clock wire over 80 um (trial 16d,
  runs/trials_0a41bb1.rst).
- The top's placement at a density of 0.45, which thins the south strip
  under the partitions' pins (trial 23a, runs/signoff_7e4f776.rst).
- The top's detailed route stops after 20 iterations
  (`TOP_ROUTE_ITERATIONS`), and the ECO moves the cells beside the markers
  that it leaves four sites west and routes their nets again
  (`CHAMOIS_ECO_MARKER_SHIFT_SITES`; runs/signoff_7ce4079.rst and
  runs/signoff_9409aa7.rst). The routes of runs 23, 24 and 25 left their
  last markers in one patch of the south strip under slice 1's pins (x 100
  to 120 um, y below 10 um), where the input paths' hold buffers are
  densest.
- The top's threshold-voltage ECO (`vt-top`, flow/scripts/vt_swap.tcl)
  on the ECO's routed database and extraction: cells are swapped for their
  twins of another threshold voltage, which have the same outline, pins
  and metal, for slew, port skew, setup and hold, one session for each
  mode, and nothing is routed again. Tried on run 26's routed partition
  (runs/signoff_188afbc.rst); it has not yet run on a top.
- The top's ECO stage (`eco-top`) on the routed and extracted database: a
  functional pass (marker step, slew step, setup and hold repair) and a
  shift-mode pass for hold that reads the functional pass's database,
  then one detailed route of the changed nets, which the installed router
  takes as a route of the whole top (trials 16b, 17b and 17c,
  runs/trials_0a41bb1.rst and runs/trials_85bf8d1.rst). Only the cells
  that it adds or changes are legalised, and new cells take their rows'
  orientation.
- The ECO's slew step: the driver of a pin over 90% of the slew limit on
  the extracted wires is sized up one step at a time (trial 17d,
  runs/trials_dbf9744.rst), and a wire-dominated net, whose worst sink is
  more than a quarter of the target above its driver's output, is split
  at its far sinks by a buffer at their centroid instead (trial 20a,
  runs/trials_slew_split.rst).

In the flow but switched off, each with the trial that decided it and the
commit at which it ran; none is part of make signoff or CI:

- An input edge budget for the partition's views (160 ps): in trial 16f
  (0a41bb1) the top's global route buffered 38 nets into the partitions'
  pins and could not legalise one of the buffers (DPL-0036), so it has no
  routed trial (flow/README.rst, "Partition input edges";
  runs/trials_0a41bb1.rst).
- The core tree's balance by branches (runs 15a to 15i at 9a4f408,
  runs/trials_9a4f408.rst and runs/trials_0a41bb1.rst).
- A shift-mode hold repair on the global route (`CHAMOIS_GRT_SHIFT_HOLD`):
  in trial 16e (0a41bb1) it crawled on the scan inputs' buffers, and in
  trial 17a (85bf8d1) it ran in 3 minutes but moved functional hold by 25
  ps of clock estimate. The shift-mode repair after the tree on the
  fastest wire (`CHAMOIS_HOLD_WIRE`) moved the register port's hold by up
  to 80 ps of clock estimate before the route (trial 17a;
  runs/trials_0a41bb1.rst and runs/trials_85bf8d1.rst).
- Slew targets of their own for named input pins
  (`CHAMOIS_ECO_SLEW_PINS`): for the partitions' inputs at 100 ps the flat
  timing got worse once routed (trial 17e at dbf9744,
  runs/trials_dbf9744.rst), and a sizing step after the hold repair
  (`CHAMOIS_ECO_HOLD_SIZE`, trial 17d at dbf9744).
- One site of space on each side of the south strip's cells after the tree
  (`CHAMOIS_STRIP_PAD_SITES`, flow/scripts/strip_spread.tcl): in trial 24b
  (7fb4e20) the global route's repair on the spaced strip did not end in
  25 minutes (runs/signoff_7ce4079.rst).

Open items:

- The top of the current RTL: its sign-off fails slack, clocks and
  electrical (run 25, above; signoff/pending gives each figure).
- The partition's RTL comparison inside the whole sign-off (run 26):
  a tool row of signoff/pending, with the same check alone as its
  stand-in.
- Chain lengths across the levels: the partitions' 32 chains hold 3,318
  to 3,319 flops and the top's two 1,799 (45.8% apart), against the
  specification's 10%; only padding the top with scan flops would close
  it (signoff/pending, `chains`).
- Flat timing of both netlists (own check, run 25): setup -39.7 ps at SS
  from the top's reset into partition 0's boundary registers, where the
  top's sign-off, timed by the partition's Liberty view, gives the path as
  met, and hold -17.6 ps at FF on a partition's BIST result into the
  register bus; run 18's -33.3 ps, on the previous RTL, is the best setup
  figure of three attempts (signoff/pending, `timing`).
- The partition netlist of the current RTL needs a core of 26,988 um2 by
  the floorplan check's allowance, 0.2% more than the frozen outline's
  26,935 um2; the rotation core, with its RTL unchanged, synthesized 30
  um2 larger than in run 22. The routed utilization, 53.97% against 54%,
  is judged by the own utilization check (signoff/pending, `floorplan`;
  flow/README.rst).
- The memories are the kit's abstract models, with no layout and a typical
  Liberty view only (doc/integration.rst).

`signoff/pending` lists every open item with its figure.

The partition's planned size is corrected to 76,000 cells at
ROTATION_CYCLES = 2, with a locked ceiling of 152,000; the specification
(Partition size) and the run record "Rotation unit at one and two cycles an
element" give the reason and the frame budgets at three and four cycles that
rule out a smaller rotation unit. The top's locked figure stays at 24,000
cells against the requirements' estimate of about 12,000, and the bars are
applied as locked.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks (`.ci/run` calls it) |
| `make bench` | the top-level testbench on the RTL through the sign-off command |
| `make units` | the unit tests of the CORDIC units, the sequencer and the BIST |
| `make vectors` | regenerates the bench vectors in `tests/cases` from the reference model |
| `make model-check` | the reference model's self-tests and the 1 dB comparison with floating point |
| `make place-chain`, `make place-top` | the flow through global placement at each level |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs the sign-off command on each and then the project's own checks (doc/measurements.rst), and ends with a table of verdicts; `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make signoff-release` | the sign-off command's release bars at both levels on the databases that `make signoff` built, after a recorded run |
| `make views` | writes the hand-off views of both levels from their final databases into `build/views/<level>/` (also part of `make signoff`); `make check-views` reads them back against the databases |

The project needs the machine's installed tools: the sign-off command
`signoff` (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator,
Icarus Verilog and Python 3 with NumPy. `build/` holds every generated file
and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the frame schedule, word lengths,
  clocks, resets, modes and BIST.
- `doc/interface.rst`: ports, registers and the outcome of colliding requests.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: integration notes for the chip top (power entry,
  clocks, resets, test, port budgets, views and open items).
- `doc/scan.rst`: scan insertion, chains and the shift simulation.
- `doc/chamois_pins.csv`, `doc/chamois_chain_pins.csv`: pin order of each
  level, generated by scripts/pin_order.tcl from the routed databases.
- `flow/README.rst`: floorplan, power grid and the derivation of their sizes.
- `runs/`: the table of runs and a record of each run that decided something.
