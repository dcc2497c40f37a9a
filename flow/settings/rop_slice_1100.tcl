# 1100 MHZ GRADE
# Read after rop_slice.tcl when GRADE is 1100: the grade's changes to the
# release's settings. Everything else is the release's.

# FLOORPLAN
# The release's outline (Specification, Speed grade 1100 MHz), not one sized
# from the grade's netlist
set die_outline {101.088 151.2}

# The grade's functional constraints, at a clk period of 909 ps
set constraints_dir [file normalize [file join $flow_dir .. constraints grade1100]]

# SLVT cells share the footprints of RVT and LVT ones, so repair may swap
# them in place on the paths that need them (Specification, Speed grade
# 1100 MHz: within 28% of cells)
set flavours {R L SL}

# REPAIR
# Hold repair pads only the ends that miss their margin (the grade's repair
# options), so these margins are all that is kept in hand. Flat timing at
# the top reads the slice's hold 4 to 6 ps worse than the slice alone, and
# the sign-off read 1.3 ps under the flow's final figure (run 027).
set hold_margin 14
set eco_hold_margin 12

# CLOCK TREE
# SLVT buffers, as at the top: with an LVT tree here and an SLVT tree there
# the two scaled apart across corners, and at FF the slices' registers stood
# about 40 ps ahead of the top's, so that flat timing missed hold at the
# top's inputs by 8 ps (run 027).
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
