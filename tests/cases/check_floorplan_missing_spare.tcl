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

# REMOVE
# Every spare XOR2 of the first square by name goes, so the floorplan check
# must fail on spares alone
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_} [$inst getName] prefix]} {
    lappend names $prefix
  }
}
set square [lindex [lsort -dictionary $names] 0]
foreach inst [$block getInsts] {
  if {[string match ${square}xor2* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_def $::env(BAD_DEF)
