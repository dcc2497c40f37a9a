# FILL REJECT CLEAR
# The flag takes a control write's clear only in a core cycle with ctl_phase
# high, which comes two clk cycles after the control registers change it.
# The status unit's assertion reject_clear_two_cycles checks that the clear's
# ctl_clk terms change only in cycles with ctl_phase low. Every path from
# ctl_clk into the flag's D pin carries that clear, so those paths have two
# clk cycles for setup, and hold is checked at the launching edge. The
# release of a held write by core_run starts on clk and keeps one cycle. The
# pin is found from the respin's net into it.
set reject_flag_d [get_pins -of_objects [get_nets respin_flag_next] -filter "direction == input"]
set_multicycle_path -setup 2 -from [get_clocks ctl_clk] -to $reject_flag_d
set_multicycle_path -hold 1 -from [get_clocks ctl_clk] -to $reject_flag_d
