# SESSION
foreach name {LEVEL ODB LIMIT_PCT TREE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cannot run: $name is not set"
  }
}
set odb $::env(ODB)
set tree $::env(TREE)
set limit $::env(LIMIT_PCT)
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "typical"}]
set macro_mw [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : ""}]
if {![file isfile $odb] || [file size $odb] == 0} {
  error "cannot run: no database $odb"
}
if {$tree ni {trial built}} {
  error "cannot run: TREE is $tree, not trial or built"
}
if {$corner ni {slow typical fast}} {
  error "cannot run: corner $corner unknown"
}

# The hardened slice at the top is read by its views
if {$::env(LEVEL) eq "rop_top"} {
  if {![info exists ::env(SLICE_VIEWS)]} {
    error "cannot run: SLICE_VIEWS is not set"
  }
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  foreach view [list rop_slice.lef rop_slice_$suffix.lib] {
    if {![file isfile $::env(SLICE_VIEWS)/$view]} {
      error "cannot run: no slice view $::env(SLICE_VIEWS)/$view"
    }
  }
}

# The flow's own libraries, settings and constraints, at one corner
set flow_corners [list $corner]
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/routing.tcl

# DESIGN
# Functional mode, scan shift off
read_db $odb
set tech [ord::get_db_tech]
set resistance {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    dict set resistance [$layer getName] [$layer getResistance]
  }
}
set sdc_scan_free 0
read_constraints
set block [ord::get_db_block]

# CLOCK TREE
# A placed level has no tree yet, so one is built as the tree stage builds it
# and legalized, in this session alone, so that its buffers draw power where
# they will stand.
if {$tree eq "trial"} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[layout_options cts]
  detailed_placement
  global_connect
  set ::clock_tree_built 1
  read_constraints
}
set_propagated_clock [all_clocks]

# PARASITICS
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ACTIVITY
# Registers, clock gates and ports switch as in the sign-off's workload run
# (ACTIVITY_FILE, rates a second), matched by name, and the timer carries that
# through the logic. Their names come from the RTL and survive a new
# synthesis, unlike those of the logic between them. Counted per period of
# the fastest clock, the run's activity holds at this level's own period.
if {![info exists ::env(ACTIVITY_FILE)] || $::env(ACTIVITY_FILE) eq ""} {
  error "cannot run: ACTIVITY_FILE is not set"
}
set activity_file $::env(ACTIVITY_FILE)
if {![file isfile $activity_file]} {
  error "cannot run: no activity file $activity_file"
}
set rates [dict create]
set channel [open $activity_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line - name rate duty]} {
    dict set rates [string map {\\ {}} $name] [list $rate $duty]
  }
}
close $channel
if {[dict size $rates] == 0} {
  error "cannot run: no activity in $activity_file"
}
set workload_period 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[dict exists $rates $name] && [lindex [dict get $rates $name] 0] > 0} {
      set period [expr {2.0 / [lindex [dict get $rates $name] 0]}]
      if {$workload_period == 0 || $period < $workload_period} {
        set workload_period $period
      }
    }
  }
}
if {$workload_period == 0} {
  error "cannot run: no clock port of this level toggles in $activity_file"
}

proc apply_activity {pin key} {
  global rates workload_period
  if {![dict exists $rates $key]} {
    return 0
  }
  lassign [dict get $rates $key] rate duty
  set_power_activity -pins $pin -activity [expr {$rate * $workload_period}] -duty $duty
  return 1
}

set registers [concat [all_registers -cells] [get_cells -quiet -filter "ref_name =~ ICG*" *]]
set matched 0
foreach cell [lsort -unique $registers] {
  set found 0
  foreach pin [get_pins -quiet -of_objects $cell] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    incr found [apply_activity $pin $key]
  }
  if {$found > 0} {
    incr matched
  }
}
set ports 0
set inputs [lsearch -all -inline -not [all_inputs] [get_ports -quiet scan_en]]
foreach port $inputs {
  incr ports [apply_activity $port [string map {\\ {}} [get_full_name $port]]]
}
set register_count [llength [lsort -unique $registers]]
puts [format "activity: %d of %d registers and clock gates, %d of %d inputs, from a run at %.3f ns" \
  $matched $register_count $ports [llength $inputs] [expr {$workload_period * 1e9}]]
if {$matched < 0.9 * $register_count} {
  error "cannot run: only $matched of $register_count registers and clock gates have an activity in $activity_file"
}

