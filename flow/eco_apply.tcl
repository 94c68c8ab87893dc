source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR_PROJECT)/eco_procs.tcl
load_design 6_0_start.odb 6_0_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PATCH COMMANDS
set patch_cells {}
set patch_pins {}
set patch_rewires {}

proc eco_cell { name master origin } {
  lappend ::patch_cells [list $name $master $origin]
}

proc eco_connect { name pin args } {
  lappend ::patch_pins [list $name $pin $args]
}

proc eco_rewire { name pin args } {
  lappend ::patch_rewires [list $name $pin $args]
}

source $::env(ECO_PATCH)
puts "ECO: [llength $patch_cells] cells, [llength $patch_pins] pins, [llength $patch_rewires] rewired pins"

# The global router follows every edit from here on, and routes again only the nets that changed.
# It takes the flow's layer reserves.
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# START STATE
# Every cell of the start keeps its place. Fill is taken out and put back at the end.
set start_status [dict create]
set fill_removed 0
foreach inst [$block getInsts] {
  if { [string match FILLER_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr fill_removed
    continue
  }
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "ECO: $fill_removed fill cells removed"

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 961 "Net $name of the patch is not in the database."
  }
  return $net
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 962 "Cell $name of the patch is not in the database."
  }
  return $inst
}

# NEW CELLS AND NETS
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

set new_insts [dict create]
foreach cell $patch_cells {
  lassign $cell name master_name origin
  # Flops become their scan twins, as in the scan step of the flow.
  if { [regexp {^DFF([HL])QNx(\d+)_(.*)$} $master_name -> edge drive suffix] } {
    set master_name "SDF${edge}x${drive}_$suffix"
  }
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 963 "Cell type $master_name of the patch is not in the libraries."
  }
  if { [$block findInst $name] != "NULL" } {
    utl::error FLW 964 "Cell $name of the patch is already in the database."
  }
  # Brackets in a flat name are escaped as the flow escaped those of the netlist, so that the DEF
  # and the netlist name the cell alike.
  set name [db_name $name]
  dict set new_insts $name [odb::dbInst_create $block $master $name]
}

proc patch_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Constants come from tie cells of the patch's own, one for each value.
set tie_nets [dict create]
proc tie_net { value } {
  if { ![dict exists $::tie_nets $value] } {
    set master_name [expr { $value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]
    set pin [expr { $value ? "H" : "L" }]
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] eco_tie_$value]
    dict set ::new_insts eco_tie_$value $inst
    set net [odb::dbNet_create $::block eco_tie_net_$value]
    [$inst findITerm $pin] connect $net
    dict set ::tie_nets $value $net
  }
  return [dict get $::tie_nets $value]
}

# REFERENCES
# A port, a register output or a clock-gate output may have been buffered since synthesis. Such a
# reference stands for every net of its buffer tree, and each pin takes the net nearest to its cell.
proc is_buffer { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [regexp {^(BUF|HB)} $name] && [llength [$inst getITerms]] <= 4 }]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc buffer_tree { net } {
  set tree [list $net]
  set index 0
  while { $index < [llength $tree] } {
    set current [lindex $tree $index]
    incr index
    foreach iterm [$current getITerms] {
      if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
        set out [output_net [$iterm getInst]]
        if { $out != "NULL" && [lsearch -exact $tree $out] < 0 } {
          lappend tree $out
        }
      }
    }
  }
  return $tree
}

proc net_place { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

proc has_clock_sink { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" } {
      return 1
    }
  }
  return 0
}

# Candidates of a reference: the nets that a new pin may join.
proc candidates { reference clock } {
  set kind [lindex $reference 0]
  switch $kind {
    port {
      set bterm [$::block findBTerm [lindex $reference 1]]
      if { $bterm == "NULL" } {
        utl::error FLW 965 "Port [lindex $reference 1] of the patch is not in the database."
      }
      set root [$bterm getNet]
    }
    pin {
      set inst [find_inst [lindex $reference 1]]
      set iterm [$inst findITerm [lindex $reference 2]]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        utl::error FLW 966 "Pin [lindex $reference 1]/[lindex $reference 2] of the patch has no net."
      }
      set root [$iterm getNet]
    }
    default {
      return {}
    }
  }
  set tree [buffer_tree $root]

  # A port's own net keeps its single buffer, so new loads go behind it.
  if { $kind == "port" && [llength $tree] > 1 } {
    set tree [lrange $tree 1 end]
  }
  if { $clock } {
    set leaves {}
    foreach net $tree {
      if { [has_clock_sink $net] } {
        lappend leaves $net
      }
    }
    if { [llength $leaves] > 0 } {
      set tree $leaves
    }
  }
  return $tree
}

