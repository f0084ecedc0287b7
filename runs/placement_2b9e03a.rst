Placement with the floorplan sized from the netlist
===================================================

Both levels were run through placement repair at the full 1.0172 ns clock,
from clean copies of the committed RTL, with the flow that sizes the
partition from its synthesised cell area (flow notes, partition size). The
first run took the RTL of aae6ce0 (CORDIC units of 12 iterations), the second
that of 2b9e03a, whose sequencer, pass slots and row stores are smaller.
Clocks were ideal throughout, so hold figures are only indicative.

==================================  ==========================  ==========================
Quantity                            aae6ce0                     2b9e03a
==================================  ==========================  ==========================
Partition cells, area with macros   166,602, 22,700 um2         148,206, 21,200 um2
Standard-cell area, flops           20,256 um2, 13,187          18,756 um2, 13,047
Partition die                       107.568 x 444.69 um         104.112 x 430.92 um
Top die                             917.352 x 458.73 um         889.704 x 444.96 um
==================================  ==========================  ==========================

The earlier run (placement.rst) had a fixed partition of 155.52 x 408.78 um,
which made the top 1300.968 x 422.82 um, 3.1:1.

Timing and congestion
---------------------

Setup at the slow corner, hold at the fast corner:

==========================================  ==================  ================  ================
Level and stage                             Earlier (207,274)   aae6ce0           2b9e03a
==========================================  ==================  ================  ================
Partition, global placement, WNS / TNS      -29.1 / -1,263 ps   -7.0 / -12.7 ps   -65.7 / -1,042 ps
Partition, after repair, WNS / TNS          -1.7 / -4.6 ps      0 (+0.3) / 0      -2.7 / -3.7 ps
Partition, hold WNS, placement / repair     -7.0 / 0 ps         -4.6 / 0 ps       -4.8 / 0 ps
Top, global placement, WNS / TNS            -266.2 / -3,603 ps  0 (+77.9) / 0     -127.3 / -127.3 ps
Top, after repair, WNS / TNS                -50.3 / -51.6 ps    0 (+121.7) / 0    0 (+113.7) / 0
Top, hold WNS, placement / repair           -5.0 / 0 ps         -5.0 / 0 ps       -5.3 / 0 ps
Partition, global routing overflow          0                   0                 0
==========================================  ==================  ================  ================

Figures in parentheses are the worst positive slack.

The top's paths from the strip to the far partitions missed because
synthesis had merged the strip's command tree into one flop for each signal:
``group_valid[0]`` drove ``rx_valid`` of all eight partitions and one
``group_command`` bit drove every ``adapt_frame``, from near x = 300 um to
chain 7's pin near x = 1,150 um. The RTL has enough register stages (one copy for each half of
the strip, then one for each pair of partitions), and marks the copies keep,
but the arrays among them became memories without the attribute and the
equal bits of one register were folded. The top's synthesis now keeps every
copy (``keep_registers.tcl``). With the copies and the narrower top, every
partition input from the strip has about 300 ps to spare after repair::

  u_chain7/rst_n (chamois_chain)        500.3  201.3  299.0 (MET)
  u_chain7/rx_valid (chamois_chain)     533.2  223.4  309.8 (MET)

At global placement of 2b9e03a one path missed, where the placer left a
single INVx1 driving the wire from a spine copy to a group copy; repair
buffered it::

  u_receive/_4826_/Y (INVx1_ASAP7_75t_R)  449.7  791.1  1060.1
  slack (VIOLATED)                                     -127.3

The top's worst paths after repair start in the register bus and the test
control, with over 100 ps to spare.

The partition of 2b9e03a misses by 2.7 ps after repair on two endpoints of
the boundary unit, through a fused CORDIC pair of 25 levels::

  u_sequencer/boundary/phase_y[0][33]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  971.0  973.7  -2.7 (VIOLATED)
  u_sequencer/boundary/phase_y[0][39]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  971.0  972.0  -1.0 (VIOLATED)

At its global placement the worst paths ran from the issue slot through the
row store's read to the rotation unit (-65.7 ps at ``rotation/x_re[14]``),
which repair closed.

Global routing of the repaired partition of 2b9e03a::

  M2    1123613   386341   34.38%   0 / 0 / 0
  M3    1466082   549673   37.49%   0 / 0 / 0
  M4    1115705    48059    4.31%   0 / 0 / 0
  M5    1109999    91154    8.21%   0 / 0 / 0
  Total 5538667  1075403   19.42%   0 / 0 / 0

The partition of aae6ce0 used 36.20% of M2 and 36.70% of M3, 19.38% in
all, also without overflow.

The pictures are ``chamois_chain_placed_2b9e03a.png`` and
``chamois_placed_2b9e03a.png`` (and ``_aae6ce0`` for the first run), with
cells coloured by module and the key beside each.

Run times
---------

Each level on 4 threads, with other work on the machine:

================================  ==============  ==============  =========
Step                              Partition       Partition       Top
                                  aae6ce0         2b9e03a         2b9e03a
================================  ==============  ==============  =========
Synthesis                         2:49 (8 jobs)   3:34 (4 jobs)   0:17
Floorplan with its repair         1:36            1:26            0:14
Macros, taps, grid                0:37            0:34            0:34
Global placement without pins     1:08            1:04            0:42
Pins                              0:12            0:21            0:11
Global placement                  13:55           12:33           2:26
Resizing                          3:53            3:02            0:22
Detailed placement                3:43            3:47            0:39
Repair after placement            3:08            2:51            0:21
Global routing for congestion     6:53            4:47
================================  ==============  ==============  =========

Synthesis of aae6ce0 took 7:42 with the stock script, which runs ABC on one
module after another, and 2:49 with the modules' ABC runs in 8 parallel jobs.
Both netlists are the same line for line.

Not checked
-----------

* Clock tree, routing and sign-off of either level.
* Placement guides for the strip's registers. The placer pulls the command
  tree towards the scheduler in the west: the copies for chains 6 and 7 sit
  100 to 200 um west of their partitions' control pins, and the spine copy
  of the east half lies near chain 3, which left the one miss at global
  placement. The paths keep about 300 ps after repair, so we added no
  guides; a region for each pair's copies is the next step if the top
  grows.
* The pin check of the top reads only sides, layers and order; the partition
  pins were left in their groups.
