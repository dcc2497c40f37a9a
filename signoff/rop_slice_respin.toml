include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice_respin.json"

[files]
synth = "build/rop_slice_respin/synth/rop_slice.v"
def = "build/rop_slice_respin/pnr/6_final.def"
gds = "build/rop_slice_respin/pnr/6_final.gds"

# REVISION A
# A metal-only change: every cell, port and M1 shape stays where the base had
# it. The check counts a via onto an M1 pin as an M1 shape too. The nets that
# the change makes, cuts or taps (respin_*) and the spares' tie nets reach
# spare pins through new vias, whose M1 enclosures the respin stage holds
# inside the pins. Each name of the list must match a change.
[frozen]
start = "build/rop_slice/pnr/6_final.def"
keep = ["placement", "base_layers", "ports", "pins", "outline"]
layers = ["M1"]
except = ["respin_*", "spare_*_low", "_31346_"]
reason = "revision B rewires spare cells on V1 and M2 to M6 alone; the vias of its own nets and of the spares' tie nets land inside M1 pins, and _31346_, the mod 4 term, which gives its pin on the ready term's AO21 to the change, loses the via on that pin, whose M1 enclosure lies inside the pin; so the M1 mask is revision A's (make layers-rop_slice: M1 XOR empty)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
