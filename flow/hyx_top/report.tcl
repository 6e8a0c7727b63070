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

# The extracted wires reach the timer only through a SPEF; without it the
# figures were those of unannotated wires (taps at 129.5 ps at SS on the
# release build, where the sign-off run reads about 300 ps).
set corners $corner
set spef $build_dir/[file rootname $database]_report_$corner.spef
read_db $build_dir/$database
extract_routed $spef
read_top_views $corner
read_constraints_routed $spef

set figures $build_dir/reports/6_final_figures.txt
report_tree_arrivals [file rootname $database] $corner $figures
report_corner_slack [file rootname $database] $corner $figures
report_link_hold [file rootname $database] $corner $figures
