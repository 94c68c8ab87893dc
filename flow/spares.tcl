# SPARE CELL GROUPS
# Groups stand on a grid of SPARE_COLUMNS by SPARE_ROWS bins over the core,
# outside the memory pairs, their halos and channels. A bin that holds at least
# SPARE_DENSE_REGISTERS registers of the units, retire and the counters gets two
# groups, and three from three times as many.
# Points on a pair move to its nearest free edge, and a point within
# SPARE_MERGE_UM of one already taken is dropped.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set prefix $::env(SPARE_PREFIX)
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set bin_width [expr { double($core_x1 - $core_x0) / $columns }]
set bin_height [expr { double($core_y1 - $core_y0) / $rows }]

# PAIR KEEP-OUTS
# one box a pair: both macros, the channel between them and the halo
set pairs [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index] } {
    dict lappend pairs $index [$inst getBBox]
  }
}
set keepouts {}
dict for {index boxes} $pairs {
  set x0 $core_x1
  set y0 $core_y1
  set x1 $core_x0
  set y1 $core_y0
  foreach box $boxes {
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  lappend keepouts [list [expr { $x0 - $halo }] [expr { $y0 - $halo }] [expr { $x1 + $halo }] [expr { $y1 + $halo }]]
}

# DENSE BINS
set dense_pattern {^u_core\.(g_unit\[[0-9]+\]|u_retire|u_counters)\.}
set counts [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  if { ![regexp $dense_pattern [string map {\\ ""} [$inst getName]]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr { min($columns - 1, int(($x - $core_x0) / $bin_width)) }]
  set row [expr { min($rows - 1, int(($y - $core_y0) / $bin_height)) }]
  dict incr counts "$column $row"
}

# Group extent: two rows, the flops in one and the gates in the other.
set group_half_height $row_height
set group_half_width [expr { round(2.0 * $dbu) }]

# PAIR GROUPS
# A pair's channel takes no group. One group at its mouth and one beside each
# macro, a fifth of the pair's height from its far end, reach the channel's
# cells; that height balances the channel's far end against its middle.
set points {}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  set middle [expr { ($x0 + $x1) / 2 }]
  if { $y0 - $core_y0 < $core_y1 - $y1 } {
    set mouth [expr { $y1 + $group_half_height }]
    set far [expr { $y0 + ($y1 - $y0) / 5 }]
  } else {
    set mouth [expr { $y0 - $group_half_height }]
    set far [expr { $y1 - ($y1 - $y0) / 5 }]
  }
  lappend points [list $middle $mouth pair]
  lappend points [list [expr { $x0 - $group_half_width }] $far pair]
  lappend points [list [expr { $x1 + $group_half_width }] $far pair]
}

# GRID POINTS
# A point on a keep-out moves to the nearest place clear of every keep-out by
# SPARE_EDGE_UM, because routes crowd at the corners of the memory pairs.
set edge [expr { round($::env(SPARE_EDGE_UM) * $dbu) }]
proc spare_on_keepout { x y keepouts half_width half_height } {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if { $x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1 } {
      return 1
    }
  }
  return 0
}

proc spare_free_point { x y keepouts half_width half_height core edge } {
  set half_width [expr { $half_width + $edge }]
  set half_height [expr { $half_height + $edge }]
  if { ![spare_on_keepout $x $y $keepouts $half_width $half_height] } {
    return [list $x $y]
  }
  set xs [list $x]
  set ys [list $y]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    lappend xs [expr { $x0 - $half_width }] [expr { $x1 + $half_width }]
    lappend ys [expr { $y0 - $half_height }] [expr { $y1 + $half_height }]
  }
  set best ""
  foreach candidate_x $xs {
    foreach candidate_y $ys {
      if { $candidate_x - $half_width < [$core xMin] || $candidate_x + $half_width > [$core xMax]
           || $candidate_y - $half_height < [$core yMin] || $candidate_y + $half_height > [$core yMax]
           || [spare_on_keepout $candidate_x $candidate_y $keepouts $half_width $half_height] } {
        continue
      }
      set move [expr { abs($candidate_x - $x) + abs($candidate_y - $y) }]
      if { $best == "" || $move < [lindex $best 0] } {
        set best [list $move $candidate_x $candidate_y]
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 962 "No place clear of the keep-outs for the spare point ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }]) um."
  }
  return [lrange $best 1 2]
}

for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set y [expr { round($core_y0 + ($row + 0.5) * $bin_height) }]
    set registers [expr { [dict exists $counts "$column $row"] ? [dict get $counts "$column $row"] : 0 }]
    if { $registers >= 3 * $::env(SPARE_DENSE_REGISTERS) } {
      set offsets {0.1667 0.5 0.8333}
      set kind dense
    } elseif { $registers >= $::env(SPARE_DENSE_REGISTERS) } {
      set offsets {0.25 0.75}
      set kind dense
    } else {
      set offsets {0.5}
      set kind grid
    }
    foreach offset $offsets {
      set x [expr { round($core_x0 + ($column + $offset) * $bin_width) }]
      lappend points [concat [spare_free_point $x $y $keepouts $group_half_width $group_half_height $core $edge] $kind]
    }
  }
}

