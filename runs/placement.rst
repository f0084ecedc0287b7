Placement of the partition and the top
======================================

The partition was synthesised from the working RTL with the CORDIC units of
18 iterations, floorplanned at 155.52 x 408.78 um and placed at the full
1.0172 ns clock. Its abstract (LEF and one Liberty view per corner) then
stood in for it at the top, which was floorplanned and placed around the eight
copies. Clocks were ideal throughout, so hold figures are only indicative.

Synthesis
---------

The partition has 207,274 cells and 28,477 um2 with its macros, about seven
times the first estimate. The CORDIC adders (``chamois_sum4``,
``chamois_cordic_pair``, ``chamois_vector_pair``) and the three row stores
make up two thirds of it.

============================  ======  ========  ==========
Module                        Copies  Cells     Area (um2)
============================  ======  ========  ==========
``chamois_sum4``              106     62,328    8,035
``chamois_cordic_pair``       48      40,992    4,916
``chamois_row_store``         3       27,792    3,540
``chamois_vector_pair``       17      14,364    1,586
``chamois_boundary``          1       7,813     1,280
``chamois_gain``              5       7,415     884
``chamois_mac``               1       6,908     834
``chamois_pass_slot``         3       6,457     729
``chamois_rotation``          1       6,255     898
``chamois_rotation_row``      1       4,960     771
``chamois_turn_pair``         3       3,240     397
``chamois_sequencer``         1       3,071     346
``chamois_regressor``         1       2,623     333
``chamois_cordic_step``       2       2,104     246
``chamois_history``           1       2,038     262
``chamois_mbist``             6       1,989     226
``chamois_entry_round``       3       1,566     181
``chamois_forget``            3       1,469     158
``chamois_chain_registers``   1       1,002     115
``chamois_factor_ram``        3       729       890
``chamois_history_ram``       1       709       1,580
``chamois_slot_control``      1       645       78
``chamois_diagonal``          5       331       33
``chamois_weight_ram``        2       328       152
``chamois_factor_clear``      1       99        13
``chamois_bist``              1       41        4
============================  ======  ========  ==========

Cells are counted in each module without its submodules, and the memory
wrappers' area includes their macros. ``ABC_AREA = 1`` gave 314,598 cells and
38,100 um2 on the same RTL, almost all of the difference in ``chamois_sum4``.

The top has 11,793 cells (about 1,720 um2 without the partitions): meter
4,079, receive 3,250, register bus 1,641, broadcast 1,554, register port 590,
scheduler 498, test control with its synchronisers, capture clocks and muxes
170.

Timing and congestion
---------------------

=====================================  =============  ==========  ===============
Stage                                  Setup WNS      Setup TNS   Hold WNS (fast)
=====================================  =============  ==========  ===============
Partition, global placement            -29.1 ps       -1,263 ps   -7.0 ps
Partition, repair after placement      -1.7 ps        -4.6 ps     0
Top, global placement                  -266.2 ps      -3,603 ps   -5.0 ps
Top, repair after placement            -50.3 ps       -51.6 ps    0
=====================================  =============  ==========  ===============

After repair the partition misses by 1.7 ps on four endpoints, all in the
rotation unit's gain stage, which chains a CORDIC step and the gain adder in
one cycle::

  u_sequencer/rotation/shared.u_row/x_sum[6]$_DFF_P_/D  970.5  972.2  -1.7 (VIOLATED)
  u_sequencer/rotation/x_im[2]$_DFF_P_/D                968.4  969.4  -1.0 (VIOLATED)
  u_sequencer/boundary/x_im[2]$_DFF_P_/D                968.4  969.4  -1.0 (VIOLATED)
  u_sequencer/rotation/shared.u_row/x_sum[9]$_DFF_P_/D  970.3  971.2  -0.9 (VIOLATED)

Global routing of the repaired partition has no overflow::

  M2   1626497   470316   28.92%   0 / 0 / 0
  M3   2112663   775079   36.69%   0 / 0 / 0
  M4   1613785    47816    2.96%   0 / 0 / 0
  M5   1587163    98660    6.22%   0 / 0 / 0
  Total 7966865  1392077  17.47%   0 / 0 / 0

The top misses on paths from the strip to the far partitions. The worst runs
from a group command register of the receive block, placed near x = 320 um,
through twelve buffers to ``u_chain7/adapt_frame`` near x = 1,150 um, and
the partition's own setup at that pin is 291 ps::

  place6104/Y (BUFx6f_ASAP7_75t_L)            909.3
  u_chain7/adapt_frame (chamois_chain)        967.4
  library setup time              -290.6      696.6
  slack (VIOLATED)                            -270.8

Repair after placement brought that path to -50.3 ps with nine buffers of
up to x16; two more endpoints miss by under 1 ps (``u_chain0/rx_valid``,
``u_chain7/rst_n``). The global placer had also left about 1,400 top cells
over the partitions near the west pins, which legalisation moved out: after
it no cell lies in a keep-out. The pictures are ``chamois_chain_placed.png`` and
``chamois_placed.png`` (cells coloured by module, key beside each).

Run times
---------

On 8 threads, with other work on the machine:

=================================  ==========  =========
Step                               Partition   Top
=================================  ==========  =========
Synthesis                          6:51        about 1:30
Floorplan with its repair          1:48        0:13
Macros, taps, grid                 0:37        0:33
Global placement without pins      1:10        1:38
Pins                               0:11        0:10
Global placement                   9:37        3:44
Resizing                           3:37        0:21
Detailed placement                 3:37        0:40
Repair after placement             2:44        0:27
Global routing for congestion      3:54
Abstract, three corners            1:11
=================================  ==========  =========

``ci-flow`` (synthesis to global placement, without the timing-driven and
routability passes) took 12:21 and passed on the 12-iteration RTL of 162,207
cells.

Not yet done
------------

* Clock tree, routing and sign-off of either level.
* Placement guides for the strip's per-chain registers, which the top needs
  before its paths to the far partitions can close.
* Scan insertion, and a flow SDC that leaves the scan enable free.