proc nearest { nets place } {
  set best [lindex $nets 0]
  set best_distance -1
  foreach net $nets {
    set where [net_place $net]
    if { $where == {} || $place == {} } {
      continue
    }
    set distance [expr { abs([lindex $where 0] - [lindex $place 0]) + abs([lindex $where 1] - [lindex $place 1]) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# CONNECTIONS
# Internal and constant nets are joined first. Tree references join their root for now, which
# places the cell, and move to the nearest net of the tree once the cells have a place.
set deferred {}
proc join_pin { inst pin reference } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 967 "[$inst getName] has no pin $pin."
  }
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  switch [lindex $reference 0] {
    net {
      $iterm connect [patch_net [lindex $reference 1]]
    }
    const {
      $iterm connect [tie_net [lindex $reference 1]]
    }
    default {
      set nets [candidates $reference [expr { $pin == "CLK" }]]
      $iterm connect [lindex $nets 0]
      lappend ::deferred [list $iterm $nets]
    }
  }
}

foreach item $patch_pins {
  lassign $item name pin reference
  join_pin [dict get $new_insts [db_name $name]] $pin $reference
}

# REWIRED PINS
# The nets that the rewired pins leave may now drive nothing, and are swept below.
set left_nets {}
set left_net_names {}
foreach item $patch_rewires {
  lassign $item name pin reference
  set inst [find_inst $name]
  set old [[$inst findITerm $pin] getNet]
  if { $old != "NULL" } {
    lappend left_nets $old
    lappend left_net_names [$old getName]
  }
  join_pin $inst $pin $reference
}

# DEAD LOGIC
proc loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

set removed_cells {}
set queue {}
foreach net $left_nets {
  lappend queue [$net getName]
}
while { [llength $queue] > 0 } {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if { $net == "NULL" || [$net isSpecial] || [loads $net] > 0 } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver != "NULL" && ![regexp {^(DFF|SDF|ICG|TAP|fake)} [[$driver getMaster] getName]] } {
    set outputs 0
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net \
        && [loads [$iterm getNet]] > 0 } {
        incr outputs
      }
    }
    if { $outputs == 0 } {
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
          lappend queue [[$iterm getNet] getName]
          lappend left_net_names [[$iterm getNet] getName]
        }
      }
      lappend removed_cells [$driver getName]
      dict unset start_status [$driver getName]
      odb::dbInst_destroy $driver
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed_cells] cells that drove only the replaced logic removed"

# FIRST PLACES
# A new register starts by the existing logic that it samples (or by its module), and a new gate by
# the registers that it feeds, so that only nets between registers cross the core. Tree pins and
# nets of more than 40 pins do not pull.
set tree_pins [dict create]
foreach item $deferred {
  dict set tree_pins [[lindex $item 0] getInst] [[[lindex $item 0] getMTerm] getName] 1
}

set module_places [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $new_insts [$inst getName]] || ![regexp {^(.*)\.[^.]*$} [$inst getName] -> module] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { [dict exists $module_places $module] } {
    lassign [dict get $module_places $module] xs ys count
    dict set module_places $module [list [expr { $xs + $x }] [expr { $ys + $y }] [expr { $count + 1 }]]
  } else {
    dict set module_places $module [list $x $y 1]
  }
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

# Existing cells that a new register's data and enable cones read, through new gates only.
proc read_places { inst } {
  set seen [dict create $inst 1]
  set queue [list $inst]
  set found {}
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [lsearch -exact {CLK SE SI} $pin] >= 0 } {
        continue
      }
      set net [$iterm getNet]
      if { [$net isSpecial] || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach source [$net getITerms] {
        set peer [$source getInst]
        if { ![$source isOutputSignal] || [dict exists $seen $peer] } {
          continue
        }
        dict set seen $peer 1
        if { ![dict exists $::new_insts [$peer getName]] } {
          lappend found [$peer getLocation]
        } elseif { ![is_register $peer] } {
          lappend queue $peer
        }
      }
    }
  }
  return $found
}

