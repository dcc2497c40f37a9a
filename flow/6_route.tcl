# Hold is repaired at the fast corner and setup at the slow one
set flow_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/routing.tcl

# DESIGN
read_db $results/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

# GLOBAL ROUTE
# Stops on any overflow; the congestion report names the gcells.
global_route -congestion_report_file $results/6_route.congestion.rpt {*}[layout_options global_route]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_constraints_on_wires
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[layout_options repair]
repair_timing -hold -hold_margin $hold_margin {*}[layout_options repair] {*}[layout_options hold_repair]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/6_route.congestion_repaired.rpt

# FILLERS
# Decaps and fillers go in before the detailed route, so that the router
# sees them; decaps added after it can break spacing to wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $results/6_route.drc.rpt -verbose 1 {*}[layout_options detailed_route]
check_antennas -report_file $results/6_route.antenna.rpt

# RESULT
# Written before extraction, which would drop the router's patches
write_db $results/6_route.odb

# REPORTS ON EXTRACTED WIRES
# The one set of extraction rules serves both corners; the ECO stage reads
# this file in place of extracting again.
extract_wires $results/6_route
report_stage 6_route
