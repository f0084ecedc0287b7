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
