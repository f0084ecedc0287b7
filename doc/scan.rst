Scan
====

Every flop that shifts becomes its scan twin once the floorplan is made, and
the chains are stitched by location once global placement has run. Both steps
are our own odb scripts, run as flow hooks (``scan_swap.tcl`` after the
floorplan, ``scan_stitch.tcl`` from the global placement hook), so the stages
that follow legalise and repair the new cells like any other.

Insertion
---------

Synthesis maps the flops to ``DFFHQN`` cells, because ``DFFHQx4`` is barred
(all are ``DFFHQNx1_ASAP7_75t_L`` in the current netlists). The swap replaces
each with the ``SDFH`` of the same drive and Vt flavour. The scan flop has two pins more, so odb cannot swap the
master in place, and the instance is made again under its own name on the
same nets. ``SE`` goes to the level's ``scan_enable`` port. No falling-edge
flop or latch comes out of synthesis, and the swap stops if one appears.

A flop is swapped only if its clock reaches a shift clock: the top's
``shift_clk`` pins through the clock muxes, or the partition's ``clk`` port.
The rest stay plain and must be the listed exclusions, or the swap stops.

The scan flop has only ``QN``, and its scan path inverts too
(``QN = SE ? !SI : !D``). The next flop's ``SI`` takes the previous ``QN``,
so a chain of L flops delivers its input inverted when L is odd.

Chains
------

=========  ==================  ================  ======================  =======  =======
Level      Ports               Shift clock       Clock trees             Flops    Lockups
=========  ==================  ================  ======================  =======  =======
partition  ``scan_in[k]``,     ``clk``           one                     3,301 to 0
           ``scan_out[k]``                                               3,302
top        bit 32              ``shift_clk[1]``  strip                   1,632    0
top        bit 33              ``shift_clk[3]``  core, then reg_clk      1,947    1
=========  ==================  ================  ======================  =======  =======

Chain k of partition c is top bit 4c+k, and shifts on ``shift_clk[c mod 4]``
through that partition's clock mux. At the top, the strip chain holds the
flops on ``strip_clk`` and the column chain those on ``core_clk`` and
``register_clk``. The meters and the scheduler run on ``core_clk`` in the
RTL, so they shift with the column chain.

Order
~~~~~

The stitch splits a chain's flops into two groups of equal count across the
long side of their region, walks the first group up that side and the second
back down, and within each group runs a serpentine over bins of one row (0.27
um, partition) or 1.08 um (top). The head and the tail therefore lie at the
same end, near the scan pins. In the partition the flops are split into eight
stripes by x, and chain k takes stripes 2k and 2k+1, so the four chains differ
by one flop at most. The last flop of every chain is chosen apart from this
order (see Chain ends).

===========  =======  ======================  =========================================
Chain        Flops    Links, sum of x and y   Last flop
===========  =======  ======================  =========================================
partition 0  3,301    8,741 um                ``u_registers/cfg_ack``
partition 1  3,301    9,094 um                ``u_registers/delta[22]``
partition 2  3,301    9,332 um                ``u_registers/delta[30]``
partition 3  3,302    10,403 um               ``u_registers/delta[14]``
top 32       1,632    3,066 um                ``u_receive/cancel_valid``
top 33       1,947    8,391 um                ``u_register_port/acknowledged``
===========  =======  ======================  =========================================

The tie that drives ``scan_out`` in the RTL is removed, and a ``BUFx2`` beside
the last flop (``scan_tail_k``) drives the port net in its place. The stitch
can run again on a stitched database: it first removes its lockups and cuts
every ``SI``, and reuses its tail buffers.

Chain ends
~~~~~~~~~~

Every chain ends on a flop that the reset sets, so that ``scan_out`` is known
as soon as the reset ends. Before the order is made, the stitch takes the
reset flop nearest each chain's ``scan_out`` pin out of the flops, orders the
rest as above, and appends it. At the top it is taken from the chain's last
clock tree. A synchroniser's first stage never qualifies.

A flop counts as reset when its D pin is constant while the resets are held.
The stitch sets ``rst_n`` and ``reg_rst_n`` to 0 by case analysis and lets
OpenSTA propagate the constants. The registers that take the reset on
through buffers and inverters alone (the three reset synchronisers,
``strip_rst_n`` and the copies sent to the partitions) then get their reset
value on their output in turn, until no further one is found. This finds 246
reset flops of 3,602 at the top and 418 of 13,205 in the partition. Every
case analysis is removed afterwards, and those of the SDC stay.

Without this, the ends fell on whatever data flop lay nearest the pins. On
the placed databases of b44a27d the partition's chains 0 to 2 ended on
``u_history_reader/sample[7]``, ``u_mac/cancel_data[1]`` and
``u_history_reader/word[63]``, and the top's on ``u_receive/cancel_data[8]``
and ``u_register_port/u_acknowledge_sync/q``, none of them reset. Chain 0 of
the partition has no reset flop in its own stripes at all, which is why the
tail is chosen by distance to the pin rather than by position in the order.
Run again on those databases, the new stitch keeps every length, and the
links grow by 0.5% in the partition and stay within 5 um at the top (the
table above).

