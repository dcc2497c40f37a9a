# FLOORPLAN
# The core is built around the four slices in a row. A 10 um channel lies
# west of slice 0 for the control port and scan pins, 10 um channels between
# the slices and before the codec column, a south strip for the distributor and
# a north strip for the fill, eviction and control buses and the L2 port.
set core_margin 1.08            ;# die edge to core, four rows
set die_step_x 0.432
set die_step_y 2.16
set channel_width 10.0          ;# the specification's widest channel
set codec_width 45.0
set south_strip 18.0            ;# about 500 quad wires across the distributor
set north_strip 34.0            ;# about 600 bus wires against 1,300 tracks on M4 and M6
set slice_master rop_slice
set slice_count 4
set core_aspect_target 2.5      ;# width over height

# MACROS
# The metadata ways stand stacked on the east edge, pins facing west into the
# codec logic. The encoder banks stand beside them at the column's west side,
# mirrored so that their pins face east into the same logic.
set meta_master fakeram_256x64
set encoder_master fakeregfile_64x64
set macro_halo 2.0

# PINS
set pin_edges {
  bottom {quad_ clk}
  top    {l2_}
  left   {ctl_ rst_n scan_}
}
# The quad pins group along the middle of the south edge, and the clock
# enters at its centre.
set pin_spans {
  quad_ {bottom 0.25 0.75}
}
set clock_port clk
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER
set power_pin_layer M9

# ROUTING
# Over the slices only M7 is free, so every horizontal bus runs in the strips.
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.45

# SPARES
set spare_square 20.0
set spare_share 0.02
# ctl_clk spares go into the squares that hold ctl_clk registers and their neighbours
set spare_clock_pins {u_clock_divider.u_gate.u_icg/GCLK}

# SCAN
set scan_chains 8

# CHECKS
# Utilization counts the slices as macros
set utilization_band {0.0 0.70}
set aspect_tolerance 0.10
