# SPEED GRADE
# The core clock's period in ps is the speed grade's (Flip decoder specification, Speed grades): 1000 for
# the 1.0 GHz grade and 900 for the 0.9 ns grade. The sign-off sets CORE_PERIOD in each configuration's
# modes, and the build sets it for synthesis, layout and the checks. Constraints read without it stop here.
if {![info exists ::env(CORE_PERIOD)] || ![string is integer -strict $::env(CORE_PERIOD)]} {
    error "CORE_PERIOD (core_clk period in ps) is not set"
}
set core_period $::env(CORE_PERIOD)

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# TEST CONTROLS
# Functional mode uses the reset synchronizers, so the test bypass is held off.
set_case_analysis 0 [get_ports scan_mode]

# SCAN_EN_FREE set by the layout flow
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
    # no shift in functional mode
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_in*]
}

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports fallback]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival pclk]

# DEMAPPER
set_input_delay {*}$core -max 400 [get_ports {ingest_valid ingest_data* ingest_last}]
set_input_delay {*}$core -min 0 [get_ports {ingest_valid ingest_data* ingest_last}]
set_output_delay {*}$core -max 400 [get_ports ingest_ready]
set_output_delay {*}$core -min 0 [get_ports ingest_ready]

# DEFRAMER
set_input_delay {*}$core -max 450 [get_ports retire_ready]
set_input_delay {*}$core -min 0 [get_ports retire_ready]
set_output_delay {*}$core -max 450 [get_ports {retire_valid retire_data* retire_last retire_weight*}]
set_output_delay {*}$core -min 0 [get_ports {retire_valid retire_data* retire_last retire_weight*}]

# SOFT DECODER
set_output_delay {*}$core -max 550 [get_ports fallback]
set_output_delay {*}$core -min 0 [get_ports fallback]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
if {$scan_en_free} {
    # The layout flow times the chains at the functional clocks, so that their ends get hold repair. A free
    # scan_en is bounded as in shift mode, so that its tree is built to that bound.
    set_input_delay {*}$core -max 500 $core_scan_in
    set_input_delay {*}$core -min 0 $core_scan_in
    set_output_delay {*}$core -max 500 $core_scan_out
    set_output_delay {*}$core -min 0 $core_scan_out
    set_input_delay {*}$apb -max 5000 [get_ports {scan_in[8]}]
    set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
    set_output_delay {*}$apb -max 5000 [get_ports {scan_out[8]}]
    set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

    # scan_en is bounded within one core_clk period to every load, and its hold is false, for the reasons
    # given in the shift constraints. Its arrival at the port is put on core_clk, so that its loads count
    # as constrained endpoints in the flow's checks and repairs.
    set_input_delay {*}$core 0 [get_ports scan_en]
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
} else {
    set_output_delay {*}$core 0 $core_scan_out
    set_output_delay {*}$apb 0 [get_ports {scan_out[8]}]

    # Functional mode: the chain ends carry no data, and shift mode times them against the tester.
    set_false_path -to [get_ports scan_out*]
}

# RESETS
# The bound keeps each reset's asynchronous assertion at the first synchronizer stages within one
# core_clk period of the port, at the grade's period. Hold is false, because the release is synchronized.
set resets [get_ports {core_rst_n presetn}]
set_max_delay $core_period -ignore_clock_latency -from $resets -to [all_registers -async_pins]
set_false_path -hold -from $resets

# CROSSINGS
# The configuration and counter loop crosses through two-flop synchronizers, and its bundles are held
# until the handshake ends. The bound keeps each crossing within one core_clk period of the grade, and hold is
# meaningless between the asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
