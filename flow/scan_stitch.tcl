set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# HEADS AND TAILS
# A chain's head is the net that feeds its first SI, and its tail the port
# net that its last QN drives. A slice's scan_out on the port net, at the
# top, moves to a new head net, and any buffers that placement put after it go.
# A port left undriven or tied loses its driver, and the buffers that
# placement put there go.
proc output_on {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc chain_ends {index} {
  set block [ord::get_db_block]
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "scan: no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set tail [$port_out getNet]
  set head [$port_in getNet]
  set driver [output_on $tail]
  if {$driver eq ""} {
    return [list $head $tail]
  }

  # Back through buffers to what feeds them
  set chain_buffers {}
  set source $driver
  while {$source ne "" && [regexp {^(BUF|INV|HB|TIE)} [[[$source getInst] getMaster] getName]]} {
    set inst [$source getInst]
    lappend chain_buffers $inst
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    set source [expr {$input eq "" ? "" : [output_on $input]}]
  }

  if {$source ne "" && [[[$source getInst] getMaster] isBlock]} {
    # The block's own pin heads the chain, and the buffers that placement put
    # after it on the way to the port go with their nets
    set released {}
    foreach inst $chain_buffers {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $tail} {
          lappend released [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    $source disconnect
    set head [odb::dbNet_create $block scan_head_$index]
    $source connect $head
    foreach net [lsort -unique $released] {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  } elseif {$source eq ""} {
    # The port net's driver lets go of it, and those of its buffers that
    # drive nothing else go, but never a tie that other pins share
    $driver disconnect
    foreach inst $chain_buffers {
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
        }
      }
      if {$loads > 0} {
        break
      }
      odb::dbInst_destroy $inst
    }
  } else {
    error "scan: scan_out\[$index\] is driven from [[$source getInst] getName]"
  }
  return [list $head $tail]
}

# BANDS
# Each chain takes one horizontal band of the core with an equal share of the
# scan flops. The band order follows the height of the chains' scan_out ports,
# so that a chain ends beside its own port where the ports stand on a side
# edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $y $x [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set total [llength $flops]

proc pin_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ends {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [chain_ends $chain] head tail
  dict set ends $chain [list $head $tail]
  lappend tails [list [lindex [pin_centre [$block findBTerm "scan_out\[$chain\]"]] 1] $chain]
}
set band_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $tails]] { lindex $entry 1 }]

# SERPENTINE
# A band is walked in rows, the first row on the side of the chain's head and
# the last on the side of its tail. About the square root of the band's flops
# times its height over its width, the row count keeps the walk short, and it
# is made odd or even so that the walk ends on the tail's side.
proc serpentine {members head_xy tail_xy} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [$core xMin]
  set x1 [$core xMax]
  set middle [expr {($x0 + $x1) / 2}]
  set y0 [lindex $members 0 0]
  set y1 [lindex $members end 0]
  set height [expr {max($y1 - $y0, 1)}]
  set rows [expr {max(1, round(sqrt([llength $members] * double($height) / ($x1 - $x0))))}]
  set head_west [expr {[lindex $head_xy 0] < $middle}]
  set tail_west [expr {[lindex $tail_xy 0] < $middle}]
  if {($rows % 2 == 1) != ($head_west != $tail_west)} {
    incr rows
  }
  set upward [expr {[lindex $head_xy 1] <= ($y0 + $y1) / 2}]
  set keyed {}
  foreach member $members {
    lassign $member y x name inst
    set row [expr {min($rows - 1, int(double($y - $y0) / $height * $rows))}]
    if {!$upward} {
      set row [expr {$rows - 1 - $row}]
    }
    set eastward [expr {($row % 2 == 0) == $head_west}]
    set along [expr {$eastward ? $x - $x0 : $x1 - $x}]
    lappend keyed [list $row $along $name $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# CLOCK GROUPS
# Neighbours on a chain that hang under different clock gates see the skew
# between gated branches, which the tree balances only coarsely, and each such
# link then needs hold buffers in shift. A band is therefore walked gate by
# gate: the groups of flops that share a clock net are taken in the
# serpentine order of their centres, and each group in its own serpentine.
proc serpentine_grouped {members head_xy tail_xy} {
  set groups [dict create]
  foreach member $members {
    set inst [lindex $member 3]
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend groups $key $member
  }
  set centres {}
  dict for {key group} $groups {
    set sx 0
    set sy 0
    foreach member $group {
      set sy [expr {$sy + [lindex $member 0]}]
      set sx [expr {$sx + [lindex $member 1]}]
    }
    set count [llength $group]
    lappend centres [list [expr {$sy / $count}] [expr {$sx / $count}] $key $key]
  }
  set centres [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $centres]]]
  set ordered {}
  foreach key [serpentine $centres $head_xy $tail_xy] {
    set group [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $groups $key]]]]
    lappend ordered {*}[serpentine $group $head_xy $tail_xy]
  }
  return $ordered
}

# STITCH
# Chain i runs from scan_in[i] to scan_out[i]. At the top it passes the
# slices in a row as the netlist joins them, and takes the top's own flops on
# its way to scan_out[i]. SDFH has QN only, so the chain inverts at each flop.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set band 0
foreach chain $band_order {
  lassign [dict get $ends $chain] head tail
  set first [expr {$band * $total / $scan_chains}]
  set last [expr {($band + 1) * $total / $scan_chains - 1}]
  incr band
  set head_driver [output_on $head]
  if {$head_driver eq ""} {
    set head_driver [lindex [$head getBTerms] 0]
  }
  set head_xy [pin_centre $head_driver]
  set tail_xy [pin_centre [lindex [$tail getBTerms] 0]]
  # The flops nearest the head and the tail take the chain's ends, so that the
  # links to the slice or port before it and to its port stay short whatever
  # the band holds
  set members [lrange $flops $first $last]
  set tips {}
  foreach point [list $head_xy $tail_xy] {
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $members]} {incr index} {
      lassign [lindex $members $index] y x
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lappend tips [lindex $members $best 3]
    set members [lreplace $members $best $best]
  }
  set ordered [list [lindex $tips 0] {*}[serpentine_grouped $members $head_xy $tail_xy] [lindex $tips 1]]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $head
    set output [$inst findITerm QN]
    set head [$output getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block scan_[$inst getName]]
      $output connect $head
    }
  }

  # The last QN reaches the port through a buffer, so the port keeps its own net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $head
  [$buffer findITerm Y] connect $tail
  $buffer setLocation {*}[[lindex $ordered end] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $ordered] flops"
}
global_connect
