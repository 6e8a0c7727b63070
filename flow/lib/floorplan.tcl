# ============================================================================
# floorplan.tcl
# Floorplan stage: outline, macros, grid, pins and scan swap
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)

source $flow_dir/$level/setup.tcl
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/scan.tcl

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

read_verilog $build_dir/1_synth.v
link_design $design
set_parasitics_model
read_constraints $::env(SDC)

# ----------------------------------------------------------------------------
# Outline, macros, grid and pins
# ----------------------------------------------------------------------------

source $flow_dir/$design/floorplan.tcl
global_connect

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

remove_constant_gates
swap_scan_flops
connect_gate_enables
global_connect

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

check_macros
check_supplies {VDD VSS}
report_design_area
write_db $build_dir/2_floorplan.odb
