# Chamois-SIC

Chamois-SIC is the digital self-interference canceller of an 8T8R full-duplex
radio unit. Each of the eight receive chains subtracts a 24-tap complex FIR
replica of the eight transmit streams, with three taps and one coarse delay per
transmitter, and adapts the taps by QR-decomposition RLS computed in CORDIC
units. The design is one hardened partition, `chamois_chain`, placed eight
times under the top level `chamois`, in ASAP7 at 983.04 MHz.

The partition `chamois_chain` is signed off (`SIGNOFF PASS`, also under
the release bars, runs 13 and 14, and again in the whole runs 18 and 20).
The top `chamois` is **not signed off**: in run 20, the last whole `make
signoff`, it failed one check, electrical, on eight slew pins of one net
(322.6 ps against 320 ps); every slack, clock, DRC, LVS and IR item
passed. See "Status" below.

![The whole block: the west column (register port purple, test control cyan), the south strip, and the cells of the eight partitions coloured by unit (run 14 at 58c2f35, final databases)](runs/chamois_block_58c2f35.png)

## Targets and results

Figures name the run that gave them (runs/runs.rst) and the commit.

| Target (requirements) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sample interval | 32 cycles | 32 | bench workload, cb6f54d; sign-off bench, run 13 | met (RTL) |
| Update interval | 1,024 cycles | 1,024 | bench workload, cb6f54d; sign-off bench, run 13 | met (RTL) |
| Weight flush interval | 16,384 cycles | 16,384 | bench workload, cb6f54d; sign-off bench, run 13 | met (RTL) |
| Receive to cancelled latency | 10 cycles | 5 | bench workload, cb6f54d; sign-off bench, run 13 | met (RTL) |
| Residual against floating point | within 1 dB | 0.24 to 0.35 dB over five channels | model check, fadee38 | met (model) |
| Partition size | about 76,000 cells at ROTATION_CYCLES = 2 (sign-off limit 152,000), corrected from the first estimate of 26,000 because the rotation unit alone maps to about 27,000 cells at this clock | 75,377 synthesized cells, 76,797 placed, 67,949 logic cells at sign-off | runs 13 and 14 sign-off, be08e4b and 58c2f35 | within the sign-off limit |
| Setup, slow corner, every mode | 0 ps | partition +4.8 ps at SS; top met at every corner and mode in its whole sign-off with the ECO (runs 18 and 20); the own flat timing of both netlists finds -38.4 ps at SS in func and capture on the top's reset into partition 0 (run 18: -33.3 ps, the best; run 17: -36.0 ps, run 14: -44.9 ps); three attempts (the repair on the global route's wires, the view edge budget, the ECO's input sizing) have not met it | run 20, 4ed594b | met in each level's sign-off; flat timing open (listed) |
| Hold, every corner | 0 ps | partition +9.8 ps at FF; top with the ECO met in every mode and corner (worst +5.7 ps at SS in shift, +7.0 ps at FF in func); flat timing -2.1 ps at FF in func and capture (one partition output into the register bus) and -26.6 ps at FF in shift (the register port's read data, counted from a reference flop that moves when the partitions' flops join the shift clock's mean) | run 20, 4ed594b | met in each level's sign-off; flat timing open (listed) |
| Clock skew and slew | port skew 50.9 ps (5% of the period), clock slew 60 ps at TT | partition 13.8 ps and 18.4 ps; top: the clocks check passes 24 of 24 items in its whole sign-off with the ECO | run 14, 58c2f35 (partition figures); runs 18 and 20, ef93a7a and 4ed594b | met at both levels |
| Slew 320 ps, load 23.04 fF | every pin | partition: none over; top: 8 pins over at SS in every mode, worst 322.6 ps, all sinks of one net (u_meter/_2493_, 31 meter cells along the south strip), whose driver the ECO sized up and whose route the ECO's route made 43 ps slower at the far sinks; run 18: none over; load within its limit at both levels | run 20, 4ed594b | **open at the top** (run 20): the next work |
| SLVT share per level | 28% | partition 18.5%, top 6.1% | run 20 own checks, 4ed594b | met |
| Partition utilization | 54% | 53.9% routed (cells and macros over the core) | run 20 own checks, 4ed594b | met, outline frozen |
| Top channels | 12 um | widest 11.880 um (west column), 25 gaps measured | run 20 own checks, 4ed594b | met |
| Static IR drop | 3% at 1.25x power (2.0% top, 0.4% partition) | partition func 0.32% VDD and 0.31% VSS, shift 0.12%; top func 1.77% VDD and 1.64% VSS, shift 0.77% VDD and 0.93% VSS with the partitions' power counted (run 18); run 20: the same worst figures, top 1.77% in func and 0.93% in shift, partition 0.12% in shift | runs 18 and 20 sign-off, ef93a7a and 4ed594b | met at both levels |
| Scan chains | 34, within 10% | 32 partition chains of 3,318 to 3,319 flops; the top's two chains 1,789 and 1,790, with lockup latches; shift simulation through all 34 chains passes (3,383 shift cycles) | runs 18 and 20 own checks, ef93a7a and 4ed594b | miss across the levels: the top would need at least 5,976 scan flops against its 3,579, which only padding would give |
| BIST on 48 macros, gate level | pass | the own check passes on run 18's final netlists (48 macros, then the planted stuck bit found at chain 6, macro 3, word 45); gatesim passes at both levels (18 of 18 each) | runs 18 and 20 own checks and sign-off, ef93a7a and 4ed594b | met |
| Memory BIST catches a planted stuck bit | caught with its address | caught (bench run bist) | cb6f54d | met (RTL) |

## Status

The RTL is frozen at 9948327 (doc/plan.rst, RTL freeze). It passes its
self-checking testbench bit for bit against the reference model at both
levels, with line and branch coverage above 99% and mutation checks at both
levels. The partition outline is fixed at 81.648 x 341.010 um.

**Release 1.0 is 58c2f35**, on run 14 (runs/signoff_58c2f35.rst): `make
signoff SIGNOFF_ARGS=--record` at 58c2f35 from a clean checkout. It rebuilt
both levels to GDS and views, signed each off whole and ran the own checks;
its BIST and shift rows, stopped with make signoff for a CI trial, ran
again on its databases with their own commands and passed, and its views
row passed by hand with the -j1 fix below. Under the release bars
(`signoff run signoff/NAME.toml --release`) the partition gives `SIGNOFF
PASS` (30 passed) and the top `SIGNOFF FAIL` with 28 passed: slack, clocks
and electrical fail, its three listed open items, which the release bars do
not take as pending. So release 1.0 hands off a signed-off partition and a
top that is not signed off.

`chamois_chain`: `SIGNOFF PASS` with 29 checks passed, and `SIGNOFF PASS`
under the release bars (30 passed, its figures compared with the record).
Its figures repeat run 13's to the picosecond.

`chamois`: `SIGNOFF OPEN` with 27 checks passed (among them DRC, LVS,
routing, crossings, IR drop, power, gatesim, coverage, mutants and the
partition's level); slack, clocks and electrical are open, each on the
pending list with its figure. Setup is met in every mode. Against run 13:
hold at FF -43.9 to -10.7 ps, slew pins 217 to 43, clock slew 160.7 to
127.5 ps; port register skew rose from 70.9 to 98.1 ps, and shift-mode hold
is now on partition 0's scan inputs (-65.3 ps at SS). The own flat timing
of both netlists fails setup by 44.9 ps (run 13: 107.9 ps) on the top's
reset into partition 0: the slow edge that the top gives the partition's
rst_n pin slows the partition's hold buffer behind it, and neither level's
timing sees it (runs/trials_58c2f35.rst).

The views row of run 14 read the views back while they were being written
(its sub-make inherited make signoff's -j4); 55913ae runs it with -j1, and
run by hand that way on run 14's databases it passed, negative tests too.

Run 18 (`make signoff SIGNOFF_ARGS=--record` at ef93a7a, the first whole
run with the top's ECO; runs/signoff_ef93a7a.rst) was ended by the stop of
its session during the top's DRC decks. The partition signed off again
(`SIGNOFF PASS`, 29 passed). At the top, every slack, clock and
electrical item passed in the whole sign-off: setup met in every mode and
corner, hold met (worst +0.06 ps at SS in shift, +9.7 ps at FF), clocks 24
of 24, no slew or load pin over its limit, IR drop 1.77% VDD and 1.64%
VSS in func. Slack and electrical still failed, only because their pending
rows had nothing left under them; both rows are off the list (887abbb,
b7d353a). LVS, routing, IR drop, gatesim, mutants and the other checks that
reported passed; 187 of the 512 DRC windows had reported at the stop, and
the decks, run again alone on its final top with `--only drc`, passed (3
of 3 items). Of the own
checks, views, fourstate and shift passed (all three run after the stop
with their own commands), and flat timing failed as listed (setup
-33.3 ps at SS, hold -3.0 ps at FF in func and capture, -21.8 ps at FF in
shift). The BIST row passed too; its Verilator build took 3,490 s, and
without Verilator's data-flow graph optimisation (1bab9c9) 470 s, with the
same result.

Run 18's make signoff would not have fitted a session: 5 h 8 min to the
end of the top's flow, then the own checks one after another behind the
top's sign-off. Since a58806c the own checks run in three lanes beside the
top's sign-off, which takes 10 cores for its DRC windows, and the ECO's
route strips every blocked pin's nets in its first session (runs 13 to 18
lost a 17-minute session to a second stop). Run 19 is make signoff at
1bab9c9, started at 02:37 UTC on 2026-12-27. Its partition flow took
2 h 13 min (the ECO's route in two sessions, ending with the ECO met). The
partition's sign-off failed one check, the RTL comparison: beside the
top's flow and a DRC run on three cores it took 2,650 s, fell back to the
optimised RTL and found 1,028 unmatched registers, where alone on the same
netlist it passes in 152 s (and passed in run 18 on an identical netlist).
So run 19 is not the closure run; 160a732 doubles the partition's
time-outs (patience 8). The session's stop ended run 19 in the top's ECO
route (its first session stopped on one pin without access, whose nets
the retry stripped; the second was 30 minutes in), before the top's
sign-off (runs/signoff_1bab9c9.rst).

Run 20 (`make signoff SIGNOFF_ARGS=--record` at 4ed594b from a fresh
clone, runs/signoff_4ed594b.rst) ran whole in 5 h 19 min. The partition:
`SIGNOFF PASS` (29 passed), its netlists those of runs 18 and 19 to the
byte. The top: `SIGNOFF FAIL` with 29 passed and electrical failed. Setup
is met in every mode and corner, hold too (worst +5.7 ps at SS in shift,
+7.0 ps at FF in func), clocks 24 of 24, DRC 3 of 3 (its first whole run
inside make signoff since the ECO), LVS, IR drop 1.77% in func. The
failure is eight slew pins at SS, worst 322.6 ps against 320 ps, all sinks
of one 31-sink net along the south strip (u_meter/_2493_). Before the ECO
they were at 319.1 ps; the ECO's sizing step took the driver from INVx4 to
INVx8, which on the wires as they were gave 279.7 ps, and the ECO's route
of the resized net (every net of a resized cell is routed again) made its
far sinks 43 ps slower, 322.6 ps. The top's detailed route differs from run
to run at the same thread count (its first guide count differs by one from
run 19's), and run 18's route left no such pin. Of the own checks, all pass
but the two listed misses: chains and flat timing (-38.4 ps at SS, -2.1 ps
at FF in func, -26.6 ps at FF in shift; run 18's -33.3 ps stays the best).
The next work is the slew step: a net whose far sinks sit behind kilohms
of wire gains little from a larger driver (INVx13 on the routed wires:
309.4 ps) and is exposed to its own re-route, so such a net wants a buffer
near its far sinks, or the step's margin for the nets that it sends back
to the router, then a whole make signoff.

The changes on main since the release commit, with the trials that decided
them (routed in clones against run 14's partition views and timed alone
with `signoff run ... --only slack,clocks,electrical`;
runs/trials_0a41bb1.rst, runs/trials_9a4f408.rst, runs/trials_58c2f35.rst,
runs/trials_85bf8d1.rst, runs/trials_dbf9744.rst); run 18 took all of them
through a whole make signoff:

- The top's tree: the core tree is delayed as a whole on its mux's
  functional input towards the strip's port registers, the scan enable
  reaches its 3,582 flops through a tree of 344 buffers in place of a
  chain, leaves are cut through the tree builder's wire buffers, and no
  clock wire runs over 80 um. Trial 16d, routed with these settings (those
  of main from 14cc221): the clocks check passes (port register skew 98.1
  -> 41.3 ps at SS against 50.9, clock slew 127.5 -> 28.4 ps at TT
  against 60) and setup is met in every mode. Still open there: hold -8.7
  ps at FF on 9 functional endpoints and -80.7 ps at SS on 42 shift-mode
  endpoints (the top's scan inputs into partition 0), and 31 slew pins
  (worst 394.4 ps), on long top nets whose extracted slew runs up to 1.5
  times the global route's estimate. The clocks row is off the pending
  list, and run 18's whole sign-off passed all 24 clock items.
- The top's ECO (eco-top) legalises only the cells that it adds or
  changes. Its shift-mode pass now reads the functional pass's placed
  database and extraction, with every net without wires estimated on top
  of it, so that one detailed route follows both passes: each route takes
  up the whole top again (about 5.5 h of processor time in trial 16b's
  functional pass, as much as the top's own route), since the installed
  router has no incremental mode. On trial 16b's functional pass the shift
  pass read this way met shift-mode hold (-79.0 -> +10.0 ps, 67 buffers);
  routed once with both passes (trial 17b), functional hold was met and
  shift-mode hold missed by 43.0 ps, for two causes since changed (the
  constraints are read after the parasitics, and the shift pass estimates
  on the fastest wire); with those and a 35% slew margin (trial 17c),
  shift-mode hold at SS was met but slew and load got worse (75 pins,
  worst 847.8 ps), and the margin is not set. Since ef93a7a, make signoff
  runs eco-top between the top's route and its finishing step, and the
  top's flow runs on 12 threads. Earlier, on run 14's
  top the functional pass met hold at FF but left setup 24.8 ps short on
  one receive-data input (run 14f), and on trial 16b's routed top it met
  functional hold at every corner and took the slew pins from 40 to 25
  (worst 367.4 ps); the repair finds the remaining slew pins but changes
  none of them. eco.tcl turns new cells to their rows' orientation, which
  the finishing step's grid check needs (PSM-0069 on trial 16b).
- The top's ECO sizes up the drivers of the pins still over 90% of the
  slew limit on the extracted wires (`slew_size.tcl`), since the
  resizer's own repair sizes on its estimate and left them. On run 17's
  routed top with sign-off's extraction it resized 66 cells and left no
  pin over the limit (35 before, worst 393.9 ps), with setup and hold
  unchanged. Routed (trial 17d), one pin was left, a shift-pass hold
  buffer of 333.6 ps that sits mid-channel on a long scan input. Sizing
  after the hold repair (an option, off) does not mend it: the net into
  that buffer is beyond any driver, and the path needs another buffer or
  the hold buffer nearer the partition's pin (runs/trials_dbf9744.rst). The step can also drive named input pins to
  targets of their own; for the partitions' inputs at 100 ps it met flat
  setup on the old extraction but not routed (trial 17e), and is not set. In run 18's
  whole make signoff it resized 56 cells (18 pins over before), and the
  top's sign-off found no pin over the limit.

In the flow but switched off, each with its trial record:

- An input edge budget for the partition's views (160 ps): run 14's top
  drove the partitions' inputs with edges of up to 1.26 ns, which neither
  level's timing saw, and which gave the flat-timing miss on the
  partitions' reset (flow/README.rst, "Partition input edges"). In trial
  16f the top's global route buffered 38 nets into the partitions' pins
  and could not legalise one of the buffers (DPL-0036), so it has no
  routed trial yet.
- The core tree's earlier balance by branches (runs 15a to 15i).
- A shift-mode hold repair on the global route (`grt_mode_hold.tcl`,
  `CHAMOIS_GRT_SHIFT_HOLD`): in trial 16e it crawled on the scan inputs'
  buffers in the west column (cause not read); in trial 17a it ran in
  3 minutes but its functional hold then moved by 25 ps of clock estimate.
- The shift-mode repair after the tree on the fastest wire
  (`CHAMOIS_HOLD_WIRE`): it finds the scan inputs' misses that the
  average wire hides, but the register port's hold moves by up to 80 ps of
  clock estimate before the route (trial 17a, runs/trials_85bf8d1.rst).

Also open outside sign-off:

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
