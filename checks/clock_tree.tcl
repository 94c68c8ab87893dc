# LOAD
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_def $::env(DEF)

# CONSTRAINTS
if { $::env(CLOCKS) ni {ideal propagated} } {
  error "CLOCKS is $::env(CLOCKS), and must be ideal or propagated"
}
set ideal [expr { $::env(CLOCKS) eq "ideal" }]
set ::clock_tree_built [expr { !$ideal }]
read_sdc $::env(SDC)

# the tree's own figures, without derates
unset_timing_derate

if { $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
  set wires "extracted ($::env(SPEF))"
} else {
  source $::env(SET_RC)
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# TREE STRUCTURE
proc tree_structure { port_name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    return {}
  }
  set buffers 0
  set gates 0
  set sinks 0
  set levels 0
  set nets [list [$port getNet]]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
          incr buffers
        } elseif { [regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
          incr gates
        } else {
          incr sinks
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    if { [llength $next] > 0 } {
      incr levels
    }
    set nets $next
  }
  return [list $buffers $gates $sinks $levels]
}

# latency and skew of each clock
proc clock_latencies {} {
  sta::with_output_to_variable text report_clock_latency -digits 1
  set found {}
  set clock ""
  set edge ""
  foreach line [split $text "\n"] {
    if { [regexp {^Clock\s+(\S+)} $line -> clock] } {
      set edge ""
    } elseif { [regexp {^(rise|fall) ->} $line -> edge] } {
    } elseif { $edge eq "rise" && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $line -> low high] } {
      dict set found $clock low $low
      dict set found $clock high $high
    } elseif { $edge eq "rise" && [regexp {^\s*([-\d.]+)\s+skew\s*$} $line -> skew] } {
      dict set found $clock skew $skew
    }
  }
  return $found
}

# The memories' arrivals are kept apart from the flip-flops', because their clocks are tapped early on
# purpose to give their inputs hold margin.
proc sink_spread { clock } {
  set spread [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set kind [expr { [get_property [get_cells -of_objects $pin] is_memory] ? "memories" : "registers" }]
    set arrival [get_property $pin arrival_max_rise]
    if { ![dict exists $spread $kind] } {
      dict set spread $kind [list $arrival $arrival]
    }
    lassign [dict get $spread $kind] low high
    dict set spread $kind [list [expr { min($low, $arrival) }] [expr { max($high, $arrival) }]]
  }
  return $spread
}

# flip-flops at the budgeted ports
proc budgeted_ports {} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    set ends [find_timing_paths -from $port -path_delay max]
    if { [llength $ends] > 0 && [get_property [lindex $ends 0] startpoint_clock] ne "" } {
      lappend found $port
    }
  }
  foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay max]
    if { [llength $ends] > 0 && [get_property [lindex $ends 0] endpoint_clock] ne "" } {
      lappend found $port
    }
  }
  return $found
}

proc port_registers { clock ports } {
  set clock_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { ![get_property $cell is_memory] } {
      dict set clock_pins [get_full_name $cell] $pin
    }
  }
  set pins {}
  foreach port $ports {
    if { [get_property $port direction] eq "input" } {
      lappend pins {*}[get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
      lappend pins {*}[get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
  }
  set found {}
  foreach pin $pins {
    if { [get_property $pin is_port] } {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { [dict exists $clock_pins $cell] } {
      dict set found $cell [dict get $clock_pins $cell]
    }
  }
  return [dict values $found]
}

# FIGURES
set limit $::env(MAX_SKEW_PS)
set failures {}
set latencies [clock_latencies]
set budgeted [expr { $ideal ? {} : [budgeted_ports] }]
if { $ideal } {
  puts "clock tree: ideal clocks, so timing sees no insertion delay, and the latencies below are those of the network as it stands"
} else {
  puts "clock tree: propagated clocks"
}
puts "clock tree: wires $wires, no derates, $::env(CORNER) libraries"
puts [format "%-9s %8s %6s %6s %6s %10s %10s %10s" clock buffers gates sinks levels \
  "min (ps)" "max (ps)" "skew (ps)"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set structure [tree_structure [get_full_name [lindex [get_property $clock sources] 0]]]
  if { $structure eq {} } {
    lappend failures "$name has no source port in the DEF"
    continue
  }
  lassign $structure buffers gates sinks levels
  if { ![dict exists $latencies $name low] || ![dict exists $latencies $name skew] } {
    error "report_clock_latency gave no rising-edge latency or skew for $name"
  }
  set low [dict get $latencies $name low]
  set high [dict get $latencies $name high]
  set skew [dict get $latencies $name skew]
  puts [format "%-9s %8d %6d %6d %6d %10s %10s %10s" $name $buffers $gates $sinks $levels $low $high $skew]

  if { $sinks == 0 } {
    lappend failures "$name reaches no sink"
  }
  if { $ideal } {
    continue
  }
  if { $buffers == 0 } {
    lappend failures "$name has no buffer between its port and its sinks, so no tree is built"
    continue
  }
  set spread [sink_spread $clock]
  foreach kind {registers memories} {
    if { [dict exists $spread $kind] } {
      lassign [dict get $spread $kind] low high
      puts [format "%-9s %-9s arrival %.1f to %.1f ps, spread %.1f ps" $name $kind $low $high [expr { $high - $low }]]
    }
  }
  if { ![dict exists $spread registers] } {
    lappend failures "$name clocks no flip-flop"
    continue
  }

  # port registers against the mean arrival, not judged
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { ![get_property [get_cells -of_objects $pin] is_memory] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set ports_of_clock [port_registers $clock $budgeted]
  if { [llength $ports_of_clock] > 0 } {
    set port_arrivals [lmap pin $ports_of_clock { get_property $pin arrival_max_rise }]
    set port_low [tcl::mathfunc::min {*}$port_arrivals]
    set port_high [tcl::mathfunc::max {*}$port_arrivals]
    puts [format "%-9s %-9s %d, arrival %.1f to %.1f ps, at most %.1f ps from the mean of %.1f ps" $name \
      "port regs" [llength $ports_of_clock] $port_low $port_high \
      [expr { max($port_high - $mean, $mean - $port_low) }] $mean]
  }
  # clock slew at the flip-flops, not judged (the sign-off judges it at TT)
  set slew 0.0
  set slew_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $pin_slew > $slew } {
      set slew $pin_slew
      set slew_pin [get_full_name $pin]
    }
  }
  puts [format "%-9s %-9s largest clock slew %.1f ps at %s" $name "slew" $slew $slew_pin]

  lassign [dict get $spread registers] low high
  if { $high - $low > $limit } {
    lappend failures [format "%s skew at the flip-flops %.1f ps is above %s ps" $name [expr { $high - $low }] $limit]
  }
}

# VERDICT
foreach failure $failures {
  puts "clock tree: $failure"
}
if { [llength $failures] > 0 } {
  puts "CLOCK TREE FAIL"
  exit 1
}
puts [expr { $ideal ? "CLOCK TREE NOT JUDGED: ideal clocks" : "CLOCK TREE PASS" }]
