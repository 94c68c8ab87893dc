# FIXED OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach name {DIE_AREA CORE_AREA} {
  if { ![info exists ::env($name)] || [llength $::env($name)] != 4 } {
    utl::error FLW 903 "$name must hold the fixed outline as four figures in um."
  }
}
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# whole sites and row pairs
set core_width [expr { round(($core_x1 - $core_x0) * $dbu) }]
set core_height [expr { round(($core_y1 - $core_y0) * $dbu) }]
if { $core_width % $site_width != 0 || $core_height % (2 * $row_height) != 0 } {
  utl::error FLW 904 "CORE_AREA $::env(CORE_AREA) is not a whole number of sites and row pairs."
}
set rows [expr { $core_height / $row_height }]

# STARTING UTILIZATION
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

set die_width [expr { $die_x1 - $die_x0 }]
set die_height [expr { $die_y1 - $die_y0 }]
set core_area [expr { $core_width * double($core_height) / ($dbu * $dbu) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

puts [format "Floorplan: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%d rows, %.1f um2), aspect %.3f" \
  $die_width $die_height [expr { $die_width * $die_height }] \
  [expr { $core_width / double($dbu) }] [expr { $core_height / double($dbu) }] $rows $core_area \
  [expr { $die_width / $die_height }]]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
  $cell_area $macro_area $utilization]
