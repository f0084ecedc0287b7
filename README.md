# Chamois-SIC

Chamois-SIC is the digital self-interference canceller of an 8T8R full-duplex
radio unit. Each of the eight receive chains subtracts a 24-tap complex FIR
replica of the eight transmit streams, with three taps and one coarse delay per
transmitter, and adapts the taps by QR-decomposition RLS computed in CORDIC
units. The design is one hardened partition, `chamois_chain`, placed eight
times under the top level `chamois`, in ASAP7 at 983.04 MHz.

The design is **not signed off**. See "Status" below.

![The whole block: the west column (register port purple, test control cyan), the south strip, and the cells of the eight partitions coloured by unit (run 12: the top after its clock tree at 56db19b, the partitions final)](runs/chamois_block_56db19b.png)

## Targets and results

Figures name the run that gave them (runs/runs.rst) and the commit.

| Target (requirements) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sample interval | 32 cycles | 32 | bench workload, cb6f54d | met (RTL) |
| Update interval | 1,024 cycles | 1,024 | bench workload, cb6f54d | met (RTL) |
| Weight flush interval | 16,384 cycles | 16,384 | bench workload, cb6f54d | met (RTL) |
| Receive to cancelled latency | 10 cycles | 5 | bench workload, cb6f54d | met (RTL) |
| Residual against floating point | within 1 dB | 0.24 to 0.35 dB over five channels | model check, fadee38 | met (model) |
| Partition size | about 76,000 cells at ROTATION_CYCLES = 2 (sign-off limit 152,000), corrected from the first estimate of 26,000 because the rotation unit alone maps to about 27,000 cells at this clock | 75,377 synthesized cells, 77,076 placed, 67,949 logic cells at sign-off | run 12 sign-off, 5573c36 | within the sign-off limit |
| Setup, slow corner, every mode | 0 ps | partition +6.0 ps at SS with the ECO stage (run 12, every mode); top -34.6 ps on 3 endpoints without a top ECO (run 12c; run 11: -155.6 ps) | run 12 and 12c sign-off, 56db19b | met in the partition; open at the top |
| Hold, every corner | 0 ps | partition +7.2 ps at FF (run 12); top -26.0 ps at FF on 73 endpoints and -74.7 ps in shift mode on 63 (run 12c; run 11: -77.3 and -495 ps) | run 12 and 12c sign-off, 56db19b | met in the partition; open at the top |
| SLVT share per level | 28% | partition 17.5%, top 6.2%, both routed | run 11 own checks, bc1b0f5 | met |
| Partition utilization | 54% | 54.0% routed (cells and macros over the core) | run 11 own checks, bc1b0f5 | met, outline frozen |
| Top channels | 12 um | widest 11.880 um (west column), 25 gaps measured on the routed top | run 11 own checks, bc1b0f5 | met |
| Static IR drop | 3% at 1.25x power (2.0% top, 0.4% partition) | partition func 0.318% VDD and 0.306% VSS, shift 0.116% (run 12, grid of c41ad98); top func 1.69% VDD and 1.59% VSS, shift 0.77% and 0.92% with the partitions' power counted (run 12c) | run 12 and 12c sign-off | met at both levels |
| Scan chains | 34, within 10% | 32 partition chains of 3,318 to 3,319 flops (run 11); the top's two chains balanced to 1,789 and 1,790 with a lockup latch where chain 32 passes from shift_clk[3] to shift_clk[1] (runs 12a and 12) | run 12 flow, f02d662 | miss across the levels: the top would need at least 5,976 scan flops against its 3,579, which only padding would give |
| BIST on 48 macros, gate level | pass | the own check passes on run 11's final netlists (48 macros, then the planted stuck bit found at chain 6, macro 3, word 45); gatesim passes at both levels (18 of 18 each) | run 11 own checks and sign-off, bc1b0f5 | met |
| Memory BIST catches a planted stuck bit | caught with its address | caught (bench run bist) | cb6f54d | met (RTL) |

## Status

The RTL is frozen at 9948327 (doc/plan.rst, RTL freeze). It passes its
self-checking testbench bit for bit against the reference model at both
levels, with line and branch coverage above 99% and mutation checks at both
levels. The partition outline is fixed at 81.648 x 341.010 um from the routed
area of run 9 at 54% utilization; run 10 routed it at 54.0%.

`make signoff` last rebuilt both levels from a clean checkout in run 11
(bc1b0f5, runs/signoff_bc1b0f5.rst). Since then the partition has been built
again with its ECO stage, the narrow synthesis and the new grids, and signed
off whole (run 12, runs/signoff_56db19b.rst). It ends `SIGNOFF FAIL` on one
row: the clock slew of 7 of its 13,273 clock pins is 72.1 ps at TT against
60, on a leaf that also carries a memory's clock pins. Setup (+6.0 ps),
hold (+7.2 ps), slew, capacitance, the register check against the RTL, IR
drop (0.318%), DRC, LVS, routing, crossings, power, gatesim, coverage and
mutants pass there.

The top was rebuilt at 56db19b on the partition's new views, with the
register port and test control kept in the west column, the shift clocks
entering every clock mux in step with the functional clocks, the register
tree delayed to the core tree in shift mode, the strip's port registers
brought within 20 ps of each other, a second hold repair in shift mode's
constraints, and the scan chains balanced to 1,789 and 1,790 flops. Its
routed top (run 12c) was signed off without a top ECO: setup -34.6 ps, hold
-26.0 ps at FF and -74.7 ps in shift mode (run 11: -155.6, -77.3 and -495
ps), the functional IR drop now met (1.69%), and port skew, clock slew and
the scan-enable tree's slews still open. Run 12c stands on the partition's
views from before the partition's route repair, so its macro and LVS rows
also fail on the changed M6 obstruction; a whole `make signoff` at main
builds the two levels in order and has not run since run 11.

Fixes found on the way:

- The partition's timing views had been written without their wires, so
  the top was timed against clock-to-output and hold values up to 280 ps
  too optimistic (9e1a843).
- The top's shift run had counted the partitions at 0 mW; the partition's
  shift run now reads its GDS, so that the top finds its power (f02d662).
- The ECO's detailed route can stop on a pin without access; it now runs in
  fresh sessions (1e8cfd6).
- The full clear after a BIST run that meets passes in flight ended about
  1,390 cycles after the BIST in a probe of the bist run, where the
  specification gives 128 cycles or less for a full clear. The bench does
  not check that bound; it stays an open question of the specification.

`signoff/pending` lists every open item with its figure. Release 1.0, with
its hand-off views (make views), waits for `SIGNOFF PASS` at both levels.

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
