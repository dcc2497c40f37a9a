source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

set scope [setting SCOPE]
set corner [setting CORNER]
set reports [setting REPORTS]
if {$scope ni {rop_slice rop_top flat} || $corner ni {slow fast typical}} {
  cannot_run "scope $scope or corner $corner unknown"
}
file mkdir $reports
set macros [dict create \
  rop_slice {fakeregfile_128x64} \
  rop_top   {fakeram_256x64 fakeregfile_64x64} \
  flat      {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}]
set slice_names {}
define_corners $corner

# DESIGN
# A level is read from its DEF, which also gives its area. The flat design is
# read from both netlists, the four slices as instances of the one module.
if {$scope eq "flat"} {
  set top_netlist [setting TOP_NETLIST]
  set slice_netlist [setting SLICE_NETLIST]
  set top_spef [setting TOP_SPEF]
  set slice_spef [setting SLICE_SPEF]
  require_files $top_netlist $slice_netlist $top_spef $slice_spef
  read_corner_libraries $corner [dict get $macros flat] [list $top_netlist $slice_netlist]
  read_verilog $slice_netlist
  read_verilog $top_netlist
  if {![link_design rop_top]} {
    cannot_run "rop_top does not link"
  }
  link_check
  set slice_names [lmap slice [get_cells -filter "ref_name == rop_slice" *] { get_full_name $slice }]
  if {[llength $slice_names] == 0} {
    cannot_run "no rop_slice instance in $top_netlist"
  }
  read_spef $top_spef
  foreach name $slice_names {
    read_spef -path $name $slice_spef
  }
  set sdc $root/[setting FUNC_SDC_DIR constraints]/rop_top.sdc
} else {
  set def [setting DEF]
  set spef [setting SPEF]
  require_files $def $spef
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  set flavours [read_corner_libraries $corner [dict get $macros $scope] [list $def]]
  foreach flavour $flavours {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro [dict get $macros $scope] {
    lappend lefs $platform/lef/$macro.lef
  }
  if {$scope eq "rop_top"} {
    set slice_views [setting SLICE_VIEWS]
    set slice_lef $slice_views/rop_slice.lef
    set slice_lib $slice_views/rop_slice_[dict get $corner_suffix $corner].lib
    require_files $slice_lef $slice_lib
    lappend lefs $slice_lef
    read_liberty $slice_lib
  }
  foreach lef $lefs {
    require_files $lef
    read_lef $lef
  }
  read_def $def
  read_spef $spef
  set sdc $root/[setting FUNC_SDC_DIR constraints]/$scope.sdc
}
check_annotation [setting UNANNOTATED_LIMIT 10]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# Each register's arrival is taken midway between its early and late arrival,
# at the clock's rising edge. Macros and clock gates are no sinks of the tree.
proc arrivals {clock} {
  global macros
  set found {}
  set edge [lindex [[get_clocks $clock] waveform] 0]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in [concat [dict get $macros flat] rop_slice]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set found [get_full_name $pin] [expr {($early + $late) / 2.0 - $edge}]
  }
  return $found
}

proc clock_line {name clock times} {
  global corner
  if {[dict size $times] == 0} {
    cannot_run "$clock reaches no register in $name"
  }
  set values [dict values $times]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "clock %-13s %-7s %-4s registers %6d  arrival min %7.2f mean %7.2f max %7.2f  skew %7.2f ps" \
    $name $clock $corner [llength $values] $least $mean $most [expr {$most - $least}]]
}

# A register clocked by ctl_clk is also reached by clk through the divider's
# gate, and counts with ctl_clk alone
set clocks [lmap clock [all_clocks] { get_full_name $clock }]
set registers [dict create]
foreach clock $clocks {
  dict set registers $clock [arrivals $clock]
}
if {"ctl_clk" in $clocks} {
  foreach pin [dict keys [dict get $registers ctl_clk]] {
    dict unset registers clk $pin
  }
}

set lines {}
foreach clock $clocks {
  set times [dict get $registers $clock]
  lappend lines [clock_line $scope $clock $times]
  if {$scope eq "flat"} {
    set own {}
    set inner {}
    dict for {pin time} $times {
      set slice [lindex [split $pin /] 0]
      if {$slice in $slice_names} {
        dict set inner $pin $time
      } else {
        dict set own $pin $time
      }
    }
    lappend lines [clock_line flat/top $clock $own]
    if {[dict size $inner] > 0} {
      lappend lines [clock_line flat/slices $clock $inner]
    }
  }
}
report_clock_skew -digits 2 > $reports/skew.rpt
report_clock_latency -digits 2 > $reports/latency.rpt

# UTILIZATION
# Cells, taps and macros over the core, as the floorplan check counts them.
# The DEF keeps no core, so it is the die less the flow's margin.
if {$scope ne "flat" && [setting AREA 1]} {
  set flow_dir [file join $root flow] ;# the settings name files from the flow folder
  source $root/flow/settings/$scope.tcl
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set margin [expr {round($core_margin * $dbu)}]
  set core_area [expr {double([$die dx] - 2 * $margin) * ([$die dy] - 2 * $margin) / $dbu / $dbu}]
  set cell_area 0.0
  set block_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set block_area [expr {$block_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  lappend lines [format "utilization %-9s cells %10.1f macros %10.1f core %10.1f um2  share %.3f" \
    $scope $cell_area $block_area $core_area [expr {($cell_area + $block_area) / $core_area}]]
}

set channel [open $reports/summary.txt w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