Lockups
~~~~~~~

The column chain crosses once from the core tree to the register tree. Both
shift on ``shift_clk[3]`` but through different muxes and trees, so the first
register-tree flop can be clocked after the last core-tree flop. We put all
core-tree flops first and a ``DLLx1`` (``scan_lockup_33_0``) after flop 1,867,
clocked by the launching flop's own clock net. The latch is transparent while
that clock is low, so it holds the shifted bit while the clock is high, and
the register-tree flop takes it half a cycle late. The largest tree always
leads, and every further tree gets a lockup on the tree before it.

Off the chains
~~~~~~~~~~~~~~

The 23 flops on the free-running ``clk`` and ``reg_clk`` stay plain:

=========================================  =====  ==========
Instance                                   Flops  Clock
=========================================  =====  ==========
``u_test_control/scan_mode``               1      ``clk``
``u_test_control/u_scan_mode_sync``        2      ``reg_clk``
``u_test_control/u_test_reset_sync``       2      ``clk``
``u_test_control/u_core_capture``          8      ``clk``
``u_test_control/u_register_capture``      8      ``reg_clk``
``u_test_control/u_register_reset_sync``   2      ``reg_clk``
=========================================  =====  ==========

The register side's reset synchroniser is not named among the plan's
exclusions, but it runs on the free ``reg_clk`` because its output opens the
``reg_clk`` capture gate, so it cannot shift. ``u_scan_mode_sync`` is the
scan-mode bit's copy on ``reg_clk``, which we count as part of the bit.

A segment before a lockup never ends on a synchroniser's first stage
(``*_sync/meta``). The stitch swaps such a last flop with the one before it.
The first register-tree flop of chain 33 is
``u_register_port/u_acknowledge_sync/meta``, which starts a segment and is
allowed.

Lengths
~~~~~~~

The requirement asks for lengths within 10% of each other. Inside the
partition they are (3,301 to 3,302). They are not inside the top (1,632 and
1,947, 16.2% apart), because each of its chains holds exactly one clock
group, nor across the levels (1,632 to 3,302, 50.6% apart), because the top
has 3,579 scan flops against 13,205 in each partition. We leave both as
misses rather than pad the top's chains.

Chain check
-----------

``scripts/check_chains.tcl`` walks each chain from its ``scan_in`` port
through buffers and inverters to the next ``SI``, lockup or ``scan_out``, and
traces every clock pin back to its mux and shift clock. It fails on:

* a chain that stops, forks, loops or ends on another port,
* a chain on more than one shift clock, or one that changes clock tree
  without a lockup latch,
* a lockup that is not a ``DLL`` on the tree of the flop before it,
* a chain or segment that ends on a synchroniser's first stage,
* a chain whose last flop the reset does not set, found as in the stitch but
  with the level's functional constraints loaded, in an OpenSTA session of its
  own for each level (``ENDS=0`` leaves it out),
* a flop on no chain that is not a listed exclusion, a listed exclusion on a
  chain or missing, and a chained flop whose ``SE`` does not come from
  ``scan_enable``,
* a falling-edge flop or a latch other than a lockup,
* lengths more than 10% apart over all 34 chains (a partition's four stand for
  all eight copies). This prints a ``MISS`` line, and ``STRUCTURE=1`` reports
  it without failing.

``LIST`` writes every chained element with its position, shift clock and
tree.

Shift simulation
----------------

``tests/scan/run.sh`` writes each level's netlist from its database and runs
Verilator on it. The cell models are the functions of the typical Liberty
views, read by Yosys, with our own model of the clock gate, which the reader
leaves out. The memories are the models in ``macros/``. The expected lengths
come from the chain check of the same database.

* The partition testbench holds ``scan_enable`` high and shifts a random
  stream through all four chains at 5 ns.
* The top testbench resets the block, sets TEST[0] through the register port,
  raises ``scan_enable`` two empty shift cycles before the first pulse, and
  shifts all 34 chains on the four staggered shift clocks, each chain's input
  changed and its output read at its own clock's falling edge. It then lowers
  ``scan_enable`` and counts the rising edges at every partition's ``clk``
  pin over the next 100 ``clk`` cycles, which must be exactly two. Every
  partition is its full placed netlist.

The top with all eight partition netlists (about 650,000 cells) produces
over a gigabyte of C++. At -Os this took 27 minutes to compile, so we compile
it without optimisation. That took 17.6 minutes on 2 threads, and the
18 us of simulated time then ran in 97 s. The partition alone takes
3.5 minutes to compile and well under a second to run, because with
``scan_enable`` tied high the functional logic folds away.

