Partition synthesis at cb6f54d
==============================

The boundary unit was folded to the rate it needs (two iterative engines, one
operation every 14 cycles), the rotation unit rebuilt with one micro-rotation
per stage on 39-bit lanes, and the row stores organised as queues with one
gate per stored bit. The partition fell from 166,602 to 76,068 cells, within
the size limit of 78,000 (``signoff run signoff/chamois_chain.toml --only
size``: ``figures: synth_cells=76068``).

=====================  ======  =======  =========
Module                 Copies  Cells    Area (um2)
=====================  ======  =======  =========
chamois_rotation_core  1       26,783   3,875
chamois_row_store      3       17,874   3,034
chamois_boundary       1       8,844    1,060
chamois_mac            1       6,908    834
chamois_sequencer      1       3,278    352
chamois_regressor      1       2,623    333
chamois_history        1       2,038    262
chamois_mbist          6       1,989    226
chamois_pass_slot      3       1,974    230
all, with macros               76,074   13,100
=====================  ======  =======  =========

============================  ==========  ==========
Figure                        712268f     cb6f54d
============================  ==========  ==========
Partition cells               166,602     76,068
Boundary latency, interval    16, 1       28, 14
Rotation latency              17          29
Last update to last weight    1,885       2,925
Bench (nine runs)             pass        pass
============================  ==========  ==========

The bench passed bit for bit with the model on this RTL, and the sequencer's
unit test matches the model with the real units. Still open: ROTATION_CYCLES
at 1 has not been synthesized for comparison (its duplicated rotation
pipeline would add about 25,000 cells), and the row stores are 5,950 cells
each against a target of 4,500; gating each queue entry's clock would save
about 2,000 each.
