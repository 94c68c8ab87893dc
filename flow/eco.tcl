source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_DIR_PROJECT)/eco_procs.tcl

proc report_state { title } {
  puts "ECO $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# pins and places of every net
proc net_shapes { block } {
  set shapes [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# The routes of this stage take the flow's own router settings.
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
}

# ROUTER VIOLATIONS
# Nets within ECO_REROUTE_REACH of a violation are routed again too, which
# gives the router room that the violating nets alone lack.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set nets [marked_nets $report $::env(ECO_REROUTE_REACH) 0]
set round 0
while { [llength $nets] > 0 } {
  incr round
  if { $round > 3 } {
    utl::error FLW 952 "Routing violations remain on [llength $nets] nets after three rounds ($report)."
  }
  puts "ECO: round $round routes [llength $nets] nets with violations again"
  global_route -start_incremental
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/5_4_eco_reroute_$round.rpt
  detailed_route -output_drc $report {*}$route_args
  set nets [marked_nets $report $::env(ECO_REROUTE_REACH) 0]
}

# ROUTED TIMING
# The constraints are read again on extracted wires, because routing has moved
# the mean clock arrival that the port budgets follow. The parasitics are read
# once more after the loads that the constraints set.
define_process_corner -ext_model_index 0 X
extract_wires 5_4_eco_before
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_wires 5_4_eco_before
report_state "before repair"

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_short [expr { [sta::worst_slack -max] < $setup_margin }]
set hold_short [expr { [sta::worst_slack -min] < $hold_margin }]
set limits_broken [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 }]

# CLOCK GATE ENABLES
# An enable that an input port reaches through a few gates can meet hold by
# less than the 45 ps that the gate-enable check asks, when its gate hangs on
# a late branch of the tree (the retire pulse gate from retire_ready read
# +32.8 ps at FF on the first layout of release 4.2). Such enables get hold
# cells of their own, up to ECO_GATE_HOLD_MARGIN.
set gate_margin $::env(ECO_GATE_HOLD_MARGIN)
proc short_gate_enables { margin } {
  set pins {}
  foreach pin [get_pins -hierarchical -filter "lib_pin_name == ENA" *] {
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    if { [llength $paths] > 0 && [get_property [lindex $paths 0] slack] < $margin } {
      lappend pins $pin
    }
  }
  return $pins
}
set gates_short [expr { [llength [short_gate_enables $gate_margin]] > 0 }]

if { !$setup_short && !$hold_short && !$limits_broken && !$gates_short } {
  puts "ECO: timing and limits are met, and the routed design is kept as it is"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# REPAIR
set before [net_shapes $block]
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

if { $limits_broken } {
  repair_design
}
if { $setup_short } {
  repair_timing -setup -setup_margin $setup_margin

  # CAPTURE REGISTERS
  # A register at an end that repair leaves short of the margin takes the SLVT
  # master of its footprint, whose setup time is shorter. The retire FIFO's
  # write_ready, behind the retire_ready port, stayed 1.3 ps short of 100 ps at
  # SS in the sign-off after repair. Clock gates keep theirs, because a faster
  # gate clocks its registers earlier.
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if { [regexp {^(SDFH\w+_ASAP7_75t_)(R|L)$} $master -> base] } {
      replace_cell $inst ${base}SL
      incr swapped
    }
  }
  puts "ECO: $swapped registers short of the setup margin take the SLVT master"
}
# hold buffers as in the clock tree stage
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# one hold cell at a time before each short enable, at most four
set added 0
for { set round 1 } { $round <= 4 } { incr round } {
  set pins [short_gate_enables $gate_margin]
  if { [llength $pins] == 0 } {
    break
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $::env(ECO_GATE_HOLD_CELL) -load_pins $pin \
      -buffer_name gate_hold -net_name gate_hold
    incr added
  }
}
puts "ECO: $added hold cells before clock gate enables"
set pins [short_gate_enables $gate_margin]
if { [llength $pins] > 0 } {
  utl::error FLW 989 "Clock gate enables below $gate_margin ps of hold after four cells: [get_full_name [lindex $pins 0]]."
}
detailed_placement
check_placement -verbose

# drop the wires of edited nets
set after [net_shapes $block]
set dropped 0
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "ECO: wires of $dropped nets dropped for routing"
global_route -end_incremental

# ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

extract_wires 5_4_eco_after
report_state "after repair"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
