Chamois-SIC specification
=========================

Chamois-SIC cancels the transmit leakage in the eight receive chains of an
8T8R full-duplex radio. For every receive chain it subtracts a 24-tap complex
FIR replica of the eight transmit streams, three taps and one coarse delay per
transmitter, and adapts the taps by QR-decomposition RLS computed with CORDIC
units. The block is one hardened partition, ``chamois_chain``, placed eight
times under the top level ``chamois``, in ASAP7 at 983.04 MHz (period
1.0172 ns, 32 cycles per sample).

This document is the specification. Ports, registers and the outcome of
colliding requests are in the interface specification (doc/interface.rst).
The reference model in model/ implements every rule below bit for bit.

.. contents::
   :local:
   :depth: 1


Function
--------

Notation
~~~~~~~~

* Sample ``n`` of a chain is the n-th pair of receive and transmit samples
  accepted since the first frame started (see Frames).
* Transmitter ``p`` is 0 to 7, tap ``k`` is 0 to 2 and the tap index is
  ``t = 3p + k``.
* The coarse delay of transmitter ``p`` is ``D_p`` samples, 2 to 60.
* The regressor of sample ``n`` is ``h_t(n) = tx_p(n - D_p - k)``.

Replica and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~

For every sample, each chain computes

* ``acc = sum over t of w_t * h_t(n)``, complex, exact in 40 bits,
* ``replica = (acc + 2^19) >>> 20``, which is the sum in sample units,
* ``cancel = saturate12(rx(n) - replica)`` for I and Q separately.

``w_t`` are the active weights. ``>>>`` is an arithmetic shift (rounding
towards minus infinity) and ``saturate12`` clamps to -2048 to 2047.

Word lengths
~~~~~~~~~~~~

All values are two's complement.

=====================  ======  ========  ==========================
Quantity               Bits    Format    Stored as
=====================  ======  ========  ==========================
Sample I, Q            12      Q1.11     ``{I[11:0], Q[11:0]}``
Weight I, Q            23      Q3.20     ``{I[22:0], Q[22:0]}``
Factor entry I, Q      32      Q8.24     ``{I[31:0], Q[31:0]}``
CORDIC internal        40      Q13.27    registers only
MAC accumulator        40      Q9.31     registers only
=====================  ======  ========  ==========================

Conversions between formats:

* sample to internal: shift left by 16;
* entry to internal: shift left by 3;
* internal to entry: ``to_entry(v) = saturate32((v + 4) >>> 3)``;

Internal arithmetic wraps modulo 2^40. Only the conversions saturate. The
internal word keeps 13 integer bits because an elimination can reach 1,152
(an entry of 128 less two products of 4 and 128), which must not wrap before
``to_entry`` saturates it.

CORDIC operations
~~~~~~~~~~~~~~~~~

The CORDIC units run ``n = 12`` micro-rotations, the fewest that keep the
residual within 1 dB of the floating-point model with margin (the model's
check gives the figures). Micro-rotation ``i`` with
direction ``s`` (+1 or -1) maps ``(x, y)`` to
``(x - s*(y >>> i), y + s*(x >>> i))``.

*Phase vectoring* of a complex value ``(x, y)``:

1. If ``x < 0``, it is first turned by 90 degrees: ``(y, -x)`` when
   ``y >= 0`` (quadrant code +1), else ``(-y, x)`` (quadrant code -1).
   Otherwise the quadrant code is 0.
2. Micro-rotations 0 to 11 with ``s_i = +1`` when ``y < 0``, else -1.
3. The magnitude is ``scale(x)``.

*Real vectoring* of ``(a, b)`` with ``a >= 0`` runs step 2 only, and gives
``scale(x)`` and 12 directions.

*Rotation* applies a recorded quadrant code and directions to another pair,
then ``scale`` to both results.

``scale`` removes the gain of 12 micro-rotations (1/K = 0.6072529591):

``scale(v) = (v>>>1) + (v>>>3) - (v>>>6) - (v>>>9) - (v>>>12) + (v>>>14) +
(v>>>16) - (v>>>20) - (v>>>23) + (v>>>28)``

