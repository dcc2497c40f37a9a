# Render output block top with four blend slices, 1100 MHz grade

kind = "block"
kit = "asap7"
cells = 36000                      # as the release: the planned 18,000 doubled, 52,607 in release 1.0.1

# CLOCKS
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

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

# PORTS
[[timing.port]]
name = "ctl_phase"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "quad_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# POWER
[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; each slice has 1.0

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 4.0 }

# ROUTING
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "hit_throughput_per_lane"
value = "bench_hit_pixels_per_clock / bench_blend_lanes"
min = 0.98

[[goal]]
figure = "bench_l2_bytes_per_clock"
min = 60.8                         # 95% of 64 bytes per clock, both directions, incompressible tiles

# OUTLINE
# The released outline, 536.544 x 207.36 um, kept for the grade so that it drops into the same floorplan
[[goal]]
figure = "die_area_um2"
max = 111259
