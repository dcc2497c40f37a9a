# Hold is repaired at the fast corner and setup at the slow one
set flow_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/routing.tcl

# DESIGN
read_db $results/4_place_detail.odb
read_constraints
set_layers

# FENCES OFF
# A fence has placed its cells by now. Clock, hold and repair buffers join no
# group, so an exclusive fence keeps them out of its own column: at the top
# they were legalized into the channel beside it, far from their registers,
# which overflowed that channel in global route and left register clock pins
# at 170 ps of slew (run 010). From the tree on, the cells stay where they
# stand and new cells may go anywhere.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CLOCK TREE
# Clock wires are estimated on M5, the middle of the clock layers, in place of
# the platform's average over all layers.
set_wire_rc -clock -layer M5
# The tree is built of LVT buffers and inverters; the root gets the strongest.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[layout_options cts]

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $flow_dir/scan_reorder.tcl
read_constraints_on_wires
set_wire_rc -clock -layer M5
report_clock_skew > $results/5_cts.skew.rpt
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[layout_options repair]
repair_timing -hold -hold_margin $hold_margin {*}[layout_options repair] {*}[layout_options hold_repair]

# LEGALIZATION
detailed_placement
check_placement -verbose

# CHECKS
global_connect
check_macros
check_supplies
check_constrained

# REPORTS
estimate_parasitics -placement
report_stage 5_cts

# RESULT
write_db $results/5_cts.odb
