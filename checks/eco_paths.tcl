# LOAD
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
if { [info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne "" } {
  source $::env(EXTRA_SDC)
}

# NETS OF THE FIX
set names {}
set stream [open $::env(ECO_RECORD)]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^changed (\S+)$} $line -> name] } {
    lappend names $name
  }
}
close $stream
if { [llength $names] == 0 } {
  error "$::env(ECO_RECORD) names no changed net"
}

# WORST PATH THROUGH EACH NET
# A net that no timed path crosses fails, unless it carries a constant: a spare group's tie net, or a
# scan enable, which each mode holds.
proc scan_enable { net } {
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "SE" } {
      return 1
    }
  }
  return 0
}

set check [expr { $::env(CORNER) eq "FF" ? "min" : "max" }]
set worst ""
set worst_slack 1e30
set negative 0
set untimed 0
puts [format "%-28s %10s  %s" net "slack ps" "endpoint"]
foreach name $names {
  set net [get_nets -quiet $name]
  if { $net eq "" } {
    error "net $name of the record is not in the layout"
  }
  set paths [find_timing_paths -through $net -path_delay $check -group_path_count 1]
  if { [llength $paths] == 0 } {
    if { [string match "spare_*_low" $name] || [scan_enable $net] } {
      puts [format "%-28s %10s  %s" $name - "constant"]
    } else {
      puts [format "%-28s %10s  %s" $name - "untimed"]
      incr untimed
    }
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-28s %10.1f  %s" $name $slack [get_full_name [get_property $path endpoint]]]
  if { $slack < $worst_slack } {
    set worst_slack $slack
    set worst $name
  }
  if { $slack < 0 } {
    incr negative
  }
}

puts "\nworst [expr { $check eq "min" ? "hold" : "setup" }] path of the fix, through $worst"
report_checks -through [get_nets $worst] -path_delay $check -fields {slew cap fanout} -digits 1
if { $negative > 0 || $untimed > 0 } {
  puts "ECO PATHS FAIL: $negative nets on paths with negative slack and $untimed untimed nets at\
    $::env(CORNER), $::env(MODE)"
  exit 1
}
puts [format "ECO PATHS PASS: worst slack %.1f ps at %s, %s" $worst_slack $::env(CORNER) $::env(MODE)]
