# PLACEMENT ANCHORS FOR THE ENDS OF THE CHECK-GROUP CHAIN
# The check groups form a chain from west to east: the ingest at the west
# ports writes groups 1 and 2, the slide runs from group 0 to the last group,
# and the last unit feeds the retire stage at the east ports (one floorplan
# zone a group, Flip decoder specification, Floorplan). Global placement starts
# every cell near the middle of the core, so the chain may come out mirrored,
# with group 0 by the retire ports and the ingest's and retire's buses across
# the die. While the cells are spread, every PLACE_ANCHOR_STEP-th register of
# group 0 and of the last group is held fixed on the middle line of its zone,
# over the core's height. place_global_post.tcl frees them once global
# placement ends, so legalization, the tree and repair may move them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set step $::env(PLACE_ANCHOR_STEP)

# registers of each check group, by the group's index in their names
set members [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_core\.g_group\\?\[(\d+)\\?\]\.} [$inst getName] -> index] } {
    dict lappend members $index $inst
  }
}
set indices [lsort -integer [dict keys $members]]
if { [llength $indices] < 3 } {
  utl::error FLW 985 "Placement anchors: found [llength $indices] check groups, expected 3 or more."
}
set zone [expr { ([$core xMax] - [$core xMin]) / double([llength $indices]) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set ::place_anchors {}
foreach index [list [lindex $indices 0] [lindex $indices end]] {
  set position [lsearch -exact $indices $index]
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $members $index]]
  set anchors {}
  for { set i 0 } { $i < [llength $insts] } { incr i $step } {
    lappend anchors [lindex $insts $i]
  }
  set x [expr { round([$core xMin] + ($position + 0.5) * $zone) }]
  set span [expr { [$core yMax] - [$core yMin] - $row_height }]
  set count [llength $anchors]
  for { set i 0 } { $i < $count } { incr i } {
    set inst [lindex $anchors $i]
    set y [expr { [$core yMin] + round($span * ($i + 0.5) / $count) / $row_height * $row_height }]
    $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
    $inst setPlacementStatus FIRM
    lappend ::place_anchors [$inst getName]
  }
  utl::info FLW 986 "Placement anchors: $count of [llength $insts] registers of group $index at\
x [format %.1f [expr { $x / double([$block getDbUnitsPerMicron]) }]] um."
}
