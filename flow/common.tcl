# SESSION
set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set results $::env(RESULTS)
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set_thread_count $::env(THREADS)
file mkdir $results
source $flow_dir/settings/$level.tcl

# A speed grade's settings, read after the level's: GRADE names the grade
# (1100 reads settings/LEVEL_1100.tcl), and is unset for the release
set constraints_dir [file normalize [file join $flow_dir .. constraints]]
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source $flow_dir/settings/${level}_$::env(GRADE).tcl
}

# The hardened slice's views, for the top: the base slice's unless the
# session names a revision's own
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views [file normalize $::env(SLICE_VIEWS)]
} else {
  set slice_views [file normalize [file join $results .. .. rop_slice views]]
}

# LIBRARIES
# Placement stages time the slow corner alone. Later stages set flow_corners
# before sourcing this file.
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
set corner_suffix {slow SS typical TT fast FF}
# RVT and LVT; a grade's settings may add SLVT
if {![info exists flavours]} {
  set flavours {R L}
}
set macros [dict create \
  rop_slice {fakeregfile_128x64} \
  rop_top   {fakeram_256x64 fakeregfile_64x64}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro [dict get $macros $level] {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "rop_top"} {
  read_lef $slice_views/rop_slice.lef
}

define_corners {*}$flow_corners
foreach corner $flow_corners {
  set suffix [dict get $corner_suffix $corner]
  foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${suffix}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${suffix}_nldm_220123.lib
  }
  # The memories have one typical view, which serves every corner
  foreach macro [dict get $macros $level] {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "rop_top"} {
    read_liberty -corner $corner $slice_views/rop_slice_$suffix.lib
  }
}

# CELLS
# Narrow cells, scan flops and clock gates are the platform's exclusions.
# DFFHQx4 and DFFLQx4 have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# CONSTRAINTS AND PARASITICS
# The flow reads the functional constraints with the scan controls free, and
# stops on any name in them that matches nothing.
set sdc_scan_free 1
proc read_constraints {} {
  global flow_dir level platform constraints_dir
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc [file join $constraints_dir $level.sdc]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
  source $platform/setRC.tcl
}

# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick when they are read. Before the wires are annotated
# that register came out 10 to 13 ps early, which padded every port path's
# hold by as much (run 015); read once the wires are annotated, the pick is
# the one sign-off makes.
proc read_constraints_on_wires {} {
  read_constraints
  set_propagated_clock [all_clocks]
}

# Routing layers, once the tracks exist
proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# TOOL OPTIONS
# Options that only this project's layout tool takes stay in its own folder;
# LAYOUT_OPTIONS names that file, which sets the dict layout_tool_options by
# step. Without it every step runs on OpenROAD's options alone.
set layout_tool_options {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
  source $::env(LAYOUT_OPTIONS)
}
proc layout_options {step} {
  global layout_tool_options
  if {[dict exists $layout_tool_options $step]} {
    return [dict get $layout_tool_options $step]
  }
  return {}
}

# CHECKS
# Whether a port or an instance pin is driven by a tie cell, through buffers
# and inverters
proc tied {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      return 0
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  }
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Whether a name is an input port that nothing reads (the slice's unused
# blend-control bits, as the specification lists them)
proc unread {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

# Stop on any endpoint that no constraint reaches. An endpoint held at a
# constant (a tied output such as an always-OKAY response) has no path to
# constrain and is only counted.
proc check_constrained {} {
  global results
  set report $results/unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints > $report
  set text [read [set channel [open $report]]]
  close $channel
  set open {}
  set constant 0
  set unread 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name] || [string match {\[*} $name]} {
      continue
    }
    if {[tied $name]} {
      incr constant
    } elseif {[unread $name]} {
      incr unread
    } else {
      lappend open $name
    }
  }
  puts "constraints: [llength $open] unconstrained endpoints, $constant held constant, $unread unread inputs"
  if {[llength $open] > 0} {
    error "constraints: [llength $open] unconstrained endpoints, such as [lrange $open 0 4], see $report"
  }
  check_setup -verbose -generated_clocks > $results/generated_clocks.rpt
  if {[file size $results/generated_clocks.rpt] > 0} {
    error "constraints: a generated clock has no master, see $results/generated_clocks.rpt"
  }
}

# Stop on any instance whose supply pins are not on a supply net
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {$open < 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supply: $open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# Stop on a macro outside the core, off the grid, overlapping another or not placed
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro: $name at $edges lies outside the core"
    }
    foreach value [$inst getOrigin] {
      if {$value % $grid != 0} {
        error "macro: $name at [$inst getOrigin] is off the manufacturing grid"
      }
    }
    foreach {other others} $boxes {
      lassign $others x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macro: $name overlaps $other"
      }
    }
    lappend boxes $name $edges
  }
}
