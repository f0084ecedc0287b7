Power and IR drop
=================

The block takes its supply only from bumps over the top. The top's M8/M9
mesh carries it down to an M7 grid, which meets the M6 supply pins of every
partition, as the flow notes describe (Implementation flow, Power). Sign-off
measures the static drop at the power of two workloads, at each level on
its own.

Budgets
-------

The drop of the two levels adds up, so the budget is split between them:

==========  ====================  =====================================
Level       Limit of ``ir_drop``  Fed at
==========  ====================  =====================================
top         2.0% of the supply    the bump footprints on the M9 straps
partition   0.4% of the supply    its M6 supply pins
==========  ====================  =====================================

Both are limits of each level's sign-off configuration.

Sources
-------

The bumps stand on a 50 um grid from (25.5, 36.5) um, over the whole die.
VDD takes the sites whose column and row numbers add up to an even number,
and VSS the others, so the nearest bumps of one rail are 71 um apart. Each
bump column carries one VDD and one VSS strap on M9, and a 16 um pad covers
both of them.

We give sign-off each bump as its footprint on its own rail's strap, not as
a single point. A footprint is five points on the centre line of the strap,
one strap width (3.2 um) apart, so that their squares cover the 16 um under
the pad. A single point per bump would force the whole current of a bump
through one node of a thin M9 strap and overstate the drop.

pdngen measures the M9 offset from the core edge to the centre of the first
strap, and it starts each pair with VSS. The VSS strap of a column is
therefore centred 3.2 um west of the bump and the VDD strap 1.6 um east of
it. Both lie inside the pad.

