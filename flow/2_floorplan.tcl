source [file join [file dirname [file normalize [info script]]] common.tcl]

# DESIGN
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

# OUTLINE
# Die sizes are rounded up to steps on which the top's sites and tracks line up
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

if {$level eq "rop_slice"} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Taps stand about every 25 um of each row, with one at each end
  set tap_area 0.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area * (1 + $spare_share) + $tap_area + $macro_area) / $core_utilization}]
    set core_width [expr {sqrt($core_area / $core_aspect)}]
    set core_height [expr {$core_width * $core_aspect}]
    set tap_area [expr {$core_height / 0.27 * (2 + floor($core_width / 25.0)) * 0.108 * 0.27}]
  }

  # The bank columns need four banks of height
  set bank [[ord::get_db] findMaster $bank_master]
  set column_height [expr {4.0 * [$bank getHeight] / $dbu}]
  set core_height [expr {max($core_height, $column_height + 2 * 0.27)}]

  set die_width [snap_up [expr {$core_width + 2 * $core_margin}] $die_step_x]
  set die_height [snap_up [expr {$core_height + 2 * $core_margin}] $die_step_y]
  puts [format "outline: cells %.1f um2, spares %.1f, taps %.1f, macros %.1f, core %.1f x %.1f" \
    $cell_area [expr {$cell_area * $spare_share}] $tap_area $macro_area \
    [expr {$die_width - 2 * $core_margin}] [expr {$die_height - 2 * $core_margin}]]
} else {
  set slice [[ord::get_db] findMaster $slice_master]
  set slice_width [expr {double([$slice getWidth]) / $dbu}]
  set slice_height [expr {double([$slice getHeight]) / $dbu}]

  # Channels are rounded down so that none grows past its width
  set gap [snap_down $channel_width $die_step_x]
  set core_width [expr {$gap + $slice_count * $slice_width + $slice_count * $gap + $codec_width}]
  set core_height [expr {$south_strip + $slice_height + $north_strip}]
  set die_height [snap_up [expr {$core_height + 2 * $core_margin}] $die_step_y]

  # Width short of the planned aspect goes to the codec column
  set die_width [expr {max($core_width + 2 * $core_margin, $core_aspect_target * $die_height)}]
  set die_width [snap_up $die_width $die_step_x]
  puts [format "outline: slice %.3f x %.3f, core %.1f x %.1f, aspect %.2f" \
    $slice_width $slice_height [expr {$die_width - 2 * $core_margin}] \
    [expr {$die_height - 2 * $core_margin}] [expr {$die_width / $die_height}]]
}

