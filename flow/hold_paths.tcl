source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DESIGN AND PARASITICS
set stage $::env(LAYOUT_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
set parasitics $::env(RESULTS_DIR)/$stage.spef
foreach file [list $database $parasitics $::env(MODE_SDC)] {
  if { ![file exists $file] } {
    utl::error FLW 961 "No file $file."
  }
}
read_db $database
read_spef $parasitics

# constraints after the wires
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# CLASSES
set group_expression ^[string map {%d [0-9]+ * .* ? . . \\. [ \\[ ] \\] ( \\( ) \\)} $::env(GROUP_INSTANCES)]$

proc module_of { name } {
  set name [string map {\\ ""} $name]
  if { [regexp {^(u_core\.[^.]+)\.} $name -> module] || [regexp {^([^.]+)\.} $name -> module] } {
    return $module
  }
  return top
}

proc describe { pin } {
  if { [get_property $pin is_port] } {
    return [list port [get_full_name $pin] {} {} 0 0]
  }
  set inst [get_cells -of_objects $pin]
  set name [string map {\\ ""} [get_full_name $inst]]
  return [list [get_property $pin lib_pin_name] [get_full_name $pin] [module_of $name] \
    [get_property $inst ref_name] [[[sta::sta_to_db_inst $inst] getMaster] isBlock] \
    [regexp $::group_expression $name]]
}

proc classify { start end } {
  lassign $start start_pin start_name start_module start_cell start_macro
  lassign $end end_pin end_name end_module end_cell end_macro in_group
  if { $end_pin == "port" } {
    return "output port"
  }
  if { $end_macro } {
    return "memory input"
  }
  if { $start_pin == "port" } {
    if { [string match scan_en* $start_name] } {
      return "scan enable"
    }
    return "input port"
  }
  if { [string match ICG* $end_cell] } {
    return "clock-gate enable"
  }
  if { $start_macro } {
    return "memory output"
  }
  if { $end_pin == "SI" } {
    return "scan shift"
  }
  if { $start_module != $end_module } {
    return "register to register between modules"
  }
  if { $in_group } {
    return "register to register inside a group"
  }
  return "register to register inside another module"
}

# WORST PATHS
# The paths of all clock groups are merged and cut to the count again,
# because the count holds for each group.
set count $::env(HOLD_PATHS)
set paths {}
foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1] {
  lappend paths [list [get_property $path slack] $path]
}
set paths [lmap entry [lrange [lsort -real -index 0 $paths] 0 $count-1] { lindex $entry 1 }]
if { [llength $paths] == 0 } {
  utl::error FLW 962 "No hold path in mode $::env(MODE)."
}

set report [open $::env(HOLD_REPORT) a]
puts $report "\n$::env(MODE) mode, $::env(CORNERS) corner, $stage with its parasitics"
puts $report [format "%4s %9s  %-44s %-56s %s" Rank "Slack ps" Class Startpoint Endpoint]
set rank 0
set worst [dict create]
set members [dict create]
foreach path $paths {
  set slack [expr { [get_property $path slack] }]
  set start [describe [get_property $path startpoint]]
  set end [describe [get_property $path endpoint]]
  set class [classify $start $end]
  if { ![dict exists $worst $class] } {
    dict set worst $class $slack
  }
  dict incr members $class
  puts $report [format "%4d %9.1f  %-44s %-56s %s" [incr rank] $slack $class \
    [string map {\\ ""} [lindex $start 1]] [string map {\\ ""} [lindex $end 1]]]
}

puts $report [format "\n%-44s %5s %9s" Class Paths "Worst ps"]
dict for {class slack} $worst {
  puts $report [format "%-44s %5d %9.1f" $class [dict get $members $class] $slack]
}
puts $report "Worst hold slack [format %.1f [sta::worst_slack -min]] ps, set by [lindex [dict keys $worst] 0]"
with_output_to_variable worst_path { report_checks -path_delay min -format full_clock_expanded -digits 1 }
puts $report $worst_path

# CLASSES FURTHER OUT
set survey $::env(HOLD_SURVEY)
set worst [dict create]
set members [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count $survey -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set class [classify [describe $start] [describe $end]]
  dict incr members $class
  if { ![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0] } {
    dict set worst $class [list $slack [string map {\\ ""} [get_full_name $start]] \
      [string map {\\ ""} [get_full_name $end]]]
  }
}
puts $report "\nWorst $survey endpoints of each clock by class"
puts $report [format "%-44s %5s %9s  %s" Class Paths "Worst ps" "Worst path"]
foreach entry [lsort -real -index 1 [lmap class [dict keys $worst] { list $class [lindex [dict get $worst $class] 0] }]] {
  set class [lindex $entry 0]
  lassign [dict get $worst $class] slack start end
  puts $report [format "%-44s %5d %9.1f  %s to %s" $class [dict get $members $class] $slack $start $end]
}
close $report
