# PORT BUFFERS AND CLOCK ROOTS AT THE PINS
# Each data port's buffer and a root buffer on each clock port stand on the
# free sites nearest their pin, so that every port net is a stub of a few
# microns. The block's timing model lumps a port net at its pin, while flat
# timing sees the wire's resistance: with port nets of 10 to 38 um and the
# clock ports' nets reaching root cells 28 um in, the model's arcs lay 1.05 to
# 1.14 ps from flat timing (release 2.0, run r13).
# Sourced after read_registers.tcl, whose record of taken sites it extends.
set block [ord::get_db_block]
set core [$block getCoreArea]
# procedures below read the grid from ::port_grid, since this file is sourced
# inside a procedure
set ::port_grid [dict create \
  core_x0 [$core xMin] core_x1 [$core xMax] bottom $core_bottom row_height $row_height \
  rows [expr { ([$core yMax] - $core_bottom) / $row_height }] row_x $row_x site $site_width orient $row_orient \
  reach [expr { round($::env(PORT_BUFFER_REACH_UM) * [$block getDbUnitsPerMicron]) }]]

# The row nearest the pin first, then rows above and below; in each, the site
# nearest the core's edge on the pin's side that is free within the reach.
proc port_site { pin_bterm width } {
  upvar taken taken
  dict with ::port_grid {}
  set box [$pin_bterm getBBox]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set west [expr { ([$box xMin] + [$box xMax]) / 2 < ($core_x0 + $core_x1) / 2 }]
  set nearest [expr { round(double($pin_y - $bottom - $row_height / 2) / $row_height) }]
  set nearest [expr { min(max($nearest, 0), $rows - 1) }]
  if { $west } {
    set first [expr { $row_x + (($core_x0 - $row_x + $site - 1) / $site) * $site }]
    set step $site
  } else {
    set first [expr { $row_x + (($core_x1 - $width - $row_x) / $site) * $site }]
    set step [expr { -$site }]
  }
  for { set away 0 } { $away < $rows } { incr away } {
    foreach row [lsort -unique [list [expr { $nearest - $away }] [expr { $nearest + $away }]]] {
      if { $row < 0 || $row >= $rows } {
        continue
      }
      for { set x $first } { abs($x - $first) <= $reach } { incr x $step } {
        if { [is_free taken $row $x [expr { $x + $width }]] } {
          return [list $row $x]
        }
      }
    }
  }
  utl::error FLW 970 "No free site within reach of pin [$pin_bterm getName]."
}

proc place_at_port { pin_bterm inst } {
  upvar taken taken
  set width [[$inst getMaster] getWidth]
  lassign [port_site $pin_bterm $width] row x
  take taken $row $x [expr { $x + $width }]
  $inst setOrient [dict get [dict get $::port_grid orient] $row]
  $inst setLocation $x [expr { [dict get $::port_grid bottom] + $row * [dict get $::port_grid row_height] }]
  $inst setPlacementStatus FIRM
}

# CLOCK ROOTS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach name [lsort -unique $clock_ports] {
  set bterm [$block findBTerm $name]
  insert_buffer -net $name -buffer_cell $::env(CLOCK_ROOT_CELL) -buffer_name ${name}_root -net_name ${name}_root
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] != 1 } {
    utl::error FLW 971 "Clock port $name drives [llength $iterms] pins after its root buffer was inserted."
  }
  place_at_port $bterm [[lindex $iterms 0] getInst]
}

# DATA PORT BUFFERS
# A port's buffer is the one buffer or inverter on its net (timed placement
# turns some scan inputs' buffers into inverters). They are held from repair,
# because a repair once merged the buffer of fallback into the gate behind it
# and left the port on logic. Their port nets are held too, because hold
# repair otherwise puts its buffers between the pin and the port buffer (61
# ingest inputs in run r14). Ports on no cell and a port whose net holds
# anything else (an input under case analysis) are listed.
set port_buffers {}
set unbuffered {}
set unused {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    lappend unused [$bterm getName]
    continue
  }
  if { [llength $iterms] != 1 || ![regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    lappend unbuffered [$bterm getName]
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  place_at_port $bterm $buffer
  lappend port_buffers [$buffer getName]
  $net setDoNotTouch true
}
set_dont_touch [get_cells $port_buffers]
puts "Port buffers at their pins: [llength $port_buffers]; clock roots: [llength $clock_ports];\
  ports on logic: [llength $unbuffered] ([join $unbuffered {, }]); ports on no cell: [llength $unused]"
