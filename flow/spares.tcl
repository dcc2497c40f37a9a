set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# KINDS
# AO22 with a spare inverter makes the 2:1 mux, which the library lacks
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  mux2  AO22x1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# SIZE
# Every square of rows gets one set of the seven kinds, and sets are added
# across the squares until they make about 2% of the cell area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set set_area 0.0
foreach {kind name} $spare_kinds {
  set master [$db findMaster $name]
  set set_area [expr {$set_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# SQUARES
# A square takes spares only where it has row area outside the macros' halos
set core [$block getCoreArea]
set step [expr {round($spare_square * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
proc spot_is_free {x y} {
  global keepouts rows core row_height
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  if {[dict exists $rows $row_y]} {
    foreach span [dict get $rows $row_y] {
      lassign $span x0 x1
      if {$x >= $x0 && $x < $x1 - 2000} {
        return 1
      }
    }
  }
  return 0
}

# Spots keep a row and a few sites clear of the square's far edges, so that
# legalization leaves each spare in its own square.
set squares {}
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
    set spots {}
    for {set sy [expr {$y + 540}]} {$sy < min($y + $step - 1620, [$core yMax])} {incr sy 1620} {
      for {set sx [expr {$x + 500}]} {$sx < min($x + $step - 3000, [$core xMax])} {incr sx 2000} {
        if {[spot_is_free $sx $sy]} {
          lappend spots [list $sx $sy]
        }
      }
    }
    if {[llength $spots] > 0} {
      lappend squares [list [expr {($x - [$core xMin]) / $step}] [expr {($y - [$core yMin]) / $step}] $x $y $spots]
    }
  }
}
set sets_total [expr {max([llength $squares], round($spare_share * $cell_area / $set_area))}]

# CLOCKS
# Spare flops join the clock port's net, and, where spare_clock_pins names a
# divided clock, a second flop in each square with that clock's registers and
# in the squares around it joins that clock's net.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set other_clocks {}
foreach pin $spare_clock_pins {
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  set marked {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] fx fy
    set column [expr {($fx - [$core xMin]) / $step}]
    set row [expr {($fy - [$core yMin]) / $step}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        dict set marked [expr {$column + $dx}],[expr {$row + $dy}] 1
      }
    }
  }
  lappend other_clocks $net $marked
}

# FENCES
# A spare that stands inside a fence joins it, or legalization would push it
# out of the fence's squares
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# PLACE
# Logic spares and their ties are dont_touch. Spare flops stay free, so that
# the tree builder takes them onto clock leaves, and the scan stitch puts them
# on the chains.
set made 0
set index 0
foreach square $squares {
  lassign $square column row x y spots
  set count [expr {$sets_total / [llength $squares] + ($index < $sets_total % [llength $squares] ? 1 : 0)}]
  incr index
  set prefix spare_${column}_$row

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie {}]
  for {set copy 0} {$copy < $count} {incr copy} {
    foreach {kind name} $spare_kinds {
      lappend cells [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$kind$copy] $clock_net
    }
  }
  foreach {net marked} $other_clocks {
    if {[dict exists $marked $column,$row]} {
      lappend cells [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] ${prefix}_flop_[$net getName]] $net
    }
  }

  set spot 0
  set cell_count [expr {[llength $cells] / 2}]
  foreach {inst clock} $cells {
    lassign [lindex $spots [expr {$spot * [llength $spots] / $cell_count}]] sx sy
    $inst setLocation $sx $sy
    $inst setPlacementStatus PLACED
    foreach fence $fences {
      lassign $fence region x0 y0 x1 y1
      if {$sx >= $x0 && $sx < $x1 && $sy >= $y0 && $sy < $y1} {
        $region addInst $inst
      }
    }
    incr spot
    set master [$inst getMaster]
    if {$inst eq $tie} {
      $inst setDoNotTouch 1
      continue
    }
    if {[string match SDF* [$master getName]]} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    incr made
  }
}
global_connect
puts [format "spares: %d cells in %d squares, %d sets, %.1f um2 of %.1f (%.2f%%)" \
  $made [llength $squares] $sets_total [expr {$sets_total * $set_area}] $cell_area \
  [expr {100.0 * $sets_total * $set_area / $cell_area}]]
