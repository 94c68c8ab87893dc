# LAYER RESERVES
# Over the memories M6 is the only free horizontal layer, and with the stock
# reserve of a quarter on every layer the crossing at group 3 overflowed on
# M6 by some 1,900 tracks, which the router still closed without a marker.
# M5 to M7 hold no cell pins and keep no reserve. M2 and M3, which reach the
# cell pins, keep most of theirs, and M4 a tenth for the memory pins. With
# the revised code the last gcells over their M2 and M3 reserves sat at the
# corners of memories, where the halo keeps cells out, so M2 keeps 0.20 and
# M3 0.15 (32% and 36% used).
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0

