# TRACK USE AT THE GROUP BOUNDARIES
set database $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
if { ![file exists $database] } {
  utl::error FLW 951 "No database $database."
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  utl::error FLW 952 "$database holds no global route."
}
set columns [$grid getGridX]
set rows [$grid getGridY]

proc microns { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

# GROUP EXTENTS
# An extent leaves out the outer 2% of its group's cells at each side, because
# a few registers stray far from their group.
set pattern $::env(GROUP_INSTANCES)
if { [string first %d $pattern] < 0 } {
  utl::error FLW 953 "GROUP_INSTANCES '$pattern' has no %d for the group index."
}
set expression ^[string map {%d ([0-9]+) * .* ? . . \\. [ \\[ ] \\] ( \\( ) \\)} $pattern]$
set edges [dict create]
foreach inst [$block getInsts] {
  if { [regexp $expression [string map {\\ ""} [$inst getName]] -> index] } {
    set box [$inst getBBox]
    dict lappend edges $index [list [$box xMin] [$box xMax]]
  }
}
set groups [lsort -integer [dict keys $edges]]
if { [llength $groups] < 2 } {
  utl::error FLW 954 "GROUP_INSTANCES '$pattern' matches [llength $groups] groups, at least 2 are needed."
}
foreach group $groups {
  set boxes [dict get $edges $group]
  set count [llength $boxes]
  set trim [expr { int(0.02 * $count) }]
  set west($group) [lindex [lsort -integer [lmap box $boxes { lindex $box 0 }]] $trim]
  set east($group) [lindex [lsort -integer [lmap box $boxes { lindex $box 1 }]] end-$trim]
  puts "Group $group: $count cells, [microns $west($group)] to [microns $east($group)] um"
}

# boundaries on gcell edges
set boundaries {}
foreach previous [lrange $groups 0 end-1] group [lrange $groups 1 end] {
  set middle [expr { ($east($previous) + $west($group)) / 2 }]
  set column [lsearch -bisect -integer $columns $middle]
  if { $column < 1 } {
    set column 1
  }
  if { $column < [llength $columns] - 1
       && [lindex $columns $column+1] - $middle < $middle - [lindex $columns $column] } {
    incr column
  }
  lappend boundaries [list "$previous|$group" $column [lindex $columns $column]]
}

# LAYERS
set routing {}
set inside 0
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  if { [$layer getName] == $::env(MIN_ROUTING_LAYER) } {
    set inside 1
  }
  if { $inside } {
    lappend routing $layer
  }
  if { [$layer getName] == $::env(MAX_ROUTING_LAYER) } {
    break
  }
}
set horizontal {}
foreach layer $routing {
  if { [$layer getDirection] == "HORIZONTAL" } {
    lappend horizontal $layer
  }
}