set places [dict create]
dict for {name inst} $new_insts {
  if { ![is_register $inst] } {
    continue
  }
  set found [read_places $inst]
  if { [llength $found] > 0 } {
    set xs 0
    set ys 0
    foreach place $found {
      set xs [expr { $xs + [lindex $place 0] }]
      set ys [expr { $ys + [lindex $place 1] }]
    }
    dict set places $name [list [expr { $xs / [llength $found] }] [expr { $ys / [llength $found] }]]
    continue
  }
  set module $name
  while { [regexp {^(.*)\.[^.]*$} $module -> module] } {
    if { [dict exists $module_places $module] } {
      lassign [dict get $module_places $module] xs ys count
      dict set places $name [list [expr { $xs / $count }] [expr { $ys / $count }]]
      break
    }
  }
}

proc reached_places { inst } {
  set seen [dict create $inst 1]
  set queue [list $inst]
  set found {}
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set peer [$sink getInst]
        if { ![$sink isInputSignal] || [dict exists $seen $peer] } {
          continue
        }
        dict set seen $peer 1
        set peer_name [$peer getName]
        if { [dict exists $::new_insts $peer_name] } {
          if { [is_register $peer] } {
            if { [dict exists $::places $peer_name] } {
              lappend found [dict get $::places $peer_name]
            }
          } else {
            lappend queue $peer
          }
        } else {
          lappend found [$peer getLocation]
        }
      }
    }
  }
  return $found
}

dict for {name inst} $new_insts {
  if { [is_register $inst] } {
    continue
  }
  set found [reached_places $inst]
  if { [llength $found] > 0 } {
    set xs 0
    set ys 0
    foreach place $found {
      set xs [expr { $xs + [lindex $place 0] }]
      set ys [expr { $ys + [lindex $place 1] }]
    }
    dict set places $name [list [expr { $xs / [llength $found] }] [expr { $ys / [llength $found] }]]
  }
}

foreach round {1 2 3 4 5 6 7 8} {
  dict for {name inst} $new_insts {
    if { [dict exists $places $name] && [lindex [dict get $places $name] 2] != "mean" } {
      continue
    }
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" \
        || [dict exists $tree_pins $inst [[$iterm getMTerm] getName]] || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer == $inst } {
          continue
        }
        if { [dict exists $new_insts [$peer getName]] } {
          if { ![dict exists $places [$peer getName]] } {
            continue
          }
          lassign [dict get $places [$peer getName]] x y
        } else {
          lassign [$peer getLocation] x y
        }
        set xs [expr { $xs + $x }]
        set ys [expr { $ys + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set places $name [list [expr { $xs / $count }] [expr { $ys / $count }] mean]
    }
  }
}

