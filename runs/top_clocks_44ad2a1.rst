Top: west column, clock entry and shift-mode hold (run 12a)
===========================================================

Run 11 left the top's failures in and around the register port: setup
-155.6 ps from the request synchroniser to the write data, 189 slew pins, a
clock slew of 160 ps on the ``reg_rdata`` flops, hold -495 ps in shift mode
and port-register skew of 79 ps in the strip. Its placement put 278 of the
register port's 629 cells in the channel between partitions 0 and 1, and
the worst net there carried 42 fF from a ``NAND2x1``::

     1   41.7863    0.7114    0.5811    1.6200 ^ u_register_port/_838_/Y (NAND2x1_ASAP7_75t_R)
                                       -0.1556   slack (VIOLATED)

In shift mode both the register tree and the core tree run on
``shift_clk[3]``, but the register tree is short: ``reg_rdata`` arrived at
0.279 ns against a mean of 0.640 ns, and the register port's crossings into
its synchronisers, which are asynchronous paths in functional mode, became
hold paths of -495 ps. The partitions' muxes took their shift clocks from
nets with no relation to their functional clocks, so partition 1's cancelled
slices missed hold into the strip by 160 ps in shift mode only. Flat timing
missed hold by 119 ps on the register writes into partition 4, where the
top's view showed 44 ps: the partition's clock pin had 170 ps of slew.

Run 12a rebuilt the top at 44ad2a1 on run 11's partition views, through
global routing, with these changes:

- The register port and test control are moved back into the west column
  after global placement (``top_column.tcl``), the partitions' clock muxes
  excepted. A region was tried first: the global placer diverged at its
  first iteration with the region's target density computed as zero
  (``GPL-0302``, ``GPL-0304``), with both region types and two densities.
- After the tree (``top_clock_balance.tcl``): a clock buffer at each
  partition's clock pin, delay buffers on the muxes' shift inputs so that
  each enters as far behind its functional clock as the others on its shift
  clock, a delay chain on the register mux's shift input up to the core
  tree's mean, and delay buffers ahead of the early leaves of the strip's
  port registers.
- A second hold repair after the tree in shift mode's constraints
  (``mode_hold.tcl``).

The flow's own lines::

  CHAMOIS column: 471 cells of u_register_port u_test_control moved into the west column (east edge 10.800 um), 251 already there
  CHAMOIS tree: shift_clk1 enters 3 muxes, shift behind functional input by g_partition[1] -152.1, g_partition[5] 67.6, u_strip_clock_mux 9.9 ps
  CHAMOIS tree: 54 delay buffers on shift inputs
  CHAMOIS tree: 32 delay buffers on the register mux's shift input, register tree 611.7 ps behind the core tree before, -1.9 ps after (80 and 1869 sinks)
  CHAMOIS tree: 577 strip port registers on 77 leaves, leaf spread 34.1 ps before and 19.8 ps after 44 delay buffers
  [INFO RSZ-0046] Found 381 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 981 hold buffers.

Timing after the tree, with placement parasitics and each mode read in a
session of its own (OpenSTA, both corners loaded):

=====================  ============  ============  ==========================
Mode                   Setup (ps)    Hold (ps)     Note
=====================  ============  ============  ==========================
func, capture          0.0           +0.24         before the shift repair
shift                  met           -117.1        register port crossings
shift                  met           +9.9          after the shift repair
func                   0.0           +1.2          after the shift repair
=====================  ============  ============  ==========================

Setup reads 0.0 on the new lockup latch of chain 32, which borrows. Global
routing ended with no overflow (4.89% usage, 325,507 um). The run was not
routed in detail and not signed off, because the partition's views were
found to be timed without their wires (the abstracts are written again from
9e1a843) and the top has to be rebuilt on the new views. The picture is
``chamois_placed_44ad2a1.png``: the register port (purple) and test control
(cyan) stand in the column, and the register bus keeps a few cells in the
first two channels.
