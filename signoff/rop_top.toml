include = "signoff/rop_top.limits.toml"
design = "designs/rop_top.json"

[files]
synth = "build/rop_top/synth/rop_top.v"
def = "build/rop_top/pnr/6_final.def"
gds = "build/rop_top/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rop_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The hardened slice, by the views of its own flow
[[macro]]
name = "rop_slice"
lef = "build/rop_slice/views/rop_slice.lef"
gds = "build/rop_slice/pnr/6_final.gds"
lib = { slow = "build/rop_slice/views/rop_slice_SS.lib", typical = "build/rop_slice/views/rop_slice_TT.lib", fast = "build/rop_slice/views/rop_slice_FF.lib" }

# POWER SOURCES
# The bumps sit over the M9 straps, 40 um apart along x (one per strap pair)
# and 52 um apart along y, four rows over the 207 um height: each rail is fed
# at these points alone, not over every strap. VDD straps stand at 12.28 um
# plus 40 um steps, VSS straps at 9.08 um plus 40 um steps (the power grid of
# the layout flow).
[power]
sources.VDD = [
  ["M9", 12.28, 26.0], ["M9", 12.28, 78.0], ["M9", 12.28, 130.0], ["M9", 12.28, 182.0],
  ["M9", 52.28, 26.0], ["M9", 52.28, 78.0], ["M9", 52.28, 130.0], ["M9", 52.28, 182.0],
  ["M9", 92.28, 26.0], ["M9", 92.28, 78.0], ["M9", 92.28, 130.0], ["M9", 92.28, 182.0],
  ["M9", 132.28, 26.0], ["M9", 132.28, 78.0], ["M9", 132.28, 130.0], ["M9", 132.28, 182.0],
  ["M9", 172.28, 26.0], ["M9", 172.28, 78.0], ["M9", 172.28, 130.0], ["M9", 172.28, 182.0],
  ["M9", 212.28, 26.0], ["M9", 212.28, 78.0], ["M9", 212.28, 130.0], ["M9", 212.28, 182.0],
  ["M9", 252.28, 26.0], ["M9", 252.28, 78.0], ["M9", 252.28, 130.0], ["M9", 252.28, 182.0],
  ["M9", 292.28, 26.0], ["M9", 292.28, 78.0], ["M9", 292.28, 130.0], ["M9", 292.28, 182.0],
  ["M9", 332.28, 26.0], ["M9", 332.28, 78.0], ["M9", 332.28, 130.0], ["M9", 332.28, 182.0],
  ["M9", 372.28, 26.0], ["M9", 372.28, 78.0], ["M9", 372.28, 130.0], ["M9", 372.28, 182.0],
  ["M9", 412.28, 26.0], ["M9", 412.28, 78.0], ["M9", 412.28, 130.0], ["M9", 412.28, 182.0],
  ["M9", 452.28, 26.0], ["M9", 452.28, 78.0], ["M9", 452.28, 130.0], ["M9", 452.28, 182.0],
  ["M9", 492.28, 26.0], ["M9", 492.28, 78.0], ["M9", 492.28, 130.0], ["M9", 492.28, 182.0],
]
sources.VSS = [
  ["M9", 9.08, 26.0], ["M9", 9.08, 78.0], ["M9", 9.08, 130.0], ["M9", 9.08, 182.0],
  ["M9", 49.08, 26.0], ["M9", 49.08, 78.0], ["M9", 49.08, 130.0], ["M9", 49.08, 182.0],
  ["M9", 89.08, 26.0], ["M9", 89.08, 78.0], ["M9", 89.08, 130.0], ["M9", 89.08, 182.0],
  ["M9", 129.08, 26.0], ["M9", 129.08, 78.0], ["M9", 129.08, 130.0], ["M9", 129.08, 182.0],
  ["M9", 169.08, 26.0], ["M9", 169.08, 78.0], ["M9", 169.08, 130.0], ["M9", 169.08, 182.0],
  ["M9", 209.08, 26.0], ["M9", 209.08, 78.0], ["M9", 209.08, 130.0], ["M9", 209.08, 182.0],
  ["M9", 249.08, 26.0], ["M9", 249.08, 78.0], ["M9", 249.08, 130.0], ["M9", 249.08, 182.0],
  ["M9", 289.08, 26.0], ["M9", 289.08, 78.0], ["M9", 289.08, 130.0], ["M9", 289.08, 182.0],
  ["M9", 329.08, 26.0], ["M9", 329.08, 78.0], ["M9", 329.08, 130.0], ["M9", 329.08, 182.0],
  ["M9", 369.08, 26.0], ["M9", 369.08, 78.0], ["M9", 369.08, 130.0], ["M9", 369.08, 182.0],
  ["M9", 409.08, 26.0], ["M9", 409.08, 78.0], ["M9", 409.08, 130.0], ["M9", 409.08, 182.0],
  ["M9", 449.08, 26.0], ["M9", 449.08, 78.0], ["M9", 449.08, 130.0], ["M9", 449.08, 182.0],
  ["M9", 489.08, 26.0], ["M9", 489.08, 78.0], ["M9", 489.08, 130.0], ["M9", 489.08, 182.0],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# RESETS
# In test mode both synchronizers pass their pins straight through
[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "scan_mode takes both resets straight from their pins, so that scan controls them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, into its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
modes = ["func"]
reason = "control reset pin, asynchronous, into its two-stage synchronizer on ctl_clk"

# COVERAGE
[[coverage.exclude]]
module = "rop_slice_sequencer"
text = ["default: begin"]
reason = "the state register holds only the five codes that the case names, so no input reaches the default arm"