# A level whose outline is fixed (a speed grade keeps the release's) takes it
# in place of the sized one
if {[info exists die_outline]} {
  puts [format "outline: sized %.3f x %.3f, fixed %.3f x %.3f" $die_width $die_height {*}$die_outline]
  lassign $die_outline die_width die_height
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# MACROS
# Macros stand on M4 tracks, so that their pins do. Rounding up keeps stacked
# macros apart.
proc place_fixed {inst x y orient} {
  set x [format %.3f [snap_down $x 0.001]]
  set y [format %.3f [snap_up $y 0.048]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# A column of macros from y upwards, each on the one below
proc place_stack {insts x y orient {gap 0.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $insts {
    place_fixed $inst $x $y $orient
    set y [expr {double([[$inst getBBox] yMax]) / $dbu + $gap}]
  }
}

# The index in an instance's name: bank b, slice s
proc instances_by_index {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      error "macros: no index in [$inst getName]"
    }
    if {[dict exists $found $index]} {
      error "macros: [$inst getName] and [[dict get $found $index] getName] share index $index"
    }
    dict set found $index $inst
  }
  if {[dict size $found] != $count} {
    error "macros: [dict size $found] instances of $master_name, $count planned"
  }
  return $found
}

if {$level eq "rop_slice"} {
  # BANKS
  set banks [instances_by_index $bank_master 8]
  set bank_width [expr {double([$bank getWidth]) / $dbu}]
  set bank_height [expr {double([$bank getHeight]) / $dbu}]
  set column_y0 [expr {($core_y0 + $core_y1 - 4 * $bank_height) / 2}]
  foreach {side members} $bank_columns {
    if {$side eq "west"} {
      set x $core_x0
    } else {
      set x [expr {$core_x1 - $bank_width}]
    }
    place_stack [lmap index $members { dict get $banks $index }] $x $column_y0 [dict get $bank_orient $side]
  }
} else {
  # SLICES
  set slices [instances_by_index $slice_master $slice_count]
  set slice_y [snap_up [expr {$core_y0 + $south_strip}] $die_step_y]
  set x [snap_down [expr {$core_x0 + $gap}] $die_step_x]
  for {set index 0} {$index < $slice_count} {incr index} {
    place_fixed [dict get $slices $index] $x $slice_y R0
    set x [expr {$x + $slice_width + $gap}]
  }
  set column_x0 $x

  # CODEC COLUMN
  # Both stacks are centred on the slice band
  set band_centre [expr {$slice_y + $slice_height / 2}]
  set meta [[ord::get_db] findMaster $meta_master]
  set meta_width [expr {double([$meta getWidth]) / $dbu}]
  set meta_height [expr {double([$meta getHeight]) / $dbu}]
  set ways [instances_by_index $meta_master 2]
  # The top's memories keep a row pair apart in their stacks: abutting
  # encoder banks left their M4 shapes closer than the spacing rule (run 011)
  place_stack [dict values $ways] [expr {$core_x1 - $meta_width}] [expr {$band_centre - $meta_height - $stack_gap / 2}] R0 $stack_gap
  set encoder [[ord::get_db] findMaster $encoder_master]
  set encoder_height [expr {double([$encoder getHeight]) / $dbu}]
  set encoder_banks [instances_by_index $encoder_master 2]
  place_stack [dict values $encoder_banks] $column_x0 [expr {$band_centre - $encoder_height - $stack_gap / 2}] MY $stack_gap

  # CODEC FENCE
  # The codec is held to the column over the whole core height, under the L2
  # pins. Otherwise the wires to the control registers at the west edge and to
  # the slices draw it out along the north strip, and its own deep paths cross
  # the die. The fence keeps every other cell out, so it holds the codec's
  # logic as well as its registers.
  set region [odb::dbRegion_create $block codec]
  odb::dbBox_create $region [expr {round($column_x0 * $dbu)}] [$core yMin] [$core xMax] [$core yMax]

  # Registers and macros of the codec units are members by name, and a clock
  # gate goes with the registers that it clocks
  proc in_codec {name} {
    global codec_units codec_outside
    set inside 0
    foreach pattern $codec_units {
      if {[string match $pattern $name]} {
        set inside 1
      }
    }
    foreach pattern $codec_outside {
      if {[string match $pattern $name]} {
        set inside 0
      }
    }
    return $inside
  }
  set owner [dict create]
  set front {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC)} [$master getName]]} {
      dict set owner $inst [in_codec [$inst getName]]
      lappend front $inst
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set inside [in_codec [$gate getName]]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[dict exists $owner [$iterm getInst]]} {
        set inside [dict get $owner [$iterm getInst]]
        break
      }
    }
    dict set owner $gate $inside
    lappend front $gate
  }

  # Logic joins the unit of the nearest register that it feeds, searched back
  # from every register at once
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      set inside [dict get $owner $inst]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          set driver [$source getInst]
          if {[$source getIoType] eq "OUTPUT" && ![dict exists $owner $driver]} {
            dict set owner $driver $inside
            lappend next $driver
          }
        }
      }
    }
    set front $next
  }
  set members 0
  set member_area 0.0
  dict for {inst inside} $owner {
    if {$inside} {
      $region addInst $inst
      incr members
      set master [$inst getMaster]
      if {![$master isBlock]} {
        set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  puts [format "codec fence: column %.1f um wide, %d cells of %.0f um2 and the macros" \
    [expr {$core_x1 - $column_x0}] [expr {$members - 4}] $member_area]
}
check_macros

# TAPS
# The rows are cut around each macro's halo, so that no cell can be legalized
# into a keep-out.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER
source $flow_dir/pdn.tcl
check_supplies floorplan

# PINS
# A grade that must keep another build's pins names their table in its
# settings: each port then takes its layer and rectangle from the table.
if {[info exists pin_table]} {
  set channel [open $pin_table]
  set placed 0
  foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of the pin table is no port"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
  }
  close $channel
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "pins: [$bterm getName] is not in the pin table"
    }
  }
  puts "pins: $placed ports placed from [file tail $pin_table]"
} else {
  # Every port goes to the edge of its prefix, or to the stretch of an edge that
  # its name is given. A port with no planned edge stops the flow.
  set die_size [dict create top $die_width bottom $die_width left $die_height right $die_height]
  set planned {}
  if {[info exists clock_port]} {
    place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0] \
      -force_to_die_boundary
    lappend planned $clock_port
  }
  # A stretch marked spread takes its bus bit by bit at equal steps, lowest bit
  # first, since nothing placed yet draws these pins to any point.
  foreach {prefix span} $pin_spans {
    lassign $span edge from to spread
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $prefix* $name] && $name ni $planned} {
        lappend names $name
      }
    }
    set length [dict get $die_size $edge]
    if {$spread eq "spread"} {
      set names [lsort -dictionary $names]
      set count [llength $names]
      for {set index 0} {$index < $count} {incr index} {
        set along [expr {($from + ($to - $from) * ($index + 0.5) / $count) * $length}]
        switch $edge {
          left   { set location [list 0 $along]; set layer $pin_layer_horizontal }
          right  { set location [list $die_width $along]; set layer $pin_layer_horizontal }
          bottom { set location [list $along 0]; set layer $pin_layer_vertical }
          top    { set location [list $along $die_height]; set layer $pin_layer_vertical }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
      }
    } else {
      set_io_pin_constraint -pin_names $names \
        -region $edge:[format %.3f [expr {$from * $length}]]-[format %.3f [expr {$to * $length}]]
    }
    lappend planned {*}$names
  }
  foreach {edge prefixes} $pin_edges {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || $name in $planned} {
        continue
      }
      foreach prefix $prefixes {
        if {[string match $prefix* $name]} {
          lappend names $name
          break
        }
      }
    }
    if {[llength $names] > 0} {
      set_io_pin_constraint -pin_names $names -region $edge:*
      lappend planned {*}$names
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $planned} {
      error "pins: [$bterm getName] has no planned edge"
    }
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
}

# RESULT
write_db $results/2_floorplan.odb
