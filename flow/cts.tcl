# CONSTRAINTS ON THE BUILT TREE
# The constraints are read again, because the port budgets count from the mean
# clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# SETUP AND HOLD REPAIR
# Hold takes the kit's hold buffers (HB1 to HB4), which give a scan link its delay in one
# cell where a plain buffer takes two or three. The flow's list of barred cells holds them,
# and they stay barred for every other repair, because they are weak drivers.
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE REPORT
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts "Hold buffers after the tree: $hold_buffers"
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
