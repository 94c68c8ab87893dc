# SCAN STITCHING BY LOCATION
# Each chain takes a band of its clock's flops by height and runs east along
# its lower half and back west along its upper half, so that both ends lie at
# the west edge with the scan ports.
set block [ord::get_db_block]

proc driver_inst { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# drivers left without loads
proc remove_dead_drivers { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set inst [driver_inst $net]
  odb::dbNet_destroy $net
  if { $inst == "NULL" } {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return
    }
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# FLOPS BY CLOCK
set scan_flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    lappend scan_flops [$inst getName]
  }
}

set clock_of [dict create]
foreach {clock count} $::env(SCAN_CHAINS) {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if { [dict exists $clock_of $name] } {
      utl::error FLW 911 "Register $name is clocked by both [dict get $clock_of $name] and $clock."
    }
    dict set clock_of $name $clock
  }
}

set unclocked {}
foreach name $scan_flops {
  if { ![dict exists $clock_of $name] } {
    lappend unclocked $name
  }
}
if { [llength $unclocked] > 0 } {
  utl::error FLW 912 "Scan flops on no scan clock: [join [lrange $unclocked 0 9] {, }]"
}

# SYNCHRONIZER FIRST STAGES
# No chain may end on a synchronizer's first stage, because its output would
# then reach a port.
set first_stage [dict create]
foreach name $scan_flops {
  set net [[[$block findInst $name] findITerm D] getNet]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set source [driver_inst $net]
    if { $source == "NULL" } {
      break
    }
    set source_name [$source getName]
    if { [dict exists $clock_of $source_name] } {
      if { [dict get $clock_of $source_name] != [dict get $clock_of $name] } {
        dict set first_stage $name 1
      }
      break
    }
    if { ![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]] } {
      break
    }
    set net [[$source findITerm A] getNet]
  }
}
puts "Scan: [dict size $first_stage] synchronizer first stages kept off chain ends"

# ORDER
set chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
  set placed {}
  foreach name $scan_flops {
    if { [dict get $clock_of $name] == $clock } {
      lassign [[$block findInst $name] getLocation] x y
      lappend placed [list $name $x $y]
    }
  }
  set placed [lsort -integer -index 2 $placed]
  set total [llength $placed]
  if { $total < $count } {
    utl::error FLW 913 "Clock $clock has $total scan flops for $count chains."
  }

  set start 0
  for { set band 0 } { $band < $count } { incr band } {
    set end [expr { ($band + 1) * $total / $count }]
    set members [lrange $placed $start [expr { $end - 1 }]]
    set start $end
    set half [expr { [llength $members] / 2 }]
    set outward [lsort -integer -index 1 [lrange $members 0 [expr { $half - 1 }]]]
    set homeward [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order {}
    foreach member [concat $outward $homeward] {
      lappend order [lindex $member 0]
    }

    set last [expr { [llength $order] - 1 }]
    for { set index $last } { $index >= 0 } { incr index -1 } {
      if { ![dict exists $first_stage [lindex $order $index]] } {
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 914 "Chain on $clock holds only synchronizer first stages."
    }
    if { $index != $last } {
      set moved [lindex $order $index]
      set order [linsert [lreplace $order $index $index] end $moved]
    }
    lappend chains [list $clock $order]
  }
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "# written by flow/scan_stitch.tcl; the scan flops have only QN, so each one inverts the shifted bit"
puts $report "chain\tclock\tposition\tinstance"
set chain 0
foreach entry $chains {
  lassign $entry clock order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 915 "Ports scan_in\[$chain\] and scan_out\[$chain\] are needed for chain $chain."
  }

  set net [$scan_in getNet]
  set position 0
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
      $output connect $net
    }
    puts $report "$chain\t$clock\t$position\t$name"
    incr position
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead_drivers $old

  puts "Scan chain $chain: $clock, $position flops, from [lindex $order 0] to [lindex $order end]"
  incr chain
}
close $report

if { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } {
  utl::error FLW 916 "Port scan_in\[$chain\] is left without a chain."
}
