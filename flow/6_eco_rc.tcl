# The first ECO round's wires extracted, at the top, for its second round:
# the database is written again before extraction, which would drop the
# router's patches
set flow_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/routing.tcl

read_db $results/6_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_db $results/6_eco_rc.odb
extract_wires $results/6_eco_rc
report_worst_slack -max
report_worst_slack -min
