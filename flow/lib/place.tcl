# ============================================================================
# place.tcl
# Placement stage: global placement, scan stitch, repair, legalization
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set stop      [expr {[info exists ::env(STOP_AFTER)] ? $::env(STOP_AFTER) : "detail"}]

source $flow_dir/$level/setup.tcl
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl

read_db $build_dir/2_floorplan.odb
set_parasitics_model
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

stitch_scan_chains $scan_domains $scan_chain_limit $build_dir/reports/scan_chains.txt
global_connect

check_constraints $build_dir/reports/check_setup.txt
check_macros
check_supplies {VDD VSS} floorplan
estimate_parasitics -placement
report_stage_timing gplace $build_dir/reports/3_gplace_timing.txt 5
write_db $build_dir/3_1_gplace.odb

if {$stop eq "global"} {
  exit
}

# ----------------------------------------------------------------------------
# Repair at SS
# ----------------------------------------------------------------------------

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes 50 -repair_tns 100

# ----------------------------------------------------------------------------
# Legalization and reports
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_stage_timing place $build_dir/reports/3_place_timing.txt 5
report_vt_share $build_dir/reports/3_place_vt.txt
report_design_area
write_db $build_dir/3_place.odb
