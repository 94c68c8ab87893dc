# PARASITICS
# Each corner reads the SPEF on its own, because a file read once for all
# corners leaves the fast corner's hold off.
proc extract_wires { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_wires $name
}

proc read_wires { name } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# ROUTER MARKERS
# Nets that the markers of a router report name. With a reach, nets whose wires come within reach_um
# of a marker are added, and with short_um only those whose wires span at most short_um.
proc marked_nets { report reach_um short_um } {
  if { ![file exists $report] } {
    utl::error FLW 955 "Router report $report is missing."
  }
  set names {}
  set boxes {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend names $name
        }
      }
    } elseif { [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $stream

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $reach_um * $dbu }]
  set short [expr { $short_um * $dbu }]
  if { [llength $boxes] > 0 && $reach_um > 0 } {
    foreach net [$block getNets] {
      if { [$net isSpecial] || [$net getWire] == "NULL" } {
        continue
      }
      set wire_box [[$net getWire] getBBox]
      if { $wire_box == "NULL" || ($short > 0 && [$wire_box dx] + [$wire_box dy] > $short) } {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { [$wire_box xMax] > $x0 * $dbu - $reach && [$wire_box xMin] < $x1 * $dbu + $reach \
          && [$wire_box yMax] > $y0 * $dbu - $reach && [$wire_box yMin] < $y1 * $dbu + $reach } {
          lappend names [$net getName]
          break
        }
      }
    }
  }

  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 951 "Net $name of $report is not in the design."
    }
    if { ![$net isSpecial] } {
      lappend nets $net
    }
  }
  return $nets
}

# HELD START
# Nets on the pins of the given cells, as a dict of names
proc pin_nets { insts } {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

# Start cells, and every signal net outside open_nets, are kept from the repair.
proc hold_start { start_status open_nets } {
  set block [ord::get_db_block]
  dict for {name status} $start_status {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] && ![dict exists $open_nets [$net getName]] } {
      $net setDoNotTouch 1
    }
  }
}

proc release_hold { } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

proc lock_start { start_status } {
  set block [ord::get_db_block]
  dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus LOCKED
  }
}

# Only the patch's cells move onto free sites, and the start cells get their status back.
proc legalize_patch { start_status } {
  lock_start $start_status
  detailed_placement
  check_placement -verbose
  set block [ord::get_db_block]
  dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
  }
}