Each chain's length is the shortest delay at which ``scan_out`` repeats
``scan_in`` over the last 64 cycles and more, with one inversion for the
whole stream, which must match the length and parity from the check.

Targets
-------

=========================  ===================================================
Target                     Does
=========================  ===================================================
``scan-check``             both levels, lengths judged; fails on the misses
``scan-check-structure``   both levels, lengths reported only
``scan-check-chain``       the partition alone, lengths reported only (CI)
``test-scan-check``        the check must fail on a partition with a cut link
                           and a last flop whose D comes from ``scan_in[0]``
``test-scan-check-top``    the check must fail on a top without its lockup
``scan-sim``               shift simulation of both levels
``scan-sim-chain``         shift simulation of the partition alone
``test-scan-sim``          the simulation must fail when chain 2 skips a flop
=========================  ===================================================

``SCAN_STAGE`` (``3_3_place_gp``) names the databases, ``SCAN_BUILD`` the
flow's build folder. ``tests/scan/run.sh`` writes the netlists from the
databases unless ``CHAIN_NETLIST`` and ``TOP_NETLIST`` name netlists that the
flow has written, as ``make signoff`` does with ``6_final.v``.

Results
-------

The RTL of b44a27d, built through global placement at both levels with
timing-driven placement, on 4 threads::

  make -f flow/flow.mk synth-chain place-chain FLOW_BUILD=$PWD/build/scan/flow FLOW_CORES=4
  make -f flow/flow.mk abstract-chain CHAIN_ABSTRACT_STAGE=3_3_place_gp FLOW_BUILD=$PWD/build/scan/flow FLOW_CORES=4
  make -f flow/flow.mk synth-top place-top FLOW_BUILD=$PWD/build/scan/flow FLOW_CORES=4
  make -f flow/scan.mk scan-check scan-sim test-scan-check test-scan-check-top test-scan-sim SCAN_BUILD=$PWD/build/scan/flow

From the logs::

  CHAMOIS scan: 13205 flops swapped for scan flops, 0 kept off the chains
  CHAMOIS scan: 3579 flops swapped for scan flops, 23 kept off the chains
  CHAMOIS scan: chain 33 has 1947 flops and 8387 um between them, lockup after flop 1867

==========================================  ============================
Check                                       Result
==========================================  ============================
Chain structure, both levels                passes
Lengths over 34 chains                      MISS, 1,632 to 3,302 (50.6%)
Partition shift, 3,366 cycles               passes, 4 chains
Top shift, 3,366 cycles, 34 chains          passes, every length and
                                            inversion as checked
Capture burst, every partition clock pin    passes, 2 pulses each
Cut link in the partition (check)           fails as it must
Lockup bypassed at the top (check)          fails as it must
Chain 2 one flop short (simulation)         fails as it must: 3,300 for
                                            3,301, output true
==========================================  ============================

The chain ends came later. The new stitch was run again on the same two
databases, with the slow libraries and the functional constraints loaded as
in the global placement hook, and both were checked:

=====================================  =====================  ============
Check                                  Earlier stitch         New stitch
=====================================  =====================  ============
Chain structure, both levels           passes                 passes
Lengths                                3,301 to 3,302,        unchanged
                                       1,632 and 1,947
Chain ends                             fails on chains 0, 1,  passes
                                       2, 32 and 33
Last flop fed from ``scan_in[0]``      -                      fails as it
(check)                                                       must
Partition shift, 3,366 cycles          passes                 passes, 4
                                                              chains
Top shift, 34 chains, capture burst    passes                 passes, 2
                                                              pulses each
Stitch time, partition and top         0.5 s, 0.2 s           2.8 s, 3.1 s
=====================================  =====================  ============

The partition's CI flow from a clean start (3,312 flops a chain in the
current RTL) then ran the new stitch in its hook. All four chains end on reset
flops (``u_registers/cfg_ack``, ``u_mac/cancel_valid``,
``u_sequencer/swap_count[15]`` and ``[14]``), the check passes, and its
spoiled case fails as it must. The top's shift simulation of the new stitch
ran through ``signoff-check-shift`` with these databases in place of the
final ones, in 20 minutes at 6.9 GB.

Cell area went from 13,165 um2 before the swap to 14,114 um2 after global
placement in the partition (13,205 flops at 0.0729 um2 each are 963 um2), as
the floorplan allowed. Slack at global placement was -108.6 ps in the
partition and -246.1 ps at the top, against -75.2 and 0 ps for the same RTL
without scan in the placement record of b44a27d. That record ran an earlier
flow, so the difference is not all scan.

Not checked
-----------

* Shift and hold timing of the chains, which the shift-mode constraints and
  later repair cover.
* Capture of functional data: the simulation counts the capture pulses only.
* The stages after global placement: a buffer that repair puts on a scan net
  is walked through, but we have run the check only on placed databases.
