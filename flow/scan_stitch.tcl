set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# FLOPS
# Flops are taken in a serpentine through horizontal bands and cut into equal
# chains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set bands [expr {4 * $scan_chains}]
set band_height [expr {double([$core dy]) / $bands}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr {int(($y - [$core yMin]) / $band_height)}]
  set along [expr {$band % 2 ? [$core xMax] - $x : $x - [$core xMin]}]
  lappend keyed [list $band $along [$inst getName] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }]

# HEADS AND TAILS
# A chain's head is the net that feeds its first SI, and its tail the port
# net that its last QN drives. A slice's scan_out on the port net, at the
# top, moves to a new head net with any buffers that placement put after it.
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
    $driver disconnect
    set head [odb::dbNet_create $block scan_head_$index]
    $driver connect $head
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

# STITCH
# Chain i runs from scan_in[i] to scan_out[i]. At the top it passes the
# slices in a row as the netlist joins them, and takes the top's own flops on
# its way to scan_out[i]. SDFH has QN only, so the chain inverts at each flop.
set total [llength $ordered]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [chain_ends $chain] head tail
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  foreach inst [lrange $ordered $first $last] {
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
  $buffer setLocation {*}[[lindex $ordered $last] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
}
global_connect
