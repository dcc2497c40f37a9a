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

# TIE
# The first clock gate by name loses scan_en and gets a tie cell on its test
# enable, as synthesis leaves an inferred gate, so the floorplan check must
# fail on clock gates alone
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list [$inst getName] $inst]
  }
}
set gate [lindex [lsort -index 0 $gates] 0 1]
set test_enable [$gate findITerm SE]
$test_enable disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] tied_test_enable]
set net [odb::dbNet_create $block tied_test_enable]
[$tie findITerm L] connect $net
$test_enable connect $net
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
write_def $::env(BAD_DEF)
