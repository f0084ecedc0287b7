# Chamois-SIC

Chamois-SIC is the digital self-interference canceller of an 8T8R full-duplex
radio unit. Each of the eight receive chains subtracts a 24-tap complex FIR
replica of the eight transmit streams, with three taps and one coarse delay per
transmitter, and adapts the taps by QR-decomposition RLS computed in CORDIC
units. The design is one hardened partition, `chamois_chain`, placed eight
times under the top level `chamois`, in ASAP7 at 983.04 MHz.

The design is **not signed off**. See "Status" below.

![The block after placement: eight partitions (dark) above the south strip](runs/chamois_placed.png)

## Targets and results

Figures name the run that gave them (runs/runs.rst) and the commit.

| Target (requirements) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sample interval | 32 cycles | 32 | bench workload, cb6f54d | met (RTL) |
| Update interval | 1,024 cycles | 1,024 | bench workload, cb6f54d | met (RTL) |
| Weight flush interval | 16,384 cycles | 16,384 | bench workload, cb6f54d | met (RTL) |
| Receive to cancelled latency | 10 cycles | 5 | bench workload, cb6f54d | met (RTL) |
| Residual against floating point | within 1 dB | 0.24 to 0.35 dB over five channels | model check, fadee38 | met (model) |
| Partition size | about 26,000 cells (sign-off limit 78,000) | 76,472 synthesized cells at ROTATION_CYCLES = 2 (104,153 at 1) | runs 5 and 6, f17b4e1 | within the sign-off limit, about three times the estimate |
| Setup, slow corner, func | 0 ps | partition -5.1 ps placed, -49.0 ps after the tree; top 0 ps placed, -153.2 ps (one path) after the tree | run 7, 281d52c | open: not routed yet |
| Hold, fast corner | 0 ps | 0 ps after the tree at both levels (flow's estimate) | run 7, 281d52c | open: not routed yet |
| SLVT share per level | 28% | partition 16.6%, top 5.7% before routing | measurement note, 41e90d1 | open: not on a routed database |
| Partition utilization | 54% | 50.3% of the core before routing | measurement note, 41e90d1 | open: not routed |
| Top channels | 12 um | 6.048 um between partitions; west column 12.312 um | measurement note, 41e90d1 | miss: the west column |
| Static IR drop | 3% at 1.25x power (2.0% top, 0.4% partition) | not measured | | open |
| Scan chains | 34, within 10% | 32 partition chains of 3,301 to 3,302 flops, top chains 1,632 and 1,947 | run 7, 281d52c | miss: the top's chains are half the length (no padding) |
| BIST on 48 macros, gate level | pass | passes on the synthesized and placed netlists, stuck bit found | measurement note, 41e90d1 | open on final netlists |
| Memory BIST catches a planted stuck bit | caught with its address | caught (bench run bist) | cb6f54d | met (RTL) |

## Status

The RTL of both levels is complete and passes its self-checking testbench
bit for bit against the reference model, and the mutation checks at both
levels. Both levels have been synthesized and placed at the full 983.04 MHz
clock. The partition synthesizes to 76,472 cells, within the sign-off size
limit of 78,000 but about three times the requirements' estimate, because a
complex Givens rotation takes three real CORDIC rotations on 40-bit words and
each pass in flight keeps a row store. Scan is inserted and both
levels have clock trees (run 7); routing, GDS and the sign-off checks that
need them have not been completed, and `signoff/pending` lists each open item
with its figure. The bench's nine runs take about 37 s together.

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
| `make signoff` | rebuilds every level from a clean checkout and runs the sign-off command |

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
