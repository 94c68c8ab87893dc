# PLACEMENT CHECKS
set block [ord::get_db_block]
set faults {}

# read registers released; spares, port buffers and clock roots kept in place
set at_ports [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getNet] != "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL" } {
    foreach iterm [[$bterm getNet] getITerms] {
      dict set at_ports [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
       && ![string match "$::env(SPARE_PREFIX)*" [$inst getName]] && ![dict exists $at_ports [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}

# constraints that match nothing
with_output_to_variable sdc_messages { read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc }
foreach line [split $sdc_messages "\n"] {
  if { [regexp {not found|does nothing} $line] } {
    lappend faults "constraint: $line"
  }
}

# unconstrained endpoints and clocks
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -generated_clocks -loops
}
foreach line [split $setup_messages "\n"] {
  if { [regexp {^Warning} $line] } {
    lappend faults "timing: $line"
  }
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend faults "macro [$inst getName] is off the manufacturing grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "macro [$inst getName] is not fixed"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      lappend faults "macro [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies
# cells added by repair joined first
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr loose
    }
  }
}
if { $loose > 0 } {
  lappend faults "supply: $loose supply pins on no net"
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    lappend faults "supply: $net_name $message"
  }
}

foreach fault $faults {
  puts "Placement check: $fault"
}
if { [llength $faults] > 0 } {
  utl::error FLW 931 "[llength $faults] placement checks failed."
}
puts "Placement checks: constraints, endpoints, macros and supplies are clean"
