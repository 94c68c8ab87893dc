# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 keeps only six thin strap pairs, at the ends and middle of each memory
# row, because it is the one horizontal layer over the memories and the buses
# run short of it. Feeding every memory strap on M5 at both ends and in its
# middle took the worst drop at a memory from 17.1 to 9.6 mV for the same M6
# tracks (run r10).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set bottom [expr { ([[$inst getBBox] yMin] - $core_y) / double($dbu) }]
  set top [expr { ([[$inst getBBox] yMax] - $core_y) / double($dbu) }]
  set fed 0
  foreach offset $::env(M6_ROW_OFFSETS) {
    set last [expr { $offset + 2 * $::env(M6_ROW_PITCH) + 0.416 }]
    if { $offset >= $bottom && $offset - $bottom < 1.0 && $last <= $top && $top - $last < 1.0 } { set fed 1 }
  }
  if { !$fed } {
    utl::error FLW 931 "[$inst getName] spans $bottom to $top um above the core edge, which no row of M6 pairs covers."
  }
}
foreach offset $::env(M6_ROW_OFFSETS) {
  add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch $::env(M6_ROW_PITCH) \
    -offset $offset -number_of_straps 3
}
# M7 straps at the kit's widest width
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 \
  -pitch $::env(POWER_PIN_PITCH) -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts are spread to a 78 nm pitch, because pdngen's default array breaks
# the kit's 45 nm cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MEMORY GRID
# The M5 straps over the macros take the fourth width of the kit's table,
# because the memories draw most of the current. At the first width these
# straps, their cuts and the macros' M4 rails held two fifths of the drop at
# a memory (run r10).
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memory -layer M5 -width 0.408 -spacing 0.072 -pitch 1.6 -offset 0.296
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
