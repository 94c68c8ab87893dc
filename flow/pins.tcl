# PIN PLACES
# Every signal pin takes the layer, place and size that release 1.2 gives it,
# so that the chip's floorplan does not change with a new layout. The table is
# written by flow/pin_table.tcl from that release's final DEF.
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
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
  lassign $fields name layer x y width height
  if { ![dict exists $ports $name] } {
    utl::error FLW 931 "Pin $name of $::env(PIN_TABLE) is not a port of the design."
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict unset ports $name
  incr placed
}
close $stream
if { [dict size $ports] > 0 } {
  utl::error FLW 932 "Ports without a place in $::env(PIN_TABLE): [dict keys $ports]"
}
puts "Pins placed from $::env(PIN_TABLE): $placed"
