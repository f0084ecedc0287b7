# Chamois-SIC

Chamois-SIC is the digital self-interference canceller of an 8T8R full-duplex
radio unit. Each of the eight receive chains subtracts a 24-tap complex FIR
replica of the eight transmit streams, with three taps and one coarse delay per
transmitter, and adapts the taps by QR-decomposition RLS computed in CORDIC
units. The design is one hardened partition, `chamois_chain`, placed eight
times under the top level `chamois`, in ASAP7 at 983.04 MHz.

**No layout of the current RTL is signed off.** The RTL was changed after
its freeze to mend six faults (design review, rows 21 to 26); the last of
them, row 26 (ad88832), came after runs 22 and 23, which laid out the RTL
with rows 21 to 25 only. Run 24 laid out the partition of the current
RTL: its sign-off ends `SIGNOFF OPEN`, 27 checks passed and the RTL
comparison open on its tool row, as in runs 22 and 23, and the top's
detailed route was still running when the session ended. In runs 22 and
23 the partition `chamois_chain`
passed 28 of the sign-off command's 29 checks; its RTL comparison fails
inside the whole sign-off and passes alone: the command's verdict on one
netlist depends on what runs beside it (a pending row starting `tool:`,
with the comparison alone as its stand-in). The top's flows of both runs
ended in their detailed routes, before the top's sign-off. On the RTL
before rows 21 to 26, in run 20, the last whole `make signoff`, the top
`chamois` failed one check, electrical, on eight slew pins of one net
(322.6 ps against 320 ps), which the ECO's slew step now handles. See
"Status" below.

![The whole block: the west column (register port purple, test control cyan), the south strip, and the cells of the eight partitions coloured by unit (run 14 at 58c2f35, final databases)](runs/chamois_block_58c2f35.png)

## Targets and results

Figures name the run that gave them (runs/runs.rst) and the commit. The
partition's layout figures are run 22's, on the RTL with rows 21 to 25 of
the design review and without row 26, whose change is in the sequencer's
update count and the slot control's frame edge. The top's are those of
run 20 (4ed594b) and earlier runs, on the RTL before rows 21 to 26, until a
whole run of the current RTL at the top is recorded. Run 24's partition
figures on the current RTL (runs/signoff_7ce4079.rst) are close to run 22's:
setup +10.1 ps at SS, hold +6.1 ps at FF, port skew 21.0 ps, clock slew
40.8 ps, utilization 53.97%, IR drop 0.32% (0.12% in shift).

