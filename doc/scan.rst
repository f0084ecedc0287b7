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

=========  ==================  ==================  ======================  ========  =======
Level      Ports               Shift clock         Clock trees             Flops     Lockups
=========  ==================  ==================  ======================  ========  =======
partition  ``scan_in[k]``,     ``clk``             one                     3,318 to  0
           ``scan_out[k]``                                                 3,319
top        bit 32              ``shift_clk[3]``,   core, then strip        1,789     1
                               then
                               ``shift_clk[1]``
top        bit 33              ``shift_clk[3]``    core, then reg_clk      1,790     1
=========  ==================  ==================  ======================  ========  =======

The flop counts are those of run 11's placed databases, the top's stitched
again as described under Results. Chain k of partition c is top bit 4c+k, and
shifts on ``shift_clk[c mod 4]`` through that partition's clock mux.

At the top, the column chain (bit 33) holds the flops on ``core_clk`` and
``register_clk``, 1,947 of them, and the strip chain (bit 32) the 1,632 on
``strip_clk``. The meters and the scheduler run on ``core_clk`` in the RTL,
so they shift on ``shift_clk[3]``. To balance the two, the stitch takes the
first flops of the column chain's core segment and puts them at the head of
the strip chain, half the difference (157), so that the two chains differ by
one flop.

Shift clock order
~~~~~~~~~~~~~~~~~

The tester runs the four shift clocks at 5 ns, ``shift_clk[k]`` rising k
quarters into the cycle and high for half of it, as the shift constraints
define them. ``shift_clk[1]`` therefore pulses first of the top's two, and
``shift_clk[3]`` rises as ``shift_clk[1]`` falls.

A ``shift_clk[1]`` flop behind a ``shift_clk[3]`` flop takes its bit at the
next cycle's edge, half a period after it was launched, which is an ordinary
shift. A ``shift_clk[3]`` flop behind a ``shift_clk[1]`` flop would take, 2.5
ns later, the bit launched in the same cycle. The two would always hold the
same bit and the chain would be one stage short, and no latch can prevent it
without racing one of the two edges. The core flops therefore lead chain 32
and the strip follows, and the stitch stops with an error on any chain that
would pass to a later shift clock.

Because chain 32 starts on ``shift_clk[3]``, ``scan_in[32]`` must be
valid when ``shift_clk[3]`` rises, and the shift constraints count its input
delay from the core group (``shift_clk[3]``). The output ``scan_out[32]``
comes from a strip flop and counts from ``shift_clk[1]``.

Order
~~~~~

