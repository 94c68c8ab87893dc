# PLACEMENT ANCHORS
# The anchors of place_anchors.tcl serve global placement only.
if { ![info exists ::place_anchors] || [llength $::place_anchors] == 0 } {
  utl::error FLW 987 "The placement anchors are not known after global placement."
}
foreach name $::place_anchors {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}
utl::info FLW 988 "Placement anchors freed: [llength $::place_anchors] registers."

# READ REGISTERS, PORT BUFFERS AND CLOCK ROOTS, THEN SPARE GROUPS
source $::env(FLOW_DIR_PROJECT)/read_registers.tcl
source $::env(FLOW_DIR_PROJECT)/port_buffers.tcl
source $::env(FLOW_DIR_PROJECT)/spares.tcl
