# Chamois-SIC

Chamois-SIC is the digital self-interference canceller of an 8T8R full-duplex
radio unit. Each of the eight receive chains subtracts a 24-tap complex FIR
replica of the eight transmit streams, with three taps and one coarse delay per
transmitter, and adapts the taps by QR-decomposition RLS computed in CORDIC
units. The design is one hardened partition, `chamois_chain`, placed eight
times under the top level `chamois`, in ASAP7 at 983.04 MHz.

The design is **not signed off**. See "Status" below.

![The routed partition (runs 10 and 11)](runs/chamois_chain_routed_faed41a.png)

## Targets and results

Figures name the run that gave them (runs/runs.rst) and the commit.

| Target (requirements) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sample interval | 32 cycles | 32 | bench workload, cb6f54d | met (RTL) |
| Update interval | 1,024 cycles | 1,024 | bench workload, cb6f54d | met (RTL) |
| Weight flush interval | 16,384 cycles | 16,384 | bench workload, cb6f54d | met (RTL) |
| Receive to cancelled latency | 10 cycles | 5 | bench workload, cb6f54d | met (RTL) |
| Residual against floating point | within 1 dB | 0.24 to 0.35 dB over five channels | model check, fadee38 | met (model) |
| Partition size | about 76,000 cells at ROTATION_CYCLES = 2 (sign-off limit 152,000), corrected from the first estimate of 26,000 because the rotation unit alone maps to about 27,000 cells at this clock | 75,528 synthesized cells, 77,180 placed at sign-off (runs 10 and 11); 75,383 with the synthesis of e83487c (run 11c) | run 11, bc1b0f5 | within the sign-off limit, about three times the estimate |
| Setup, slow corner, every mode | 0 ps | partition -20.8 ps on 20 endpoints without the ECO stage (runs 10 and 11), -6.5 ps on 1 endpoint with it (run 11a); top -155.6 ps on 6 endpoints in the register port, whose cells were placed partly in a channel (runs 10b and 11) | run 11 sign-off, bc1b0f5; run 11a, 046eb8a | open: the ECO stage is in the partition's flow from 046eb8a, not yet in a whole run; the top's ECO has not completed |
| Hold, every corner | 0 ps | partition met (+2.5 ps at FF, run 11; +9.6 ps after the ECO, run 11a); top -77.3 ps at FF on 201 endpoints and shift-mode holds in the register port (run 11) | run 11 and 11a sign-off | open at the top |
| SLVT share per level | 28% | partition 17.5%, top 6.2%, both routed | run 11 own checks, bc1b0f5 | met |
| Partition utilization | 54% | 54.0% routed (cells and macros over the core) | run 11 own checks, bc1b0f5 | met, outline frozen |
| Top channels | 12 um | widest 11.880 um (west column), 25 gaps measured on the routed top | run 11 own checks, bc1b0f5 | met |
| Static IR drop | 3% at 1.25x power (2.0% top, 0.4% partition) | partition func 0.887%, shift 0.317%; top func VDD 2.70% and VSS 2.78% at the centres of partitions 7 and 0, shift 0.55% (run 11); the grids of c41ad98 gave 0.318% and 1.80% on the same layouts in a design study (run 11d) | run 11 sign-off, bc1b0f5; run 11d | miss in func at both levels, not yet signed off with the new grids; shift met at both |
| Scan chains | 34, within 10% | 32 partition chains of 3,318 to 3,319 flops, top chains 1,632 and 1,947, each ending on a reset flop and starting at a head buffer | run 11 own checks, bc1b0f5 | miss: the top has 3,579 scan flops for its two chains, so they cannot reach the partition chains' length without padding |
| BIST on 48 macros, gate level | pass | the own check passes on run 11's final netlists (48 macros, then the planted stuck bit found at chain 6, macro 3, word 45); gatesim passes at both levels (18 of 18 each) | run 11 own checks and sign-off, bc1b0f5 | met |
| Memory BIST catches a planted stuck bit | caught with its address | caught (bench run bist) | cb6f54d | met (RTL) |

## Status

The RTL is frozen at 9948327 (doc/plan.rst, RTL freeze). It passes its
self-checking testbench bit for bit against the reference model at both
levels, with line and branch coverage above 99% and mutation checks at both
levels. The partition outline is fixed at 81.648 x 341.010 um from the routed
area of run 9 at 54% utilization; run 10 routed it at 54.0%.

`make signoff` has rebuilt both levels from a clean checkout to GDS and
signed each off whole (run 11 at bc1b0f5, runs/signoff_bc1b0f5.rst). The
partition ended OPEN, with every failure on the pending list: setup (-20.8
ps on 20 endpoints), 14 pins over the slew limit, the functional IR drop
(0.887% against 0.4%) and the register check against the RTL. Equivalence,
crossings, placement, macros, grid, routing, DRC, LVS, corners,
parasitics, clocks, SDC, power, gatesim, coverage, mutants and bench pass,
and so do power and IR drop in the shift workload. At the top, crossings,
SDC, gatesim, routing, power, equivalence, LVS, the register check and the
shift-workload IR drop pass. Open there are setup and hold in the register
port, whose cells were partly placed in a channel between partitions,
slews and clock slews there, port skew, and the functional IR drop (2.70%
against 2%). The flow is deterministic at a fixed thread count: run 11
repeated runs 10 and 10b to the picosecond.

Fixes found beside run 11 are in the flow since then and wait for the next
whole run (runs/route_c41ad98.rst):

- The ECO stage is now part of the partition's flow. On run 10's routed
  partition it took setup to -6.5 ps on one endpoint, cleared every slew
  pin and kept hold (run 11a). It now repairs to a 10 ps margin.
- Synthesis keeps the register arrays narrow in both coarse passes, so the
  flops keep their RTL names. The register check passed on the placed
  partition built with it (run 11c).
- New grids at both levels: M5 every 1.35 um over the narrow memories and at
  2.7 um in the partition, an M7 pair over each partition's centre and
  heavier M8 and M9 at the top. On the layouts of runs 10 and 10b they give
  0.318% and 1.80% (run 11d), and the partition still routes globally with
  no overflow.
- Keeping the top's cells out of the channels moved the congestion into the
  strip (164 global-route overflows, run 11b), so it was not adopted. The
  register port's paths are left to the ECO stage at the top, whose first
  attempts were stopped by the memory limit beside other runs.

`signoff/pending` lists every open item with its figure.

Our own checks ran on run 11's final views: SLVT share, utilization,
channel widths, the open-M6 check, four-state simulation, the shift
simulation through all 34 chains and the gate-level BIST of all 48 macros
pass, flat timing fails as sign-off does, and chain lengths stay a listed
miss.

The partition's planned size is corrected to 76,000 cells at
ROTATION_CYCLES = 2, with a locked ceiling of 152,000; the specification
(Partition size) and the run record "Rotation unit at one and two cycles an
element" give the reason and the frame budgets at three and four cycles that
rule out a smaller rotation unit. The top's locked figure stays at 24,000 cells against the requirements'
estimate of about 12,000, and the bars are applied as locked.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks (`.ci/run` calls it) |
| `make bench` | the top-level testbench on the RTL through the sign-off command |
| `make units` | the unit tests of the CORDIC units, the sequencer and the BIST |
| `make vectors` | regenerates the bench vectors in `tests/cases` from the reference model |
| `make model-check` | the reference model's self-tests and the 1 dB comparison with floating point |
| `make place-chain`, `make place-top` | the flow through global placement at each level |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs the sign-off command on each and then the project's own checks (doc/measurements.rst), and ends with a table of verdicts |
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
