# SUPPLY PINS
# Each M7 strap gets a short pin over the core margin at both ends, because
# abutting slices join there and nowhere else.
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [expr { [[$block getCoreArea] yMin] - [$die yMin] }]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set layer [[ord::get_db_tech] findLayer M7]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] != $layer } {
        continue
      }
      if { [$wire yMin] > [$die yMin] || [$wire yMax] < [$die yMax] } {
        continue
      }
      foreach {bottom top} [list [$die yMin] [expr { [$die yMin] + $margin }] \
        [expr { [$die yMax] - $margin }] [$die yMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$wire xMin] $bottom [$wire xMax] $top
        $bpin setPlacementStatus FIRM
      }
    }
  }
}
