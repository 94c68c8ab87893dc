# LOAD
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_def $::env(DEF)

if { $::env(CLOCKS) ni {ideal propagated} } {
  error "CLOCKS is $::env(CLOCKS), and must be ideal or propagated"
}
set ::clock_tree_built [expr { $::env(CLOCKS) eq "propagated" }]
read_sdc $::env(SDC)

if { $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
  set wires "extracted ($::env(SPEF))"
} else {
  source $::env(SET_RC)
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# ACTIVITY
# Every pin takes the simulated toggles; a pin that the file leaves out is counted, and more than 5% of
# them fails the run, since their power would then rest on defaults.
read_saif -scope $::env(SCOPE) $::env(SAIF)

set pins 0
set missing 0
set missing_file [open $::env(OUT)/unannotated.txt w]
foreach inst [get_cells *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [get_property $pin direction] ni {input output} } {
      continue
    }
    if { [get_nets -quiet -of_objects $pin] eq "" } {
      continue
    }
    incr pins
    if { [lindex [get_property $pin activity] 2] ni {saif clock} } {
      incr missing
      puts $missing_file [get_full_name $pin]
    }
  }
}
close $missing_file
set missing_pct [expr { 100.0 * $missing / max($pins, 1) }]
puts [format "activity: %d of %d pins annotated (%.2f%% not)" [expr { $pins - $missing }] $pins $missing_pct]
if { $missing_pct > 5.0 } {
  error "more than 5% of the pins have no simulated activity"
}

# POWER
puts "wires: $wires"
report_power -digits 6 > $::env(OUT)/power.txt
report_power -digits 6

# INSTANCE TABLE
# report_power -instances prints internal, switching, leakage and total power in watts, one row an instance.
set instances [get_cells *]
report_power -instances $instances -digits 9 > $::env(OUT)/instances.txt

# ACTIVITY TABLE
# Clock and data pins of every register, clock gate and memory: toggles a second and duty.
set table [open $::env(OUT)/activity.tsv w]
puts $table "instance\tcell\tpin\ttoggles_per_s\tduty"
foreach inst $instances {
  set cell [get_property $inst ref_name]
  if { ![regexp {^(DFF|SDF|ICG|DHL|DLL|fakeregfile)} $cell] } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    if { [get_nets -quiet -of_objects $pin] eq "" } {
      continue
    }
    if { ![regexp {^(CLK|D|Q|QN|ENA|GCLK|rclk|wclk|ren_in|wen_in|rdata_out.*|wdata_in.*)$} $name] } {
      continue
    }
    set activity [get_property $pin activity]
    puts $table [join [list [get_full_name $inst] $cell $name [lindex $activity 0] [lindex $activity 1]] \t]
  }
}
close $table
puts "POWER REPORT DONE"
