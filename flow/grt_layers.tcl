# LAYER RESERVES
# M5 to M7 hold no cell pins and keep no reserve, because the stock quarter
# overflowed M6, the only free horizontal layer over the memories, by some
# 1,900 tracks that the router closed without a marker. M2 and M3 keep most of
# theirs for the cell pins (their last overflows sat at memory corners, where
# no cell stands), and M4 keeps a tenth for the memory pins.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0