# POWER
# Each macro of MACRO_MW (master and mW pairs) draws that much beside its
# Liberty power, as the sign-off's power check adds it
set scene [sta::cmd_scene]
set macro_added 0.0
foreach {master mw} $macro_mw {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set watts [expr {[lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3] + $mw / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner $corner
    set macro_added [expr {$macro_added + $mw}]
    incr count
  }
  if {$count == 0} {
    error "cannot run: no instance of $master for its $mw mW"
  }
}
report_power > $results/power.rpt
report_power -highest_power_instances 20 >> $results/power.rpt
lassign [sta::design_power $scene] internal switching leakage total
lassign [lrange [sta::design_power $scene] 12 15] - - - clock_total
set total_mw [expr {$total * 1000.0 + $macro_added}]

# RESISTANCE
# The wire values that the constraints read (setRC.tcl) overwrite the
# layers' sheet resistance, which the drop must use, so the database's own
# come back. It has none for M8, M9 and V9: they take those of M7 and V8, as
# the sign-off's drop does, since M9 straps feed the top.
dict for {name ohms} $resistance {
  [$tech findLayer $name] setResistance $ohms
}
foreach {layer below} {M8 M7 M9 M8 V9 V8} {
  set found [$tech findLayer $layer]
  if {$found ne "NULL" && [$found getResistance] == 0} {
    $found setResistance [[$tech findLayer $below] getResistance]
  }
}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6} {
  if {[[$tech findLayer $name] getResistance] <= 0} {
    error "cannot run: $name has no resistance in $odb"
  }
}

# SOURCES
# A level is fed over its supply pins unless SOURCES names a file of feed
# points (net, layer, x and y in um). Each point is a square as wide as the
# net's strap under it, as the top's bumps feed its M9 straps.
set sources [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : ""}]
set dbu [$block getDbUnitsPerMicron]
proc strap_width {net layer x y} {
  global block dbu
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer &&
          [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
        return [expr {double(min([$box getDX], [$box getDY])) / $dbu}]
      }
    }
  }
  error "cannot run: no $layer strap of $net under the feed point ($x, $y)"
}

# SUPPLY
# The cells' operating voltage at the corner; the memories have one typical view
set supply ""
set libraries [sta::liberty_library_iterator]
while {$supply eq "" && [$libraries has_next]} {
  set library [$libraries next]
  if {[string match asap7sc7p5t_* [$library name]]} {
    set supply [format %.3f [[$library default_operating_conditions] voltage]]
  }
}
$libraries finish
if {$supply eq ""} {
  error "cannot run: no cell library gives the supply"
}

# DROP
set lines {}
set worst_pct 0.0
foreach net {VDD VSS} {
  set options {}
  if {$sources ne ""} {
    set channel [open $sources]
    set points [open $results/$net.vsrc w]
    set count 0
    foreach line [split [read $channel] "\n"] {
      if {[lindex $line 0] eq $net} {
        lassign $line - layer x y
        puts $points "$x, $y, [strap_width $net $layer $x $y], [expr {$net eq "VDD" ? $supply : 0}]"
        incr count
      }
    }
    close $channel
    close $points
    if {$count == 0} {
      error "cannot run: $sources has no feed point of $net"
    }
    lappend options -vsrc $results/$net.vsrc
  }
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0}] -corner $corner
  analyze_power_grid -net $net -corner $corner -voltage_file $results/$net.voltage.csv {*}$options

  # The drop is read back from every instance pin on the net
  set channel [open $results/$net.voltage.csv]
  gets $channel
  set drop 0.0
  set place ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst - - x y volts
    set here [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$here > $drop} {
      set drop $here
      set place "[string map {\\ {}} $inst] ($x, $y)"
    }
  }
  close $channel
  if {$place eq ""} {
    error "cannot run: no pin voltage of $net in $results/$net.voltage.csv"
  }
  set pct [expr {100.0 * $drop / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  set verdict [expr {$pct <= $limit ? "PASS" : "FAIL"}]
  lappend lines [format "%s ir %-4s %.3f %% (at most %s), %.2f mV at %s" $verdict $net $pct $limit [expr {$drop * 1000}] $place]
}

# SUMMARY
set summary [list \
  [format "power %s %s tree %s: total %.2f mW, leakage %.3f mW, clock network %.2f mW, macros' own %.1f mW; supply %s V" \
    $level $corner $tree $total_mw [expr {$leakage * 1000}] [expr {$clock_total * 1000}] $macro_added $supply] \
  {*}$lines]
set channel [open $results/summary.txt w]
foreach line $summary {
  puts $line
  puts $channel $line
}
close $channel
if {$worst_pct > $limit} {
  error [format "static drop %.3f %% over the limit of %s %%" $worst_pct $limit]
}
