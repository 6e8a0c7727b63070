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
# Lane output buffers beside the pins
# ----------------------------------------------------------------------------

# The placer puts a lane output's first buffer anywhere in the box of its
# net: one stood 150 um from its pin, and the lane's output then drove
# 27.5 fF (scan_out of lane 3 missed setup by 29 ps, top-cts-2). Each lane
# output whose nearest load in the top is more than edge_reach um away
# therefore gets a buffer on the row point nearest to its pin. Links from
# lane to lane keep their direct wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_boxes [lmap row [$block getRows] {$row getBBox}]
proc nearest_row_point {x y} {
  set best ""
  foreach box $::row_boxes {
    set px [expr {max([$box xMin], min($x, [$box xMax]))}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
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
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set nearest [expr {$nearest eq "" ? $distance : min($nearest, $distance)}]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set nearest [expr {$nearest eq "" ? $distance : min($nearest, $distance)}]
    }
    if {$nearest eq "" || $nearest < $edge_reach * $dbu} {
      continue
    }
    lassign [nearest_row_point $pin_x $pin_y] x y
    set name [format "lane_out_%d" $edge_count]
    insert_buffer -buffer_cell $edge_buffer -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    incr edge_count
  }
}
puts "lane output buffers beside the pins: $edge_count"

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
