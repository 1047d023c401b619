# LAYER CAPACITY
# The platform holds back a quarter of every layer. On M6, used to 18%, that
# left one track of overflow beside the west window column (run lane-10).
set_global_routing_layer_adjustment M6 0.15
