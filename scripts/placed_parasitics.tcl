source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

set level [setting LEVEL]
set corner [setting CORNER]
set odb [setting ODB]
set spef [setting SPEF]
require_files $odb

# Before routing, each level's parasitics are estimated from its placement.
# The netlist and DEF are written from the same database, so that their names
# match the SPEF even where the stage's own exports are older.
define_corners $corner
set macros [dict get {rop_slice {fakeregfile_128x64} rop_top {fakeram_256x64 fakeregfile_64x64}} $level]
read_corner_libraries $corner $macros {}
if {$level eq "rop_top"} {
  set slice_lib [setting SLICE_VIEWS]/rop_slice_[dict get $corner_suffix $corner].lib
  require_files $slice_lib
  read_liberty $slice_lib
}
read_db $odb
source $platform/setRC.tcl
file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
require_files $spef

if {[setting NETLIST none] ne "none"} {
  write_verilog $::env(NETLIST)
  write_def $::env(DEF)
}
puts "parasitics: $level $corner estimated from $odb"
