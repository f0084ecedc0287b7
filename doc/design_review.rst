Design review
=============

The plan was reviewed against the requirements before design work began, and
again later by a second reading of the plan. Each row is a failing case that
was shown on the plan, with the fix that the specification now carries and the
test or run that covers it. The status column says where that test stands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one row in flight, the boundary-to-rotation loop (two vectorings,
       the directions, the first rotation, about 45 to 70 cycles) makes an
       update pass take over 700 cycles, and a frame needs 17,000 to 41,000
       cycles against 16,384.
     - serious
     - Passes overlap by rows: three pass slots, each with a row store, an
       interlock on every ``R_ij`` between passes, the flush rows following
       the 16th update. Two CORDIC iterations per pipeline stage keep the loop
       near 45 cycles.
     - Workload figures with no overrun; sequencer unit test against the
       model.
   * - 2
     - A frozen Givens flush with unit input returns ``-gamma_k w_k`` with a
       phase on ``d``; with correlated input the weights are 29% off.
     - serious
     - The flush runs in linear mode (division at the boundary,
       multiply-subtract in the rotation unit), which returns ``-w_k``.
     - Model check of flushed weights against ``R^-1 z``; bench comparison of
       the WEIGHT registers with the model.
   * - 3
     - Vectoring on a zero pair emits a fixed rotation of about 100 degrees
       and spoils the weights of the other transmitters when one is idle.
     - serious
     - A zero ``x_i`` gives an identity row, R starts at ``delta * I``, and
       the flush gives ``w_k = 0`` below a diagonal threshold.
     - Bench run ``idle`` against the model.
   * - 4
     - A complex rotation is three real CORDIC rotations; the unit alone is
       13,000 cells and the partition about 32,000.
     - serious
     - The estimate is 29,000 to 32,000 cells; word lengths and iterations
       come from the model; ROTATION_CYCLES is 1 or 2.
     - First synthesis, cells per unit in runs/.
   * - 5
     - With each rail's bumps 71 um apart, the top alone drops about 2.6%
       against 2.4% allowed at sign-off power.
     - serious
     - Bumps as pad footprints on the M9 straps, M8/M9 sized for the real
       spacing, IR split 2.0% top and 0.4% partition.
     - Sign-off ir at both levels, functional and shift workloads.
   * - 6
     - A plain clock mux on scan_enable passes 4 or 5 clk edges in one tester
       cycle, with runt pulses at the switch.
     - serious
     - Scan-mode bit and a capture clock controller that passes exactly two
       pulses through an ICG after a synchronised, counted fall of
       scan_enable; the mux changes only with both inputs low.
     - Scan shift and capture simulation on the final netlists; capture-mode
       timing.
   * - 7
     - With live clock muxes every partition port is an unsynchronised
       crossing in shift, and scan_enable fails setup at the next phase by
       0.78 ns.
     - serious
     - Case analysis on the mux selects in shift, related shift clocks, a
       two-cycle scan_enable path with two empty tester cycles around each
       change, scan ports against their own chain's clock.
     - Sign-off crossings and timing in shift at both levels.
   * - 8
     - Reset clears no macro, so after reset the MAC uses random weights and
       the first passes rotate random values into R; after BIST every word
       holds a March background.
     - serious
     - A full clear after each reset and each BIST run, the first frame
       starting when it ends.
     - Gate-level runs from random starts and all ones; bench runs
       ``reset_core`` and ``bist``.
   * - 9
     - The frozen flush leaves one gap of about 7,000 cycles per frame, so
       only the mean update interval is 1,024.
     - minor
     - ``update_interval_cycles`` is the frame length over the updates in it.
     - Workload FIGURE lines.
   * - 10
     - With the whole top on one shift phase, that phase switches about
       15,000 flops against 12,000 on the others.
     - minor
     - The top's two groups shift on ``shift_clk[1]`` and ``shift_clk[3]``.
     - Flop count per phase in the scan script; shift IR run.
   * - 11
     - An outline of 54 x 216 um leaves nothing for scan, the tree, hold
       buffers and repair.
     - minor
     - Utilization is measured on the routed partition; first estimate
       58 x 240 um; the outline is set from the first routed pass.
     - Utilization script on every run.
   * - 12
     - Delays 0, 1, 61 and 63 read stale or overwritten words, and a change
       while adapting leaves R built on the old delay.
     - minor
     - Delays clamped to 2..60; a change takes effect at a frame start with a
       factor clear.
     - Bench run ``delays`` against the model.
   * - 13
     - A gated register whose enable comes from state that the same reset
       clears keeps a random value after reset.
     - minor
     - The synchronised reset is ORed into every clock-gate enable.
     - Four-state Icarus run after reset.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The reset synchronisers and register-port flops sit on the scan chains
       and drive the scan-mode bit's reset and write enable, so a pattern can
       clear scan mode and end the test.
     - serious
     - The scan-mode bit is clocked by the free-running clk, reset only by
       ``rst_n`` through a synchroniser of its own, and ignores writes while
       set; these flops are off the chains.
     - Bench run ``scan_mode``; scan shift and capture simulation.
   * - 15
     - An idle transmitter's ``z_k`` sticks near ``2^m`` steps while
       ``R_kk`` shrinks to the same floor, so the flush gives a weight near 1
       instead of near 0.
     - serious
     - The flush treats a diagonal below ``2^(m+10)`` entry steps as zero.
     - Model test of the threshold; bench run ``idle``.
   * - 16
     - In a flush the quotient is complex, so an element needs four real
       multiply-subtracts; a unit sized for three real rotations overruns the
       frame.
     - serious
     - The rotation unit computes the four linear products of an element
       within ROTATION_CYCLES = 2.
     - Workload figures with no overrun.
   * - 17
     - A two-cycle scan_enable exception against one empty tester cycle lets
       a 4 ns tree pass, while flops on ``shift_clk[0]`` see scan_enable late.
     - serious
     - The tester leaves two empty shift cycles around each change of
       scan_enable, with the change in the first.
     - Shift-mode timing; scan simulation with that tester timing.
   * - 18
     - The ``reg_clk`` flops have no controlled capture clock, so two or three
       free ``reg_clk`` edges pass during a capture and results vary.
     - serious
     - ``reg_clk`` has its own shift mux and capture controller that passes
       exactly two pulses; every pattern gives a fixed number of edges in each
       domain.
     - Scan shift and capture simulation on the final netlists.

