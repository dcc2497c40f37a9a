# FLOORPLAN
# The core is sized from the netlist after the scan swap: cells, spares and
# taps plus the eight banks fill 53% of it, at a height of 1.5 times the width.
set core_utilization 0.53
set core_aspect 1.5             ;# height over width
set core_margin 1.08            ;# die edge to core, four rows
set die_step_x 0.432            ;# sites and M4/M5 tracks line up at the top's slice origins
set die_step_y 2.16             ;# rows and M4 tracks likewise

# MACROS
# Two columns of four banks on the west and east edges, pins facing the
# centre, with bank b beside bank b + 4 so that one quad's two banks face each
# other across the datapath.
set bank_master fakeregfile_128x64
set bank_columns {west {0 1 2 3} east {4 5 6 7}}
set bank_orient {west MY east R0}
set macro_halo 2.0              ;# rows kept clear around every macro

# PINS
# Each edge takes the ports whose names begin with one of its prefixes.
set pin_edges {
  bottom {quad_ clk rst_n scan_en}
  top    {miss_ evict_ fill_ bs_ flush_ busy}
}
# Scan ports sit at the ends of the south edge, just inside the bank columns,
# so that the top joins the slices' chains through the south strip.
set pin_spans {
  scan_in  {bottom 0.10 0.22}
  scan_out {bottom 0.78 0.90}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER
set power_pin_layer M6

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.62

# SPARES
set spare_square 20.0
set spare_share 0.02            ;# of the placed cell area
set spare_clock_pins {}         ;# clk only: spares follow the clock port's net

# SCAN
set scan_chains 8

# CHECKS
set utilization_counts core     ;# cells and macros over the core, as sign-off counts it
set utilization_band {0.50 0.56}
set aspect_tolerance 0.05
