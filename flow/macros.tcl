# MEMORY PAIRS
# The pairs sit flush with the core edge, so that no short rows are left
# between macro and edge. The channel within a pair holds the east macro's
# read registers.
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

# M4 tracks and the first signal pin of the macro
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y [lindex [$m4_grid getGridY] 0]
set track_pitch [expr { [lindex [$m4_grid getGridY] 1] - $track_y }]
set memory_master [[lindex [dict get $pairs [lindex $pair_indices 0]] 0] getMaster]
foreach mterm [$memory_master getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" } {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    break
  }
}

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

  # spread from the middle pair
  set footprint [expr { 2 * $width + $channel }]
  set spread [expr { ($position - ([llength $pair_indices] - 1) / 2.0) * $::env(MACRO_PAIR_SPREAD) }]
  set west [expr { $core_west + ($position + 1.5) * $zone - $footprint / 2.0 + $spread }]
  set west [expr { $core_west + round(($west - $core_west) / $site_width) * $site_width }]
  if { $position % 2 == 0 } {
    set y [expr { [$core yMax] / double($dbu) - $height }]
    set edge north
  } else {
    set y [expr { [$core yMin] / double($dbu) }]
    set edge south
  }

  # The macro is moved inward until its pins, on a 0.048 um grid, meet the M4
  # tracks, because off-track pins stop the router.
  set y_dbu [expr { round($y * $dbu) }]
  set off [expr { ($y_dbu + $pin_y - $track_y) % $track_pitch }]
  if { $off != 0 } {
    if { $edge == "north" } {
      set y_dbu [expr { $y_dbu - $off }]
    } else {
      set y_dbu [expr { $y_dbu + $track_pitch - $off }]
    }
  }
  set y [expr { $y_dbu / double($dbu) }]

  foreach inst $members x [list $west [expr { $west + $width + $channel }]] {
    $inst setOrient R0
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus LOCKED
    puts [format "Macro %s: pair %d, %s edge, at %.3f %.3f" [$inst getName] $index $edge $x $y]
  }
  incr position
}

# GAPS BETWEEN NORTH AND SOUTH MEMORIES
# A gap under 15 um gets a soft blockage, because only M6 and M7 cross it and
# logic placed there would overflow it. The blockage reaches past the macro
# corners, where the buses turn into the gap.
set north {}
set south {}
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [[$inst getBBox] yMin] > $middle } {
    lappend north [$inst getBBox]
  } else {
    lappend south [$inst getBBox]
  }
}

set margin [expr { round($::env(MACRO_GAP_MARGIN) * $dbu) }]
set reach [expr { 15 * $dbu }]
foreach top $north {
  foreach bottom $south {
    if { [$bottom xMin] >= [$top xMax] && [$bottom xMin] - [$top xMax] < $reach } {
      set x0 [$top xMax]
      set x1 [$bottom xMin]
    } elseif { [$top xMin] >= [$bottom xMax] && [$top xMin] - [$bottom xMax] < $reach } {
      set x0 [$bottom xMax]
      set x1 [$top xMin]
    } else {
      continue
    }
    set blockage [odb::dbBlockage_create $block [expr { $x0 - $margin }] [expr { [$bottom yMax] - $margin }] \
      [expr { $x1 + $margin }] [expr { [$top yMin] + $margin }]]
    $blockage setSoft
    puts [format "Gap blockage %.3f %.3f %.3f %.3f" [expr { $x0 / double($dbu) }] \
      [expr { ([$bottom yMax] - $margin) / double($dbu) }] [expr { $x1 / double($dbu) }] \
      [expr { ([$top yMin] + $margin) / double($dbu) }]]
  }
}
