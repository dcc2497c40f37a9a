# Hold is checked at the fast corner and setup at the slow one
set flow_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/routing.tcl

# DESIGN
# Revision A's routed top, with revision B's slice views: Change 1 sits on
# the slice's ready path, which reaches quad_ready. The respin moves no pin
# of the slice, so its abstract equals the base's. The respin keeps the
# base's stage name for its result, so that the GDS step serves both
# revisions.
read_db [file join $results .. .. $level pnr 6_final.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
source $flow_dir/respin.tcl
set before [record_layout]
global_route -start_incremental

# CHANGE 2
# STATUS bit 3 is a sticky clk flag, set by the decoder's reject pulse and
# cleared by a control write of one to the bit in a cycle with ctl_phase
# high. The reject register, which the base drops as unread, and the flag
# are spare flops on clk leaves and stay on their scan chains.

# Taps
set row0 [register_value "u_memory_side.u_decoder.stage2_row\[0\]"]
set row1 [register_value "u_memory_side.u_decoder.stage2_row\[1\]"]
set row2 [register_value "u_memory_side.u_decoder.stage2_row\[2\]"]
set valid_n [register_net u_memory_side.u_decoder.stage2_valid QN]
set mode0_n [register_net "u_memory_side.u_decoder.mode\[0\]" QN]
set mode1_n [register_net "u_memory_side.u_decoder.mode\[1\]" QN]
set memory_reset [register_net "u_core_reset_pipe.rst_out_n\[7\]" QN]
set status_reset [register_net "u_core_reset_pipe.rst_out_n\[2\]" QN]
set phase_n [register_net core_phase QN]
set data3 [register_value "u_ctl_regs.write_data\[3\]"]
set strobe0 [register_value "u_ctl_regs.write_strobe\[0\]"]
set word0 [register_value "u_ctl_regs.write_word\[0\]"]
set word1 [register_value "u_ctl_regs.write_word\[1\]"]
set control_run [register_value "u_ctl_reset_pipe.rst_out_n\[0\]"]

set flush_done [register_pin u_ctl_regs.flush_done D]
set word {}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set word w$bit "u_ctl_regs.write_word\[$bit\]"
}
# Synthesis decodes the STATUS word's bits 2, 3, 8 and 9 together
set word2389 [find_net $flush_done [dict filter $word key w2 w3 w8 w9] {expr {!$w2 && $w3 && !$w8 && !$w9}}]
set status_middle [find_net $flush_done [dict filter $word key w4 w5 w6 w7] {expr {!$w4 || $w5 || $w6 || $w7}}]
# The write's complement feeds the write response register, and the flag's
# own cone may hold only the write itself
set no_write [find_net [register_pin u_ctl_regs.ctl_bvalid D] {aw u_ctl_regs.aw_taken w u_ctl_regs.w_taken early u_core_reset_pipe.stage_n[0] run u_core_reset_pipe.rst_out_n[2]} \
  {expr {!($aw && $w && $early && $run)}}]
set read {}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set read r$bit "u_ctl_regs.read_word\[$bit\]"
}
set not_status_read [find_net [register_pin "u_ctl_regs.ctl_rdata\[0\]" D] $read {
  expr {$r0 + 2 * $r1 + 4 * $r2 + 8 * $r3 + 16 * $r4 + 32 * $r5 + 64 * $r6 + 128 * $r7 + 256 * $r8 + 512 * $r9 != 0x019}
}]

# Decoder reject register, beside the decoder's stage 2
set reject_next [new_net reject_next]
set reject_flop [spare flop [list D $reject_next] [list $valid_n $mode0_n $mode1_n $row0]]
set row0_tile [new_net row0_tile_n]
set mode3_n [new_net mode3_n]
spare nor2 [list A $row0_tile B $mode3_n Y $reject_next]
set mode3 [new_net mode3_running]
spare inv [list A $mode3 Y $mode3_n]
set mode3_any_n [new_net mode3_any_n]
spare nor2 [list A $mode3_any_n B $memory_reset Y $mode3]
set mode3_any [new_net mode3_any]
spare inv [list A $mode3_any Y $mode3_any_n]
spare nor2 [list A $mode0_n B $mode1_n Y $mode3_any]
set rows01 [new_net rows01_clear]
set row2_valid [new_net row2_clear_valid]
spare nand2 [list A $rows01 B $row2_valid Y $row0_tile]
spare nor2 [list A $row2 B $valid_n Y $row2_valid]
spare nor2 [list A $row0 B $row1 Y $rows01]
set reject [hold_register $reject_flop u_memory_side.u_decoder.dec_reject]

