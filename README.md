# Chamois-SIC

Chamois-SIC is the digital self-interference canceller of an 8T8R full-duplex
radio unit. Each of the eight receive chains subtracts a 24-tap complex FIR
replica of the eight transmit streams, with three taps and one coarse delay per
transmitter, and adapts the taps by QR-decomposition RLS computed in CORDIC
units. The design is one hardened partition, `chamois_chain`, placed eight
times under the top level `chamois`, in ASAP7 at 983.04 MHz.

The design is **not signed off**. See "Status" below.

![The routed partition (run 10)](runs/chamois_chain_routed_faed41a.png)

## Targets and results

Figures name the run that gave them (runs/runs.rst) and the commit.

| Target (requirements) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sample interval | 32 cycles | 32 | bench workload, cb6f54d | met (RTL) |
| Update interval | 1,024 cycles | 1,024 | bench workload, cb6f54d | met (RTL) |
| Weight flush interval | 16,384 cycles | 16,384 | bench workload, cb6f54d | met (RTL) |
| Receive to cancelled latency | 10 cycles | 5 | bench workload, cb6f54d | met (RTL) |
| Residual against floating point | within 1 dB | 0.24 to 0.35 dB over five channels | model check, fadee38 | met (model) |
| Partition size | about 26,000 cells (sign-off limit 78,000) | 75,528 synthesized cells, 77,180 placed at sign-off | run 10, faed41a | within the sign-off limit, about three times the estimate |
| Setup, slow corner, every mode | 0 ps | partition -20.8 ps (20 endpoints, run 10); top -155.6 ps (6 endpoints, register port cells placed in a channel, run 10b) | run 10 and 10b sign-off, faed41a and 685d85f | open: the ECO stage has not run on either level |
| Hold, every corner | 0 ps | partition met (+2.5 ps at FF, run 10); top -77.3 ps at FF on 201 endpoints, shift-mode holds in the register port (run 10b) | run 10 and 10b sign-off | open at the top |
| SLVT share per level | 28% | partition 17.5% (run 10), top 6.2% (run 10b), both routed | own checks, faed41a and 685d85f | met |
| Partition utilization | 54% | 54.0% routed (cells and macros over the core) | run 10 own checks, faed41a | met, outline frozen |
| Top channels | 12 um | widest 11.880 um (west column), 25 gaps measured on the routed top | run 10b own checks, 685d85f | met |
| Static IR drop | 3% at 1.25x power (2.0% top, 0.4% partition) | partition func 0.887%, shift 0.317% (run 10); top func VDD 2.70% and VSS 2.78% inside partitions 7 and 0, shift 0.55% (run 10b) | run 10 and 10b sign-off | miss in func at both levels; shift met at both |
| Scan chains | 34, within 10% | 32 partition chains of 3,318 to 3,319 flops, top chains 1,632 and 1,947, each ending on a reset flop and starting at a head buffer | run 10b own checks, 685d85f | miss: the top has 3,579 scan flops for its two chains, so they cannot reach the partition chains' length without padding |
| BIST on 48 macros, gate level | pass | gatesim passes at both levels (18 of 18 each, runs 10 and 10b); the own check passes on run 9's final netlists | run 10 and 10b sign-off, run 9 own checks | met |
| Memory BIST catches a planted stuck bit | caught with its address | caught (bench run bist) | cb6f54d | met (RTL) |

## Status

The RTL is frozen at 9948327 (doc/plan.rst, RTL freeze). It passes its
self-checking testbench bit for bit against the reference model at both
levels, with line and branch coverage above 99% and mutation checks at both
levels. The partition outline is fixed at 81.648 x 341.010 um from the routed
area of run 9 at 54% utilization; run 10 routed it at 54.0%.

`make signoff` has run from a clean checkout (run 10, 2 h 37 min,
runs/route_faed41a.rst). It rebuilt the partition to GDS and views and
signed it off whole. Equivalence, crossings, placement, macros, grid,
routing, DRC, LVS, corners, parasitics, clocks, SDC, power, gatesim,
coverage, mutants and bench pass there, and both power and IR drop pass in
the shift workload. Open at the partition are setup (-20.8 ps on 20
endpoints), 14 pins over the slew limit, the IR drop in the functional
workload (0.887% against 0.4%) and the register check against the RTL. In
that run the top's global route ended with 36 overflows, so the top was not
built. With a fifth of each layer kept for detailed routing (685d85f) the
top was routed again from run 10's tree (run 10b) and signed off whole. Its
crossings, SDC, gatesim, routing, power, equivalence and the shift-workload
IR drop now pass. Open at the top are setup and hold in the register port,
whose cells were partly placed in a channel between partitions, slews and
clock slews there, port skew, and the functional IR drop (2.7% against 2%)
now that the partitions' power is counted. `signoff/pending` lists every
open item with its figure.

Our own checks ran on the final views of runs 10 and 10b: SLVT share,
utilization, channel widths, the open-M6 check, four-state simulation and
the shift simulation through all 34 chains pass, flat timing fails as
sign-off does, and chain lengths stay a listed miss.

The locked sign-off limits give the partition a planned size of 52,000 cells
and the top 24,000, twice the requirements' estimates of about 26,000 and
12,000; the bars are applied as locked.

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
- `flow/README.rst`: floorplan, power grid and the derivation of their sizes.
- `runs/`: the table of runs and a record of each run that decided something.
