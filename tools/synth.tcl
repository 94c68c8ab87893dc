lassign $argv units file_list sdc_file out_dir threads

# LIBRARIES
# Slow corner only. The first library sets the units (ps, fF), so the memory's Liberty (ns, pF) comes last.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# The kit's own bars, less the scan flops and the smallest clock gate, which the design and the scan
# step place. DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4*}

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

set sources [split [string trim [read [set channel [open $file_list]]]] "\n"]
close $channel
read_rtl -top flip_decoder -parameter UNITS=$units {*}$sources

# Placed clock gates stay, also those that reset or test hold open.
set_dont_touch [get_cells -hierarchical -filter {ref_name == ICGx1_ASAP7_75t_R}]

# The test selects of the resets are fixed cells, kept as drawn in the RTL.
set_dont_touch [get_cells -hierarchical -filter {ref_name == AO22x1_ASAP7_75t_R || ref_name == INVx1_ASAP7_75t_R}]

read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 4 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set total 0
dict for {flavour count} $counts { incr total $count }
set report [open $out_dir/flavours.txt w]
puts $report "# cells by threshold flavour, written by tools/synth.tcl"
dict for {flavour count} $counts {
    puts $report [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %7d" total $total]
close $report

write_netlist $out_dir/flip_decoder.v
