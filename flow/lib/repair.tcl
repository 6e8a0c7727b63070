# ============================================================================
# repair.tcl
# Setup and hold repair on the built tree at SS and FF
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set corners   {SS FF}

source $flow_dir/lib/stage.tcl

read_db $build_dir/4_1_tree.odb
$view_reader $corners
set_estimate_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock [join $repair_clock_layers -]

set figures $build_dir/reports/4_cts_figures.txt

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

# The SDC takes each port delay from the mean register arrival once the tree
# exists, so it is read after parasitics are in place.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC)
estimate_parasitics -placement
foreach report $slack_reports {
  $report budgets $corners $figures
}

# ----------------------------------------------------------------------------
# Scan enable tree and input buffers
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en at 0, so placement repair left its loads
# on one net (4,500 in the lane, 154 ns of slew at sign-off). The case is
# lifted while the net is buffered, and every input gets a buffer at its pin.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs

# Level steps before the design repair
set level_steps $flow_dir/$level/repair_steps.tcl
if {[file exists $level_steps]} {
  source $level_steps
}

repair_design
read_constraints $::env(SDC)
estimate_parasitics -placement
report_corner_slack design $corners $figures

# ----------------------------------------------------------------------------
# Setup, then hold
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 50
estimate_parasitics -placement

repair_hold $hold_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

legalize_placement
check_supplies {VDD VSS}

# ----------------------------------------------------------------------------
# Figures and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach report $slack_reports {
  $report cts $corners $figures
}
set hold_share [report_hold_share cts $figures]
report_design_area
write_db $build_dir/4_cts.odb

if {$hold_share > $hold_share_max} {
  error [format "hold buffers take %.2f%% of cell area, over %.1f%%" $hold_share $hold_share_max]
}
