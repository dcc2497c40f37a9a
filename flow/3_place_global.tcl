source [file join [file dirname [file normalize [info script]]] common.tcl]

# DESIGN
read_db $results/2_floorplan.odb
read_constraints
set_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SPARES AND SCAN
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

# CHECKS
# The grid is checked as at the floorplan, since cells are not yet on their rows
check_macros
check_supplies floorplan
check_constrained

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $results/3_place_global.timing.rpt
# Between registers, apart from the scan controls that repair has not yet buffered
report_checks -path_delay max -group_path_count 5 -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -format full_clock_expanded -fields {slew cap fanout} \
  >> $results/3_place_global.timing.rpt
report_tns > $results/3_place_global.summary.rpt
report_wns >> $results/3_place_global.summary.rpt
report_worst_slack -max >> $results/3_place_global.summary.rpt
report_design_area >> $results/3_place_global.summary.rpt

# RESULT
write_db $results/3_place_global.odb

# CONGESTION
# A trial global route judges the floorplan. It runs after the database is
# saved, on a legalized copy, because buffers that timing-driven placement
# adds can sit over the macros until legalization.
detailed_placement
global_route -allow_congestion -verbose -congestion_report_file $results/3_place_global.congestion.rpt