*Linear division* of ``Y`` by ``X > 0`` gives 22 digits ``q_e`` for weights
``2^-e``, ``e = -1`` to 20, in that order: ``q_e = +1`` when ``Y >= 0``
else -1, then ``Y = Y - q_e * shift(X, e)``, where ``shift(X, e)`` is
``X >>> e`` for ``e >= 0`` and ``X << 1`` for ``e = -1``. The quotient is
odd in steps of ``2^-20`` and lies within plus or minus 4, which is the
weight range. As a weight in steps of ``2^-20`` it is ``2P - (2^22 - 1)``,
where ``P`` has bit ``20 - e`` set for each digit +1. When the dividend is
exactly zero the digits are all zero and the quotient, and the weight, is 0.

*Linear multiply-subtract* of ``x - q * r`` with complex ``q`` given as two
digit strings ``qr``, ``qi`` and complex ``r``:

* real part ``x.re - sum(qr_e * shift(r.re, e)) + sum(qi_e * shift(r.im, e))``,
* imaginary part ``x.im - sum(qr_e * shift(r.im, e)) - sum(qi_e * shift(r.re, e))``.

Factor storage
~~~~~~~~~~~~~~

The factor is the upper-triangular ``R`` (24 x 24, real diagonal) and the
right-hand column ``z`` (24 entries), stored as column 24 of ``R``. Entry
``(i, j)``, ``j >= i``, has the linear index
``L = 25*i - i*(i-1)/2 + (j - i)``, 0 to 323, and lies in bank ``L mod 3`` at
word ``L div 3``. Words 108 to 127 of each bank are spare.

Forgetting factor
~~~~~~~~~~~~~~~~~

The forgetting factor is ``lambda = 1 - 2^-m``, ``m`` from 3 to 8 (register
value clamped). Each update pass scales an entry ``v`` by about
``sqrt(lambda)`` as ``beta(v) = v - (v >>> (m+1))``, in internal format,
before it is rotated.

Update pass
~~~~~~~~~~~

An update pass rotates one regressor into the factor. Its inputs are
``x_t = h_t(n)`` and ``x_24 = d = rx(n)``, each in entry format (a sample
shifted left by 13). The pass works on internal values and keeps the row in
entry format between rows. For ``i = 0`` to 23:

1. *Boundary.* ``a = beta(R_ii)``. If ``x_i`` is exactly zero, the row is an
   identity row. Otherwise phase vectoring of ``x_i`` gives its magnitude
   ``g`` and the phase directions, and real vectoring of ``(a, g)`` gives
   ``r`` and the row directions. ``R_ii`` becomes ``to_entry(r)``, or
   ``to_entry(a)`` in an identity row.
2. *Rotation*, for ``j = i+1`` to 24 in that order. ``b = beta(R_ij)``.
   In an identity row ``R_ij`` becomes ``to_entry(b)`` and ``x_j`` is
   unchanged. Otherwise ``u`` is ``x_j`` rotated by the phase directions
   (kept in internal format, after ``scale``),
   ``(b.re, u.re)`` and ``(b.im, u.im)`` are each rotated by the row
   directions, the first results form the new ``R_ij`` and the second the
   new ``x_j``, both through ``to_entry``.

The diagonal stays real. The imaginary half of a diagonal word is written as
zero.

Flush
~~~~~

A flush solves ``R w = z`` on the frozen factor by back substitution in
linear mode, with no forgetting and no write to the factor. A working vector
starts as ``x = z``, and for ``i = 23`` down to 0:

1. *Boundary.* If the entry ``R_ii`` is below the threshold
   ``T_m = 2^(m+10)`` (the value ``2^(m-14)``), ``q = 0`` (an identity row;
   a row whose two dividends are zero is one too). Otherwise ``q.re`` and
   ``q.im`` are the linear divisions of ``x_i.re`` and ``x_i.im`` by
   ``R_ii``, both in internal format. The weight ``w_i`` is ``q`` in weight
   format.
