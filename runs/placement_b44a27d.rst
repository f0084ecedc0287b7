Placement of the folded-CORDIC partition
========================================

The RTL of b44a27d, with the boundary and rotation units folded into
iterative engines, was run at both levels through placement repair at the
full 1.0172 ns clock, from a clean copy of that commit, with the flow of
4013f9d. The partition's size followed the new netlist without any change to
the flow's settings. Clocks were ideal throughout, so hold figures are only
indicative.

===================================  ============================
Quantity                             Value
===================================  ============================
Partition cells, area with macros    76,472, 13,100 um2
Standard-cell area, flops            10,627 um2, 13,216
Growth (scan from the flops, +10%)   19.1%
Core needed                          26,909 um2
Partition die                        81.648 x 341.01 um
Top die                              709.992 x 355.05 um (2.00:1)
===================================  ============================

Results
-------

Setup at the slow corner, hold at the fast corner. The earlier columns are
from placement.rst (207,274 cells, fixed die) and placement_2b9e03a.rst.

=======================================  ==================  =================  ==================
Level and stage                          Earlier (207,274)   2b9e03a            b44a27d
=======================================  ==================  =================  ==================
Partition, global placement, WNS / TNS   -29.1 / -1,263 ps   -65.7 / -1,042 ps  -75.2 / -5,886 ps
Partition, after repair, WNS / TNS       -1.7 / -4.6 ps      -2.7 / -3.7 ps     -4.2 / -34.5 ps
Partition, hold WNS, placement / repair  -7.0 / 0 ps         -4.8 / 0 ps        -9.7 / 0 ps
Top, global placement, WNS / TNS         -266.2 / -3,603 ps  -127.3 / -127.3    0 (+188.1) / 0
Top, after repair, WNS / TNS             -50.3 / -51.6 ps    0 (+113.7) / 0     0 (+236.5) / 0
Top, hold WNS, placement / repair        -5.0 / 0 ps         -5.3 / 0 ps        -5.3 / 0 ps
Partition, global routing overflow       0                   0                  0
=======================================  ==================  =================  ==================

Figures in parentheses are the worst positive slack.

The top meets timing with over 230 ps to spare after repair. Its partition
inputs from the strip keep about 290 ps, for example::

  u_chain7/rst_n (chamois_chain)        481.4  194.5  286.8 (MET)

The partition misses by up to 4.2 ps after repair on 17 endpoints, all in
the new engines: nine in ``boundary/out_diag``, two each in
``boundary/phase_y_term`` and ``boundary/row_y_term``, four in
``rotation/single.u_core/row_x_operand``::

  u_sequencer/boundary/phase_y_term[21]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  968.1  972.3  -4.2 (VIOLATED)
  u_sequencer/boundary/out_diag[6]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)     964.4  968.1  -3.7 (VIOLATED)
  u_sequencer/rotation/single.u_core/row_x_operand[0][67]$_DFF_P_/D        970.9  974.2  -3.3 (VIOLATED)

The path to ``phase_y_term[21]`` is 26 cells deep: an add whose carry runs
through five MAJx2 in a row, then a second add with its select, which is the
limit of two chained adds a stage. The stage needs either one add less or
the carry of the first add split, which is for the RTL.

Global routing of the repaired partition::

  M2    663291   228516   34.45%   0 / 0 / 0
  M3    874580   313731   35.87%   0 / 0 / 0
  M4    667053    42458    6.37%   0 / 0 / 0
  M5    673133    71388   10.61%   0 / 0 / 0
  Total 3327997  656326   19.72%   0 / 0 / 0

The pictures are ``chamois_chain_placed_b44a27d.png`` and
``chamois_placed_b44a27d.png``.

Run times
---------

The partition on 8 threads, the top on 7 while the partition's global
routing ran on one:

================================  =========  =========
Step                              Partition  Top
================================  =========  =========
Synthesis (ABC in 8 jobs)         1:37       0:19
Floorplan with its repair         1:19       0:15
Macros, taps, grid                0:49       0:38
Global placement without pins     0:42       0:49
Pins                              0:12       0:10
Global placement                  6:44       2:58
Resizing                          1:43       0:21
Detailed placement                1:30       0:28
Repair after placement            2:38       0:21
Global routing for congestion     2:46
================================  =========  =========

Not checked
-----------

* Clock tree, routing and sign-off of either level.
* The partition's pins on the narrower south edge (81.6 um) were placed in
  their groups, and the check finds them on their edge and in order; their
  spacing against the pitch of M5 was not looked at beyond that.
* Placement guides for the strip's registers were not needed.
