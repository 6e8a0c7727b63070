# ============================================================================
# report.tcl
# Extracted clock and slack figures of the routed top
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set corner    $::env(CORNER)
set database  [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "6_final.odb"}]

source $flow_dir/lib/stage.tcl

read_db $build_dir/$database
read_top_views $corner
set ::clock_tree_built 1
read_constraints $::env(SDC)

extract_routed ""

set figures $build_dir/reports/6_final_figures.txt
report_tree_arrivals [file rootname $database] $corner $figures
report_corner_slack [file rootname $database] $corner $figures
report_link_hold [file rootname $database] $corner $figures