# Flag register, beside the control registers that clear it
set flag_next [new_net flag_next]
set flag_flop [spare flop [list D $flag_next] [list $strobe0 $word0 $word2389 $no_write $status_reset]]
set flag [hold_register $flag_flop u_status.reject_seen]
set flag_n [pin_net $flag_flop QN]
# The reject register stands beside the decoder, about 270 um east of the
# flag: a buffer beside its INVx1 and two more at a third and two thirds of
# the way drive it, and the flag's set term stands beside the flag (on the
# base of run 032 the INVx1 alone gave 0.43 ns of slew at SS against the
# 0.32 ns limit; on run 033's base the set term midway left 100 um to the
# mux after the flag, 0.42 ns, and one buffer midway 0.35 ns)
set reject_far [new_net reject_far]
spare buf [list A $reject Y $reject_far]
set set_or_kept_n [new_net set_or_kept_n]
spare nor2 [list A $set_or_kept_n B $status_reset Y $flag_next]
set kept [new_net kept]
set reject_near [new_net reject_near]
set reject_mid [new_net reject_mid]
spare nor2 [list A $reject_near B $kept Y $set_or_kept_n]
spare buf [list A $reject_mid Y $reject_near] [list $reject_far $reject_near]
spare buf [list A $reject_far Y $reject_mid]
set no_clear [new_net no_clear]
spare mux2 [list A1 $flag A2 $no_clear B1 $flag B2 $phase_n Y $kept]
set clear [new_net clear]
spare inv [list A $clear Y $no_clear]
set status_write_n [new_net status_write_n]
spare nor2 [list A $status_write_n B $no_write Y $clear]
# The write is decoded in two halves where their registers stand: the word
# bits at the west edge, about 230 um from the clear's gate, and the strobe,
# data bit and joint decode east of it. An AO22 with its B inputs on the tie
# serves as AND2. The west half reaches the gate through a buffer beside it
# and one midway, and the gate stands east of the clear (on run 034's base,
# a NAND2 of strobe and word bit 0 midway loaded write_word[0]'s INVx1 with
# 164 um, 0.71 ns of slew at SS, and the x1 gates east of the clear drove
# 46 to 74 um, up to 0.39 ns)
set word_high [new_net word_high]
set word_ok [new_net word_ok]
spare nand2 [list A $word_high B $word_ok Y $status_write_n] [list $no_write]
set word_low [new_net word_low]
set word_ok_near [new_net word_ok_near]
set word_ok_mid [new_net word_ok_mid]
spare nor2 [list A $word1 B $status_middle Y $word_low]
spare mux2 [list A1 $word0 A2 $word_low Y $word_ok_near]
spare buf [list A $word_ok_near Y $word_ok_mid] [list $word_ok_near $word_ok_near $word_ok_near]
spare buf [list A $word_ok_mid Y $word_ok]
set data_decode [new_net data_decode]
spare mux2 [list A1 $word2389 A2 $data3 Y $data_decode]
spare mux2 [list A1 $data_decode A2 $strobe0 Y $word_high]

# Read path: ctl_rdata[3] also loads the flag on a STATUS read
set rdata_next [register_pin "u_ctl_regs.ctl_rdata\[3\]" D]
set rdata_base [$rdata_next getNet]
set next [new_net rdata3_next]
move_pin $rdata_next $next
set flag_read [new_net flag_read]
spare mux2 [list A1 $rdata_base A2 $rdata_base B1 $flag_read B2 $control_run Y $next]
# The read decode stands about 90 um east of the flag: a buffer near its
# OR3 takes it over (the OR3 alone gave 0.47 ns of slew at SS on run 033's
# base)
set status_read_far [new_net status_read_far]
spare nor2 [list A $status_read_far B $flag_n Y $flag_read]
spare buf [list A $not_status_read Y $status_read_far] [list $not_status_read $not_status_read]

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
