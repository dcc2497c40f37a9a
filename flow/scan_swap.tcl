set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# SWAP
# Each DFFHQN becomes the SDFH of its drive and flavour under its own name, so
# the netlist still pairs with the RTL. The reset synchronizers' flops have an
# asynchronous reset and no scan twin, so they stay off the chains.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# TIED SCAN OUTPUTS
# The RTL ties the scan outputs low until the chains are stitched. The ties go
# now, before placement can buffer them.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [string match TIE* [[$driver getMaster] getName]]} {
      if {[llength [[$iterm getNet] getITerms]] == 1} {
        odb::dbInst_destroy $driver
      } else {
        $iterm disconnect
      }
    }
  }
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates it infers low. Every gate
# takes scan_en instead, so that it is held open in shift. The tie cells, and
# any buffers behind them, that are then left driving nothing go.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

set reconnected 0
set released {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    if {![tied [$inst getName]/SE]} {
      error "scan swap: [$inst getName]/SE is on [$net getName], neither scan_en nor a tie"
    }
    $test_enable disconnect
    if {$net ni $released} {
      lappend released $net
    }
  }
  $test_enable connect $scan_enable
  incr reconnected
}

set removed 0
while {[llength $released] > 0} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  set driver [driver_of $net]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
      $iterm disconnect
      lappend released $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "scan swap: $reconnected clock gates moved onto scan_en, $removed cells left driving nothing removed"
