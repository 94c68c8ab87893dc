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


# M6 OVER THE MEMORIES
# Over a memory M6 is the only horizontal layer, and the vias of its straps to
# M5 and M7 take tracks that the global route counts as free. With no reserve
# there, detailed routing left 1,090 markers, most of them on M6 over pairs 1
# to 3, and rounds of rerouting did not clear them. A fifth of M6 is kept back
# over each memory, so that buses take the half of the core beside the pair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set_global_routing_region_adjustment \
      [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
        [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]] \
      -layer M6 -adjustment 0.2
  }
}
