# A scratch session from the wired DEF. Every net that the ECO leaves alone becomes special, with its
# wires as special wires, so that the routers take it as fixed metal and route only the changed nets.
# The router moves the wires of other signal nets while it repairs, whatever their wire type.
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_wired.def
set block [ord::get_db_block]

set stream [open $::env(ECO_RECORD)]
set changed [dict create]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^changed (\S+)$} $line -> name] } {
    dict set changed $name 1
  }
}
close $stream

# HELD NETS
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      utl::error FLW 981 "Net [$net getName] has pins but no wire in the start layout."
    }
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set local [$via getBBox]
      odb::dbSBox_create $special $via [expr { [$shape xMin] - [$local xMin] }] \
        [expr { [$shape yMin] - [$local yMin] }] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as special wiring, [dict size $changed] nets to route"

# ROUTE
# The changed nets stay on M2 to M5, so that the masks of M6, V6 and M7 keep release 2.0's shapes.
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
source $::env(FLOW_DIR_PROJECT)/grt_layers.tcl
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
write_def $::env(RESULTS_DIR)/6_0_nets.def
