# ROUTING RESOURCES
# The spine's long wires run on the horizontal layers M4 and M6, which hold
# no cell pins, so the global route reserves less of them than of the
# vertical layers, and M2 a little less too. With the stock quarter on every
# layer, 20 gcell edges along the lane pin edges and at the crossbar stayed
# over capacity by a track each, most beside the via stacks under the M5
# straps where lane 0's stitcher read bus runs east past lane 1's pins; M4
# and M6 were a fifth full. After the repairs, the last whole route of run
# top-13 left one gcell at the crossbar a horizontal track over (27 wires for
# 26 tracks, crossbar and spine nets) with M2 13% full, so M2 keeps a tenth
# back rather than 15%; the same netlist then routed without overflow.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
