source [file join [file dirname [file normalize [info script]]] common.tcl]

# DESIGN
read_db $results/3_place_global.odb
read_constraints
set_layers

# PORT BUFFERS
# Every data port gets a buffer of its own beside its pin, so that the
# outside sees one known load and drive; the clock port is left to the tree.
buffer_ports -inputs -outputs
# The router's port buffering leaves out the asynchronous reset ports, so any
# input that still meets logic other than one buffer gets its own
if {![info exists clock_port]} {
  set clock_port clk
}
proc buffer_bare_inputs {clock_port} {
  set buffered {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name eq $clock_port || $net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    # Bus brackets inside a name would need escapes that the extraction
    # does not read back, so the new names use underscores
    set label [string map {[ _ ] _} $name]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name port_buffer_$label -net_name ${label}_buffered
    puts "ports: $name buffered"
    lappend buffered [[[lindex [[$bterm getNet] getITerms] 0] getInst] getName]
  }
  return $buffered
}
buffer_bare_inputs $clock_port
# Repair takes the buffers off the asynchronous reset ports again, since their
# paths are bounded only by a maximum delay; there they are kept as placed.
if {[info exists async_reset_ports]} {
  foreach name $async_reset_ports {
    set loads [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "ports: $name has no buffer of its own"
    }
    set_dont_touch [get_cells [[[lindex $loads 0] getInst] getName]]
  }
}

# REPAIR
# Slew repair alone leaves long wires with chains of small buffers, and deep
# logic unsized, so setup is repaired too, with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup
# Setup repair takes a port's buffer out where the input arrives late, so a
# bare input gets its buffer again, kept from later repair by dont_touch
foreach name [buffer_bare_inputs $clock_port] {
  set_dont_touch [get_cells $name]
}

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# CHECKS
global_connect
check_macros
check_supplies
check_constrained

# REPORTS
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $results/4_place_detail.timing.rpt
report_checks -corner slow -path_delay min -group_path_count 5 >> $results/4_place_detail.timing.rpt
report_tns > $results/4_place_detail.summary.rpt
report_wns >> $results/4_place_detail.summary.rpt
report_worst_slack -max >> $results/4_place_detail.summary.rpt
report_worst_slack -min >> $results/4_place_detail.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/4_place_detail.summary.rpt
report_design_area >> $results/4_place_detail.summary.rpt

# FUNC
# The flow leaves the scan controls free. The stage's figures of record are
# those of the functional mode, with the scan controls held as its constraints
# hold them.
set_case_analysis 0 [get_ports scan_en]
if {[llength [get_ports -quiet scan_mode]] > 0} {
  set_case_analysis 0 [get_ports scan_mode]
}
report_tns > $results/4_place_detail.func.rpt
report_wns >> $results/4_place_detail.func.rpt
report_worst_slack -max >> $results/4_place_detail.func.rpt
report_worst_slack -min >> $results/4_place_detail.func.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  >> $results/4_place_detail.func.rpt
report_checks -path_delay min -group_path_count 5 >> $results/4_place_detail.func.rpt

# RESULT
write_db $results/4_place_detail.odb
write_def $results/4_place_detail.def
