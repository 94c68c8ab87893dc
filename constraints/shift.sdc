# SPEED GRADE
# Shift runs at the tester's 10 ns in both grades. The functional core_clk period in ps is the speed
# grade's (Flip decoder specification, Speed grades), 1000 for the 1.0 GHz grade and 900 for the 0.9 ns
# grade, and it bounds the crossings here as in functional mode. The sign-off sets CORE_PERIOD in each
# configuration's modes, and the build sets it for synthesis, layout and the checks. Constraints read
# without it stop here.
if {![info exists ::env(CORE_PERIOD)] || ![string is integer -strict $::env(CORE_PERIOD)]} {
    error "CORE_PERIOD (core_clk period in ps) is not set"
}
set core_period $::env(CORE_PERIOD)

# CLOCKS
# tester clocks at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# Shift mode takes the resets from the ports, past their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# resets held released by the tester
set_case_analysis 1 [get_ports {core_rst_n presetn}]

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival pclk]

# SCAN CHAINS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# SCAN ENABLE
# scan_en is left free, not held at 1: held at 1, it would decide every clock gate through the gate's
# test enable, the timer would then pass no clock edge through the gates, and the flops behind them,
# with their chain links and chain ends, would go untimed. It reaches flops of both clocks, so it is
# bounded like the resets, as an asynchronous input, within one core_clk period of the grade to every
# load. Its hold is false: the tester changes it only between shift and capture, away from the clock
# edges, as the integration notes require.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# CORE PORTS
set core_inputs [get_ports {ingest_valid ingest_data* ingest_last retire_ready}]
set core_outputs [get_ports {ingest_ready retire_valid retire_data* retire_last retire_weight* fallback}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# CROSSINGS
# With scan_en free, the functional paths are timed here at the tester's clocks too. The functional
# crossings keep their bound, though no chain crosses clocks, because the two clock trees are not
# balanced against each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
