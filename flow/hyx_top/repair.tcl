# ============================================================================
# repair.tcl
# Top setup and hold repair on the built trees at SS and FF
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set corners   {SS FF}

source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/corners.tcl
source $flow_dir/$level/figures.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/figures.tcl

read_db $build_dir/4_1_tree.odb
read_top_views $corners
set_estimate_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]

set figures $build_dir/reports/4_cts_figures.txt

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC)
estimate_parasitics -placement
report_corner_slack budgets $corners $figures
report_link_hold budgets $corners $figures

# ----------------------------------------------------------------------------
# Scan enable tree and input buffers
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en at 0, which would leave its loads on one
# unbuffered net. The case is lifted while the net is buffered, and every
# input gets a buffer at its pin. The clock ports already drive a buffer.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs

# ----------------------------------------------------------------------------
# Lane output buffers at the arm's edge
# ----------------------------------------------------------------------------

# A lane output on an edge that faces the horizontal arm lies up to 45 um
# from the nearest row. The placer put its first buffer anywhere in the box
# of the net, 150 um from the pin, and the lane's output then drove 27.5 fF
# (scan_out of lane 3 missed setup by 29 ps, top-cts-2). Each lane output
# with a load in the top therefore gets a buffer in the row at the arm's
# edge level with its pin. Links from lane to lane keep their direct wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set arm_low ""
set arm_high ""
foreach row [$block getRows] {
  if {[string match BRANCH_ROW* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set arm_low  [expr {$arm_low eq "" ? [$box xMin] : min($arm_low, [$box xMin])}]
  set arm_high [expr {$arm_high eq "" ? [$box xMax] : max($arm_high, [$box xMax])}]
}
set edge_buffer [lindex [get_lib_cells */$lane_output_buffer] 0]
set edge_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set top_loads 0
    foreach load [$net getITerms] {
      if {![[[$load getInst] getMaster] isBlock]} {
        incr top_loads
      }
    }
    incr top_loads [llength [$net getBTerms]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set reach [expr {max($arm_low - $pin_x, $pin_x - $arm_high)}]
    if {$top_loads == 0 || $reach < $edge_reach * $dbu} {
      continue
    }
    set margin [expr {round(1.0 * $dbu)}]
    set x [expr {$pin_x < $arm_low ? $arm_low + $margin : $arm_high - $margin}]
    set name [format "lane_out_%d" $edge_count]
    insert_buffer -buffer_cell $edge_buffer -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    incr edge_count
  }
}
puts "lane output buffers at the arm's edge: $edge_count"

repair_design
read_constraints $::env(SDC)
estimate_parasitics -placement
report_corner_slack design $corners $figures

# ----------------------------------------------------------------------------
# Setup, then hold
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 50
estimate_parasitics -placement

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# The stream and sequence pins sit on the west and east edges, 147 um from
# the nearest row, and their input buffers start at the pins.
detailed_placement -max_displacement {200 50}
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# ----------------------------------------------------------------------------
# Figures and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slack cts $corners $figures
report_link_hold cts $corners $figures
set hold_share [report_hold_share cts hold $figures]
report_design_area
write_db $build_dir/4_cts.odb

if {$hold_share > $hold_share_max} {
  error [format "hold buffers take %.2f%% of cell area, over %.1f%%" $hold_share $hold_share_max]
}
