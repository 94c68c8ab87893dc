# OVERFLOW
# An edge over its layer reserve stops the flow only where a cell stands in
# its gcell, because the M2 to M4 reserves are kept for reaching cell pins.
# Gcells without cells (memory halos, gaps between memories, the core margin)
# are only listed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set blocking 0
set listed 0
if { [file exists $report] } {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set entries [regexp -all -inline {comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
  if { [llength $entries] / 8 != [regexp -all {violation type} $text] } {
    utl::error FLW 943 "Could not read every entry of $report."
  }
  foreach {match capacity usage over x0 y0 x1 y1} $entries {
    set cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" || [$master isFiller] } {
        continue
      }
      set bbox [$inst getBBox]
      if { [$bbox xMax] > $x0 * $dbu && [$bbox xMin] < $x1 * $dbu \
        && [$bbox yMax] > $y0 * $dbu && [$bbox yMin] < $y1 * $dbu } {
        incr cells
      }
    }
    set where [format "(%.2f %.2f) - (%.2f %.2f) um, %d over" $x0 $y0 $x1 $y1 $over]
    if { $cells > 0 } {
      puts "Global route: gcell edge over its reserve at $where, $cells cells in the gcell"
      incr blocking
    } else {
      puts "Global route: gcell edge over its reserve at $where, no cell in the gcell"
      incr listed
    }
  }
}
if { $blocking > 0 } {
  utl::error FLW 941 "Global route leaves $blocking gcell edges over capacity where cells stand ($report)."
}
puts "Global route: no gcell edge over capacity where cells stand, $listed listed without cells"

# SLACK BEFORE DETAILED ROUTING
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
if { $setup_slack < $::env(GRT_SETUP_FLOOR) } {
  utl::error FLW 942 "Setup misses by [format %.1f $setup_slack] ps at global route, beyond $::env(GRT_SETUP_FLOOR) ps."
}