The stitch splits a chain's flops into two groups of equal count across the
long side of their region, walks the first group up that side and the second
back down, and within each group runs a serpentine over bins of one row (0.27
um, partition) or 1.08 um (top). The head and the tail therefore lie at the
same end, near the scan pins. In the partition the flops are split into eight
stripes by x, and chain k takes stripes 2k and 2k+1, so the four chains differ
by one flop at most. At the top, each clock tree's flops are taken one clock
net at a time (a gated branch, or the tree's own net), each net's flops in
this order, so that a chain passes between branches of a tree only where one
net ends. Interleaved, about 1,000 scan inputs needed hold buffers after the
tree (run 12b). The last flop of every chain is chosen apart from this order
(see Chain ends).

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

These figures are from the placed databases of b44a27d, before the top's
chains were balanced (see Results for the balanced ones).

The tie that drives ``scan_out`` in the RTL is removed, and a ``BUFx2`` beside
the last flop (``scan_tail_k``) drives the port net in its place. A
``BUFx2`` beside the first flop (``scan_head_k``) takes the ``scan_in``
port. The stitch can run again on a stitched database: it first removes its
lockups and cuts every ``SI``, and reuses its head and tail buffers, which it
places again beside the new first and last flops.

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

Each chain crosses clock trees once, and every crossing passes through a
lockup latch placed beside the launching flop and clocked by that flop's own
clock net. Segments on a later shift clock come first, and within one shift
clock the largest tree leads.

====================  ===============================  =========  ======================
Latch                 Crossing                         Cell       Transparent while
====================  ===============================  =========  ======================
``scan_lockup_32_0``  core tree to strip,              ``DHLx1``  ``shift_clk[3]`` high
                      ``shift_clk[3]`` to
                      ``shift_clk[1]``
``scan_lockup_33_0``  core tree to register tree,      ``DLLx1``  ``shift_clk[3]`` low
                      both ``shift_clk[3]``
====================  ===============================  =========  ======================

On chain 33 both trees shift on ``shift_clk[3]`` but through different muxes,
so the first register-tree flop can be clocked after the last core-tree flop.
The ``DLLx1`` holds the shifted bit while the clock is high, and the
register-tree flop takes it even if its edge comes late.

On chain 32 a ``DLLx1`` would race, because ``shift_clk[3]`` falls as
``shift_clk[1]`` rises. It would open at the very edge at which the first
strip flop samples it. The ``DHLx1`` takes the bit while ``shift_clk[3]`` is
high and closes on it at that edge, so the strip flop sees a bit that is
steady from half a period before its edge until half a period after.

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
A synchroniser's first stage may start a segment.

Lengths
~~~~~~~

The requirement asks for lengths within 10% of each other. Inside the
partition they are (3,318 to 3,319 in run 11), and so are the top's two
chains since the balance (1,789 and 1,790). Across the levels they are not
(1,789 to 3,319, 46.1% apart), because the top has 3,579 scan flops against
13,273 in each partition. Within 10% of 3,319, a chain needs at least 2,988
flops, so the top's two chains would need 5,976 scan flops. We leave this as
a miss rather than pad the top's chains.

Chain check
-----------

``scripts/check_chains.tcl`` walks each chain from its ``scan_in`` port
through buffers and inverters to the next ``SI``, lockup or ``scan_out``, and
traces every clock pin back to its mux and shift clock. It fails on:

* a chain that stops, forks, loops or ends on another port,
* a chain that changes clock tree without a lockup latch, a lockup that is
  not on the tree of the flop before it, and a lockup of the wrong kind (a
  ``DLL`` within one shift clock, a ``DHL`` from a later shift clock to an
  earlier one, none between flops of one tree),
* a chain that passes from a shift clock to a later one, or whose last flop
  is not on the shift clock that times its ``scan_out`` (``shift_clk[1]`` for
  bit 32, ``shift_clk[3]`` for bit 33, ``clk`` in the partition),
* a chain or segment that ends on a synchroniser's first stage,
* a chain whose last flop the reset does not set, found as in the stitch but
  with the level's functional constraints loaded, in an OpenSTA session of its
  own for each level (``ENDS=0`` leaves it out),
* a flop on no chain that is not a listed exclusion, a listed exclusion on a
  chain or missing, and a chained flop whose ``SE`` does not come from
  ``scan_enable``,
* a falling-edge flop or a latch other than a lockup,
* the top's two chains more than 10% apart,
* lengths more than 10% apart over all 34 chains (a partition's four stand for
  all eight copies). This prints a ``MISS`` line with the length that every
  chain would need, and ``STRUCTURE=1`` reports it without failing.

``LIST`` writes every chained element with its position, shift clock and
tree. The check also prints the shift clocks of each chain's first and last
flop, which the shift simulation uses.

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
  shifts all 34 chains on the four staggered shift clocks. A chain's input
  changes at the falling edge of its first flop's shift clock and its output
  is read at the falling edge of its last flop's, so for chain 32 the input
  follows ``shift_clk[3]`` and the output ``shift_clk[1]``. It then lowers
  ``scan_enable`` and counts the rising edges at every partition's ``clk``
  pin over the next 100 ``clk`` cycles, which must be exactly two. Every
  partition is its full placed netlist, or with ``CHAIN_MODEL=1`` a shift
  model of its four chains (``tests/scan/chain_model.sv``, a ring of each
  chain's checked length that inverts when the length is odd).
* The top testbench also checks the ``scan_enable`` protocol on which the
  multicycle path of ``scan_enable`` in both levels' shift constraints rests.
  A shift clock that rises less than two tester cycles (10 ns) after
  ``scan_enable`` changes fails the run. With ``LATE_SCAN_ENABLE=1`` the
  bench raises ``scan_enable`` one cycle before the first pulse instead of
  two.

The top with all eight partition netlists (about 650,000 cells) produces
over a gigabyte of C++. At -Os this took 27 minutes to compile, so we compile
it without optimisation. That took 17.6 minutes on 2 threads, and the
18 us of simulated time then ran in 97 s. The partition alone takes
3.5 minutes to compile and well under a second to run, because with
``scan_enable`` tied high the functional logic folds away. With the shift
model in place of the partitions, the top compiles in about 20 s and runs in
1.5 s.

Each chain's length is the shortest delay at which ``scan_out`` repeats
``scan_in`` over the last 64 cycles and more, with one inversion for the
whole stream, which must match the length and parity from the check.

Targets
-------

==========================  ===================================================
Target                      Does
==========================  ===================================================
``scan-check``              both levels, lengths judged; fails on the misses
``scan-check-structure``    both levels, lengths reported only
``scan-check-chain``        the partition alone, lengths reported only (CI)
``test-scan-check``         the check must fail on a partition with a cut link
                            and a last flop whose D comes from ``scan_in[0]``
``test-scan-check-top``     the check must fail on a top whose chain 33 has
                            lost its lockup and has one between two flops of
                            one tree, and whose chain 32 has a ``DLL`` for its
                            ``DHL``, a strip flop at its head, 400 flops fewer
                            and a core flop at its end
``scan-stitch``             the stitch again on a copy of ``SCAN_STITCH_ODB``
                            (the top's by default), with the libraries and
                            constraints of the global placement hook
``scan-sim``                shift simulation of both levels
``scan-sim-chain``          shift simulation of the partition alone
``scan-sim-model``          shift simulation of the top, with the partition's
                            shift model
``test-scan-sim``           the simulation must fail when chain 2 skips a flop
``test-scan-sim-protocol``  the top's simulation with the partition's shift
                            model must fail on the ``scan_enable`` protocol
                            alone when ``scan_enable`` rises one cycle early
==========================  ===================================================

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

Balanced top chains
~~~~~~~~~~~~~~~~~~~

The balancing stitch was run on copies of run 11's placed databases
(``3_3_place_gp`` of both levels), with run 11's floorplan constraints and
the partition's slow Liberty view, as the global placement hook loads them.
``$RUN11`` stands for run 11's flow build folder, whose databases were read
from copies::

  make -f flow/scan.mk scan-stitch SCAN_BUILD=$BUILD SCAN_TOP_ODB=$RUN11/chamois/results/3_3_place_gp.odb \
    SCAN_STITCH_LIBS=$RUN11/chamois_chain/results/chamois_chain_slow.lib
  make -f flow/scan.mk scan-check scan-check-structure test-scan-check test-scan-check-top scan-sim-model \
    test-scan-sim-protocol test-scan-sim SCAN_BUILD=$BUILD \
    SCAN_CHAIN_ODB=$RUN11/chamois_chain/results/3_3_place_gp.odb SCAN_TOP_ODB=$BUILD/scan/stitched.odb

From the logs::

  CHAMOIS scan: chain 32 has 1789 flops and 3309 um between them, lockup after flop 157 (u_meter/sums\[4\]\[21\]$_DFF_P_, DHLx1), ends on u_receive/cancel_valid$_SDFF_PN0_
  CHAMOIS scan: chain 33 has 1790 flops and 6952 um between them, lockup after flop 1710 (u_register_port/access_wdata\[10\]$_DFFE_PP_, DLLx1), ends on u_register_port/acknowledged$_SDFFE_PN0P_
  ok   chamois: chains 32 and 33 within 10%: longest 1790, shortest 1789, 0.1% apart
  MISS chain lengths not within 10%: longest 3319, shortest 1789, 46.1% apart, each chain needs 2988 flops or more

The timing rows come from OpenSTA on the same databases with the top's shift
constraints, the slow libraries, placement parasitics and ideal clocks.

===================================  ========================  ========================
Item                                 Run 11 stitch             Stitched again
===================================  ========================  ========================
Chain 32                             1,632 flops, strip only   1,789 flops, 157 core
                                                               then 1,632 strip
Chain 33                             1,947 flops               1,790 flops
Lockups                              ``DLLx1`` after flop      ``DHLx1`` after flop 157
                                     1,867 of chain 33         of chain 32, ``DLLx1``
                                                               after flop 1,710 of 33
Links, chains 32 and 33              3,096 um, 7,133 um        3,309 um, 6,952 um
Top's chains apart                   16.2%, fails              0.1%, passes
All 34 chains apart                  50.8%, MISS               46.1%, MISS
Last flops                           ``cancel_valid``,         unchanged
                                     ``acknowledged``
``scan_in[32]`` setup, hold slack    +2,627 ps, +278 ps        +209 ps, +2,705 ps
Through ``scan_lockup_32_0``         none                      +2,313 ps, +2,550 ps
===================================  ========================  ========================

==========================================  ============================
Check                                       Result
==========================================  ============================
Chain structure and ends, both levels       passes
Spoiled top (check)                         fails as it must on all six
                                            faults
Cut link in the partition (check)           fails as it must
Top shift with the partition model, 3,383   passes, 34 chains, chain 32
cycles                                      1,789 inverted and 33 1,790
                                            true as checked, 2 capture
                                            pulses at every partition
``scan_enable`` one cycle early             fails as it must, on the
(simulation)                                protocol alone (pulses 5.0,
                                            6.25, 7.5 and 8.75 ns after
                                            the change)
Chain 2 one flop short (simulation)         fails as it must: 3,317 for
                                            3,318
==========================================  ============================

The stitch took 7.7 s and each check 17 s. The top with the partition model
built and ran in 23 s at 0.38 GB, and the partition's spoiled simulation in
272 s at 1.8 GB. The setup margin of ``scan_in[32]`` fell from 2.6 ns to
0.21 ns, because its first flop now shifts on ``shift_clk[3]``, which rises
0.5 ns after the end of the port's 2.0 ns input budget.

Not checked
-----------

* Shift and hold timing of the chains, which the shift-mode constraints and
  later repair cover.
* Capture of functional data: the simulation counts the capture pulses only.
* The stages after global placement: a buffer that repair puts on a scan net
  is walked through, but we have run the check only on placed databases.
  The balanced stitch has not been through the flow, so the margin of
  ``scan_in[32]`` after clock tree synthesis is not known.
* The top's shift simulation of the balanced stitch with all eight partition
  netlists (``make -f flow/scan.mk scan-sim``), which takes about an hour to
  build. Only the model of the partition has shifted with it.
* A race at a lockup: the simulation has no delays, so a ``DLL`` in place of
  the ``DHL`` is found by the chain check and by timing, not by simulation.
