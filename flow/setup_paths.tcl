# Setup paths of one stage in one mode at one corner: the endpoints under a slack target, by module and
# path class, and the worst paths with their stages, logic levels, wire share and threshold flavours.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DESIGN AND PARASITICS
# A routed stage reads its extracted parasitics; a placed one is estimated from placement, and before
# the tree its clocks are ideal.
set stage $::env(LAYOUT_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
foreach file [list $database $::env(MODE_SDC)] {
  if { ![file exists $file] } {
    utl::error FLW 971 "No file $file."
  }
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics $::env(RESULTS_DIR)/$stage.spef
if { [file exists $parasitics] } {
  read_spef $parasitics
  set source "extracted parasitics"
} else {
  estimate_parasitics -placement
  set source "parasitics estimated from placement"
}
set ::clock_tree_built [expr { $stage ni {3_place 3_5_place_dp 3_4_place_resized} }]
read_sdc $::env(MODE_SDC)

set target [expr { double($::env(SETUP_TARGET_PS)) }]
set count $::env(SETUP_PATHS)
set survey $::env(SETUP_SURVEY)

# CLASSES
# A path is named by where it ends (memory access, clock-gate enable, port) and otherwise by what takes
# its time: wire where the nets take WIRE_SHARE of the data path or more, logic depth where cells do.
set wire_class_share [expr { double($::env(WIRE_SHARE)) }]

proc clean { name } {
  return [string map {\\ ""} $name]
}

proc module_of { name } {
  set name [clean $name]
  if { [regexp {^u_core\.(g_unit\[[0-9]+\]|g_group\[[0-9]+\]|g_pair\[[0-9]+\])\.} $name -> module] } {
    return u_core.$module
  }
  if { [regexp {^(u_core\.[^.]+)\.} $name -> module] || [regexp {^([^.]+)\.} $name -> module] } {
    return $module
  }
  return top
}

proc pin_owner { pin } {
  if { [get_property $pin is_port] } {
    return [list port [clean [get_full_name $pin]] top {} 0]
  }
  set inst [get_cells -of_objects $pin]
  set name [clean [get_full_name $inst]]
  return [list [get_property $pin lib_pin_name] $name [module_of $name] [get_property $inst ref_name] \
    [[[sta::sta_to_db_inst $inst] getMaster] isBlock]]
}

# Walks the path's points: cells are counted where a point is a cell's output, and wire delay is the
# arrival gained from a driver's output to the next cell's input.
proc path_anatomy { path } {
  set stages 0
  set levels 0
  set wire 0.0
  set cells 0.0
  set flavours [dict create SL 0 L 0 R 0]
  set previous_arrival {}
  set previous_output 0
  set first 1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $first } {
      set first 0
      set previous_arrival $arrival
      set previous_output 1
      continue
    }
    set step [expr { $arrival - $previous_arrival }]
    set is_output [expr { ![get_property $pin is_port] && [get_property $pin direction] == "output" }]
    if { $is_output } {
      set cells [expr { $cells + $step }]
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      incr stages
      if { ![regexp {^(BUF|INV|HB)} $master] } {
        incr levels
      }
      if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] } {
        dict incr flavours $flavour
      }
    } elseif { $previous_output } {
      set wire [expr { $wire + $step }]
    } else {
      set cells [expr { $cells + $step }]
    }
    set previous_output $is_output
    set previous_arrival $arrival
  }
  return [list $stages $levels $wire $cells $flavours]
}

proc classify { start end wire_share } {
  lassign $start start_pin start_name start_module start_cell start_macro
  lassign $end end_pin end_name end_module end_cell end_macro
  if { $start_macro || $end_macro } {
    return "memory access"
  }
  if { [string match ICG* $end_cell] } {
    return "clock-gate enable"
  }
  if { $start_pin == "port" || $end_pin == "port" } {
    return "port"
  }
  if { $wire_share >= $::wire_class_share } {
    return "wire"
  }
  return "logic depth"
}

proc describe_path { path } {
  set start [pin_owner [get_property $path startpoint]]
  set end [pin_owner [get_property $path endpoint]]
  lassign [path_anatomy $path] stages levels wire cells flavours
  set data [expr { $wire + $cells }]
  set share [expr { $data > 0 ? $wire / $data : 0.0 }]
  return [list [classify $start $end $share] $start $end $stages $levels $share $flavours]
}

# SURVEY
# Every endpoint of the mode's clocks up to the survey's count, worst first, one path each.
set all_paths [find_timing_paths -path_delay max -group_path_count $survey -endpoint_path_count 1 -sort_by_slack]
set under_target {}
set failing 0
foreach path $all_paths {
  set slack [get_property $path slack]
  if { $slack < $target } {
    lappend under_target $path
  }
  if { $slack < 0 } {
    incr failing
  }
}
if { [llength $all_paths] == 0 } {
  utl::error FLW 972 "No setup path in mode $::env(MODE)."
}

set report [open $::env(SETUP_REPORT) a]
puts $report "\n$::env(MODE) mode, $::env(CORNERS) corner, $stage with $source, core_clk period [get_property [get_clocks core_clk] period] ps"
puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps, total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "endpoints surveyed [llength $all_paths], failing (slack < 0) $failing, under the target of $target ps [llength $under_target]"

# ENDPOINTS UNDER THE TARGET
set by_class [dict create]
set by_module [dict create]
foreach path $under_target {
  lassign [describe_path $path] class start end
  dict incr by_class $class
  dict incr by_module "[lindex $end 2] / $class"
}
puts $report "\nEndpoints under the target by path class"
puts $report [format "%-22s %6s" Class Endpoints]
if { [dict size $by_class] == 0 } {
  puts $report "(none)"
}
dict for {class n} $by_class {
  puts $report [format "%-22s %6d" $class $n]
}
puts $report "\nEndpoints under the target by module of the endpoint and path class"
puts $report [format "%-44s %6s" "Module / class" Endpoints]
if { [dict size $by_module] == 0 } {
  puts $report "(none)"
}
foreach key [lsort [dict keys $by_module]] {
  puts $report [format "%-44s %6d" $key [dict get $by_module $key]]
}

# WORST PATHS
puts $report "\nWorst $count endpoints"
puts $report [format "%4s %8s  %-17s %6s %6s %5s  %-13s %-52s %s" Rank "Slack ps" Class Stages Levels Wire "SL/L/R" Startpoint Endpoint]
set rank 0
foreach path [lrange $all_paths 0 [expr { $count - 1 }]] {
  lassign [describe_path $path] class start end stages levels share flavours
  set flavour_text "[dict get $flavours SL]/[dict get $flavours L]/[dict get $flavours R]"
  puts $report [format "%4d %8.1f  %-17s %6d %6d %4.0f%%  %-13s %-52s %s" [incr rank] [get_property $path slack] \
    $class $stages $levels [expr { 100.0 * $share }] $flavour_text [lindex $start 1] [lindex $end 1]]
}
set worst_end [get_property [lindex $all_paths 0] endpoint]
with_output_to_variable worst_path {
  report_checks -path_delay max -to $worst_end -format full_clock_expanded -digits 1 -fields {fanout cap slew}
}
puts $report "\nWorst path in full"
puts $report $worst_path
close $report
