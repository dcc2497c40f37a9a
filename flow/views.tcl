# One corner a session (CORNER: slow, typical or fast), so that each view
# keeps its own clock-to-output times
if {[info exists ::env(CORNER)]} {
  set flow_corners [list $::env(CORNER)]
} else {
  set flow_corners {slow}
}
source [file join [file dirname [file normalize [info script]]] common.tcl]

# The stage whose database gives the views
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
} else {
  set stage 4_place_detail
}
set corner [lindex $flow_corners 0]
set views [file join [file dirname $results] views]
file mkdir $views

# DESIGN
read_db $results/$stage.odb
# The view leaves out the input drivers, since the top's own drivers and
# wires take their place, and keeps the scan controls free so that the top's
# case analysis reaches through it.
set sdc_view 1
if {$stage eq "6_final"} {
  # A routed slice is timed behind its tree, on its extracted wires
  set ::clock_tree_built 1
}
read_constraints
set_layers
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $results/6_final.spef
} else {
  estimate_parasitics -placement
}

# VIEWS
set suffix [dict get $corner_suffix $corner]
write_timing_model -corner $corner -library_name rop_slice_$suffix -cell_name rop_slice $views/rop_slice_$suffix.lib
# The abstract blocks every layer that the slice uses, so the top crosses it on M7 alone
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rop_slice.lef
}
