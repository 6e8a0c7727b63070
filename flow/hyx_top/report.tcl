# ============================================================================
# report.tcl
# Extracted clock and slack figures of the routed top
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set corner    $::env(CORNER)
set database  [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "6_final.odb"}]

source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/corners.tcl
source $flow_dir/$level/figures.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/figures.tcl

read_db $build_dir/$database
read_top_views $corner
set ::clock_tree_built 1
read_constraints $::env(SDC)

# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set figures $build_dir/reports/6_final_figures.txt
report_tree_arrivals [file rootname $database] $corner $figures
report_corner_slack [file rootname $database] $corner $figures
report_link_hold [file rootname $database] $corner $figures
