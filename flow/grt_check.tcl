# OVERFLOW
# The router writes a congestion report only where gcell edges exceed their
# capacity, so a report from the last incremental route means overflow.
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if { [file exists $report] } {
  set stream [open $report]
  set overflow [regexp -all {violation type} [read $stream]]
  close $stream
  if { $overflow > 0 } {
    utl::error FLW 941 "Global route leaves $overflow gcell edges over capacity ($report)."
  }
}
puts "Global route: no gcell edge over capacity"

# SLACK BEFORE DETAILED ROUTING
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
if { $setup_slack < $::env(GRT_SETUP_FLOOR) } {
  utl::error FLW 942 "Setup misses by [format %.1f $setup_slack] ps at global route, beyond $::env(GRT_SETUP_FLOOR) ps."
}
