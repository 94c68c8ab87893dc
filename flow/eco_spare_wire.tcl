source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

# WIRING TABLE
# Each row puts one pin on a net. Nets that start with ECO_NET_PREFIX are new, and every other net
# must already be in the layout.
set rows {}
set stream [open $::env(ECO_WIRING)]
foreach line [split [read $stream] "\n"] {
  if { [string trim $line] eq "" || [string match "#*" $line] || [string match "instance\t*" $line] } {
    continue
  }
  set fields [split $line "\t"]
  if { [llength $fields] != 3 } {
    utl::error FLW 971 "Line '$line' of $::env(ECO_WIRING) does not hold instance, pin and net."
  }
  lappend rows $fields
}
close $stream

proc spare_tie { inst } {
  if { [regexp {^(spare_\d+)_} [$inst getName] -> group] } {
    return ${group}_low
  }
  return ""
}

# REWIRING
# A spare's input leaves its group's tie net, and an output has no net yet. Other cells only move a
# pin from one existing net to another.
set changed [dict create]
set new_nets [dict create]
set record {}
foreach row $rows {
  lassign $row inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 972 "Cell $inst_name of the wiring table is not in the layout."
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    utl::error FLW 973 "Cell $inst_name has no pin $pin_name."
  }
  set net [$block findNet $net_name]
  if { [string match "$::env(ECO_NET_PREFIX)*" $net_name] } {
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $net_name]
      dict set new_nets $net_name 1
    } elseif { ![dict exists $new_nets $net_name] } {
      utl::error FLW 974 "New net $net_name is already in the layout."
    }
  } elseif { $net == "NULL" } {
    utl::error FLW 975 "Net $net_name of the wiring table is not in the layout."
  }

  set old_net [$iterm getNet]
  set old_name [expr { $old_net == "NULL" ? "-" : [$old_net getName] }]
  set tie [spare_tie $inst]
  if { $tie ne "" && $old_name ne "-" && $old_name ne $tie } {
    utl::error FLW 976 "Spare pin $inst_name/$pin_name is on $old_name, not on its tie net: it is in use."
  }
  # Spares, tie nets and port nets are held from repair, which an edit by hand need not respect.
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if { $old_net != "NULL" } {
    $old_net setDoNotTouch 0
    $iterm disconnect
    dict set changed $old_name 1
  }
  $iterm connect $net
  dict set changed $net_name 1
  lappend record "rewired $inst_name/$pin_name $old_name -> $net_name"
}

# Every new net has one driver and a load.
dict for {name unused} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers != 1 || $loads == 0 } {
    utl::error FLW 977 "New net $name has $drivers drivers and $loads loads."
  }
}

# The wires of every changed net go, and the route stage draws them again.
dict for {name unused} $changed {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $rows] pins rewired, [dict size $new_nets] new nets, [dict size $changed] nets to route"

# SCAN CHAINS
# A spare flop whose SI has left its tie net joins the chain of the flop that its QN now feeds,
# through any buffers, and stands ahead of it in the chain report.
proc chain_source { inst } {
  set net [[$inst findITerm SI] getNet]
  while { $net != "NULL" } {
    set driver "NULL"
    set inputs {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    if { [[$driver getMaster] isSequential] } {
      return [$driver getName]
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs [$iterm getNet]
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

set in_chains [dict create]
set stream [open $::env(ECO_SCAN_START)]
set scan_lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
foreach line $scan_lines {
  set fields [split $line "\t"]
  if { [llength $fields] == 4 && ![string match "#*" $line] } {
    dict set in_chains [lindex $fields 3] 1
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
set linked 0
set last_chain ""
set shift 0
foreach line $scan_lines {
  set fields [split $line "\t"]
  if { [llength $fields] != 4 || [string match "#*" $line] || [lindex $fields 0] eq "chain" } {
    puts $report $line
    continue
  }
  lassign $fields chain clock position name
  if { $chain ne $last_chain } {
    set shift 0
    set last_chain $chain
  }
  set source [chain_source [$block findInst $name]]
  if { [string match "spare_*" $source] && ![dict exists $in_chains $source] } {
    puts $report "$chain\t$clock\t[expr { $position + $shift }]\t$source"
    lappend record "linked $source chain $chain ahead of $name"
    dict set in_chains $source 1
    incr shift
    incr linked
  }
  puts $report "$chain\t$clock\t[expr { $position + $shift }]\t$name"
}
close $report
foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] && [[$inst getMaster] isSequential] } {
    set si [[$inst findITerm SI] getNet]
    if { $si != "NULL" && [$si getName] ne [spare_tie $inst] && ![dict exists $in_chains [$inst getName]] } {
      utl::error FLW 978 "Spare flop [$inst getName] left its tie net but joins no chain."
    }
  }
}
puts "ECO: $linked spare flops linked into the scan chains"

# RECORD
set stream [open $::env(ECO_RECORD) w]
puts $stream "# written by flow/eco_spare_wire.tcl"
foreach line $record {
  puts $stream $line
}
foreach name [lsort [dict keys $changed]] {
  puts $stream "changed $name"
}
close $stream

write_db $::env(RESULTS_DIR)/6_0_wired.odb
write_def $::env(RESULTS_DIR)/6_0_wired.def
