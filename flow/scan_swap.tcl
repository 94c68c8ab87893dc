# SCAN FLOP SWAP
# Flops with an asynchronous reset are the reset synchronizers and stay as
# they are, because no scan flop has a reset pin.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFF} $name] } {
    continue
  }
  if { [$inst findITerm RESETN] != "NULL" || [$inst findITerm SETN] != "NULL" } {
    lappend kept [$inst getName]
    continue
  }
  if { ![regexp {^DFF([HL])QNx(\d+)_(.*)$} $name -> edge drive suffix] } {
    lappend missing "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_$suffix"]
  if { $twin == "NULL" } {
    lappend missing "[$inst getName] ($name)"
    continue
  }
  # swapMaster refuses masters with more pins, so the flop is built anew
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set instance_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $instance_name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept"
foreach name $kept {
  puts "  kept $name"
}
if { [llength $missing] > 0 } {
  utl::error FLW 901 "Flops without a scan twin: [join $missing {, }]"
}
