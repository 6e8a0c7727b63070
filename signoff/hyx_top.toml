# ============================================================================
# hyx_top.toml
# Sign-off configuration of the top level
# ============================================================================
# The feed points are generated from the floorplan by scripts/power_sources.tcl
# (make top-sources).
include  = ["signoff/hyx_top.limits.toml", "signoff/hyx_top_sources.toml"]
design   = "designs/hyx_top.json"
patience = 4

[files]
synth = "build/hyx_top/1_synth.v"
odb   = "build/hyx_top/6_final.odb"
gds   = "build/hyx_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hyx_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hyx_top_shift.sdc"]

# Hardened lane
[[macro]]
name = "hyx_lane"
lef  = "build/hyx_lane/hyx_lane.lef"
gds  = "build/hyx_lane/6_final.gds"
lib  = { slow = "build/hyx_lane/hyx_lane_SS.lib", typical = "build/hyx_lane/hyx_lane_TT.lib", fast = "build/hyx_lane/hyx_lane_FF.lib" }

# Kit macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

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
reason = "the core reset is asynchronous and enters two-flop synchronizers"
