# Chamois-SIC

Chamois-SIC is the digital self-interference canceller of an 8T8R full-duplex
radio unit. Each of the eight receive chains subtracts a 24-tap complex FIR
replica of the eight transmit streams, with three taps and one coarse delay per
transmitter, and adapts the taps by QR-decomposition RLS computed in CORDIC
units. The design is one hardened partition, `chamois_chain`, placed eight
times under the top level `chamois`, in ASAP7 at 983.04 MHz.

**No layout of the current RTL is signed off.** The RTL was changed after
its freeze to mend five faults (design review, rows 21 to 25), and both
levels are being laid out again from it (run 22). On the previous RTL, in
run 20, the last whole `make signoff`, the partition `chamois_chain` gave
`SIGNOFF PASS` and the top `chamois` failed one check, electrical, on eight
slew pins of one net (322.6 ps against 320 ps). See "Status" below.

![The whole block: the west column (register port purple, test control cyan), the south strip, and the cells of the eight partitions coloured by unit (run 14 at 58c2f35, final databases)](runs/chamois_block_58c2f35.png)

## Targets and results

Figures name the run that gave them (runs/runs.rst) and the commit. The
layout figures are those of run 20 (4ed594b) and earlier runs, on the RTL
before rows 21 to 25 of the design review; a whole run of the current RTL
replaces them once it is recorded.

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
| Slew 320 ps, load 23.04 fF | every pin | partition: none over; top: 8 pins over at SS in every mode, worst 322.6 ps, all far sinks of one net (u_meter/_2493_, 31 meter cells along the south strip), whose driver the ECO sized up and whose route the ECO's route made 43 ps slower; the ECO now splits such nets at their far sinks, and on run 20's routed top that left none over (worst 315.2 ps, trial 20a); load within its limit at both levels | run 20, 4ed594b; trial 20a | **open at the top** until a whole run confirms the split |
| SLVT share per level | 28% | partition 18.5%, top 6.1% | run 20 own checks, 4ed594b | met |
| Partition utilization | 54% | 53.9% routed (cells and macros over the core) | run 20 own checks, 4ed594b | met, outline frozen |
| Top channels | 12 um | widest 11.880 um (west column), 25 gaps measured | run 20 own checks, 4ed594b | met |
| Static IR drop | 3% at 1.25x power (2.0% top, 0.4% partition) | partition func 0.32% VDD and 0.31% VSS, shift 0.12%; top func 1.77% VDD and 1.64% VSS, shift 0.77% VDD and 0.93% VSS with the partitions' power counted (run 18); run 20: the same worst figures, top 1.77% in func and 0.93% in shift, partition 0.12% in shift | runs 18 and 20 sign-off, ef93a7a and 4ed594b | met at both levels |
| Scan chains | 34, within 10% | 32 partition chains of 3,318 to 3,319 flops; the top's two chains 1,789 and 1,790, with lockup latches; shift simulation through all 34 chains passes (3,383 shift cycles) | runs 18 and 20 own checks, ef93a7a and 4ed594b | miss across the levels: the top would need at least 5,976 scan flops against its 3,579, which only padding would give |
| BIST on 48 macros, gate level | pass | the own check passes on run 18's final netlists (48 macros, then the planted stuck bit found at chain 6, macro 3, word 45); gatesim passes at both levels (18 of 18 each) | runs 18 and 20 own checks and sign-off, ef93a7a and 4ed594b | met |
| Memory BIST catches a planted stuck bit | caught with its address | caught (bench run bist) | cb6f54d | met (RTL) |

## Status

The RTL stands at e5526a6 (specification, RTL freeze). After the freeze at
9948327 it was changed once, to mend five faults that simulations of the
top at its pins had shown (design review, rows 21 to 25):

- At power-up the core side of the register port could perform an access
  that the host never made, from the register side's undefined hold
  registers. It now takes no request while it sees `reg_rst_n` low.
- BIST now ends the passes in flight, the flush and a factor clear. The
  full clear after it ends within 128 cycles (112 in the bench, about
  1,300 before), and a later swap never takes weights computed from BIST
  data.
- The top's OVERRUN and each chain's STATUS[3] show one flag in one order,
  and writes to chain STATUS leave it alone.
- After a full clear a chain takes no sample into its history before frame
  sample 0.
- STATUS[15:8] counts only frames that completed, across BIST.

Each fault has a bench test that fails on the previous RTL and passes on
the current one, in the `reset_min`, `bist`, `overrun` and `clear_samples`
runs (tb/README.rst). The eleven runs of the self-checking testbench pass
bit for bit against the reference model. The partition outline is fixed
at 81.648 x 341.010 um.

Run 21, `make signoff SIGNOFF_ARGS=--record` at e5526a6 from a fresh
clone, was stopped in the partition's ECO route when the machine was
replaced, and its logs and databases went with it (runs/runs.rst, row 21).
Run 22 is the same at 91479ed, which adds only records and the pending
list without the top slew row. It started at 03:19 UTC on 2026-12-28 and
had not ended when this was written; its record will be
runs/signoff_91479ed.rst.

Run 20 (`make signoff SIGNOFF_ARGS=--record` at 4ed594b, on the previous
RTL, runs/signoff_4ed594b.rst) ran whole in 5 h 19 min. The partition gave
`SIGNOFF PASS` (29 passed). The top gave `SIGNOFF FAIL` with 29 passed:
setup and hold met in every mode and corner (worst hold +5.7 ps at SS in
shift), clocks 24 of 24, DRC 3 of 3, LVS and IR drop 1.77% in func, and
electrical failed on eight slew pins at SS, worst 322.6 ps against 320 ps,
all far sinks of one 31-sink net along the south strip whose driver the
ECO had sized up and whose route the ECO then made slower. The ECO's slew
step now splits such a wire-dominated net at its far sinks instead of
sizing its driver. On run 20's routed top this left no slew pin over the
limit after the ECO's route (worst 315.2 ps) with slack and clocks passing
(trial 20a, runs/trials_slew_split.rst); run 22 is its first whole run.
Of the own checks, all pass but the two listed misses, chains and flat
timing (-38.4 ps at SS; run 18's -33.3 ps is the best).

**Release 1.0 is 58c2f35**, on run 14 (runs/signoff_58c2f35.rst), from
the frozen RTL. Under the release bars the partition gives `SIGNOFF PASS`
and the top `SIGNOFF FAIL` on its then open items (slack, clocks and
electrical), so release 1.0 hands off a signed-off partition and a top that
is not signed off.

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
