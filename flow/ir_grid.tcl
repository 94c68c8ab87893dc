proc ir_fail { message } {
  puts "IR GRID ERROR: $message"
  exit 1
}

foreach name { IR_DB IR_NET IR_POWER IR_MACRO_MW IR_RC IR_VOLTAGES } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { ir_fail "$name is not set" }
}
foreach name { IR_DB IR_POWER IR_RC } {
  if { ![file readable $::env($name)] } { ir_fail "$name $::env($name) cannot be read" }
}

if { ![info exists ::env(IR_LEFS)] || $::env(IR_LEFS) eq "" } { ir_fail "IR_LEFS is not set" }
foreach lef $::env(IR_LEFS) { read_lef $lef }
read_def $::env(IR_DB)
if { [ord::get_db_block] eq "NULL" } { ir_fail "$::env(IR_DB) holds no block" }
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCES
# A layer's sheet resistance is its per-micron figure in setRC.tcl times its default width, and a cut's
# resistance is its per-cut figure.
set scale [dict create]
if { [info exists ::env(IR_SCALE)] } {
  foreach item $::env(IR_SCALE) {
    lassign [split $item =] layer factor
    dict set scale $layer $factor
  }
}
set ohms [dict create]
set rc [open $::env(IR_RC)]
while { [gets $rc line] >= 0 } {
  if { [regexp {^set_layer_rc -layer (M[1-7]) -resistance ([0-9.eE+-]+)} $line -> layer per_um] } {
    set width [expr { [[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron]) }]
    dict set ohms $layer [expr { $per_um * 1000.0 * $width }]
  } elseif { [regexp {^set_layer_rc -via (V[1-6]) -resistance ([0-9.eE+-]+)} $line -> layer per_cut] } {
    dict set ohms $layer [expr { $per_cut * 1000.0 }]
  }
}
close $rc
if { [dict size $ohms] != 13 } { ir_fail "setRC gave [dict size $ohms] of the 13 layers M1 to M7 and V1 to V6" }
dict for {layer value} $ohms {
  if { [dict exists $scale $layer] } { set value [expr { $value * [dict get $scale $layer] }] }
  [$tech findLayer $layer] setResistance $value
}
dict for {layer factor} $scale {
  if { ![dict exists $ohms $layer] } { ir_fail "IR_SCALE names $layer, which has no resistance" }
}

# POWER
# IR_MACRO_MW added to each macro
set scene [sta::cmd_scene]
set table [open $::env(IR_POWER)]
gets $table header
set columns [split $header \t]
set name_column [lsearch -exact $columns instance]
set power_column [lsearch -exact $columns total_w]
if { $name_column < 0 || $power_column < 0 } { ir_fail "the power table has no instance and total_w columns" }
set watts [dict create]
while { [gets $table line] >= 0 } {
  set fields [split $line \t]
  dict set watts [lindex $fields $name_column] [lindex $fields $power_column]
}
close $table
set found 0
set missing 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set power 0.0
  if { [dict exists $watts $name] } {
    set power [dict get $watts $name]
    incr found
  } elseif { ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" } {
    incr missing
  }
  if { [$master isBlock] } { set power [expr { $power + $::env(IR_MACRO_MW) * 1e-3 }] }
  if { $power > 0 } {
    psm::set_inst_power $inst $scene $power
    set total [expr { $total + $power }]
  }
}
puts [format "ir grid: %d instances with power, %d cells not in the table, %.2f mW" $found $missing [expr { $total * 1e3 }]]
if { $found == 0 } { ir_fail "no instance of the layout is in the power table" }

# ANALYSIS FROM THE M7 PINS
foreach net [$block getNets] {
  if { [$net getSigType] eq "POWER" } { set_pdnsim_net_voltage -net [$net getName] -voltage 0.7 }
  if { [$net getSigType] eq "GROUND" } { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
set options [list -net $::env(IR_NET) -voltage_file $::env(IR_VOLTAGES)]
if { [info exists ::env(IR_CURRENTS)] && $::env(IR_CURRENTS) ne "" } {
  lappend options -enable_em -em_outfile $::env(IR_CURRENTS)
}
analyze_power_grid {*}$options
puts "IR GRID DONE"
