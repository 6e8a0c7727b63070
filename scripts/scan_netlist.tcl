# ============================================================================
# scan_netlist.tcl
# Verilog netlist of a placed database for scan shift
# ============================================================================

read_db $::env(SCAN_DB)

# Physical-only cells have no model and no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
