# Chamois-SIC

Chamois-SIC is the digital self-interference canceller of an 8T8R full-duplex
radio unit. Each of the eight receive chains subtracts a 24-tap complex FIR
replica of the eight transmit streams, with three taps and one coarse delay per
transmitter, and adapts the taps by QR-decomposition RLS computed in CORDIC
units. The design is one hardened partition, `chamois_chain`, placed eight
times under the top level `chamois`, in ASAP7 at 983.04 MHz.

The design is **not signed off**. See "Status" below.

![The routed partition (run 9)](runs/chamois_chain_routed_9948327.png)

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
| Setup, slow corner, every mode | 0 ps | partition -22.7 ps routed (56 endpoints); top -58.9 ps (2 endpoints, reset synchroniser to a clock gate enable) | run 9 sign-off, 9948327 | open: the ECO stage has not completed |
| Hold, every corner | 0 ps | partition -15.0 ps (one endpoint, scan_in[0]); top -46.0 ps at SS (scan_in[32]), -27.3 ps at FF on 190 endpoints | run 9 sign-off, 9948327 | open: the ECO stage has not completed |
| SLVT share per level | 28% | partition 17.5% (run 10), top 5.3% (run 9), both routed | own checks, faed41a and 9948327 | met |
| Partition utilization | 54% | 54.0% routed (cells and macros over the core) | run 10 own checks, faed41a | met, outline frozen |
| Top channels | 12 um | widest 11.880 um (west column), 25 gaps measured on the routed top | run 9 own checks, f08fa67 | met |
| Static IR drop | 3% at 1.25x power (2.0% top, 0.4% partition) | partition func 0.886%, shift 0.317%; top func VSS 9.26%, VDD within 2.0% | run 9 sign-off and power note | miss: the top's VSS in the strip and the partition's func drop |
| Scan chains | 34, within 10% | 32 partition chains of 3,318 to 3,319 flops, top chains 1,632 and 1,947, each ending on a reset flop | run 9, 9948327 | miss: the top's chains are half the length (no padding) |
| BIST on 48 macros, gate level | pass | the bench's bist run failed on the netlists because its planted fault missed the flattened macro name; with the bench fixed (6223e15) it passes on both partition netlists outside sign-off | run 9 | open until sign-off reruns gatesim |
| Memory BIST catches a planted stuck bit | caught with its address | caught (bench run bist) | cb6f54d | met (RTL) |

## Status

The RTL is frozen at 9948327 (doc/plan.rst, RTL freeze). It passes its
self-checking testbench bit for bit against the reference model at both
levels, with line and branch coverage above 99% and mutation checks at both
levels. The partition outline is fixed at 81.648 x 341.010 um from the routed
area of run 9 at 54% utilization.

The partition has been taken to GDS and views (run 9) and signed off whole
once: equivalence, crossings, placement, macros, grid, routing, antenna, DRC,
LVS, corners, parasitics, SDC, coverage, mutants and bench pass, and the
verdict was FAIL only on pending rows that no longer failed. Open are setup
(-22.7 ps) and hold (-15.0 ps), some slew, the gate-level bist run, the
register check against the RTL, and the IR drop.

The top was routed against the partition's final views and signed off whole
too (run 9). Its routing, placement, grid, macros, equivalence, the register
check against the RTL, SDC exceptions, power, coverage, mutants and bench
pass. Open are setup (-58.9 ps) and hold, port skew, the slew of the clock
mux selects, the clock-domain crossing list, one LVS short into partition 0
and the VSS drop in the strip. Routing the top over the partitions on M6,
which the partition's views leave open outside its own wires, removed the
top's global-route overflow. `signoff/pending` lists every open item with
its figure.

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