# BLOCKING SHAPES
proc add_shape { layer kind x0 y0 x1 y1 } {
  lappend ::shapes([$layer getName]) [list $kind $x0 $y0 $x1 $y1]
}
foreach layer $routing {
  set shapes([$layer getName]) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set transform [$inst getTransform]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if { $layer == "NULL" || ![info exists shapes([$layer getName])] } {
      continue
    }
    set rect [$box getBox]
    $transform apply $rect
    add_shape $layer macro [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set boxes [expr { [$wire isVia] ? [$wire getViaBoxes] : [list $wire] }]
      foreach box $boxes {
        set layer [$box getTechLayer]
        if { [info exists shapes([$layer getName])] } {
          add_shape $layer supply [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if { $layer != "NULL" && [info exists shapes([$layer getName])] } {
    add_shape $layer other [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# tracks across a cut line, and those taken
proc cut_tracks { layer position } {
  global block core shapes
  set width [$layer getWidth]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set tracks [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set tracks [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  }
  set first [expr { [lsearch -bisect -integer $tracks [expr { $low - 1 }]] + 1 }]
  set tracks [lrange $tracks $first [lsearch -bisect -integer $tracks $high]]
  set taken [dict create]
  foreach shape $shapes([$layer getName]) {
    lassign $shape kind x0 y0 x1 y1
    if { [$layer getDirection] == "HORIZONTAL" } {
      lassign [list $x0 $x1 $y0 $y1] along0 along1 across0 across1
    } else {
      lassign [list $y0 $y1 $x0 $x1] along0 along1 across0 across1
    }
    if { $position < $along0 || $position > $along1 } {
      continue
    }
    set shape_width [expr { min($x1 - $x0, $y1 - $y0) }]
    set reach [expr { [$layer getSpacing $shape_width [expr { $along1 - $along0 }]] + $width / 2 }]
    set first [expr { [lsearch -bisect -integer $tracks [expr { $across0 - $reach }]] + 1 }]
    for { set index $first } { $index < [llength $tracks] } { incr index } {
      set track [lindex $tracks $index]
      if { $track >= $across1 + $reach } {
        break
      }
      if { $track > $across0 - $reach && ![dict exists $taken $index] } {
        dict set taken $index $kind
      }
    }
  }
  set count [dict create macro 0 supply 0 other 0]
  foreach kind [dict values $taken] {
    dict incr count $kind
  }
  return [list [llength $tracks] $count]
}

# DEMAND
foreach layer $routing {
  set crossings([$layer getName]) 0
}
foreach boundary $boundaries {
  foreach layer $horizontal {
    set demand([lindex $boundary 0],[$layer getName]) 0
  }
}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set name [$layer getName]
    if { ![info exists crossings($name)] } {
      continue
    }
    set box [$guide getBox]
    if { [$layer getDirection] == "HORIZONTAL" } {
      set lines $columns
      set low [$box xMin]
      set high [$box xMax]
      foreach boundary $boundaries {
        set line [lindex $boundary 2]
        if { $low < $line && $high > $line } {
          incr demand([lindex $boundary 0],$name)
        }
      }
    } else {
      set lines $rows
      set low [$box yMin]
      set high [$box yMax]
    }
    set first [lsearch -bisect -integer $lines $low]
    set last [lsearch -bisect -integer $lines [expr { $high - 1 }]]
    incr crossings($name) [expr { $last - $first }]
  }
}

# BOUNDARY TABLE
# The router's own columns count the tracks lost to blockages and layer
# reserves as used, so they differ from the free tracks of the cut line.
set csv [open $::env(TRACK_USE) w]
puts $csv "boundary,x_um,layer,tracks,macro,supply,other,free,demand,use_pct,router_tracks,router_used"
set report {}
lappend report [format "%-8s %8s %-6s %6s %6s %6s %6s %6s %6s %6s  %s" \
  Boundary "x um" Layer Tracks Macro Supply Other Free Demand Use "Router used/tracks"]
foreach boundary $boundaries {
  lassign $boundary name column line
  set bus_free 0
  set bus_demand 0
  foreach layer $horizontal {
    set layer_name [$layer getName]
    lassign [cut_tracks $layer $line] tracks taken
    lassign [dict values $taken] macro supply other
    set free [expr { $tracks - $macro - $supply - $other }]
    set wires $demand($name,$layer_name)
    set use [expr { $free > 0 ? 100.0 * $wires / $free : 0.0 }]
    set capacity 0
    set usage 0
    for { set row 0 } { $row < [llength $rows] } { incr row } {
      set capacity [expr { $capacity + [$grid getCapacity $layer [expr { $column - 1 }] $row] }]
      set usage [expr { $usage + [$grid getUsage $layer [expr { $column - 1 }] $row] }]
    }
    set capacity [expr { round($capacity) }]
    set usage [expr { round($usage) }]
    puts $csv [join [list $name [microns $line] $layer_name $tracks $macro $supply $other $free $wires \
      [format %.1f $use] $capacity $usage] ,]
    lappend report [format "%-8s %8s %-6s %6d %6d %6d %6d %6d %6d %5.1f%%  %d/%d" $name [microns $line] \
      $layer_name $tracks $macro $supply $other $free $wires $use $usage $capacity]
    if { $layer_name in $::env(BUS_LAYERS) } {
      incr bus_free $free
      incr bus_demand $wires
    }
  }
  lappend report [format "%-8s %8s %-6s %6s %6s %6s %6s %6d %6d %5.1f%%" $name [microns $line] \
    [join $::env(BUS_LAYERS) +] "" "" "" "" $bus_free $bus_demand \
    [expr { $bus_free > 0 ? 100.0 * $bus_demand / $bus_free : 0.0 }]]
}
close $csv

# WHOLE LAYERS
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
lappend report ""
lappend report [format "%-6s %-10s %6s %6s %6s %8s %6s" Layer Direction Tracks Supply Share Blocked Use]
foreach layer $routing {
  set name [$layer getName]
  set position [expr { [$layer getDirection] == "HORIZONTAL" ? $middle_x : $middle_y }]
  lassign [cut_tracks $layer $position] tracks taken
  set capacity 0
  set usage 0
  for { set column 0 } { $column < [llength $columns] } { incr column } {
    for { set row 0 } { $row < [llength $rows] } { incr row } {
      set capacity [expr { $capacity + [$grid getCapacity $layer $column $row] }]
      set usage [expr { $usage + [$grid getUsage $layer $column $row] }]
    }
  }
  set blocked [expr { $usage - $crossings($name) }]
  set free [expr { $capacity - $blocked }]
  lappend report [format "%-6s %-10s %6d %6d %5.1f%% %7.1f%% %5.1f%%" $name [string tolower [$layer getDirection]] \
    $tracks [dict get $taken supply] [expr { 100.0 * [dict get $taken supply] / $tracks }] \
    [expr { 100.0 * $blocked / $capacity }] [expr { $free > 0 ? 100.0 * $crossings($name) / $free : 0.0 }]]
}

set text [open [file rootname $::env(TRACK_USE)].txt w]
puts $text [join $report \n]
close $text
puts \n[join $report \n]
