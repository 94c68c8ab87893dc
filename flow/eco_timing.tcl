source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR_PROJECT)/eco_procs.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# Incremental global routes take the flow's layer reserves.
source_step_tcl PRE GLOBAL_ROUTE

# ADDED CELLS
set added [dict create]
set stream [open $::env(ECO_RECORD)]
foreach line [split [read $stream] "\n"] {
  if { [lindex $line 0] == "added" } {
    dict set added [lindex $line 1] 1
  }
}
close $stream
if { [dict size $added] == 0 } {
  utl::error FLW 971 "$::env(ECO_RECORD) lists no added cells."
}

proc report_state { title } {
  puts "ECO $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}

# FIRST ROUTE
# Where the first route left markers, rounds of local rerouting were seen to add more, and the
# extraction refuses the shorts. Every signal net then takes a new global route, which gives the
# repair its parasitics. Clock nets keep their wires and every cell keeps its place.
set first_markers [llength [marked_nets $::env(REPORTS_DIR)/6_0_eco_drc.rpt 0 0]]
puts "ECO: the first route left markers on $first_markers nets"
set rerouted_all {}
if { $first_markers > 0 } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted_all [$net getName]
    }
  }
  puts "ECO: wires of [llength $rerouted_all] signal nets dropped for a new route"
  global_route {*}[expr { [info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "" }]
}

# ROUTED TIMING
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
if { $first_markers > 0 } {
  estimate_parasitics -global_routing
} else {
  extract_wires 6_0_eco_before
}
report_state "before repair"

# REPAIR
# Only the added cells and the nets on their pins may change.
set start_status [dict create]
foreach inst [$block getInsts] {
  if { [string match FILLER_* [$inst getName]] } {
    odb::dbInst_destroy $inst
  } elseif { ![dict exists $added [$inst getName]] } {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}
set added_insts {}
dict for {name unused} $added {
  lappend added_insts [$block findInst $name]
}
hold_start $start_status [pin_nets $added_insts]

proc net_pins { } {
  set pins [dict create]
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set before [net_pins]
# Start cells are locked too, because the repair's own legalization would move them.
lock_start $start_status
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
legalize_patch $start_status
release_hold

# REROUTE
# Nets whose pins changed are routed again, and after a new global route every signal net.
set after [net_pins]
set dropped $rerouted_all
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend dropped $name
}
set dropped [lsort -unique $dropped]
puts "ECO: wires of [llength $dropped] nets dropped for routing after repair"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
set report $::env(REPORTS_DIR)/6_0_eco_timing_drc.rpt
detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# ROUTER MARKERS
# The nets that markers name are routed again, with the short nets around them in a reach that grows
# by a micron a round. Long nets that only cross the reach keep their wires, because routing them
# again moves the congestion elsewhere.
for { set round 1 } { $round <= 3 } { incr round } {
  set nets [marked_nets $report [expr { $round - 1 }] $::env(ECO_SHORT_NET_UM)]
  if { [llength $nets] == 0 } {
    break
  }
  puts "ECO: round $round routes [llength $nets] nets near markers again"
  global_route -start_incremental
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/6_0_eco_timing_reroute_$round.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
}
set left [llength [marked_nets $report 0 0]]
if { $left > 0 } {
  utl::warn FLW 972 "Routing violations on $left nets remain after three rounds ($report)."
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

extract_wires 6_0_eco_after
report_state "after repair"

# RECORD
file copy -force $::env(ECO_RECORD) $::env(ECO_RECORD_OUT)
set record [open $::env(ECO_RECORD_OUT) a]
puts $record "# added by flow/eco_timing.tcl"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_status $name] && ![dict exists $added $name] && ![string match FILLER_* $name] } {
    puts $record "added $name"
  }
}
foreach name $dropped {
  puts $record "rerouted $name"
}
close $record

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
