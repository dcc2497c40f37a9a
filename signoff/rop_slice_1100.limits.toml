# Blend slice partition, 1100 MHz grade, placed four times in rop_top_1100

kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# POWER
[limits]
ir_drop_pct = 1.0                  # the slice's share of 3% per rail; the top has 2.0

[power]
macro_mw = { fakeregfile_128x64 = 4.0 }

# ROUTING
[routing]
top_layer = "M6"

# OUTLINE
# The released outline, 101.088 x 151.2 um, kept for the grade
[[goal]]
figure = "die_area_um2"
max = 15285