2. *Elimination*, ``j = i-1`` down to 0: ``x_j`` becomes ``to_entry`` of the
   linear multiply-subtract ``x_j - q * R_ji`` in internal format. Where
   ``q`` is zero, ``x_j`` is unchanged.

Every ``x_j`` therefore takes its eliminations in falling ``i``, and the
result does not depend on how the sequencer interleaves them. The threshold holds an idle
transmitter's weight at zero: its ``R_kk`` decays to the rounding floor of
about ``2^m`` entry steps while a stuck ``z_k`` can stay near ``2^m`` steps
too, which would give a weight near 1. With the threshold at ``2^(m+10)``
entry steps such a weight is zero, and a weight that is kept has at most
``2^-10`` of error from a stuck ``z_k``.

Clear pass
~~~~~~~~~~

A clear pass writes ``R = delta * I`` (delta from the DELTA register),
``z = 0``, both weight memories to zero and all 64 history words to zero. A
factor clear writes only ``R``, ``z`` and the two weight memories. A full
clear follows every core reset and every BIST run, and takes 128 cycles or
less. The status bit ``clear_busy`` is high while it runs.


Frames and throughput
---------------------

Frames
~~~~~~

A frame is 512 samples, 16,384 cycles at one sample every 32 cycles. The top's
adaptation scheduler starts frames on all chains together. The first frame
starts with the first sample accepted after every chain has ended its full
clear. Within a frame, samples are numbered 0 to 511.

========================  =========================================
Frame sample              Action on every adapting chain
========================  =========================================
``8 + 19u``, u = 0..15    update pass ``u`` on that sample's regressor
after update 15           flush into the shadow weights
508                       swap: sample 508's replica uses new weights
========================  =========================================

* An update pass captures the 24 regressor values that the replica of that
  sample used, and that sample's receive value as ``d``.
* The swap exchanges active and shadow weights if the most recent flush has
  ended since the last swap, core reset or BIST. Otherwise the old weights
  stay and the chain's sticky overrun flag is set. A flush that ended before a
  factor clear still counts, and the swap then takes the zeroed shadow bank.
* A chain with adaptation disabled (CONTROL) runs no update, flush or swap.
  The factor clear of a delay change runs whatever the enable.
* A delay written to DELAY0 or DELAY1 takes effect at sample 0 of the next
  frame. If the clamped delays differ from those in use, the chain runs a
  factor clear at that sample and the frame's updates follow it. The frame
  count goes on during a factor clear, and the replica is zero from that
  sample until the next swap.

Passes in flight
~~~~~~~~~~~~~~~~

The rotation unit accepts one element every ``ROTATION_CYCLES`` cycles (2).
An update pass is 24 boundary operations and 300 rotations; a flush is 24
divisions and 276 eliminations. Row ``i+1``'s boundary needs
``x_{i+1}`` from row ``i``'s first rotation, a loop of about 60 cycles
(boundary latency 28 and rotation latency 29), so one pass alone would leave
the rotation unit idle. Passes therefore overlap by
rows.

* The sequencer holds up to three passes in flight, each with its own row
  store (25 complex values) and its own direction registers. The flush
  uses one of them for its working vector.
* A pass issues in order: row by row, and within a row by column.
* The boundary unit accepts one operation every 14 cycles. Three slots hold a
  pass while the two unit latencies add up to 66 cycles or less; beyond that
  an update that finds no free slot is dropped and not counted.
* A rotation of ``(i, j)`` for pass ``p+1`` issues only after pass ``p``'s
  write of ``R_ij`` has landed in its bank (the interlock). The factor macros
  give old data on a read of the word being written in the same cycle, and
  the interlock never relies on it.
* The flush reads the factor only. Row ``i``'s division can start once
  update 15 has written ``R_ii`` and the eliminations into ``x_i`` have
  landed; the eliminations of step ``i`` issue with ``j`` falling, so the
  next division waits one loop of about 60 cycles.

