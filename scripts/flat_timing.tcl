source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

set mode [setting MODE]
set corner [setting CORNER]
set top_netlist [setting TOP_NETLIST]
set slice_netlist [setting SLICE_NETLIST]
set top_spef [setting TOP_SPEF]
set slice_spef [setting SLICE_SPEF]
set clocks [setting CLOCKS propagated]
set reports [setting REPORTS]
set sdc_files {func rop_top.sdc shift rop_top_shift.sdc}
if {![dict exists $sdc_files $mode] || $corner ni {slow fast typical} || $clocks ni {propagated ideal}} {
  cannot_run "mode $mode, corner $corner or clocks $clocks unknown"
}
# A grade's functional constraints stand in a folder of their own
set sdc_dirs [dict create func [setting FUNC_SDC_DIR constraints] shift constraints]
set sdc $root/[dict get $sdc_dirs $mode]/[dict get $sdc_files $mode]
require_files $top_netlist $slice_netlist $top_spef $slice_spef $sdc
file mkdir $reports

# DESIGN
define_corners $corner
read_corner_libraries $corner {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64} \
  [list $top_netlist $slice_netlist]
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design rop_top]} {
  cannot_run "rop_top does not link"
}
link_check

set slices [get_cells -filter "ref_name == rop_slice" *]
if {[llength $slices] == 0} {
  cannot_run "no rop_slice instance in $top_netlist"
}
set slice_names [lmap slice $slices { get_full_name $slice }]

# PARASITICS
proc read_parasitics {} {
  global top_spef slice_spef slice_names
  read_spef $top_spef
  foreach name $slice_names {
    read_spef -path $name $slice_spef
  }
}
read_parasitics
check_annotation [setting UNANNOTATED_LIMIT 10]

# CONSTRAINTS
# After the tree the port budgets count from the registers' mean arrival,
# which the constraints measure as they are read.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
# A revision's own functional constraints, read after the base's
if {$mode eq "func" && [info exists ::env(FUNC_EXTRA_SDC)] && $::env(FUNC_EXTRA_SDC) ne ""} {
  require_files $root/$::env(FUNC_EXTRA_SDC)
  read_sdc $root/$::env(FUNC_EXTRA_SDC)
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
# The top's constraints derate only the top's memories, so the slice's
# register files get the slice's own 10% here.
set slice_memories [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $slice_memories] > 0} {
  set_timing_derate -early 0.90 -cell_delay $slice_memories
  set_timing_derate -late 1.10 -cell_delay $slice_memories
}
# Output loads set after the parasitics are timed only once these are read again
read_parasitics

# SLACK
set setup_slack [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_slack [worst_slack -min]
set hold_tns [total_negative_slack -min]

# Paths that enter or leave a slice pass one of its data pins
set boundary {}
foreach name $slice_names {
  foreach pin [get_pins $name/*] {
    if {![get_property $pin is_clock]} {
      lappend boundary $pin
    }
  }
}
proc crossing_slack {side boundary} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    cannot_run "no $side path crosses a slice boundary"
  }
  return [get_property [lindex $ends 0] slack]
}
set crossing_setup [crossing_slack max $boundary]
set crossing_hold [crossing_slack min $boundary]

# REPORTS
set path_count 5
set paths $reports/paths.rpt
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded > $paths
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded >> $paths
set crossing $reports/crossing.rpt
report_checks -through $boundary -path_delay max -group_path_count $path_count -format full_clock_expanded > $crossing
report_checks -through $boundary -path_delay min -group_path_count $path_count -format full_clock_expanded >> $crossing
report_checks -through $boundary -path_delay max -group_path_count 20 -format end > $reports/crossing_ends.rpt
report_checks -through $boundary -path_delay min -group_path_count 20 -format end >> $reports/crossing_ends.rpt

# SUMMARY
set failed [expr {$setup_slack < 0 || $hold_slack < 0}]
set line [format "%s flat %-5s %-4s setup %8.2f tns %10.2f  hold %8.2f tns %10.2f  across slices setup %8.2f hold %8.2f  ps, %s clocks" \
  [expr {$failed ? "FAIL" : "PASS"}] $mode $corner $setup_slack $setup_tns $hold_slack $hold_tns \
  $crossing_setup $crossing_hold $clocks]
puts $line
set channel [open $reports/summary.txt w]
puts $channel $line
close $channel
if {$failed} {
  error "flat timing: $mode $corner has negative slack, see $paths"
}
