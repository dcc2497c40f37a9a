source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

set report_kind [setting REPORT]
set mode [setting MODE func]
set odb [setting ODB]
set parasitics [setting PARASITICS]
set slice_views [setting SLICE_VIEWS]
set reports [setting REPORTS]
set hold_prefix [setting HOLD_PREFIX hold]
set endpoint_count [setting ENDPOINT_COUNT 50]
set derate_sample [setting DERATE_SAMPLE 2000]
if {$report_kind ni {hold clock} || $mode ni {func shift layout}} {
  cannot_run "report $report_kind or mode $mode unknown"
}
if {$report_kind eq "clock" && $mode ne "func"} {
  cannot_run "the clock report reads the functional mode only"
}
file mkdir $reports

# CORNERS
# Hold is read at every corner. The clock report keeps the slow corner alone,
# since a pin's early arrival in a session of several corners is the fast one.
if {$report_kind eq "hold"} {
  set corners {slow typical fast}
} else {
  set corners {slow}
}
# PARASITICS is a folder of SS, TT and FF files, or one file for every corner
proc corner_spef {corner} {
  global parasitics corner_suffix
  if {[file isdirectory $parasitics]} {
    return $parasitics/[dict get $corner_suffix $corner].spef
  }
  return $parasitics
}
set spefs [lmap corner $corners { corner_spef $corner }]
require_files $odb {*}$spefs
foreach corner $corners {
  require_files $slice_views/rop_slice_[dict get $corner_suffix $corner].lib
}

# DESIGN
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "rop_top"} {
  cannot_run "$odb holds no rop_top"
}
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get $corner_suffix $corner]
  foreach flavour {R L} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${suffix}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${suffix}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  read_liberty -corner $corner $slice_views/rop_slice_$suffix.lib
}
link_check

proc read_parasitics {} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner [corner_spef $corner]
  }
}
read_parasitics
check_annotation [setting UNANNOTATED_LIMIT 10]

# CONSTRAINTS
# The layout mode is the flow's own view of the routed level: scan controls
# free, and the control port's inputs also counted from clk's mean arrival
# as the second ECO round counts them for hold.
set ::clock_tree_built 1
if {$mode eq "layout"} {
  set ::sdc_scan_free 1
}
if {$mode eq "shift"} {
  read_sdc $root/constraints/rop_top_shift.sdc
} else {
  read_sdc $root/[setting FUNC_SDC_DIR constraints]/rop_top.sdc
}
set_propagated_clock [all_clocks]
if {$mode eq "layout"} {
  set inputs [delete_from_list [get_ports ctl_*] [get_ports ctl_rst_n]]
  set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $inputs
}
# Output loads set after the parasitics count only once these are read again
read_parasitics

# PATH HELPERS
proc inst_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# The path's pins with their arrivals, as {name arrival} pairs
proc path_pins {path_end} {
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  return $pins
}

# Hold cells on a path: each with its delay, input pin to the next cell's
# input, so that the delays of a chain add up to its input-to-endpoint time
proc hold_cells {pins} {
  global hold_prefix
  set cells {}
  set count [llength $pins]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $pins $index] name arrival
    set inst [inst_of $name]
    if {![string match $hold_prefix* $inst] || [dict exists $cells $inst]} {
      continue
    }
    set next [expr {$index + 1}]
    while {$next < $count - 1 && [inst_of [lindex $pins $next 0]] eq $inst} {
      incr next
    }
    dict set cells $inst [expr {[lindex $pins $next 1] - $arrival}]
  }
  return $cells
}

# The hold cells that stand last before the endpoint, one after the other
proc endpoint_chain {pins} {
  global hold_prefix
  set chain {}
  for {set index [expr {[llength $pins] - 2}]} {$index >= 0} {incr index -1} {
    set inst [inst_of [lindex $pins $index 0]]
    if {![string match $hold_prefix* $inst]} {
      break
    }
    if {$inst ni $chain} {
      set chain [linsert $chain 0 $inst]
    }
  }
  return $chain
}

# The delay of the chain at the endpoint on a path
proc chain_delay {pins} {
  set cells [hold_cells $pins]
  return [sum [lmap cell [endpoint_chain $pins] { dict get $cells $cell }]]
}

