set level $env(LEVEL)
set out_dir $env(SYNTH_DIR)
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $env(THREADS)

# LIBRARIES
# SLVT stays out: the specification caps it at 28% of cells, and RVT with LVT
# is tried first. Add SLVT here only where a path cannot close without it.
set flavours {RVT LVT}
foreach flavour $flavours {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# Macro views are in ns, so they come after the cells, which set the units
set macros [dict create \
  rop_slice {fakeregfile_128x64} \
  rop_top   {fakeram_256x64 fakeregfile_64x64}]
foreach macro [dict get $macros $level] {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[string index $flavour 0]_1x_220121a.lef
}
foreach macro [dict get $macros $level] {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops, narrow cells and
# latches are left to layout, as the platform does.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# REGISTERS
# Registers keep their names, polarity and count so that the netlist pairs with
# the RTL register by register in the sign-off proof.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl_files {}
set list [open $env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend rtl_files [string trim $line]
  }
}
close $list

# The hardened slice is a black box at the top
if {$level eq "rop_top"} {
  read_rtl -top $level -blackbox rop_slice $rtl_files
} else {
  read_rtl -top $level $rtl_files
}
link_design

# Clock gates are instantiated in the RTL, behind a wrapper
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# CONSTRAINTS
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SDC_FILE)

# CLOCK GATES
# At the top, enables of four or more register bits become clock gates, which
# takes their multiplexers out of the cell count. The gates come out with their
# test enable tied low; the layout's scan step puts every one on scan_en.
if {$level eq "rop_top"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4
}

# BUILD
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv

set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
  incr total
}
set share [open $out_dir/flavours.txt w]
dict for {flavour count} $counts {
  puts $share [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $share [format "%-6s %7d" total $total]
close $share

write_netlist $out_dir/$level.v