Budget at ROTATION_CYCLES = 2: 16 x 600 + 552 = 10,152 of 16,384 rotation-unit
cycles. A pass is 300 rotations and the flush 276 eliminations, so the
budget scales with the setting:

==================  ==============  ===================  ==========================
ROTATION_CYCLES     Cycles a pass   Rotation cycles a    Against
                                    frame
==================  ==============  ===================  ==========================
2                   600             10,152               16,384 a frame
3                   900             15,228               16,384 a frame
4                   1,200           20,304               1,024 between updates
==================  ==============  ===================  ==========================

At 3 the frame leaves only 1,156 cycles, and that is before the idle time of
the loop-bound rows is counted. At 4 one pass no longer fits between two
updates. Two is the slowest setting that holds the
schedule. The flush is bound by its 24 division loops, about 1,600 cycles. The
last update starts at frame sample 293 (cycle 9,376), and sample 508's replica
is read during sample 507's period, from cycle 16,224, so the flush has about
6,800 cycles for its 1,100 and the last update's 600.

Measured figures
~~~~~~~~~~~~~~~~

The workload run of the testbench prints these lines.

==========================  ===============================================
Figure                      Definition
==========================  ===============================================
``sample_interval_cycles``  longest time between two cancelled samples
``update_interval_cycles``  frame length over updates completed in it,
                            slowest chain, over at least two frames
``flush_interval_cycles``   longest time between two swaps on any chain
``latency_cycles``          longest time from a receive sample at the pins
                            to its cancelled sample at the pins
==========================  ===============================================


Clocks, resets and modes
------------------------

Clocks
~~~~~~

================  ===========  ================================  ============
Clock             Port         Period                            Modes
================  ===========  ================================  ============
``clk``           clk          1.0172 ns (983.04 MHz)            func, capture
``reg_clk``       reg_clk      8.138 ns (122.88 MHz), async      func, capture
``shift_clk0-3``  shift_clk    5.0 ns, rising at 0, 1.25, 2.5,   shift
                               3.75 ns
================  ===========  ================================  ============

Resets
~~~~~~

Both resets are asserted asynchronously at the pins and released through a
two-stage synchroniser in their own domain. Inside, they are synchronous
resets, because the ASAP7 scan flops have no asynchronous reset. The
partitions receive a registered core reset. The synchronised reset is ORed
into every clock-gate enable.

* ``rst_n`` must be low for at least 16 ``clk`` cycles. It clears the core
  domain, the partitions and the core side of the register port, then starts
  a full clear in every chain. While the core is in reset the register port
  holds a request unacknowledged and completes it after the reset ends.
* ``reg_rst_n`` must be low for at least 4 ``reg_clk`` cycles and
  3 ``clk`` cycles. It clears the register port's ``reg_clk`` side only. A
  request that was in flight is either performed whole or not at all, and
  ``reg_ack`` is low after the reset.

Modes
~~~~~

* ``func``: scan mode and ``scan_enable`` at 0.
* ``capture``: scan mode 1, ``scan_enable`` 0. The capture clock controller
  passes exactly two ``clk`` pulses, and the register-port controller two
  ``reg_clk`` pulses, after the fall of ``scan_enable`` has been
  synchronised and counted (8 cycles of each clock).
* ``shift``: scan mode 1, ``scan_enable`` 1. Each partition's clock is its
  shift clock. Partitions ``k`` and ``k+4`` share ``shift_clk[k]``. The
  top's strip group (sample path and broadcast) shifts on ``shift_clk[1]``,
  and its core group (meters, scheduler, register bus and test control), with
  the ``reg_clk`` flops, on ``shift_clk[3]``.

Scan mode is bit 0 of the TEST register. It is clocked by the free-running
``clk`` and reset only by ``rst_n`` through a synchroniser of its own. While it
is set, writes to TEST are ignored, so a scan pattern can never clear it. The
scan-mode bit, its reset synchroniser and the two capture controllers are
kept off the scan chains.

The partition clock mux changes only while both of its inputs are low:
``scan_enable`` changes in a tester cycle without shift pulses, and the capture
controller's output is low from the end of its burst until the next fall of
``scan_enable``. The tester leaves two empty shift cycles around every change of
``scan_enable``; the first holds the change.


