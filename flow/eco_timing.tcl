source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# Incremental global routes take the flow's layer reserves.
source_step_tcl PRE GLOBAL_ROUTE

# The patch stage lists the cells it added.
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

proc extract_wires { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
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

# ROUTER VIOLATIONS
# Markers left by the patch's route sit where the new nets cross the channel between the memory
# rows, under its M6 straps. The nets they name are routed again, with the short nets around them
# in a reach that grows by a micron a round, three rounds at most. Long nets that merely cross the
# reach keep their wires, since routing them again moves the congestion elsewhere.
proc marked_nets { report reach_um } {
  set names {}
  set boxes {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend names $name
        }
      }
    } elseif { [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $stream
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr { $reach_um * $dbu }]
  set short [expr { $::env(ECO_SHORT_NET_UM) * $dbu }]
  if { [llength $boxes] == 0 || $reach_um <= 0 } {
    return [lsort -unique $names]
  }
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set wire_box [[$net getWire] getBBox]
    if { $wire_box == "NULL" || [$wire_box dx] + [$wire_box dy] > $short } {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { [$wire_box xMax] > $x0 * $dbu - $reach && [$wire_box xMin] < $x1 * $dbu + $reach \
        && [$wire_box yMax] > $y0 * $dbu - $reach && [$wire_box yMin] < $y1 * $dbu + $reach } {
        lappend names [$net getName]
        break
      }
    }
  }
  return [lsort -unique $names]
}

proc route_marked { report stem } {
  for { set round 1 } { $round <= 3 } { incr round } {
    set names [marked_nets $report [expr { $round - 1 }]]
    if { [llength $names] == 0 } {
      return
    }
    puts "ECO: round $round routes [llength $names] nets near violations again"
    global_route -start_incremental
    foreach name $names {
      set net [$::block findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set report $::env(REPORTS_DIR)/${stem}_$round.rpt
    detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  }
  set left [llength [marked_nets $report 0]]
  if { $left > 0 } {
    utl::warn FLW 972 "Routing violations on $left nets remain after three rounds ($report)."
  }
}

# FIRST ROUTE
# Without markers, the first route's extracted wires give the parasitics for the repair. Markers
# mean that the patch's nets crowd M6 over a memory, where local rounds of rerouting were seen to
# add markers and the extraction refuses the shorts. Every signal net then loses its wires and is
# routed again on new global routes, which give the repair its parasitics; the clock nets keep
# their wires and every cell keeps its place.
set first_markers [llength [marked_nets $::env(REPORTS_DIR)/6_0_eco_drc.rpt 0]]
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
# Only the patch's cells and the nets on their pins may change. Every other cell and net is held,
# so that no start cell is moved or resized.
set open_nets [dict create]
dict for {name unused} $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set open_nets [$net getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if { ![dict exists $added [$inst getName]] && ![string match FILLER_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $open_nets [$net getName]] } {
    $net setDoNotTouch 1
  }
}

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
set start_status [dict create]
foreach inst [$block getInsts] {
  if { [string match FILLER_* [$inst getName]] } {
    odb::dbInst_destroy $inst
  } elseif { ![dict exists $added [$inst getName]] } {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}
# Start cells are also locked, so that the repair's own legalization moves none of them.
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus LOCKED
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
check_placement -verbose
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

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
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_timing_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
route_marked $::env(REPORTS_DIR)/6_0_eco_timing_drc.rpt 6_0_eco_timing_reroute
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

extract_wires 6_0_eco_after
report_state "after repair"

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
