# LAYER ADJUSTMENT
# The platform keeps a quarter of every layer for detailed routing. With the
# views that block every M6 wire of the partitions, the top's first global
# route (run 10) left 36 gcells one track over, in one column of the strip and
# three columns of M7 over partition 0's south edge, at 5.5% total usage, and
# a fifth was kept instead. With the partition's views timed with their wires
# and the register port in the west column (run 12b), the hold buffers of the
# strip met the register bus and the meter under partition 0's configuration
# pins, and 153 gcells still overflowed after ten iterations with a fifth
# kept, 12 with a tenth. A tenth is kept.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
