# CORE SIZE FROM THE NETLIST
# The core is sized from the synthesized cells and macros at the starting
# utilization, with the die at the outline's aspect ratio. Scan and repair
# cells come later and raise the utilization from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set ratio $::env(FLOORPLAN_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]

# die width = ratio * die height, core width * core height = core area
set b [expr { 2.0 * $margin * ($ratio - 1) }]
set core_height [expr { (-$b + sqrt($b * $b + 4.0 * $ratio * $core_area)) / (2.0 * $ratio) }]
set rows [expr { 2 * int(round($core_height / (2.0 * $row_height))) }]
set core_height [expr { $rows * $row_height }]
set sites [expr { int(round($core_area / $core_height / $site_width)) }]
set core_width [expr { $sites * $site_width }]

set margin_x [expr { round($margin / $site_width) * $site_width }]
set margin_y [expr { round($margin / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height $rows $die_width $die_height \
  [expr { $die_width / $die_height }]]
