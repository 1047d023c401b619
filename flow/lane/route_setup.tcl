# LAYER CAPACITY
# The platform holds back a quarter of every layer. On M6, used to 18%, that
# left one track of overflow beside the west window column (run lane-10). On
# M3, used to 25%, it left one track over at the pin edge of the west window
# column's upper half once the core grew to 52% (run lane-15).
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M6 0.15