proc sum {values} {
  return [expr {[llength $values] == 0 ? 0.0 : [tcl::mathop::+ {*}$values]}]
}

proc stats {values} {
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {double([sum $values]) / [llength $values]}] \
    [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

proc write_lines {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

if {$report_kind eq "hold"} {
  # SETUP ENDPOINTS
  # The worst endpoints at the slow corner, or those of a list, so that the
  # shift mode reads the functional mode's endpoints
  set endpoints {}
  if {[info exists ::env(ENDPOINT_LIST)] && $::env(ENDPOINT_LIST) ne ""} {
    require_files $::env(ENDPOINT_LIST)
    set channel [open $::env(ENDPOINT_LIST)]
    foreach name [split [string trim [read $channel]] "\n"] {
      if {[llength [get_pins -quiet $name]] != 1} {
        close $channel
        cannot_run "endpoint $name of $::env(ENDPOINT_LIST) is not a pin of rop_top"
      }
      lappend endpoints $name
    }
    close $channel
  } else {
    set worst [find_timing_paths -path_delay max -corner slow -group_path_count $endpoint_count \
      -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $worst 0 [expr {$endpoint_count - 1}]] {
      lappend endpoints [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {[llength $endpoints] == 0} {
    cannot_run "no setup endpoint to report"
  }
  write_lines $reports/endpoints.txt $endpoints
  set chained_endpoints {}

  # ENDPOINTS
  set endpoint_rows [list [join {endpoint setup_ss hold_cells chain chain_ss setup_without \
    corner hold start chain_delay hold_without_chain} "\t"]]
  set buffer_rows [list [join {endpoint cell master setup_delay_ss corner hold_endpoint start hold} "\t"]]
  set start_rows [list [join {endpoint start hold_ff chain_ff branch_hold_cells_ff hold_without_chain_ff setup_from_start_ss} "\t"]]
  set lines {}
  set chained 0
  set chained_cells 0
  set chained_delay 0.0
  set needed 0
  set pin_chains 0
  set pin_cells 0
  set pin_delay 0.0
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set setup [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    if {$setup eq ""} {
      cannot_run "no setup path ends at $endpoint"
    }
    set setup_slack [get_property $setup slack]
    set setup_pins [path_pins $setup]
    set on_path [hold_cells $setup_pins]
    set chain [endpoint_chain $setup_pins]
    set chain_delay [sum [lmap cell $chain { dict get $on_path $cell }]]
    set path_delay [sum [dict values $on_path]]
    if {[llength $chain] > 0} {
      lappend chained_endpoints $endpoint
      incr pin_chains
      incr pin_cells [llength $chain]
      set pin_delay [expr {$pin_delay + $chain_delay}]
    }
    if {[dict size $on_path] > 0} {
      incr chained
      incr chained_cells [dict size $on_path]
      set chained_delay [expr {$chained_delay + $path_delay}]
    }

    # Worst hold check at the endpoint, each corner; the estimate without
    # the chain at the pin takes the chain's delay on that path off its slack
    set worst_without {}
    foreach corner {fast typical slow} {
      set hold [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
      if {$hold eq ""} {
        cannot_run "no hold path ends at $endpoint"
      }
      set hold_slack [get_property $hold slack]
      set hold_delay [chain_delay [path_pins $hold]]
      set without [expr {$hold_slack - $hold_delay}]
      if {$corner eq "fast"} {
        set worst_without $without
        set fast_slack $hold_slack
        set fast_start [get_full_name [get_property $hold startpoint]]
      }
      lappend endpoint_rows [join [list $endpoint [format %.2f $setup_slack] [dict size $on_path] [llength $chain] \
        [format %.2f $chain_delay] [format %.2f [expr {$setup_slack + $path_delay}]] $corner [format %.2f $hold_slack] \
        [get_full_name [get_property $hold startpoint]] [format %.2f $hold_delay] [format %.2f $without]] "\t"]
    }
    if {[llength $chain] > 0 && $worst_without < 0} {
      incr needed
    }

    # Hold checks that each hold cell of the setup path serves
    dict for {cell delay} $on_path {
      set master [get_property [get_cells $cell] ref_name]
      foreach corner {fast typical slow} {
        set inputs [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
        set through [lindex [find_timing_paths -through $inputs -path_delay min -corner $corner] 0]
        if {$through eq ""} {
          cannot_run "no hold path passes $cell"
        }
        lappend buffer_rows [join [list $endpoint $cell $master [format %.2f $delay] $corner \
          [get_full_name [get_property $through endpoint]] [get_full_name [get_property $through startpoint]] \
          [format %.2f [get_property $through slack]]] "\t"]
      }
    }

    # Launching registers of the short paths at the fast corner, and the
    # setup room of each one's own branch at the slow corner
    if {[dict size $on_path] > 0} {
      set seen {}
      foreach hold [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 8 \
          -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $hold startpoint]]
        if {$start in $seen || [llength $seen] >= 4} {
          continue
        }
        lappend seen $start
        set hold_slack [get_property $hold slack]
        set hold_pins [path_pins $hold]
        set hold_delay [chain_delay $hold_pins]
        set branch_delay [expr {[sum [dict values [hold_cells $hold_pins]]] - $hold_delay}]
        set origin [get_cells -quiet [inst_of $start]]
        if {$origin eq ""} {
          set origin [get_ports $start]
        }
        set branch [lindex [find_timing_paths -from $origin -to $pin -path_delay max -corner slow] 0]
        set room [expr {$branch eq "" ? "none" : [format %.2f [get_property $branch slack]]}]
        lappend start_rows [join [list $endpoint $start [format %.2f $hold_slack] [format %.2f $hold_delay] \
          [format %.2f $branch_delay] [format %.2f [expr {$hold_slack - $hold_delay}]] $room] "\t"]
      }
      lappend lines [format "chain %-52s setup %6.2f  path %d cells %6.2f ps, pin %d cells %6.2f ps at SS  hold FF %6.2f, %6.2f without the pin's chain, from %s" \
        $endpoint $setup_slack [dict size $on_path] $path_delay [llength $chain] $chain_delay $fast_slack $worst_without $fast_start]
    }

    # The scan input of a scan flop, which the shift mode times from the
    # chain's previous flop
    set scan_in [get_pins -quiet [inst_of $endpoint]/SI]
    if {$mode eq "shift" && $scan_in ne "" && [llength $chain] > 0} {
      set scan [lindex [find_timing_paths -to $scan_in -path_delay min -corner fast] 0]
      if {$scan eq ""} {
        cannot_run "no shift path ends at [get_full_name $scan_in]"
      }
      lappend lines [format "scan  %-52s SI hold FF %6.2f from %s" $endpoint \
        [get_property $scan slack] [get_full_name [get_property $scan startpoint]]]
    }
  }
  write_lines $reports/endpoints.tsv $endpoint_rows
  write_lines $reports/chains.txt $chained_endpoints
  write_lines $reports/hold_cells.tsv $buffer_rows
  write_lines $reports/starts.tsv $start_rows

  # REPORTS
  set first [lindex $endpoints 0]
  report_checks -to $first -path_delay max -corner slow -format full_clock_expanded > $reports/paths.rpt
  report_checks -to $first -path_delay min -corner fast -format full_clock_expanded >> $reports/paths.rpt

  # The same hold checks without the derates, which stand on the whole
  # clock tree below the point that launch and capture share
  set derated_hold {}
  foreach endpoint $chained_endpoints {
    dict set derated_hold $endpoint [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0] slack]
  }
  unset_timing_derate
  dict for {endpoint slack} $derated_hold {
    set plain [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0] slack]
    lappend lines [format "derate %-52s hold FF %6.2f, %6.2f without derates" $endpoint $slack $plain]
  }

  lappend lines [format "hold cells %s: %d of %d worst setup endpoints carry %d hold cells, %.1f ps at SS; %d chains at the pin, %d cells, %.1f ps at SS; %d fail hold at FF without their chain" \
    $mode $chained [llength $endpoints] $chained_cells $chained_delay $pin_chains $pin_cells $pin_delay $needed]
  write_lines $reports/summary.txt $lines
  foreach line $lines {
    puts $line
  }
}

if {$report_kind eq "clock"} {
  # CLOCK TREE
  # Every net of the tree from the clock port, through its buffers, inverters
  # and clock gates. A gate passes the clock from its CLK pin only.
  set flow_dir [file join $root flow] ;# the settings name files from the flow folder
  source $root/flow/settings/rop_top.tcl
  proc tree_cell {master} {
    return [regexp {^(BUF|INV|ICG)} $master]
  }

  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    cannot_run "rop_top has no clk net"
  }
  # Names as the timer spells them, without the database's escapes
  proc timer_name {inst iterm} {
    return [get_full_name [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
  }
  set sinks [dict create]
  set queue [list [list [$port getNet] {}]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net above
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set term [[$iterm getMTerm] getName]
      if {[tree_cell $master] && (![string match ICG* $master] || $term eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [concat $above [list [timer_name $inst $output]]]]
          }
        }
        continue
      }
      dict set sinks [timer_name $inst $iterm] [list $inst $above]
    }
  }

  # Sinks are the registers' clock pins and the blocks' clock pins
  set register_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }

  # REGIONS
  # Strips by the slices' row, the codec column by its width from the east edge
  set slice_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} { continue }
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  if {[llength $slice_boxes] != $slice_count} {
    cannot_run "[llength $slice_boxes] slices placed, $slice_count expected"
  }
  set dbu [$block getDbUnitsPerMicron]
  set band_low [lindex $slice_boxes 0 1]
  set band_high [lindex $slice_boxes 0 3]
  set row_west [lindex $slice_boxes 0 0]
  set codec_west [expr {[[$block getDieArea] xMax] - round(($core_margin + $codec_width) * $dbu)}]
  proc region {x y} {
    global band_low band_high row_west codec_west
    if {$x >= $codec_west} {
      return "codec column"
    } elseif {$y < $band_low} {
      return "south strip"
    } elseif {$y > $band_high} {
      return "north strip"
    } elseif {$x < $row_west} {
      return "west channel"
    }
    return "slice channels"
  }

  # Groups by the top's units, with the codec and memory side by their parts
  proc unit {name} {
    set parts [split $name .]
    set first [lindex $parts 0]
    if {[string match spare_* $first]} {
      return "spares"
    }
    if {[llength $parts] == 1} {
      return "top level"
    }
    if {$first in {u_encoder u_memory_side} && [llength $parts] > 2} {
      return $first.[lindex $parts 1]
    }
    if {[regexp {^g_slice\[[0-9]+\]$} $first]} {
      return "slice ports"
    }
    return $first
  }

  # ARRIVALS
  # Late and early arrivals carry the constraints' derates; the derates are
  # then removed to read each pin's own insertion delay.
  set rows {}
  foreach {name sink} $sinks {
    lassign $sink inst above
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      cannot_run "clock sink $name is not a timing pin"
    }
    set inst_name [inst_of $name]
    set master [$inst getMaster]
    if {[$master getName] eq $slice_master} {
      set kind slice
    } elseif {[$master isBlock]} {
      set kind memory
    } elseif {[dict exists $register_pins $name]} {
      set kind register
    } else {
      set kind other
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gates [llength [lsearch -all -glob $above *GCLK]]
    set group [dict get {slice "slice clock pins" memory "" register "" other ""} $kind]
    if {$kind eq "memory"} {
      set group "[unit $inst_name] memories"
    } elseif {$group eq ""} {
      set group [unit $inst_name]
    }
    dict set rows $name [dict create kind $kind unit $group \
      region [region $x $y] x [expr {double($x) / $dbu}] y [expr {double($y) / $dbu}] \
      above $above buffers [expr {[llength $above] - $gates}] gates $gates \
      late [get_property $pin arrival_max_rise] early [get_property $pin arrival_min_rise]]
  }
  set others [llength [lmap {name row} $rows { if {[dict get $row kind] ne "other"} continue; set name }]]
  if {$others > 0} {
    puts "clock tree: $others loads of the tree are neither registers nor blocks"
  }

  # Derates on the worst setup paths between two sinks of the tree: the late
  # launch and early capture against their own insertion delay, less the
  # reconvergence credit at the deepest cell the two share
  proc spread {pin} {
    return [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  }
  set clock_pin_of [dict create]
  foreach name [dict keys $rows] {
    dict set clock_pin_of [inst_of $name] $name
  }
  set derated {}
  set worst [find_timing_paths -path_delay max -group_path_count $derate_sample -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $worst 0 [expr {$derate_sample - 1}]] {
    set start [get_full_name [get_property $path_end startpoint]]
    set launch [expr {[dict exists $clock_pin_of [inst_of $start]] ? [dict get $clock_pin_of [inst_of $start]] : ""}]
    set capture_pin [get_property $path_end endpoint_clock_pin]
    set capture [expr {$capture_pin eq "" ? "" : [get_full_name $capture_pin]}]
    if {$launch eq "" || ![dict exists $rows $capture]} {
      continue
    }
    set launch_above [dict get $rows $launch above]
    set capture_above [dict get $rows $capture above]
    set shared 0
    while {$shared < [llength $launch_above] && $shared < [llength $capture_above]
           && [lindex $launch_above $shared] eq [lindex $capture_above $shared]} {
      incr shared
    }
    set credit 0.0
    set common clk
    if {$shared > 0} {
      set common [lindex $launch_above [expr {$shared - 1}]]
      set credit [spread [get_pins $common]]
    }
    lappend derated [dict create launch $launch capture $capture common $common shared $shared credit $credit \
      slack [get_property $path_end slack] \
      launch_late [dict get $rows $launch late] capture_early [dict get $rows $capture early]]
  }
  if {[llength $derated] == 0} {
    cannot_run "no setup path runs between two sinks of the tree"
  }
  set common_nominal {}
  foreach path $derated {
    set common [dict get $path common]
    if {$common ne "clk"} {
      dict set common_nominal $common 0
    }
  }
  report_clock_skew -digits 2 > $reports/skew.rpt
  set first [lindex $derated 0]
  report_checks -from [get_cells [inst_of [dict get $first launch]]] -to [get_cells [inst_of [dict get $first capture]]] \
    -path_delay max -format full_clock_expanded > $reports/paths.rpt

  # The timer keeps early arrivals below late ones without derates too, so
  # each side is measured against its own arrival without them.
  unset_timing_derate
  foreach name [dict keys $rows] {
    set pin [get_pins $name]
    dict set rows $name nominal [get_property $pin arrival_max_rise]
    dict set rows $name nominal_early [get_property $pin arrival_min_rise]
  }
  foreach common [dict keys $common_nominal] {
    set pin [get_pins $common]
    dict set common_nominal $common [list [get_property $pin arrival_max_rise] [spread $pin]]
  }

  # SINKS
  set sink_lines [list [join {pin kind unit region x_um y_um buffers gates late_ps early_ps late_derated_ps early_derated_ps} "\t"]]
  dict for {name row} $rows {
    lappend sink_lines [join [list $name [dict get $row kind] [dict get $row unit] [dict get $row region] \
      [format %.1f [dict get $row x]] [format %.1f [dict get $row y]] [dict get $row buffers] [dict get $row gates] \
      [format %.2f [dict get $row nominal]] [format %.2f [dict get $row nominal_early]] \
      [format %.2f [dict get $row late]] [format %.2f [dict get $row early]]] "\t"]
  }
  write_lines $reports/sinks.tsv $sink_lines

  # TABLES
  # By region for the top's registers, then by unit with the blocks' clock pins
  proc table_line {label names} {
    global rows
    set depths [lmap name $names { dict get $rows $name buffers }]
    set gates [lmap name $names { dict get $rows $name gates }]
    set nominal [lmap name $names { dict get $rows $name nominal }]
    set late [lmap name $names { dict get $rows $name late }]
    set early [lmap name $names { dict get $rows $name early }]
    lassign [stats $depths] depth_min depth_mean depth_max
    lassign [stats $nominal] nominal_min nominal_mean nominal_max
    return [format "%-36s sinks %5d  buffers %2d %5.2f %2d  gates %4.2f  insertion %6.1f %6.1f %6.1f ps  derated late %6.1f early %6.1f ps" \
      $label [llength $names] $depth_min $depth_mean $depth_max [lindex [stats $gates] 1] \
      $nominal_min $nominal_mean $nominal_max [lindex [stats $late] 1] [lindex [stats $early] 1]]
  }

  set lines {}
  set registers [lmap {name row} $rows { if {[dict get $row kind] ne "register"} continue; set name }]
  set by_region [dict create]
  set by_unit [dict create]
  foreach {name row} $rows {
    if {[dict get $row kind] eq "register"} {
      dict lappend by_region [dict get $row region] $name
    }
    if {[dict get $row kind] ne "other"} {
      dict lappend by_unit [dict get $row unit] $name
    }
  }
  lappend lines [table_line "top registers" $registers]
  foreach region {"west channel" "south strip" "slice channels" "north strip" "codec column"} {
    if {[dict exists $by_region $region]} {
      lappend lines [table_line "region $region" [dict get $by_region $region]]
    }
  }
  foreach unit [lsort [dict keys $by_unit]] {
    lappend lines [table_line "unit $unit" [dict get $by_unit $unit]]
  }
  set nominal [lmap name $registers { dict get $rows $name nominal }]
  lassign [stats $nominal] least mean most
  set stage [lindex [stats [lmap name $registers { expr {[dict get $rows $name nominal] / max(1, [dict get $rows $name buffers] + [dict get $rows $name gates])} }]] 1]
  set late [lmap name $registers { dict get $rows $name late }]
  set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set early_spread [lindex [stats [lmap name $registers { expr {[dict get $rows $name nominal] - [dict get $rows $name nominal_early]} }]] 1]
  lappend lines [format "top registers: insertion %.1f to %.1f ps at SS, %.1f ps apart (%.1f ps derated late); %.1f ps a level; early arrivals %.1f ps below late without derates" \
    $least $most [expr {$most - $least}] $late_spread $stage $early_spread]

  # DERATE COST
  # Per path: the launch's late arrival and the capture's early one against
  # the same arrivals without derates, less what the derates add to the
  # reconvergence credit at the common point
  set derate_lines [list [join {launch capture common shared_levels launch_ps capture_ps common_ps launch_cost capture_cost credit_cost net_cost slack} "\t"]]
  foreach count [list $endpoint_count [llength $derated]] {
    set launch_cost {}
    set capture_cost {}
    set credits {}
    set net {}
    set uncommon {}
    set shared {}
    foreach path [lrange $derated 0 [expr {$count - 1}]] {
      set launch [dict get $path launch]
      set capture [dict get $path capture]
      set common [dict get $path common]
      lassign [expr {$common eq "clk" ? {0.0 0.0} : [dict get $common_nominal $common]}] common_time common_spread
      set launch_nominal [dict get $rows $launch nominal]
      set capture_nominal [dict get $rows $capture nominal]
      set cost_launch [expr {[dict get $path launch_late] - $launch_nominal}]
      set cost_capture [expr {[dict get $rows $capture nominal_early] - [dict get $path capture_early]}]
      set cost_credit [expr {[dict get $path credit] - $common_spread}]
      lappend launch_cost $cost_launch
      lappend capture_cost $cost_capture
      lappend credits $cost_credit
      lappend net [expr {$cost_launch + $cost_capture - $cost_credit}]
      lappend uncommon [expr {$launch_nominal + $capture_nominal - 2 * $common_time}]
      lappend shared [dict get $path shared]
      if {$count == [llength $derated]} {
        lappend derate_lines [join [list $launch $capture $common [dict get $path shared] \
          [format %.2f $launch_nominal] [format %.2f $capture_nominal] [format %.2f $common_time] \
          [format %.2f $cost_launch] [format %.2f $cost_capture] [format %.2f $cost_credit] \
          [format %.2f [lindex $net end]] [format %.2f [dict get $path slack]]] "\t"]
      }
    }
    lassign [stats $net] net_min net_mean net_max net_median
    lassign [stats $shared] shared_min shared_mean shared_max shared_median
    lappend lines [format "derate on %4d worst setup paths: launch %5.1f capture %5.1f less credit %5.1f, net %5.1f ps (median %5.1f, %5.1f to %5.1f); uncommon tree %6.1f ps; shared levels %4.1f (median %d)" \
      [llength $net] [lindex [stats $launch_cost] 1] [lindex [stats $capture_cost] 1] [lindex [stats $credits] 1] \
      $net_mean $net_median $net_min $net_max [lindex [stats $uncommon] 1] $shared_mean $shared_median]
  }
  write_lines $reports/derate.tsv $derate_lines
  write_lines $reports/summary.txt $lines
  foreach line $lines {
    puts $line
  }
}
