# The 1100 MHz grade's options: the release's, and hold repair that pads
# only the ends that miss their margin. Without -hold_missed_only the repair
# also padded ends that already met it, and such chains stood at the D pins
# of setup-critical paths (run 023).
source [file join [file dirname [file normalize [info script]]] layout_options.tcl]
dict set layout_tool_options hold_repair {-hold_missed_only}
