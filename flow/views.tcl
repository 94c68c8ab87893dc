# DESIGN AT ONE CORNER
# CORNERS names a single corner here, so that a model holds only its delays.
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The port budgets follow the mean clock arrival, so the wires are read
# before the constraints, and again after the loads that these set.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

if { [info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT) } {
  # abstract and constraints
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/flip_decoder.lef
  write_sdc -no_timestamp $::env(VIEWS_DIR)/flip_decoder.sdc
} else {
  # timing model
  write_timing_model -scene $view_corner -library_name flip_decoder_$view_corner \
    $::env(VIEWS_DIR)/flip_decoder_$view_corner.lib
}
