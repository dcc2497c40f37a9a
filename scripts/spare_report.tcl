set level $::env(LEVEL)
set def $::env(DEF)
set report_file $::env(REPORT)
set revision $::env(REVISION)
set root [file normalize [file join [file dirname [file normalize [info script]]] ..]]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set flow_dir [file join $root flow] ;# the settings name files from the flow folder
source $root/flow/settings/$level.tcl

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
# The grade places SLVT cells too
set lef_flavours {R L}
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  lappend lef_flavours SL
}
foreach flavour $lef_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$level eq "rop_slice"} {
  read_lef $platform/lef/fakeregfile_128x64.lef
} else {
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(SLICE_LEF)
}
if {![file exists $def]} {
  error "spares: $def does not exist"
}
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
# A DEF keeps no core, so the core is the die less the flow's margin, as at the floorplan
set margin [expr {round($core_margin * $dbu)}]
set core_x0 [expr {[$die xMin] + $margin}]
set core_y0 [expr {[$die yMin] + $margin}]
set step [expr {round($spare_square * $dbu)}]

# KINDS
# The AO22 is the 2:1 mux, with the square's inverter on its select
set kinds {
  NAND2x1_ASAP7_75t_R NAND2
  NOR2x1_ASAP7_75t_R  NOR2
  XOR2x1_ASAP7_75t_R  XOR2
  INVx1_ASAP7_75t_R   INV
  AO22x1_ASAP7_75t_R  AO22
  BUFx2_ASAP7_75t_R   BUF
  SDFHx1_ASAP7_75t_R  SDFH
}
set kind_names [dict values $kinds]

# SQUARES OF ROWS
# A square counts where a tenth or more of it is rows, as the floorplan check counts it
set row_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_index [expr {([$box yMin] - $core_y0) / $step}]
  for {set column [expr {([$box xMin] - $core_x0) / $step}]} {$core_x0 + $column * $step < [$box xMax]} {incr column} {
    set x0 [expr {max([$box xMin], $core_x0 + $column * $step)}]
    set x1 [expr {min([$box xMax], $core_x0 + ($column + 1) * $step)}]
    dict incr row_area $column,$row_index [expr {($x1 - $x0) * [$box dy]}]
  }
}
set squares {}
dict for {square area} $row_area {
  if {$area >= 0.1 * $step * $step} {
    lappend squares $square
  }
}
set squares [lsort -dictionary $squares]

# CONNECTIONS
# Whether a net is the tie net, or driven from it through the buffers that
# slew repair puts on long tie nets
proc tied {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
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
    if {![regexp {^(BUF|INV|HB)} $master] || [string match spare_* [$driver getName]]} {
      return 0
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Sinks of a net off the scan chain. The chain's own sinks are scan inputs,
# the slices' scan_in pins, the buffers before the scan ports and the ports,
# and hold repair may have put buffers in a link.
proc loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDF* $master]} {
      continue
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      continue
    }
    if {[string match scan_out_buffer_* [$inst getName]]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)} $master] && ![string match spare_* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
      continue
    }
    lappend found [$inst getName]/$pin
  }
  return $found
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return open
  }
  return [$net getName]
}

# SPARES
# Each spare is counted in the square where it stands. A logic spare is used
# once an input leaves the tie net or its output drives anything; a spare flop
# once its data input leaves the tie net or its output drives more than the
# chain.
set held [dict create]
set used {}
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name] || ![dict exists $kinds $master]} {
    continue
  }
  incr total
  set kind [dict get $kinds $master]
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - $core_x0) / $step}]
  set row_index [expr {(([$box yMin] + [$box yMax]) / 2 - $core_y0) / $step}]
  set square $column,$row_index

  set changes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
      if {$kind eq "SDFH" && $pin ne "D"} {
        continue
      }
      if {![tied $net]} {
        lappend changes "$pin on [net_name $net]"
      }
    } elseif {$net ne "NULL"} {
      set sinks [loads $net]
      if {[llength $sinks] > 0} {
        lappend changes "$pin drives [net_name $net] ([llength $sinks] loads)"
      }
    }
  }
  if {[llength $changes] > 0} {
    lappend used [list $name $kind $square [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [join $changes {, }]]
    dict lappend held $square,used $kind
  } else {
    dict incr held $square,free,$kind
  }
  dict incr held $square,$kind
}

