# LAYER CAPACITY
# The platform holds back a quarter of every layer. On M6, used to 18%, that
# left one track of overflow beside the west window column (run lane-10). On
# M3, used to 25%, it left one track over beside an M5 strap, whose via stacks
# to the rails already take M3 tracks in every row (runs lane-15 and lane-16),
# so M3 keeps the same reserve as M6.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M6 0.15
