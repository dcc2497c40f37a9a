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
