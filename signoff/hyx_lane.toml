# ============================================================================
# hyx_lane.toml
# Sign-off configuration of the lane partition
# ============================================================================
include = "signoff/hyx_lane.limits.toml"
design  = "designs/hyx_lane.json"

[files]
synth = "build/hyx_lane/1_synth.v"
odb   = "build/hyx_lane/6_final.odb"
gds   = "build/hyx_lane/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hyx_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hyx_lane_shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Top macros, for the bench that tests the lane in place
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the partition reset is asynchronous and enters a two-flop synchronizer"
