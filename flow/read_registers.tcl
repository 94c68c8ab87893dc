# READ REGISTERS AT THE PINS
# Each macro's read data is registered at once, in the rows in front of its
# pins. Timed placement leaves these flops near the units that read them,
# because the macro path has most of the period to spare, so they are moved
# here, each into the row of its pin, and detailed placement makes them
# legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]

set moved 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set registers {}
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if { [[$load getMTerm] getName] == "D" && [regexp {^SDF} [[$flop getMaster] getName]] } {
        lappend registers [list $flop [[$iterm getBBox] yMin]]
      }
    }
  }
  if { [llength $registers] == 0 } {
    continue
  }
  set west [[$macro getBBox] xMin]

  # Each register goes into the row of its own pin, beside the others of that
  # row, so that none lies far from its pin.
  set used [dict create]
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry flop pin_y
    set width [[$flop getMaster] getWidth]
    set row [expr { ($pin_y - $core_bottom) / $row_height }]
    if { [dict exists $used $row] } {
      dict incr used $row
    } else {
      dict set used $row 1
    }
    set x [expr { $west - $halo - [dict get $used $row] * $width }]
    $flop setLocation $x [expr { $core_bottom + $row * $row_height }]
    incr moved
  }
}
puts "Read registers: $moved moved in front of their macro pins"