Changes after the first implementation
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The flush as 24 forward passes is bound by its division loops with
       three row stores: it took 6,990 cycles after the last update, past the
       6,849 left before sample 507's period, and two of four seeds of the
       partition test overran the swap.
     - serious
     - The flush solves ``R w = z`` by back substitution in linear mode: 24
       divisions and 276 eliminations in one row store, about 2,400 cycles
       after the last update. The quotient is the weight.
     - Sequencer unit test against the model; workload figures with no
       overrun.
   * - 20
     - At 18 CORDIC iterations, two per stage with both outcomes of the second
       direction computed, the partition synthesized to 216,620 cells against
       the size limit of 78,000 (1.5 times 52,000).
     - serious
     - 12 iterations, the fewest that keep the residual within 1 dB of
       floating point (0.24 to 0.35 dB on the check channels); the datapath
       rebuilt for area.
     - Model check; partition synthesis count in runs/.

Changes after the RTL freeze
----------------------------

Six faults found by simulations of the top at its pins, against the
specification and the interface specification. All six are mended in the
RTL before its new layout, which is then laid out again at both levels.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - At power-up the register side's request and hold registers are
       undefined until its synchronised reset acts, three ``reg_clk`` edges
       after the pin, and the core side can leave its own reset first and
       perform whatever access they hold (a write to CONFIG, TEST or
       CONTROL that the host never made).
     - serious
     - The core side takes no request while a two-flop synchroniser of the
       ``reg_rst_n`` pin on the core clock shows it low. The pin's minimum
       length lets the cleared request pass its synchroniser first.
     - ``reset_min`` run from a random start of every register: every
       writable register at its reset value after the power-up.
   * - 22
     - Passes in flight when BIST starts run on through it and read the
       factor memories that BIST owns. The full clear after BIST waits for
       them (about 1,300 cycles against 128), and the flush's late weight
       writes set the flush flag, so a later swap takes weights computed
       from BIST data.
     - serious
     - BIST resets the pass slots, the flush state, the factor clear and the
       write enables of the sequencer. The full clear ends 112 cycles after
       a chain's BIST.
     - ``bist`` run: the clear within 128 cycles of STATUS[2] falling, and a
       swap after BIST that finds no flush keeps zero weights and sets the
       overrun flag.
   * - 23
     - The top's OVERRUN and the chain's STATUS[3] are two copies of one
       flag, set and cleared a few cycles apart, so a set and a clear that
       meet leave them disagreeing. A host write to chain STATUS clears the
       chain's copy.
     - status
     - The top's copy follows the chain's flag at a fixed delay from the
       chain's pulse and from its acknowledge of the forwarded clear. Host
       writes to chain STATUS are forwarded with zero data.
     - ``overrun`` run: a clear written against the set, and writes to
       chain STATUS.
   * - 24
     - After a clear, a chain takes into its history a sample that arrives
       before the one that carries ``adapt_frame``, and update 0 uses it
       where the specification gives zero.
     - serious
     - After a full clear a chain takes no sample into its history before
       the one that carries ``adapt_frame``.
     - ``clear_samples`` run: a sample in that gap, then the
       ``short_delays`` case against the model.
   * - 25
     - The update count of a frame that BIST cuts short is copied into
       STATUS[15:8] at the next frame start.
     - status
     - BIST clears the count and the mark of a running frame, so the count
       of the cut frame is never taken (row 26).
     - ``bist`` run: every chain STATUS counts no updates in the first frame
       after BIST.
   * - 26
     - A frame is complete once its sample 511 is taken, but its update
       count reaches STATUS[15:8] only when the next frame starts. A pause of
       the samples after sample 511 delays it, and a BIST before the next
       frame's sample 0 drops it, so the chain goes on showing the frame
       before.
     - status
     - The count is taken at the frame edge after the sample that carries
       ``adapt_frame`` in a running frame, which is the frame's sample 511.
       After a reset or BIST the first frame edge starts frame 0 and takes
       no count.
     - ``frame_end`` run: every chain STATUS and both meters 100 cycles
       after frame sample 511 with no later sample, after a BIST requested
       20 cycles after frame sample 511, and at frame sample 40 of the
       first frame after that BIST.