| Target (requirements) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sample interval | 32 cycles | 32 | bench workload, cb6f54d; sign-off bench, run 13 | met (RTL) |
| Update interval | 1,024 cycles | 1,024 | bench workload, cb6f54d; sign-off bench, run 13 | met (RTL) |
| Weight flush interval | 16,384 cycles | 16,384 | bench workload, cb6f54d; sign-off bench, run 13 | met (RTL) |
| Receive to cancelled latency | 10 cycles | 5 | bench workload, cb6f54d; sign-off bench, run 13 | met (RTL) |
| Residual against floating point | within 1 dB | 0.24 to 0.35 dB over five channels | model check, fadee38 | met (model) |
| Partition size | about 76,000 cells at ROTATION_CYCLES = 2 (sign-off limit 152,000), corrected from the first estimate of 26,000 because the rotation unit alone maps to about 27,000 cells at this clock | 76,437 synthesized cells, 76,854 placed, 69,001 logic cells at sign-off | run 24 sign-off, 7ce4079 | within the sign-off limit |
| Setup, slow corner, every mode | 0 ps | partition +10.1 ps at SS (run 24); on the previous RTL the top met at every corner and mode in its whole sign-off with the ECO (runs 18 and 20); the own flat timing of both netlists finds -38.4 ps at SS in func and capture on the top's reset into partition 0 (run 18: -33.3 ps, the best; run 17: -36.0 ps, run 14: -44.9 ps); three attempts (the repair on the global route's wires, the view edge budget, the ECO's input sizing) have not met it | runs 24 and 20, 7ce4079 and 4ed594b | partition met; top met on the previous RTL; flat timing open (listed) |
| Hold, every corner | 0 ps | partition +6.1 ps at FF (run 24); on the previous RTL the top with the ECO met in every mode and corner (worst +5.7 ps at SS in shift, +7.0 ps at FF in func); flat timing -2.1 ps at FF in func and capture (one partition output into the register bus) and -26.6 ps at FF in shift (the register port's read data, counted from a reference flop that moves when the partitions' flops join the shift clock's mean) | runs 22 and 20, 91479ed and 4ed594b | partition met; top met on the previous RTL; flat timing open (listed) |
| Clock skew and slew | port skew 50.9 ps (5% of the period), clock slew 60 ps at TT | partition port skew 21.0 ps and clock slew 40.8 ps, 15 of 15 clock items (run 24); top: the clocks check passes 24 of 24 items in its whole sign-off with the ECO on the previous RTL | run 24, 7ce4079 (partition); runs 18 and 20, ef93a7a and 4ed594b (top) | partition met; top met on the previous RTL |
| Slew 320 ps, load 23.04 fF | every pin | partition: none over (run 24); top, on the previous RTL: 8 pins over at SS in every mode, worst 322.6 ps, all far sinks of one net (u_meter/_2493_, 31 meter cells along the south strip), whose driver the ECO sized up and whose route the ECO's route made 43 ps slower; the ECO now splits such nets at their far sinks, and on run 20's routed top that left none over (worst 315.2 ps, trial 20a); load within its limit at both levels | run 24, 7ce4079 (partition); run 20, 4ed594b, and trial 20a (top) | partition met; **open at the top** until a whole run confirms the split |
| SLVT share per level | 28% | partition 18.5%, top 6.1% | run 20 own checks, 4ed594b | met |
| Partition utilization | 54% | 53.9% routed (cells and macros over the core) | run 20 own checks, 4ed594b | met, outline frozen |
| Top channels | 12 um | widest 11.880 um (west column), 25 gaps measured | run 20 own checks, 4ed594b | met |
| Static IR drop | 3% at 1.25x power (2.0% top, 0.4% partition) | partition, run 24: 0.32% in func, 0.12% in shift; on the previous RTL: partition func 0.32% VDD and 0.31% VSS, shift 0.12%; top func 1.77% VDD and 1.64% VSS, shift 0.77% VDD and 0.93% VSS with the partitions' power counted (run 18); run 20: the same worst figures, top 1.77% in func and 0.93% in shift, partition 0.12% in shift | run 24 sign-off, 7ce4079 (partition); runs 18 and 20 sign-off, ef93a7a and 4ed594b | partition met; top met on the previous RTL |
| Scan chains | 34, within 10% | current RTL at scan insertion (run 24): 32 partition chains of 3,318 to 3,319 flops, the top's two of 1,799 with lockup latches, 45.8% apart; previous RTL (runs 18 and 20 own checks): 3,318 to 3,319 and 1,789 and 1,790, and the shift simulation through all 34 chains passes (3,383 shift cycles) | run 24 flow, 7ce4079; runs 18 and 20 own checks, ef93a7a and 4ed594b | miss across the levels: the top would need at least 5,976 scan flops against its 3,598, which only padding would give |
| BIST on 48 macros, gate level | pass | the own check passes on run 18's final netlists (48 macros, then the planted stuck bit found at chain 6, macro 3, word 45); gatesim passes at both levels (18 of 18 each; the partition of the current RTL 24 of 24 in run 24) | runs 18 and 20 own checks and sign-off, ef93a7a and 4ed594b; run 24 sign-off, 7ce4079 | met |
| Memory BIST catches a planted stuck bit | caught with its address | caught (bench run bist) | cb6f54d | met (RTL) |

## Status

The RTL stands at ad88832 (specification, RTL freeze). Its changes after
the freeze at 9948327 mend six faults at the register port, in BIST, in
the overrun flag, in the first frame after a clear and twice in the update
count; the design review (rows 21 to 26) gives each with the bench run
that fails without the change (`reset_min`, `bist`, `overrun`,
`clear_samples`, `frame_end`; tb/README.rst). The twelve runs of the
self-checking testbench pass bit for bit against the reference model. The partition
outline is fixed at 81.648 x 341.010 um.

Run 22 (`make signoff SIGNOFF_ARGS=--record` at 91479ed from a fresh
clone, runs/signoff_91479ed.rst) is the first layout of the RTL with rows
21 to 25.
The partition's flow ran whole (2 h 48 min; its detailed route took 57 min
against run 20's 33 on the same settings), and its ECO met setup and
hold. Its sign-off inside make signoff failed two checks: `rebuilt`,
because the pin-order files in doc/ were those of the previous layout (the
placer moves the pins within their regions when the logic changes), and
`rtl`, whose comparison with the RTL as written did not end, as in run
19. With the pin-order files regenerated (31bac3c), the same command on the
same databases, run again with the top's detailed route stopped, passed 28
checks and failed `rtl` in the same way (its comparison with the RTL as
written did not end, and the fall-back to the optimised RTL left 1,028
regressor registers unmatched), while `signoff run ... --only rtl` on the
same netlist passed alone in 196 s. So the partition of that RTL
is not signed off; every other check passed: setup +11.4 ps at SS, hold
+8.5 ps at FF, port skew 16.2 ps, IR drop 0.32% (0.12% in shift,
27.1 mW). The top's flow of run 22 was stopped in its detailed route, so
the top's sign-off and the own checks have not run on the current RTL.
The top's scan insertion gave chains of 1,799 and 1,799 flops. At this
machine's times a whole make signoff is longer than a working session, so
run 23 laid out the top on run 22's partition (`make signoff-top`) and ran
the partition's sign-off again whole with its time-outs doubled
(patience 16).

Run 24 (runs/signoff_7ce4079.rst) is the first layout of the current RTL
(ad88832). The partition's flow ran whole in 3 h 06 min, its ECO met setup
and hold, and its sign-off at 7ce4079, with the pin-order file
regenerated, passed 27 checks with `rtl` open on the tool row
(`SIGNOFF OPEN`). The comparison alone (`--only rtl`) passed on the same
netlist in 238 s. The
top's flow on run 24's partition, placed at a density of 0.45, reached its
global route with no overflow and timing met at the clock tree, and its
detailed route was running when the session ended (10,749 violations
after its first iteration, against 12,951 in run 23), so the top's ECO,
sign-off and the own checks have not run on the current RTL. The next
work is the top's route, ECO, finishing step and sign-off from run 24's
databases, then the own checks.

Run 23 (runs/signoff_7e4f776.rst) did both at 7e4f776 on run 22's
partition. The partition's sign-off at patience 16 passed 28 checks,
`rebuilt` among them, and failed `rtl` as before (4,558 s); the figures
equal run 22's. On the same netlist the check passed alone in 196 s and
beside the four simulation checks in 1,340 s, and inside the whole
sign-off it did not end within its time-out. This is the sign-off
command's behaviour on one netlist and one RTL, cause not known, so `chamois_chain-func:rtl` stands in signoff/pending with a reason that
starts `tool:`, and `signoff run signoff/chamois_chain.toml --only rtl` on
the same netlist stands in for it. The partition's best verdict is
therefore `SIGNOFF OPEN`, not `SIGNOFF PASS`. The top's flow of run 23
repeated run 22 to its global route (same chains, same pins, no
overflow); its detailed route was still repairing its last violations
after more than four and a half hours (122 violations after twenty-one iterations at 16:07;
run 20's took 1 h 5 min), so the top's ECO, sign-off and the own checks
have not run on the current RTL. The router's reports put every
violation in one patch of the south strip (x 75 to 120 um), where the
strip's cells are densest (64% of its area per 20 um, against a total in
the east half less than half the west's) and two slices' 144 data pins
enter; spreading the strip's cells there is the next work at the top
(runs/signoff_7e4f776.rst). In trial 23a, placed with a density of 0.45
instead of 0.60, the fullest 20 um of the strip fell from 64% to 53% at
the clock tree with timing met; its global route had no overflow, and its
detailed route, stopped in its first iteration, held about 0.6 of run
23's violations at each tenth of it. The top's flow now places at 0.45.

Run 20 (`make signoff SIGNOFF_ARGS=--record` at 4ed594b, on the previous
RTL, runs/signoff_4ed594b.rst) ran whole in 5 h 19 min: the partition
gave `SIGNOFF PASS` and the top `SIGNOFF FAIL` on electrical alone, eight
slew pins at SS (worst 322.6 ps against 320 ps) on one net whose driver
the ECO had sized up and whose route the ECO then made slower. The ECO's
slew step now splits such a wire-dominated net at its far sinks, which on
run 20's routed top left no slew pin over the limit with slack and clocks
passing (trial 20a, runs/trials_slew_split.rst). Of the own checks on run
20, all passed but the two listed misses, chains and flat timing (-38.4 ps
at SS; run 18's -33.3 ps is the best).

**Release 1.0 is 58c2f35**, on run 14 (runs/signoff_58c2f35.rst), from
the RTL as frozen at 9948327, before the five changes above. Under the
release bars the partition gives `SIGNOFF PASS` and the top `SIGNOFF
FAIL` on its then open items (slack, clocks and electrical), so release
1.0 hands off a signed-off partition and a top that is not signed off.

The flow (flow/README.rst) has these parts beyond the installed flow's
own steps at the top, each decided by a routed trial (runs/trials_*.rst).
All but the slew split have been through whole runs since run 18; no
whole run has yet reached the top's ECO with the split.

- The top's clock tree: the core tree delayed as a whole on its mux's
  functional input towards the strip's port registers, the scan enable
  through a tree of buffers, leaves cut through the tree builder's wire
  buffers, and no clock wire over 80 um (trial 16d,
  runs/trials_0a41bb1.rst).
- The top's ECO stage (`eco-top`) on the routed and extracted database: a
  functional pass (slew step, setup and hold repair) and a
  shift-mode pass for hold that reads the functional pass's database, then
  one detailed route of the changed nets, which the installed router takes
  as a route of the whole top (trials 16b, 17b and 17c,
  runs/trials_0a41bb1.rst and runs/trials_85bf8d1.rst). Only the cells
  that it adds or changes are legalised, and new cells take their rows'
  orientation.
- The ECO's slew step: the driver of a pin over 90% of the slew limit on
  the extracted wires is sized up one step at a time (trial 17d,
  runs/trials_dbf9744.rst), and a wire-dominated net, whose worst sink is
  more than a quarter of the target above its driver's output, is split
  at its far sinks by a buffer at their centroid instead (trial 20a,
  runs/trials_slew_split.rst).

In the flow but switched off, each with its trial record:

- An input edge budget for the partition's views (160 ps): in trial 16f
  the top's global route buffered 38 nets into the partitions' pins and
  could not legalise one of the buffers (DPL-0036), so it has no routed
  trial (flow/README.rst, "Partition input edges"; runs/trials_0a41bb1.rst).
- The core tree's balance by branches (runs 15a to 15i,
  runs/trials_9a4f408.rst and runs/trials_0a41bb1.rst).
- A shift-mode hold repair on the global route (`CHAMOIS_GRT_SHIFT_HOLD`):
  in trial 16e it crawled on the scan inputs' buffers, and in trial 17a
  it ran in 3 minutes but moved functional hold by 25 ps of clock
  estimate. The shift-mode repair after the tree on the fastest wire
  (`CHAMOIS_HOLD_WIRE`) moved the register port's hold by up to 80 ps of
  clock estimate before the route (trial 17a; runs/trials_0a41bb1.rst and
  runs/trials_85bf8d1.rst).
- Slew targets of their own for named input pins
  (`CHAMOIS_ECO_SLEW_PINS`): for the partitions' inputs at 100 ps the flat
  timing got worse once routed (trial 17e, runs/trials_dbf9744.rst), and a
  sizing step after the hold repair (`CHAMOIS_ECO_HOLD_SIZE`, trial 17d).

Also open outside sign-off:

- The partition netlist of the current RTL needs a core of 26,988 um2 by
  the floorplan check's allowance, 0.2% more than the frozen outline's
  26,935 um2 (run 22's needed 26,933); the rotation core, with its RTL
  unchanged, synthesized 30 um2 larger. The pending list holds it open,
  and the routed utilization is judged by the own utilization check
  (flow/README.rst).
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