``scripts/bumps/bump_sources.py`` writes the points into
``signoff/chamois_bumps.toml``, which the top's configuration includes. It
takes the die from the floorplan sizes of the flow (the same procedure that
the top's floorplan step uses) and the strap width, spacing, pitch, offset
and net order from the top's grid script. A bump whose pad does not cover
exactly one strap of its rail stops it. The partition's size is read from
its abstract, or given on the command line:

.. code-block:: shell

   python3 scripts/bumps/bump_sources.py --partition 81.648 341.01

For the current partition (81.648 x 341.01 um) the die is 709.56 x
355.05 um, which holds 14 columns by 7 rows of bumps, 49 on each rail and
245 points on each. The file must be written again whenever the partition
changes size.

Workloads
---------

Each configuration has a ``workload`` variable that selects the power
workload, and the run takes its name from it (``chamois-func``,
``chamois_chain-shift``):

.. code-block:: shell

   signoff run signoff/chamois.toml -D workload=shift --only power,ir

==========  ======  ===========================================================
Workload    Mode    Testbench run
==========  ======  ===========================================================
``func``    func    ``+test=workload`` with ``reg_clk`` at 8.138 ns: all eight
                    chains cancel and adapt without a break
``shift``   shift   ``+test=shift``: the four shift clocks at 5 ns, staggered
                    by 1.25 ns, with random scan data
==========  ======  ===========================================================

The workload run normally reads its results with ``reg_clk`` at 2.6 ns.
Sign-off accepts no clock faster than the mode's own period, so the power
run asks for 8.138 ns with ``+reg_period_ns``.

The shift run does the following, so that its power stands for a test:

* set scan mode, raise ``scan_enable`` and leave two empty shift cycles,
  as the tester does;
* run ``shift_clk[0]`` to ``shift_clk[3]`` at 5 ns, rising at 0, 1.25, 2.5
  and 3.75 ns, with ``clk`` and ``reg_clk`` free at their own periods;
* drive every ``scan_in`` with random bits, as the shift simulation does,
  for at least one length of the longest chain (3,319 cycles), so that
  every flop holds random data;
* then print ``FIGURE shift_start_ns``, shift for at least 1,000 more
  cycles and print ``FIGURE shift_end_ns``, which bound the window that
  power counts;
* pass on the RTL too, which has no chains, so ``scan_out`` can't be
  checked there.

The shift cycles must also outnumber the core cycles before them. Sign-off
finds each clock's period by a majority over its edges, and the partition's
``clk`` changes from the core clock to its shift clock during the run.

Memories and partitions
-----------------------

The memories have no power model, so each instance in a partition counts
with an estimate:

========================  ==========
Macro                     Power
========================  ==========
``fakeram7_64x256``       2.5 mW
``fakeregfile_128x64``    1.2 mW
``fakeram_32x46``         0.5 mW
========================  ==========

These are 7.1 mW for the six memories of a partition.

At the top, every partition counts with the power of the partition's own
run of the same workload (``build/signoff/chamois_chain-<workload>``, or
``-D chain_run=FOLDER``). That run must have read the GDS that the top
places, which a run limited to power and IR does not. The partition's shift
run therefore includes ``lvs``:

.. code-block:: shell

   signoff run signoff/chamois_chain.toml -D workload=shift --only power,ir,lvs
   signoff run signoff/chamois.toml -D workload=shift --only power,ir

Results
-------

The first figures come from the routed partition of run 9 (the RTL of
9948327, built in ``build/flow2``), with the ``func`` workload at the
typical corner (0.7 V):

.. code-block:: shell

   signoff run signoff/chamois_chain.toml -D flow=flow2 --only power,ir

================================  =========================================
Figure                            Partition, ``func``
================================  =========================================
Power                             76.4 mW
Memories                          31.8 mW
Clock tree                        12.7 mW
Drop on VDD                       0.886%, 6.2 mV at ``u_weight0/u_macro``
Drop on VSS                       0.846%, 5.9 mV at ``u_weight1/u_macro``
Worst standard cell               0.50%, 3.5 mV on VSS (``clkbuf_leaf_537_clk``)
Limit                             0.4%, 2.8 mV
================================  =========================================

The drop fails at both rails. It is largest at the memories on the east
edge, whose current enters through the M4-M5 vias over their pins, and the
worst standard cell is over the limit too.

Note that sign-off adds ``macro_mw`` to the power that the memories' own
Liberty already gives them. That Liberty puts 2.8 to 5.4 mW on each memory
in this workload (24.7 mW for the six), so the memories count with 31.8 mW
and not with the 7.1 mW of the estimates.

The top of the same run (``-D flow=flow2``), fed at the 490 points of each
rail and counting every partition with the 76.43 mW of the partition's run:

================================  =========================================
Figure                            Top, ``func``
================================  =========================================
Power                             619.8 mW, 611.4 mW of it in partitions
Drop on VDD                       2.69%, 18.9 mV at ``u_chain7``
Drop on VSS                       10.67%, 74.7 mV at
                                  ``u_test_control/delaybuf_12_clk``
Limit                             2.0%, 14 mV
================================  =========================================

The VDD drop is worst at the partitions' own supply pins, at mid-height. On
VSS, the cells of the south strip and the west column from x = 1 um to
about 170 um sit 70 mV up (16,714 cells over the limit, against 577 on
VDD), so the strip's VSS reaches the mesh through far less metal than its
VDD does, and the grid below the partition row must be looked at before
the budget means anything there.

The partition's ``shift`` workload (``-D workload=shift``) counts 6,000 ns
of shifting, with ``clk`` at 5 ns as the mode signs it off. It passes:

================================  =========================================
Figure                            Partition, ``shift``
================================  =========================================
Power                             27.2 mW, 12.7 mW of it in memories
Drop on VDD                       0.317%, 2.2 mV at ``u_weight0/u_macro``
Drop on VSS                       0.302%, 2.1 mV at ``u_weight1/u_macro``
Limit                             0.4%, 2.8 mV
================================  =========================================

Not run yet: the top with the ``shift`` workload, which needs a partition
run of that workload that has also judged the partition's GDS (``lvs``).