# WHOLE SETS
# Each square's sets are numbered from 0 in every kind, so a set that lacks
# a member shows a spare gone, even where the square still holds that kind
set copies [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_(nand2|nor2|xor2|inv|mux2|buf|flop)(\d+)$} [$inst getName] -> prefix name copy]} {
    dict lappend copies $prefix $name
  }
}
set broken {}
dict for {prefix names} $copies {
  set count 0
  foreach name [lsort -unique $names] {
    set count [expr {max($count, [llength [lsearch -all -exact $names $name]])}]
  }
  foreach name {nand2 nor2 xor2 inv mux2 buf flop} {
    set have [llength [lsearch -all -exact $names $name]]
    if {$have < $count} {
      lappend broken "$prefix holds $have $name for $count sets"
    }
  }
}

# TABLE
set report [open $report_file w]
puts $report "Spare cells of $level, revision $revision, from $def"
puts $report [format "Squares of %.1f um from the core origin at (%.3f, %.3f) um" \
  $spare_square [expr {$core_x0 / $dbu}] [expr {$core_y0 / $dbu}]]
puts $report ""
puts $report [format "%-8s %-9s %-9s %5s %5s %5s %5s %5s %5s %5s  %-18s %s" \
  square {x um} {y um} {*}$kind_names used missing]
set short {}
set unused_short {}
set unused [dict create]
foreach square $squares {
  lassign [split $square ,] column row_index
  set counts {}
  set missing {}
  set lacking {}
  foreach kind $kind_names {
    set count [expr {[dict exists $held $square,$kind] ? [dict get $held $square,$kind] : 0}]
    lappend counts $count
    if {$count == 0} {
      lappend missing $kind
    }
    if {![dict exists $held $square,free,$kind]} {
      lappend lacking $kind
    } else {
      dict incr unused $kind [dict get $held $square,free,$kind]
    }
  }
  set taken [expr {[dict exists $held $square,used] ? [dict get $held $square,used] : {}}]
  puts $report [string trimright [format "%-8s %-9.3f %-9.3f %5d %5d %5d %5d %5d %5d %5d  %-18s %s" \
    $square [expr {($core_x0 + $column * $step) / $dbu}] [expr {($core_y0 + $row_index * $step) / $dbu}] \
    {*}$counts [join $taken ,] [join $missing ,]]]
  if {[llength $missing] > 0} {
    lappend short "$square lacks [join $missing ,]"
  }
  if {[llength $lacking] > [llength $missing]} {
    lappend unused_short "$square has no unused [join $lacking ,]"
  }
}

# Spares outside every square of rows count in no square
set stray 0
dict for {key count} $held {
  lassign [split $key ,] column row_index kind
  if {[llength [split $key ,]] == 3 && $kind in $kind_names && [lsearch -exact $squares $column,$row_index] < 0} {
    incr stray $count
  }
}

puts $report ""
puts $report "Used spares"
foreach entry $used {
  lassign $entry name kind square x y text
  puts $report [format "%-28s %-5s square %-7s at (%.3f, %.3f) um: %s" $name $kind $square $x $y $text]
}
if {[llength $used] == 0} {
  puts $report "none"
}
close $report

# VERDICT
set free_text [join [lmap kind $kind_names {
  format "%s %d" $kind [expr {[dict exists $unused $kind] ? [dict get $unused $kind] : 0}]
}] {, }]
puts "spares: $level revision $revision, $total spares in [llength $squares] squares of rows of $spare_square um, $stray outside them"
puts "spares: [llength $used] used, unused $free_text"
foreach entry [lrange $used 0 19] {
  lassign $entry name kind square x y text
  puts [format "used: %s (%s) in square %s at (%.3f, %.3f) um: %s" $name $kind $square $x $y $text]
}
if {[llength $used] > 20} {
  puts "used: [expr {[llength $used] - 20}] more in $report_file"
}
if {[llength $unused_short] > 0} {
  puts "spares: no unused spare of a kind left in [llength $unused_short] squares: [join [lrange $unused_short 0 9] {; }]"
}
if {[llength $squares] == 0 || $total == 0} {
  puts "FAIL spares: no squares of rows or no spares in $def"
  error "spares: nothing to check"
}
if {[llength $broken] > 0} {
  puts "FAIL spares: spares gone from their sets: [join [lrange $broken 0 9] {; }]"
}
if {[llength $short] > 0} {
  puts "FAIL spares: [llength $short] of [llength $squares] squares of rows short of a kind: [join [lrange $short 0 9] {; }]"
  error "spares: the coverage rule fails, see $report_file"
}
if {[llength $broken] > 0} {
  error "spares: a spare is gone, see $report_file"
}
puts "PASS spares: every one of [llength $squares] squares of rows holds each of [join $kind_names {, }]; table in $report_file"
