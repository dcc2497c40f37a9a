# A second ECO round, at the top, on the first round's routed database: the
# denser grid over the memories leaves misses that the first round's own
# changes do not close. It reads the first round's extracted wires.
# Hold is repaired at the fast corner and setup at the slow one
set flow_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/routing.tcl

# DESIGN
# The first round's routed database with the parasitics extracted from it
read_db $results/6_eco_rc.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
foreach corner $flow_corners {
  read_spef -corner $corner $results/6_eco_rc.spef
}
read_constraints_on_wires
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Only new and resized cells move: the others are locked while the rows are
# legalized, and placed again after.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
source $flow_dir/clock_balance.tcl

# SHIFT HOLD
# In shift the control port's inputs count from clk's mean arrival, in
# function from ctl_clk's (the scan shift constraints). Their hold is
# repaired here against both references, while setup stays timed in function.
if {[llength $shift_hold_inputs] > 0} {
  set shift_inputs [get_ports $shift_hold_inputs]
  if {[info exists async_reset_ports]} {
    set shift_inputs [delete_from_list $shift_inputs [get_ports $async_reset_ports]]
  }
  set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $shift_inputs
  puts "shift hold: [llength $shift_inputs] inputs also count from clk's mean arrival"
}
# RESET INPUTS IN SHIFT
# In shift the reset inputs pass their synchronizers and count from clk's
# mean arrival like any other input, but the functional constraints give
# them no hold check. A level's settings may name them here, so that their
# hold in shift is repaired too.
if {[info exists shift_hold_resets] && [llength $shift_hold_resets] > 0} {
  set reset_inputs [get_ports $shift_hold_resets]
  unset_path_exceptions -hold -from $reset_inputs
  set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $reset_inputs
  puts "shift hold: [llength $reset_inputs] reset inputs also count from clk's mean arrival"
}
repair_timing -setup -setup_margin $eco_setup_margin {*}[layout_options repair]
repair_timing -hold -hold_margin $eco_hold_margin {*}[layout_options repair] {*}[layout_options hold_repair]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed [expr {[llength [$block getInsts]] - [llength $locked]}]
puts "eco: [llength $locked] cells kept in place, $changed new, resized or moved"
filler_placement $filler_cells
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/6_eco2.congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $results/6_eco2.drc.rpt -verbose 1 {*}[layout_options detailed_route]
check_antennas -report_file $results/6_eco2.antenna.rpt

# RESULT
write_db $results/6_eco2.odb
