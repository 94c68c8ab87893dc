source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(LAYOUT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set summary [open $::env(SUMMARY) a]

# CELLS
set corner $::env(CORNERS)
set first [expr { $::env(MODE) == "func" && $corner == "slow" }]
if { $first } {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set hold_buffers 0
  set slvt 0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" } {
      continue
    }
    set placed_area [expr { $placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    if { [$master getType] == "CORE_WELLTAP" || [$master isBlock] } {
      continue
    }
    incr cells
    if { [string match hold* [$inst getName]] } {
      incr hold_buffers
    }
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  puts $summary "# written by flow/timing_summary.tcl from $stage.odb"
  puts $summary "instances\t[llength [$block getInsts]]"
  puts $summary "cells\t$cells"
  puts $summary "hold_buffers\t$hold_buffers"
  puts $summary [format "slvt_share_pct\t%.1f" [expr { 100.0 * $slvt / $cells }]]
  puts $summary [format "utilization_pct\t%.1f" \
    [expr { 100.0 * $placed_area * $dbu * $dbu / ([$core dx] * double([$core dy])) }]]
}

# PARASITICS AND CONSTRAINTS
source $::env(PLATFORM_DIR)/setRC.tcl
switch -glob $stage {
  3_* - 4_* { set wires placement }
  5_1_* { set wires global_routing }
  default {
    set wires $::env(OBJECTS_DIR)/${stage}_summary.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $wires
  }
}
proc annotate { wires } {
  if { $wires in {placement global_routing} } {
    estimate_parasitics -$wires
  } else {
    read_spef $wires
  }
}
annotate $wires
set ::clock_tree_built [expr { ![string match {[1-3]_*} $stage] }]
read_sdc $::env(MODE_SDC)
annotate $wires

# SLACK AND CLOCKS
puts $summary [format "%s_%s_setup_wns_ps\t%.1f" $::env(MODE) $corner [sta::worst_slack -max]]
puts $summary [format "%s_%s_setup_tns_ps\t%.1f" $::env(MODE) $corner [sta::total_negative_slack -max]]
puts $summary [format "%s_%s_hold_wns_ps\t%.1f" $::env(MODE) $corner [sta::worst_slack -min]]
if { $::env(MODE) == "func" } {
  with_output_to_variable latency { report_clock_latency }
  with_output_to_variable skew { report_clock_skew }
  puts $summary "\n# clocks at the $corner corner\n$latency\n$skew"
}

# CLOCK GATE ENABLES
# The power cuts put flip-dependent terms on these enables, so each kind is reported apart.
if { $::env(MODE) == "func" } {
  foreach {kind pattern} {row_gate *u_row_gate.u_cell/ENA decision_write_gate *u_decision.u_write_gate.u_cell/ENA \
    bank_gate *u_bank_gate.u_cell/ENA} {
    set pins [get_pins -quiet $pattern]
    if { [llength $pins] == 0 } {
      puts $summary "${corner}_${kind}_enable_setup_ps\tnone"
      continue
    }
    set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    puts $summary [format "%s_%s_enable_setup_ps\t%.1f (%d pins)" $corner $kind [get_property $path slack] \
      [llength $pins]]
  }
}
close $summary
