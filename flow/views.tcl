# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set view $::env(VIEW)

if { $view eq "abstract" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
} else {
  # CONSTRAINTS
  # The wires are read before the constraints, because the port budgets
  # follow the mean clock arrival, and again after the loads that these set.
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(RESULTS_DIR)/6_final.spef

  switch $view {
    sdc {
      # MODE CONSTRAINTS
      write_sdc -no_timestamp $::env(VIEW_FILE)
    }
    liberty {
      # TIMING MODEL
      set_clock_latency -source 0 [all_clocks]
      write_timing_model -scene $::env(CORNERS) -library_name $::env(VIEW_NAME) $::env(VIEW_FILE)
    }
    default {
      error "VIEW is $view, and must be abstract, sdc or liberty"
    }
  }
}
