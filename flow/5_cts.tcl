# Hold is repaired at the fast corner and setup at the slow one
set flow_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/routing.tcl

# DESIGN
read_db $results/4_place_detail.odb
read_constraints
set_layers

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
report_clock_skew > $results/5_cts.skew.rpt
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[layout_options repair]
repair_timing -hold -hold_margin $hold_margin {*}[layout_options repair]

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
