# READ REGISTERS AT THE PINS
# Each read register is moved onto a legal site in the row of its macro pin,
# because timed placement leaves it near the units that read it (the macro
# path has most of the period to spare).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]

# sites taken by fixed cells
set taken [dict create]
proc take { rows row x0 x1 } {
  upvar $rows taken
  dict lappend taken $row [list $x0 $x1]
}
proc is_free { rows row x0 x1 } {
  upvar $rows taken
  if { ![dict exists $taken $row] } {
    return 1
  }
  foreach span [dict get $taken $row] {
    lassign $span a b
    if { $x0 < $b && $x1 > $a } {
      return 0
    }
  }
  return 1
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [expr { ([[$row getBBox] yMin] - $core_bottom) / $row_height }] [$row getOrient]
}
foreach inst [$block getInsts] {
  if { ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    set x0 [expr { [$box xMin] - $halo }]
    set x1 [expr { [$box xMax] + $halo }]
  } else {
    set x0 [$box xMin]
    set x1 [$box xMax]
  }
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    take taken [expr { ($y - $core_bottom) / $row_height }] $x0 $x1
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x [[[lindex [$block getRows] 0] getBBox] xMin]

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
  set west [expr { [[$macro getBBox] xMin] - $halo }]

  # Each register is held FIRM through legalization, which then moves the
  # cells that global placement left on its site instead. The checks after
  # detailed placement release it.
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry flop pin_y
    set width [[$flop getMaster] getWidth]
    set row [expr { ($pin_y - $core_bottom) / $row_height }]
    set x [expr { $row_x + (($west - $width - $row_x) / $site_width) * $site_width }]
    while { ![is_free taken $row $x [expr { $x + $width }]] } {
      set x [expr { $x - $site_width }]
    }
    take taken $row $x [expr { $x + $width }]
    $flop setOrient [dict get $row_orient $row]
    $flop setLocation $x [expr { $core_bottom + $row * $row_height }]
    $flop setPlacementStatus FIRM
    incr moved
  }
}
puts "Read registers: $moved placed in front of their macro pins"
