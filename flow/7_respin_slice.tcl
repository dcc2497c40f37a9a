# Hold is checked at the fast corner and setup at the slow one
set flow_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/routing.tcl

# DESIGN
# Revision A's routed slice. The respin keeps the base's stage name for its
# result, so that the views and GDS steps serve both revisions.
read_db [file join $results .. .. $level pnr 6_final.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
source $flow_dir/respin.tcl
set before [record_layout]
global_route -start_incremental

# CHANGE 1
# The ready register loads free > 6 in place of free > 5, with free = 16 -
# reserved and reserved = count_q + the port quads in S0 to S2. The base
# makes the ready term, 1 for reserved of 1 to 10, in an AO21 as
# (mod 4 term & mod 8 term) | up-to-8 term. Its mod 4 input, 1 for reserved
# of 1 or 2 mod 4, is gated with bit 0 of reserved, rebuilt from the
# registers, so that the term leaves out 10. The mod 4 term comes a full
# adder ahead of the other two inputs, which covers the gate.
set ready [register_pin u_sequencer.quad_ready_q D]
set stages {v0 u_front.s0_valid_q r0 u_front.s0_replay_q v1 u_front.s1_valid_q r1 u_front.s1_replay_q
  v2 u_front.s2_valid_q r2 u_front.s2_replay_q}
set count {c0 u_miss_queue.count_q[0] c1 u_miss_queue.count_q[1] c2 u_miss_queue.count_q[2] c3 u_miss_queue.count_q[3]}
set low2 [dict merge [dict filter $count key c0 c1] $stages]
set low4 [dict merge $count $stages]

# Reserved entries from the low bits of count_q; count_q[4] is set only at
# 16, where the base's terms read 0 to 3 from the low bits
proc reserved {c0 c1 c2 c3 v0 r0 v1 r1 v2 r2} {
  expr {$c0 + 2 * $c1 + 4 * $c2 + 8 * $c3 + ($v0 && !$r0) + ($v1 && !$r1) + ($v2 && !$r2)}
}
set mod4 [find_net $ready $low2 {expr {[reserved $c0 $c1 0 0 $v0 $r0 $v1 $r1 $v2 $r2] % 4 in {1 2}}}]
set term [find_net $ready $low4 {
  set r [reserved $c0 $c1 $c2 $c3 $v0 $r0 $v1 $r1 $v2 $r2]
  expr {($r >= 1 && $r <= 10) || $r >= 17}
}]
set no_quad0 [find_net $ready [dict filter $stages key v0 r0] {expr {!($v0 && !$r0)}}]
set no_quad1 [find_net $ready [dict filter $stages key v1 r1] {expr {!($v1 && !$r1)}}]
set valid2 [find_net $ready [dict filter $stages key v2] {expr {$v2}}]
set replay2_n [register_net u_front.s2_replay_q QN]
set count0_n [register_net "u_miss_queue.count_q\[0\]" QN]

set gate [[driver_of $term] getInst]
set loads [lmap iterm [$mod4 getITerms] {
  expr {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] eq [$gate getName] ? $iterm : [continue]}
}]
if {[llength $loads] != 1} {
  error "respin: the mod 4 term [$mod4 getName] reaches [$gate getName] by [llength $loads] pins, not one"
}
set mod4_odd [new_net reserved_mod4_odd]
move_pin [lindex $loads 0] $mod4_odd
set bit0 [new_net reserved_bit0]
spare mux2 [list A1 $mod4 A2 $bit0 Y $mod4_odd]
set quads01 [new_net quads01]
set quad2_count0 [new_net quad2_count0]
spare xor2 [list A $quads01 B $quad2_count0 Y $bit0]
set no_quad2 [new_net no_quad2]
spare xor2 [list A $no_quad2 B $count0_n Y $quad2_count0]
spare xor2 [list A $no_quad0 B $no_quad1 Y $quads01]
spare nand2 [list A $valid2 B $replay2_n Y $no_quad2]

# ROUTE
route_changes $results

# CHECKS
check_m1
check_layout $before
puts "respin: [llength $respin_used] spares, $respin_nets new nets, [dict size $respin_touched] nets routed again"
global_connect
check_placement -verbose
check_supplies routed
check_constrained
set antenna [check_antennas -report_file $results/6_final.antenna.rpt]
if {$antenna > 0} {
  error "antenna: $antenna nets break the rules, see $results/6_final.antenna.rpt"
}

# RESULT
# Written before extraction, which would drop the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# REPORTS ON EXTRACTED WIRES
# The stage's reports, and the worst paths through each net of the change
extract_wires $results/6_final
report_stage 6_final
report_changed_paths $results/7_respin.paths.rpt
