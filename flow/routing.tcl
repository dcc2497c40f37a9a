# Settings and reports of the stages from the clock tree on, sourced by
# those stages after common.tcl

# CLOCK TREE AND REPAIR
# Both levels build LVT trees; the margins are those that flat timing and the
# final extraction were seen to take from a level's own figures.
# A grade's settings may name other clock cells first.
if {![info exists cts_root_buffer]} {
  set cts_root_buffer BUFx12f_ASAP7_75t_L
}
if {![info exists cts_buffers]} {
  set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}
# A level's settings may set its own margins and leaf clusters first: every ps of margin
# pads the many short scan links between neighbouring flops.
foreach {name value} {setup_margin 15 hold_margin 8 eco_setup_margin 10 eco_hold_margin 6
    cts_cluster_size 24 cts_cluster_diameter 40 clock_taps {} clock_tap_reach 30
    shift_hold_inputs {} clock_gate_sizes {}} {
  if {![info exists $name]} {
    set $name $value
  }
}

# FILLERS
# Decaps first where they fit, then fillers down to half a site
# in both implants, since each row segment takes the implant of its cells
set filler_cells {}
foreach flavour $flavours {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${master}_ASAP7_75t_$flavour
  }
}

# Timing, area and limit reports of a stage, in the functional mode too
proc report_stage {stage {parasitics placement}} {
  global results
  set timing $results/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $timing
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
  set summary $results/$stage.summary.rpt
  report_tns > $summary
  report_wns >> $summary
  report_worst_slack -max >> $summary
  report_worst_slack -min >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
  report_design_area >> $summary
  # The flow leaves the scan controls free. The stage's figures of record are
  # those of the functional mode, with the scan controls held as its
  # constraints hold them.
  set_case_analysis 0 [get_ports scan_en]
  if {[llength [get_ports -quiet scan_mode]] > 0} {
    set_case_analysis 0 [get_ports scan_mode]
  }
  set func $results/$stage.func.rpt
  report_tns > $func
  report_wns >> $func
  report_worst_slack -max >> $func
  report_worst_slack -min >> $func
  report_clock_skew >> $func
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $func
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $func
  unset_case_analysis [get_ports scan_en]
  if {[llength [get_ports -quiet scan_mode]] > 0} {
    unset_case_analysis [get_ports scan_mode]
  }
}

# Clock arrivals by clock, at the slow corner: macros, hardened blocks and
# clock gates are no sinks of the tree
proc balance_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc balance_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# The mean arrivals of clk's registers and of each gated clock's
proc balance_means {} {
  set gated {}
  set means [dict create]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {$name eq "clk"} {
      continue
    }
    set pins [balance_register_pins $name]
    lappend gated {*}[lmap pin $pins { get_full_name $pin }]
    dict set means $name [balance_mean $pins]
  }
  set own {}
  foreach pin [balance_register_pins clk] {
    if {[get_full_name $pin] ni $gated} {
      lappend own $pin
    }
  }
  dict set means clk [balance_mean $own]
  return $means
}

proc report_clock_means {label} {
  dict for {clock mean} [balance_means] {
    puts [format "clock balance: %s %-8s register mean %.1f ps" $label $clock $mean]
  }
}

# Extracts the routed wires into STEM.spef and annotates every corner from
# that file: one set of extraction rules serves both, and an extraction alone
# would annotate the first corner only.
proc extract_wires {stem} {
  global platform flow_corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stem.spef
  foreach corner $flow_corners {
    read_spef -corner $corner $stem.spef
  }
}
