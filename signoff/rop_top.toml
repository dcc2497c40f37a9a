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