set core [$block getCoreArea]
dict for {name inst} $new_insts {
  if { [dict exists $places $name] } {
    lassign [dict get $places $name] x y
  } else {
    set x [expr { ([$core xMin] + [$core xMax]) / 2 }]
    set y [expr { ([$core yMin] + [$core yMax]) / 2 }]
  }
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# Tree references now move to the nearest net of their tree. A clock pin takes the nearest net
# that clocks a cell of its own kind, since the tree's depth differs between flop leaves and the
# nets that feed clock gates. A new clock gate joins that net, at the depth of the existing gates;
# new flops are gathered by their leaf net and handled below.
proc clocks_kind { net pattern } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK"
         && [regexp $pattern [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set clock_groups [dict create]
foreach item $deferred {
  lassign $item iterm nets
  if { [[$iterm getMTerm] getName] == "CLK" } {
    set gate [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]
    set pattern [expr { $gate ? {^ICG} : {^(SDF|DFF)} }]
    set alike {}
    foreach net $nets {
      if { [clocks_kind $net $pattern] } {
        lappend alike $net
      }
    }
    if { [llength $alike] > 0 } {
      set nets $alike
    }
    set net [nearest $nets [[$iterm getInst] getLocation]]
    if { $gate } {
      $iterm disconnect
      $iterm connect $net
    } else {
      dict lappend clock_groups [$net getName] $iterm
    }
    continue
  }
  set net [nearest $nets [[$iterm getInst] getLocation]]
  if { $net != [$iterm getNet] } {
    $iterm disconnect
    $iterm connect $net
  }
}

# CLOCK LEAVES
# New clock sinks hang on a new leaf buffer, a copy of the buffer that drives their nearest leaf,
# fed from the same net and placed beside it, so that the existing leaves keep their load and their
# flops' arrival and the feeding net grows little.
set clock_buffers 0
dict for {leaf_name iterms} $clock_groups {
  set leaf [$block findNet $leaf_name]
  set driver NULL
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || ![is_buffer $driver] } {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set name eco_clock_leaf_$clock_buffers
  incr clock_buffers
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  dict set new_insts $name $buffer
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "ECO: $clock_buffers clock leaf buffers added for the new sinks"

# A new clock gate drives its flops through a leaf buffer of its own, as the tree builder gives
# the existing gates, because the gate cell alone gives them a slow edge.
set gate_buffers 0
dict for {name inst} $new_insts {
  set output [$inst findITerm GCLK]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set gated [$output getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] < 4 } {
    continue
  }
  set xs 0
  set ys 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set xs [expr { $xs + $x }]
    set ys [expr { $ys + $y }]
  }
  set buffer_name eco_gate_leaf_$gate_buffers
  incr gate_buffers
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_BUFFER)] $buffer_name]
  dict set new_insts $buffer_name $buffer
  $buffer setLocation [expr { $xs / [llength $sinks] }] [expr { $ys / [llength $sinks] }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${buffer_name}_net]
  $net setSigType CLOCK
  $gated setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
}
puts "ECO: $gate_buffers leaf buffers added behind new clock gates"

# SCAN ENABLE
# New scan flops and clock gates take scan_en from buffers of their own, one for each 16 of them
# in every 50 um of width, so that the enable's existing tree gains one pin per buffer and its long
# nets keep their wires.
# Only leaf nets of the enable's tree are taken, since its upper nets run the length of the core.
set scan_enable {}
foreach net [candidates {port scan_en} 0] {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SE" } {
      lappend scan_enable $net
      break
    }
  }
}
set enable_bins [dict create]
dict for {name inst} $new_insts {
  set pin [$inst findITerm SE]
  if { $pin == "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend enable_bins [expr { $x / (50 * $dbu) }] [list $y $inst]
}
set enable_groups [dict create]
dict for {bin members} $enable_bins {
  set members [lsort -integer -index 0 $members]
  for { set first 0 } { $first < [llength $members] } { incr first 16 } {
    set group {}
    foreach member [lrange $members $first [expr { $first + 15 }]] {
      lappend group [lindex $member 1]
    }
    dict set enable_groups ${bin}_[expr { $first / 16 }] $group
  }
}
dict for {group members} $enable_groups {
  set xs 0
  set ys 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set xs [expr { $xs + $x }]
    set ys [expr { $ys + $y }]
  }
  set x [expr { $xs / [llength $members] }]
  set y [expr { $ys / [llength $members] }]
  set name eco_scan_enable_$group
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
  dict set new_insts $name $buffer
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [nearest $scan_enable [list $x $y]]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach inst $members {
    if { [[$inst findITerm SE] getNet] != "NULL" } {
      [$inst findITerm SE] disconnect
    }
    [$inst findITerm SE] connect $net
  }
}

# LEGAL PLACES
legalize_patch $start_status
global_connect

set farthest 0
dict for {name inst} $new_insts {
  if { [dict exists $places $name] } {
    lassign [dict get $places $name] x y
    lassign [$inst getLocation] lx ly
    set distance [expr { (abs($lx - $x) + abs($ly - $y)) / double($dbu) }]
    set farthest [expr { max($farthest, $distance) }]
  }
}
puts [format "ECO: %d new cells placed, farthest %.1f um from its first place" [dict size $new_insts] $farthest]