# A point near one already taken is dropped.
set placed {}
set merge [expr { round($::env(SPARE_MERGE_UM) * $dbu) }]
foreach point $points {
  lassign $point x y
  set near 0
  foreach other $placed {
    if { abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $merge } {
      set near 1
      break
    }
  }
  if { !$near } {
    lappend placed $point
  }
}

# GROUP CELLS
# Every input is tied low by the group's tie cell. The flops are clocked from
# core_clk's root buffer so that the tree builder balances them with the rest;
# their outputs stay open, so they join no scan chain.
set flavour $::env(SPARE_FLAVOUR)
set flop_cells [list [list flop0 SDFHx1] [list flop1 SDFHx1]]
set gate_cells [list [list nand0 NAND2x1] [list nand1 NAND2x1] [list nor0 NOR2x1] [list nor1 NOR2x1] \
  [list inv0 INVx1] [list inv1 INVx1] [list xor0 XOR2x1] [list aoi0 AOI22x1] [list buf0 BUFx2] [list tie TIELOx1]]
set clock_root [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set clock_net [[$clock_root findITerm Y] getNet]

# The cells are fixed on legal sites at their planned place, because detailed
# placement would otherwise push the groups beside the pairs up to 3 um away.
# Each row of a group takes the free span nearest its point, within
# SPARE_SEARCH_ROWS rows, clear of taps, read registers and other groups.
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc spare_span { block x y width spans } {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_away [expr { abs([$box yMin] - $y) / $row_height }]
    if { $rows_away > $::env(SPARE_SEARCH_ROWS) } {
      continue
    }
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    set taken {}
    if { [dict exists $spans [$box yMin]] } {
      set taken [lsort -index 0 -integer [dict get $spans [$box yMin]]]
    }
    # free intervals of the row
    set start [$box xMin]
    set free {}
    foreach span $taken {
      lassign $span x0 x1
      if { $x1 <= $start || $x0 >= [$box xMax] } {
        continue
      }
      if { $x0 > $start } {
        lappend free [list $start $x0]
      }
      set start [expr { max($start, $x1) }]
    }
    lappend free [list $start [$box xMax]]
    foreach interval $free {
      lassign $interval x0 x1
      set first [expr { $origin + (($x0 - $origin + $site - 1) / $site) * $site }]
      set last [expr { $origin + (($x1 - $width - $origin) / $site) * $site }]
      if { $last < $first } {
        continue
      }
      set want [expr { $origin + round(double($x - $width / 2 - $origin) / $site) * $site }]
      set left [expr { min(max($want, $first), $last) }]
      set move [expr { abs($left - $want) + abs([$box yMin] - $y) }]
      if { $best == "" || $move < [lindex $best 0] } {
        set best [list $move $row $left]
      }
    }
  }
  return $best
}

proc spare_row { block prefix index cells x y spans_name } {
  upvar $spans_name spans
  set width 0
  foreach cell $cells {
    set master [[ord::get_db] findMaster "[lindex $cell 1]_ASAP7_75t_$::spare_flavour"]
    set width [expr { $width + [$master getWidth] }]
  }
  set best [spare_span $block $x $y $width $spans]
  if { $best == "" } {
    utl::error FLW 960 "No free row span holds spare group $index near ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }]) um."
  }
  lassign $best move site_row left
  set row_y [[$site_row getBBox] yMin]
  set made {}
  foreach cell $cells {
    lassign $cell kind name
    set master [[ord::get_db] findMaster "${name}_ASAP7_75t_$::spare_flavour"]
    set inst [odb::dbInst_create $block $master [format "%s%02d_%s" $prefix $index $kind]]
    $inst setOrient [$site_row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    set left [expr { $left + [$master getWidth] }]
    lappend made $inst
  }
  dict lappend spans $row_y [list [[[lindex $made 0] getBBox] xMin] $left]
  return $made
}

set ::spare_flavour $flavour
set group_report {}
set index 0
foreach point [lsort -index 0 -integer $placed] {
  lassign $point x y kind
  set base [expr { $core_y0 + round(double($y - $core_y0) / $row_height) * $row_height }]
  set insts [concat \
    [spare_row $block $prefix $index $flop_cells $x [expr { $base - $row_height }] fixed_spans] \
    [spare_row $block $prefix $index $gate_cells $x $base fixed_spans]]

  set low [odb::dbNet_create $block [format "%s%02d_low" $prefix $index]]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$mterm getIoType] == "OUTPUT" } {
        if { [$mterm getName] == "L" } {
          $iterm connect $low
        }
      } elseif { [$mterm getName] == "CLK" } {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
  }
  lappend group_report [format "%s%02d\t%.3f\t%.3f\t%s" $prefix $index \
    [expr { double($x) / $dbu }] [expr { double($base) / $dbu }] $kind]
  incr index
}
global_connect

# Gates and ties are held from repair; the flops stay free for the tree builder.
set_dont_touch [get_cells [lmap kind {tie nand nor inv xor aoi buf} { string cat $prefix * _ $kind * }]]
set_dont_touch [get_nets "${prefix}*_low"]

set report [open $::env(REPORTS_DIR)/spares.tsv w]
puts $report "group\tx_um\ty_um\tkind"
puts $report [join $group_report "\n"]
close $report
puts "Spare groups: $index, [expr { $index * ([llength $flop_cells] + [llength $gate_cells]) }] cells"
