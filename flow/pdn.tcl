# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Current enters only at the M7 pins on the north and south edges and must
# run half the core's height on M7 and M5, so both are dense. With M7 at
# 5.4 um or M5 at 2.7 um the estimated static drop rose above 3%.
# M6 only ties M5 to the M7 straps 3.6 um apart, and it is the horizontal
# layer that the buses between the groups run short of, above the memories
# the only one. Its straps therefore take the second width of the kit's
# table and a pitch of 10.8 um, which leaves M5 at most 5.4 um to carry.
# V6 cuts are spread to a 78 nm pitch because pdngen's default array breaks
# the kit's 45 nm cut spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 \
  -pitch $::env(POWER_PIN_PITCH) -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MEMORY GRID
# The macros' supply pins are M4 rails across their width. M5 straps over
# each macro pick them all up and join the core grid's M6 straps.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 1.6 -offset 0.4
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
