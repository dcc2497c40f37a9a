if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

# MOVE
# quad_valid goes from the south edge to the north edge at the same x, so the
# floorplan check must fail on pins alone
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm quad_valid]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
  $moved setPlacementStatus PLACED
}
write_def $::env(BAD_DEF)
