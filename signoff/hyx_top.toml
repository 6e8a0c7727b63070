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

# The lanes' rst_n pins lead to each lane's own two-flop synchronizer, which
# the lane's sign-off run judges; the top sees the lane as its timing view.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_lane0.rst_n", "u_lane1.rst_n", "u_lane2.rst_n", "u_lane3.rst_n"]
modes  = ["func"]
reason = "each lane synchronizes rst_n in its own hyx_sync (u_reset_sync), judged by the crossings check of the lane's run"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asynchronous and enters two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cmd_ack", "u_regs.cmd_req", "u_regs.snap_ack", "u_regs.snap_req", "u_regs.ctrl"]
modes  = ["func"]
reason = "toggle handshakes of the command and snapshot transfers, and the two control bits written by the host, each into a two-flop hyx_sync"

[[crossing]]
scheme = "reset"
from   = ["u_regs.hreset_cross"]
modes  = ["func"]
reason = "the registered host reset enters the core domain only through the two-flop u_hrst_c"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_blocks", "u_regs.hold_frame_errors", "u_regs.hold_sequences", "u_regs.hold_recoded", "u_regs.hold_rescan", "u_regs.hold_cycles"]
modes  = ["func"]
reason = "the core holds the snapshot still while its request toggle is open; the host loads it only when the synchronized request (u_snap_req_h) differs from its acknowledge"

# Structure
[[allow]]
what   = "constant_output"
names  = ["hreadyout", "hresp", "m_seq_data[50]", "m_seq_data[51]", "m_seq_data[52]", "m_seq_data[53]", "m_seq_data[54]", "m_seq_data[55]", "m_seq_data[56]", "m_seq_data[57]", "m_seq_data[58]", "m_seq_data[59]", "m_seq_data[60]", "m_seq_data[61]", "m_seq_data[62]", "m_seq_data[63]"]
reason = "the register file answers every transfer in one cycle with OKAY (interface.rst, section 1), and bits 63:50 of a sequence word are reserved as zero (interface.rst, section 2)"

[[allow]]
what   = "unread_input"
names  = ["hsize", "haddr[0]", "haddr[1]", "htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the registers are 32-bit words decoded from haddr[11:2], a transfer is told by htrans[1] alone, and the writable fields are CTRL[1:0] and CMD[0] (interface.rst, section 4.1)"
