# The route stage's steps replayed in memory on the tree stage's database, up
# to its hold repair; nothing is written back
set flow_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/routing.tcl

set stage_odb $::env(STAGE_ODB)
set endpoint_list $::env(ENDPOINT_LIST)
set reports $::env(REPORTS)
set hold_prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
foreach path [list $stage_odb $endpoint_list] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "cannot run: no file $path"
  }
}
file mkdir $reports

set channel [open $endpoint_list]
set endpoints [split [string trim [read $channel]] "\n"]
close $channel

# DESIGN
read_db $stage_odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
foreach name $endpoints {
  if {[llength [get_pins -quiet $name]] != 1} {
    error "cannot run: endpoint $name is not a pin of $stage_odb"
  }
}

# STEP REPORT
# Each endpoint's worst hold check at the fast corner and the hold cells
# that stand at its pin, one after the other
proc pin_chain {name} {
  global hold_prefix
  set chain {}
  set net [get_nets -of_objects [get_pins $name]]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match $hold_prefix* [get_full_name $cell]]} {
      break
    }
    set chain [linsert $chain 0 [get_full_name $cell]]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $chain
}

set block [ord::get_db_block]
proc hold_count {} {
  global block hold_prefix
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $hold_prefix* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

set lines {}
proc step {label} {
  global endpoints lines hold_margin
  set under [llength [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]]
  lappend lines [format "step %-15s %d hold cells in the level, %d endpoints under the %g ps hold margin at FF" \
    $label [hold_count] $under $hold_margin]
  foreach name $endpoints {
    set hold [lindex [find_timing_paths -to $name -path_delay min -corner fast] 0]
    set setup [lindex [find_timing_paths -to $name -path_delay max -corner slow] 0]
    lappend lines [format "step %-15s %-52s hold FF %7.2f from %s  setup SS %7.2f  pin chain {%s}" \
      $label $name [get_property $hold slack] [get_full_name [get_property $hold startpoint]] \
      [get_property $setup slack] [join [pin_chain $name] " "]]
  }
}

# ROUTE STAGE
global_route {*}[layout_options global_route]
estimate_parasitics -global_routing
read_constraints_on_wires
step "global route"
repair_design
step "design repair"
repair_timing -setup -setup_margin $setup_margin {*}[layout_options repair]
step "setup repair"
repair_timing -hold -hold_margin $hold_margin {*}[layout_options repair]
step "hold repair"

set channel [open $reports/insertion.txt w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
