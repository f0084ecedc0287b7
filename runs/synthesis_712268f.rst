Partition synthesis at 712268f
==============================

The partition was synthesized with the flow's settings (``make -f
flow/flow.mk synth-chain``) after the CORDIC units moved to 12 iterations and
the flush to back substitution. The cell count fell from 207,274 to 166,602,
still more than twice the size limit of 78,000 cells (1.5 times the planned
52,000).

======================  ======  =======  =========
Module                  Copies  Cells    Area (um2)
======================  ======  =======  =========
chamois_vector_pair     11      45,668   5,121
chamois_row_store       3       32,424   4,050
chamois_cordic_pair     10      25,695   3,150
chamois_turn_pair       3       9,939    1,186
chamois_gain            5       7,223    863
chamois_mac             1       6,908    834
chamois_boundary        1       6,398    1,010
chamois_rotation_row    1       4,914    717
chamois_pass_slot       3       4,727    591
chamois_rotation        1       4,476    637
all, with macros                166,602  22,700
======================  ======  =======  =========

The boundary unit (about 61,000 cells) computes both outcomes of the second
direction in each stage and has full-rate division lanes, although it needs
only 24 operations in 600 cycles. The rotation unit (about 42,000) fuses two
micro-rotations per stage. The three row stores cost 10,800 cells each for
1,600 flops, because every bit has several write sources and two read ports.

What follows: a boundary unit folded to the rate it needs, a rotation unit with
one micro-rotation per stage, and row stores organised as queues. The bench
passed on this RTL (all nine runs, bit-exact with the model), as did the
mutation checks at both levels (27 of 30 and 16 of 20 caught at the partition).