# SCAN
# The new flops are scan flops too. Each joins its clock's chain before the flop nearest to it, so
# that no chain end, scan port or existing link order changes.
set chain_order [dict create]
set chain_clock [dict create]
set stream [open $::env(ECO_SCAN_START)]
foreach line [split [read $stream] "\n"] {
  if { $line == "" || [string match "#*" $line] || [string match "chain*" $line] } {
    continue
  }
  lassign [split $line "\t"] chain clock position name
  dict lappend chain_order $chain [string map {\\ {}} $name]
  dict set chain_clock $chain $clock
}
close $stream

set new_flops [dict create]
foreach clock [lsort -unique [dict values $chain_clock]] {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [dict exists $new_insts [$inst getName]] } {
      dict set new_flops [$inst getName] $clock
    }
  }
}
dict for {name inst} $new_insts {
  if { [regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $new_flops $name] } {
    utl::error FLW 968 "New flop $name is on no scan clock."
  }
}

foreach name [lsort [dict keys $new_flops]] {
  set clock [dict get $new_flops $name]
  lassign [[$block findInst $name] getLocation] x y
  set best {}
  set best_distance -1
  dict for {chain order} $chain_order {
    if { [dict get $chain_clock $chain] != $clock } {
      continue
    }
    for { set index 1 } { $index < [llength $order] } { incr index } {
      lassign [[$block findInst [lindex $order $index]] getLocation] bx by
      set distance [expr { abs($bx - $x) + abs($by - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best [list $chain $index]
        set best_distance $distance
      }
    }
  }
  lassign $best chain index
  dict set chain_order $chain [linsert [dict get $chain_order $chain] $index $name]
}

set stitched 0
dict for {chain order} $chain_order {
  set index 1
  while { $index < [llength $order] } {
    set name [lindex $order $index]
    if { ![dict exists $new_flops $name] } {
      incr index
      continue
    }
    set run {}
    while { $index < [llength $order] && [dict exists $new_flops [lindex $order $index]] } {
      lappend run [lindex $order $index]
      incr index
    }
    set after [[$block findInst [lindex $order $index]] findITerm SI]
    set net [$after getNet]
    $after disconnect
    foreach name $run {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      incr stitched
    }
    $after connect $net
  }
}
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "# written by flow/eco_apply.tcl; the scan flops have only QN, so each one inverts the shifted bit"
puts $report "chain\tclock\tposition\tinstance"
dict for {chain order} $chain_order {
  set position 0
  foreach name $order {
    puts $report "$chain\t[dict get $chain_clock $chain]\t$position\t$name"
    incr position
  }
}
close $report
puts "ECO: $stitched new flops stitched into the chains"

# PLACED REPAIR
# Slew, load and setup are repaired before the first route, so that it takes the buffered nets.
# Hold waits for the extracted wires of the next stage.
hold_start $start_status [pin_nets [dict values $new_insts]]
lock_start $start_status
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
set repair_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_status $name] && ![dict exists $new_insts $name] } {
    dict set new_insts $name $inst
    incr repair_cells
  }
}
puts "ECO: $repair_cells cells added by the placed repair"
legalize_patch $start_status
release_hold
global_connect

# ROUTE
# Nets that gained or lost a pin lose their wires, and the router keeps the rest.
set rerouted [pin_nets [dict values $new_insts]]
foreach name $left_net_names {
  if { [$block findNet $name] != "NULL" } {
    dict set rerouted $name 1
  }
}
dict for {name unused} $rerouted {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: wires of [dict size $rerouted] nets dropped for routing"
global_route -end_incremental

# Timing on the global routes, read before the detailed route starts.
estimate_parasitics -global_routing
puts "ECO at global route"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Fill goes back before routing, as in the flow, so that the router sees its metal.
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_0_placed.odb

# The first route stops after ECO_ROUTE_ITERATIONS, and the next stage deals with its markers.
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

# RECORD
set record [open $::env(ECO_RECORD) w]
puts $record "# written by flow/eco_apply.tcl"
puts $record "removed_fill $fill_removed"
foreach name $removed_cells {
  puts $record "removed $name"
}
dict for {name inst} $new_insts {
  puts $record "added [$inst getName]"
}
dict for {name unused} $rerouted {
  puts $record "rerouted $name"
}
close $record

write_db $::env(RESULTS_DIR)/6_0_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_routed.sdc
