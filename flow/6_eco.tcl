# Hold is repaired at the fast corner and setup at the slow one
set flow_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/routing.tcl

# DESIGN
# The routed database with the parasitics extracted from it
read_db $results/6_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
foreach corner $flow_corners {
  read_spef -corner $corner $results/6_route.spef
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
global_route -end_incremental -congestion_report_file $results/6_eco.congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $results/6_eco.drc.rpt -verbose 1 {*}[layout_options detailed_route]
check_antennas -report_file $results/6_eco.antenna.rpt

# RESULT
write_db $results/6_eco.odb
