source [file join [file dirname [file normalize [info script]]] common.tcl]

# DESIGN
read_db $results/2_floorplan.odb
read_constraints
set_layers

# PIN BANDS
# A grade's settings may cap the cell density in the rows under a span of
# pins, so that the pins' wires keep room to leave the edge. Spans are
# fractions of the die's edge, as the pin spans are. The caps bind global
# placement alone: the legalizer would count the endcaps under them as
# misplaced.
set pin_bands {}
if {[info exists pin_band_blockages]} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  foreach {edge from to depth density} $pin_band_blockages {
    if {$edge ne "top"} {
      error "pin bands: only the top edge is handled, not $edge"
    }
    set x0 [expr {[$die xMin] / double($dbu) + $from * [$die dx] / double($dbu)}]
    set x1 [expr {[$die xMin] / double($dbu) + $to * [$die dx] / double($dbu)}]
    set y1 [expr {[$core yMax] / double($dbu)}]
    set y0 [expr {$y1 - $depth}]
    lappend pin_bands [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density]
    puts [format "pin bands: %s edge, %.2f to %.2f um, %.2f um deep, at most %d%%" $edge $x0 $x1 $depth $density]
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
foreach band $pin_bands {
  odb::dbBlockage_destroy $band
}

# SPARES AND SCAN
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

# LEGALIZATION
# Buffers that timing-driven placement adds and the scan output buffers are
# put on legal sites before the database is saved, so that the saved
# placement keeps out of the macros' halos. The spares stand locked on theirs.
detailed_placement
check_placement -verbose

# CHECKS
check_macros
check_supplies
check_constrained

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $results/3_place_global.timing.rpt
# Between registers, apart from the scan controls that repair has not yet buffered
report_checks -path_delay max -group_path_count 5 -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -format full_clock_expanded -fields {slew cap fanout} \
  >> $results/3_place_global.timing.rpt
report_tns > $results/3_place_global.summary.rpt
report_wns >> $results/3_place_global.summary.rpt
report_worst_slack -max >> $results/3_place_global.summary.rpt
report_design_area >> $results/3_place_global.summary.rpt

# RESULT
write_db $results/3_place_global.odb

# CONGESTION
# A trial global route judges the floorplan. It runs after the database is
# saved, so that its guides stay out of the next stage.
set report $results/3_place_global.congestion.rpt
file delete -force $report
global_route -allow_congestion -verbose -congestion_report_file $report

# At the top, overflow and wires are counted for each strip, channel and the
# codec column. A wire crosses a strip where a guide on a horizontal layer
# spans the cut through the middle of a slice, and a channel or the column
# where a guide on a vertical layer spans the cut at mid-height.
if {$level eq "rop_top"} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set slice_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend slice_boxes [$inst getBBox]
    }
  }
  set slice_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $slice_boxes]
  set band_y0 [[lindex $slice_boxes 0] yMin]
  set band_y1 [[lindex $slice_boxes 0] yMax]
  set regions [list \
    south [list [$core xMin] [$core yMin] [$core xMax] $band_y0] \
    north [list [$core xMin] $band_y1 [$core xMax] [$core yMax]]]
  set channel_x0 [$core xMin]
  set index 0
  foreach box $slice_boxes {
    lappend regions channel$index [list $channel_x0 $band_y0 [$box xMin] $band_y1]
    set channel_x0 [$box xMax]
    incr index
  }
  lappend regions codec [list $channel_x0 $band_y0 [$core xMax] $band_y1]

  # Overflowing gcell edges from the router's report, by region
  set overflow [dict create]
  set edges [dict create]
  # The router writes no report when nothing overflows
  set lines {}
  if {[file exists $report]} {
    set congestion [open $report]
    set lines [split [read $congestion] "\n"]
    close $congestion
  }
  foreach line $lines {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      set excess [expr {$usage - $capacity}]
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set x [expr {($x0 + $x1) / 2 * $dbu}]
      set y [expr {($y0 + $y1) / 2 * $dbu}]
      foreach {name box} $regions {
        lassign $box rx0 ry0 rx1 ry1
        if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
          dict incr edges $name
          dict incr overflow $name $excess
          break
        }
      }
    }
  }

  # Wires across each cut
  set crossings [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set crossed [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
      foreach {name region} $regions {
        lassign $region rx0 ry0 rx1 ry1
        if {$name in {south north}} {
          if {!$horizontal || [$box yMax] <= $ry0 || [$box yMin] >= $ry1} {
            continue
          }
          foreach slice $slice_boxes {
            set cut [expr {([$slice xMin] + [$slice xMax]) / 2}]
            if {[$box xMin] <= $cut && [$box xMax] >= $cut} {
              dict set crossed $name,[format %.0f [expr {$cut / double($dbu)}]] 1
            }
          }
        } else {
          set cut [expr {($ry0 + $ry1) / 2}]
          if {!$horizontal && [$box yMin] <= $cut && [$box yMax] >= $cut && [$box xMax] > $rx0 && [$box xMin] < $rx1} {
            dict set crossed $name,mid 1
          }
        }
      }
    }
    foreach key [dict keys $crossed] {
      dict incr crossings $key
    }
  }

  set tech [ord::get_db_tech]
  set strips [open $results/3_place_global.strips.rpt w]
  foreach {name region} $regions {
    lassign $region rx0 ry0 rx1 ry1
    set width [expr {($rx1 - $rx0) / double($dbu)}]
    set height [expr {($ry1 - $ry0) / double($dbu)}]
    set wires {}
    foreach key [lsort -dictionary [dict keys $crossings $name,*]] {
      lappend wires [lindex [split $key ,] 1]:[dict get $crossings $key]
    }
    set across [expr {$name in {south north} ? "HORIZONTAL" : "VERTICAL"}]
    set tracks {}
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
      set layer [$tech findLayer $layer_name]
      if {[$layer getDirection] eq $across} {
        set span [expr {$across eq "HORIZONTAL" ? $height : $width}]
        lappend tracks $layer_name:[expr {int($span / ([$layer getPitch] / double($dbu)))}]
      }
    }
    puts $strips [format "%-9s %6.1f x %6.1f um  overflow %4d on %3d gcell edges  wires across %s  tracks %s" \
      $name $width $height [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}] \
      [expr {[dict exists $edges $name] ? [dict get $edges $name] : 0}] $wires $tracks]
  }
  close $strips
}
