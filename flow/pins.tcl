# PIN PLACES
# Every signal pin takes the layer and shape that release 1.2 gives it,
# so that the chip's floorplan does not change with a new layout. The table is
# written by flow/pin_table.tcl from that release's final DEF.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ports [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    dict set ports [$bterm getName] 1
  }
}
set placed 0
set stream [open $::env(PIN_TABLE)]
foreach line [split [read $stream] "\n"] {
  if { $line eq "" || [string match "#*" $line] || [string match "pin\t*" $line] } {
    continue
  }
  set fields [split $line "\t"]
  if { [llength $fields] != 6 } {
    utl::error FLW 930 "Unread line in $::env(PIN_TABLE): $line"
  }
  lassign $fields name layer x0 y0 x1 y1
  if { ![dict exists $ports $name] } {
    utl::error FLW 931 "Pin $name of $::env(PIN_TABLE) is not a port of the design."
  }
  # The shape is drawn as it stands, since a pin given by its centre and size
  # is snapped, and the M6 pins, 0.069 um wide at the edge, came out 0.070.
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  $bpin setPlacementStatus FIRM
  dict unset ports $name
  incr placed
}
close $stream
if { [dict size $ports] > 0 } {
  utl::error FLW 932 "Ports without a place in $::env(PIN_TABLE): [dict keys $ports]"
}
puts "Pins placed from $::env(PIN_TABLE): $placed"
