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

# Port budgets of the partition, derived in doc/timing.rst
# Segment input and ready from top registers
[[timing.port]]
name      = ["seg_*", "seq_ready"]
modes     = ["func"]
input_ns  = [-0.03, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Link input and clock enable
[[timing.port]]
name      = ["link_in_*", "clk_en"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Link output across the channel
[[timing.port]]
name      = ["link_out_*"]
modes     = ["func"]
output_ns = [-0.05, 0.70]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 20.0

# Sequence output and status
[[timing.port]]
name      = ["seq_valid", "seq_data*", "lane_busy"]
modes     = ["func"]
output_ns = [-0.05, 0.70]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Scan output through the top's feed-through
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Any other port in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10.0

# Scan shift, inputs from top registers
[[timing.port]]
name      = ["seg_*", "seq_ready"]
modes     = ["shift"]
input_ns  = [-0.03, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Scan shift, outputs that face another branch
[[timing.port]]
name      = ["link_out_*"]
modes     = ["shift"]
output_ns = [-0.05, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 20.0

[[timing.port]]
name      = ["seq_valid", "seq_data*", "lane_busy"]
modes     = ["shift"]
output_ns = [-0.05, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Any other port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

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
