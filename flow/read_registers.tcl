# READ REGISTERS AT THE PINS
# Each macro's read data is registered at once, in the rows in front of its
# pins. Timed placement leaves these flops near the units that read them,
# because the macro path has most of the period to spare, so they are moved
# here, three to a row beside the read data pins, and detailed placement
# makes them legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set columns 3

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

  set registers [lsort -integer -index 1 $registers]
  set bottom [lindex $registers 0 1]
  set west [[$macro getBBox] xMin]
  set index 0
  foreach entry $registers {
    set flop [lindex $entry 0]
    set width [[$flop getMaster] getWidth]
    set x [expr { $west - $halo - ($index % $columns + 1) * $width }]
    set y [expr { $bottom + ($index / $columns) * $row_height }]
    $flop setLocation $x $y
    incr index
    incr moved
  }
}
puts "Read registers: $moved moved in front of their macro pins"
