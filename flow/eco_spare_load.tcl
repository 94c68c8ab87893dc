# The routed ECO layout is read from the spliced DEF, whose held wires are those of the start.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_routed.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
