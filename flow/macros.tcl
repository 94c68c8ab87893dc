# MEMORY PAIRS
# Pair j sits beside check group j + 1, on the north edge for even j and the
# south edge for odd j, flush with the core so that no short rows are left
# between macro and edge. Both macros stay in R0 with their pins facing west,
# and the gap between them holds the east macro's read registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set pairs [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index] } {
    utl::error FLW 921 "Macro [$inst getName] has no pair index in its name."
  }
  dict lappend pairs $index $inst
}

set pair_indices [lsort -integer [dict keys $pairs]]

# one zone a check group, west to east
set groups [expr { [llength $pair_indices] + 2 }]
set core_west [expr { [$core xMin] / double($dbu) }]
set zone [expr { ([$core xMax] - [$core xMin]) / double($dbu) / $groups }]
set site_width [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]
set channel $::env(MACRO_PIN_CHANNEL)

set position 0
foreach index $pair_indices {
  set members [dict get $pairs $index]
  if { [llength $members] != 2 } {
    utl::error FLW 922 "Memory pair $index has [llength $members] macros."
  }
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
  set master [[lindex $members 0] getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]

  set footprint [expr { 2 * $width + $channel }]
  set west [expr { $core_west + ($position + 1.5) * $zone - $footprint / 2.0 }]
  set west [expr { $core_west + round(($west - $core_west) / $site_width) * $site_width }]
  if { $position % 2 == 0 } {
    set y [expr { [$core yMax] / double($dbu) - $height }]
    set edge north
  } else {
    set y [expr { [$core yMin] / double($dbu) }]
    set edge south
  }

  foreach inst $members x [list $west [expr { $west + $width + $channel }]] {
    $inst setOrient R0
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus LOCKED
    puts [format "Macro %s: pair %d, %s edge, at %.3f %.3f" [$inst getName] $index $edge $x $y]
  }
  incr position
}
