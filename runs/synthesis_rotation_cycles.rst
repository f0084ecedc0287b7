Rotation unit at one and two cycles an element
==============================================

The partition was synthesized at both settings of ``ROTATION_CYCLES`` from
the RTL and flow of f17b4e1. One cycle puts two rotation cores side by side,
each taking every other element. Two cycles is the setting in
``chamois_pkg.sv``.

=========================  ================  ================
Module                     1 cycle           2 cycles
=========================  ================  ================
chamois_rotation_core      54,626 (2 cores)  27,239
chamois_rotation           318               merged into its core
chamois_sequencer          3,250             3,307
Partition cells            104,153           76,472
Cell area with macros      17,100 um2        13,100 um2
=========================  ================  ================

Both settings hold the throughput targets. At two cycles the frame needs
10,152 of its 16,384 rotation-unit cycles (specification, rotation unit), and
the bench measures an update every 1,024 cycles and a flush every 16,384 at
that setting. One cycle halves the rotation time but doubles the cores. The
requirements' estimate of the partition is 26,000 cells, and two cycles comes
nearer it (76,472 against 104,153), so the package keeps two.

The two-cycle figures are from ``make -f flow/flow.mk synth-chain`` in
build/pd. The one-cycle figures are from the same target on a copy of rtl/
with ``ROTATION_CYCLES = 1``, built in its own folder. The one-cycle RTL was
synthesized only: the bench was not run on it.

Slower settings
---------------

A slower rotation unit would be smaller again, so we checked the frame budget
at three and four cycles an element by arithmetic. An update pass is 300
rotations and the flush 276 eliminations (specification, passes in flight),
and a frame holds 16 updates in its 16,384 cycles, one every 1,024.

===================  =============  ========================  ==============
ROTATION_CYCLES      Cycles a pass  Rotation cycles a frame   Limit
===================  =============  ========================  ==============
2                    600            16 x 600 + 552 = 10,152   16,384
3                    900            16 x 900 + 828 = 15,228   16,384
4                    1,200          16 x 1,200 + 1,104        1,024 a pass
===================  =============  ========================  ==============

At three cycles the frame needs 15,228 of its 16,384 rotation-unit cycles
before the idle time of the loop-bound rows, about 60 cycles for each of a
pass's 24 rows, is counted, so no margin is left. At four cycles a pass needs
1,200 cycles against the 1,024-cycle update interval, and the passes would
queue without end. Two cycles is therefore the setting, and the partition's
planned size follows from it: 76,000 cells, with the sign-off limit at twice
that.
