# ============================================================================
# route.tcl
# Routing stage: global route, then detailed route
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set stop      [expr {[info exists ::env(STOP_AFTER)] ? $::env(STOP_AFTER) : "detail"}]
set corners   {SS FF}

source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/figures.tcl

read_db $build_dir/4_cts.odb
read_corner_views $corners
set_estimate_rc
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $dont_use_cells

set figures $build_dir/reports/5_route_figures.txt
file delete $figures

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# The tap pin lies over the RAM band, whose M4 belongs to the macros, and the
# global router jogs the tap net on that M4 beside the pin. Overflow is
# therefore allowed and then read net by net. Overflow on any other net
# stops the run before detailed routing is spent on it.
proc check_overflow {report tap_net} {
  set congested {}
  if {[file exists $report]} {
    set channel [open $report]
    foreach {match net} [regexp -all -inline -line {srcs: net:(\S+)} [read $channel]] {
      dict incr congested $net
    }
    close $channel
  }
  dict for {net count} $congested {
    puts "global route overflow: $net in $count gcells"
  }
  if {[llength [lsearch -all -inline -not [dict keys $congested] [$tap_net getName]]] > 0} {
    error "global route overflows on signal nets"
  }
}

set tap_net [[[ord::get_db_block] findBTerm clk] getNet]
set congestion $build_dir/reports/5_1_congestion.rpt
file delete $congestion
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion
check_overflow $congestion $tap_net

estimate_parasitics -global_routing
report_corner_slack groute $corners $figures

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

# Incremental global routing stops on the tap net's overflow (GRT-0232), so
# the design is routed again in full after the repair.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion
check_overflow $congestion $tap_net

# ----------------------------------------------------------------------------
# Tap net guide over the RAM band
# ----------------------------------------------------------------------------

# The global router leaves the tap pin on the macros' M4, and the detailed
# router then ends with shorts to the macro obstruction that no iteration
# clears. The tap net's guides are therefore drawn here: an M5 column from
# the pin up to the first gcell row clear of the macros, and M1 to M4 over
# the box that holds the column's top and every load of the net.
proc over_macro {x_low y_low x_high y_high} {
  foreach inst [[ord::get_db_block] getInsts] {
    set macro [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $x_low < [$macro xMax] && [$macro xMin] < $x_high &&
        $y_low < [$macro yMax] && [$macro yMin] < $y_high} {
      return 1
    }
  }
  return 0
}

# Returns the gcell lines either side of value.
proc gcell_span {lines value} {
  set low [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} {
      return [list $low $line]
    }
    set low $line
  }
  return [list $low $value]
}

proc draw_tap_guides {tap_net} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set grid  [$block getGCellGrid]
  set rows  [$grid getGridY]

  set pin_box [[lindex [[$block findBTerm [$tap_net getName]] getBPins] 0] getBBox]
  lassign [gcell_span [$grid getGridX] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] column_low column_high
  lassign [gcell_span $rows [$pin_box yMin]] column_bottom row_high
  set column_top $row_high
  foreach {row_low row_high} [concat {*}[lmap low [lrange $rows 0 end-1] high [lrange $rows 1 end] {list $low $high}]] {
    if {$row_low < $column_bottom} {
      continue
    }
    set column_top $row_high
    if {![over_macro $column_low $row_low $column_high $row_high]} {
      break
    }
  }

  set x_low  $column_low
  set x_high $column_high
  set y_low  [expr {$column_top - ($column_high - $column_low)}]
  set y_high $column_top
  foreach iterm [$tap_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lassign [gcell_span [$grid getGridX] $x] cell_low cell_high
    lassign [gcell_span $rows $y] row_low row_high
    set x_low  [expr {min($x_low, $cell_low)}]
    set x_high [expr {max($x_high, $cell_high)}]
    set y_low  [expr {min($y_low, $row_low)}]
    set y_high [expr {max($y_high, $row_high)}]
  }

  $tap_net clearGuides
  set m4 [$tech findLayer M4]
  odb::dbGuide_create $tap_net [$tech findLayer M5] $m4 \
    [odb::new_Rect $column_low $column_bottom $column_high $column_top] 0
  foreach layer {M1 M2 M3 M4} {
    set tech_layer [$tech findLayer $layer]
    odb::dbGuide_create $tap_net $tech_layer $tech_layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "tap net guide: M5 from %.2f to %.2f um, loads in %.2f %.2f %.2f %.2f um" \
    [expr {$column_bottom / double($dbu)}] [expr {$column_top / double($dbu)}] \
    [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
    [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}]]
}

draw_tap_guides $tap_net

estimate_parasitics -global_routing
report_corner_slack grepair $corners $figures
report_hold_share grepair hold $figures
write_db $build_dir/5_1_grt.odb

if {$stop eq "global"} {
  exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

write_db $build_dir/5_route.odb
