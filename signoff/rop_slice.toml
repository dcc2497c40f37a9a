include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"

[files]
synth = "build/rop_slice/synth/rop_slice.v"
def = "build/rop_slice/pnr/6_final.def"
gds = "build/rop_slice/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rop_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice_shift.sdc"]

# PORTS
# Every slice port is a register at both ends, and the top's register near the
# slice edge takes 300 ps of the cycle outside the port.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Memories of the top, which the bench around this slice also simulates
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["bs_ctrl[11]", "bs_ctrl[23]", "bs_ctrl[30]"]
reason = "blend-control bits that the blend does not use and the slice does not store (Specification, Tile cache and blend states)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
