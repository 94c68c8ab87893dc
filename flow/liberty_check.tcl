source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Each corner has a session of its own, because with several corners loaded the fast model gets the
# slow delays.
if { [llength $::env(CORNERS)] != 1 } {
  error "CORNERS is '$::env(CORNERS)', and must name one corner"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

# DESIGN
set side $::env(LIBERTY_SIDE)
switch $side {
  flat {
    read_db $::env(LIBERTY_DB)
  }
  model {
    read_liberty -corner $corner $::env(LIBERTY_VIEW)
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) {
      read_lef $lef
    }
    read_lef $::env(LIBERTY_ABSTRACT)
    read_verilog $::env(LIBERTY_WRAPPER)
    link_design flip_decoder_model
  }
  default {
    error "LIBERTY_SIDE is $side, and must be flat or model"
  }
}

# CONSTRAINTS
# The budgets count from the clock ports on both sides, because after the tree they would count from a
# flip-flop inside the block, which a model cannot see. The derates stay, since the model's delay arcs
# are written without them.
set ::clock_tree_built 0
read_sdc $::env(LIBERTY_SDC)
set_propagated_clock [all_clocks]
if { $side eq "flat" } {
  read_spef $::env(LIBERTY_SPEF)
}

# PORTS
proc property_or_dash { object name } {
  if { [catch { get_property $object $name } value] || $value eq "" } {
    return -
  }
  return $value
}

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}

set result [open $::env(LIBERTY_RESULT) w]
puts $result "side\t$side\t$corner"
puts $result "time_unit\t[sta::unit_scale time]"
foreach clock [all_clocks] {
  puts $result [join [list clock [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]] \t]
}
foreach name [lsort [dict keys $ports]] {
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  set net [get_nets -quiet -of_objects $port]
  set loads 0
  set capacitance -
  if { $net ne "" } {
    set loads [llength [get_pins -quiet -of_objects $net]]
    set capacitance [property_or_dash $net capacitance]
  }
  set line [list port $name $direction $loads $capacitance]
  foreach slew {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend line [property_or_dash $port $slew]
  }
  puts $result [join $line \t]

  foreach delay {max min} {
    if { $direction eq "input" } {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    if { [llength $ends] == 0 } {
      puts $result [join [list path $name $delay none] \t]
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if { [get_property $end slack] < [get_property $worst slack] } {
        set worst $end
      }
    }

    # delay of the input's driving cell
    set points [get_property $worst points]
    set drive -
    if { $direction eq "input" } {
      set drive [expr { [get_property [lindex $points 0] arrival] - [get_property $port arrival_$delay] }]
    }

    # memories on the path
    set memories {}
    foreach point $points {
      set pin [get_property $point pin]
      if { ![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] is_memory] } {
        lappend memories [get_full_name $pin]
      }
    }
    set clock [get_property $worst [expr { $direction eq "input" ? "endpoint_clock" : "startpoint_clock" }]]
    puts $result [join [list path $name $delay [get_property $worst slack] \
      [expr { $clock eq "" ? "-" : [get_full_name $clock] }] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]] $drive [expr { [llength $memories] ? [join $memories ,] : "-" }]] \t]
  }
}

# CLOCK PORT DRIVE
# A clock port's driving cell shows only in expanded clock paths, so it is read late from a path to an
# output and early from a path from an input.
with_output_to_variable launching {
  report_checks -path_delay max -to [all_outputs] -format full_clock_expanded -group_path_count 1 -digits 3
}
with_output_to_variable capturing {
  report_checks -path_delay max -from [all_inputs] -format full_clock_expanded -group_path_count 1 -digits 3
}
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set line [list drive $source]
  foreach text [list $launching $capturing] {
    set found -
    foreach row [split $text "\n"] {
      if { [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+) \(in\)$} $row -> delay port] && $port eq $source } {
        set found $delay
      }
    }
    lappend line $found
  }
  puts $result [join $line \t]
}
puts $result end
close $result
