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

# GATES BY KIND
# A kind is the gate's instance name with its indices taken out, so that every row, unit or pair
# gate of one place in the RTL falls into one line.
set kinds [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set kind [regsub -all {\[[0-9]+\]} [get_full_name $cell] {[*]}]
  dict lappend kinds $kind [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
}
if { [dict size $kinds] == 0 } {
  error "no clock gate in $::env(DEF)"
}

# WORST ENABLE OF EACH KIND
# An enable that no timed path reaches is listed as constant and judged no further.
set check [expr { $::env(CORNER) eq "FF" ? "min" : "max" }]
set target $::env(GATE_TARGET_PS)
set below 0
set worst_slack 1e30
set worst_kind ""
set rows {}
dict for {kind pins} $kinds {
  set paths [find_timing_paths -to $pins -path_delay $check -group_path_count 1]
  if { [llength $paths] == 0 } {
    lappend rows [list 1e30 $kind [llength $pins] - constant]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  lappend rows [list $slack $kind [llength $pins] [format %.1f $slack] \
    [get_full_name [get_property $path startpoint]]]
  if { $slack < $worst_slack } {
    set worst_slack $slack
    set worst_kind $kind
  }
  if { $slack < $target } {
    incr below
  }
}

puts [format "%-64s %5s %9s  %s" "gate kind" gates "slack ps" "startpoint of the worst path"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row - kind count slack start
  puts [format "%-64s %5d %9s  %s" $kind $count $slack $start]
}

puts "\nworst [expr { $check eq "min" ? "hold" : "setup" }] path to a gate enable, in $worst_kind"
report_checks -to [lindex [dict get $kinds $worst_kind] 0] -path_delay $check -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
set worst_pins [dict get $kinds $worst_kind]
report_checks -to $worst_pins -path_delay $check -fields {slew cap fanout} -digits 1

set period [get_property [get_clocks core_clk] period]
if { $below > 0 } {
  puts [format "GATE ENABLES FAIL: %d kinds under %.1f ps at %s, %s, core_clk %.0f ps" $below $target \
    $::env(CORNER) $::env(MODE) $period]
  exit 1
}
puts [format "GATE ENABLES PASS: worst %.1f ps in %s at %s, %s, core_clk %.0f ps" $worst_slack $worst_kind \
  $::env(CORNER) $::env(MODE) $period]