Memory BIST
-----------

Each partition tests its six macros with March C-
(``w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0``), following the
March algorithms and fault models of *A New Application of Embedded Memory
Built-In Self-Test*, section 2. The test runs twice, with a solid background
(all zeros) and with a checkerboard background (alternating bits, 0101...),
and each macro records pass or fail and its first failing address. BIST is
started for all partitions by the BIST_START bit of CONTROL. Normal traffic is
suspended in a chain while its BIST runs: the cancelled output equals the
receive input and no adaptation runs. The partitions start BIST up to three
``clk`` cycles apart, so a sample that arrives as BIST starts may be cancelled
in some chains and passed through in others. A full clear follows the test,
and the first frame starts after it.


Floorplan and power
-------------------

The floorplan, power grid and the derivation of their sizes are in the
floorplan section of the flow (flow/README.rst).

Partition size
~~~~~~~~~~~~~~

The partition's planned size is 76,000 cells at ``ROTATION_CYCLES = 2``, and
its sign-off limit is twice that, 152,000. The first estimate of about 26,000
cells did not hold the rotation unit at this clock: its core alone maps to
about 27,000 cells in the slow corner's cells, with the adders and multipliers
built from gates for speed, and the partition synthesizes to about 76,000
(the sizing record of the rotation unit in runs/). The frame budget above
rules out a slower, smaller rotation unit.

Partition outline
~~~~~~~~~~~~~~~~~

The partition outline is fixed at 81.648 x 341.010 um, with its core 1.08 um
inside the die on every side (79.488 x 338.850 um, 26,934.5 um2). All eight
placements use it.

It comes from the routed area of run 9, the first partition routed with the
frozen RTL. Routed, the partition holds 11,972.5 um2 of standard cells (taps,
clock tree and repair buffers included, fill and decap left out) and 2,535.0
um2 of macros. At the target utilization of 54% of the core, with the macros
counted as cells, they need a core of

  (11,972.5 + 2,535.0) / 0.54 = 26,865.7 um2

The outline keeps the shape rule of the flow notes, a partition four times as
tall as it is wide plus the strip, so that the block stays about 2:1, on the
0.432 um column and 0.27 um row grid. The narrowest width that holds the core
is 81.648 um. The next width down, 81.216 um with its height of 339.12 um,
leaves a core of 26,639 um2, which is too small. At 81.648 um the rule gives
340.74 um with the 11.88 um west column, and gave 341.01 um with the earlier
12.31 um column that run 9 was placed in. We keep 341.01 um, one row more, so
that the routed views and layout of run 9 stand for the frozen outline. The
routed partition fills 53.9% of its core.

The flow checks at every floorplan that the synthesized netlist, grown by its
allowance, still fits the fixed core, and fails otherwise. The netlist of the
current RTL exceeds that allowance by 53 um2 of core (0.2%), which the
pending list holds open (flow/README.rst, Partition floorplan).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 9948327. Run 9 met timing at the slow corner
after the clock tree with that RTL, and the routed partition's last setup
paths are left to the ECO stage of the flow. Later changes to rtl/ need a new
review row and a rerun of every level. Rows 21 to 26 of the design review
changed the RTL after the freeze, and it now stands at commit ad88832, from
which run 24 lays out both levels again.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 58c2f35. Its make signoff run is run 14
(runs/signoff_58c2f35.rst), from a clean checkout: both levels rebuilt from
the frozen RTL to GDS and hand-off views, signed off whole, and the own
checks run on the final databases. Under the sign-off command's release bars
``chamois_chain`` passes (SIGNOFF PASS) and ``chamois`` fails on its three
open items: hold at FF and in shift mode, port register skew and clock
slew, and 43 slew pins. The own checks pass but for the chain lengths
across the levels and the flat timing of both netlists, both listed with
their figures. The release therefore hands chip integration a signed-off
partition and a top that is not signed off; doc/integration.rst lists the
open items.
