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
set congestion $build_dir/reports/5_1_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion

set tap_net [[[ord::get_db_block] findBTerm clk] getNet]
set congested {}
if {[file exists $congestion]} {
  set channel [open $congestion]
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

# ----------------------------------------------------------------------------
# Tap net guide over the RAM band
# ----------------------------------------------------------------------------

# The detailed router keeps to the tap net's M4 jog over the macro and ends
# with a short to its obstruction that no iteration clears. The tap net's
# guides over the macros are replaced by one M5 column from the pin up to its
# first guide clear of the band, where an M4 guide joins the rest.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc over_macro {box} {
  foreach inst [[ord::get_db_block] getInsts] {
    set macro [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] &&
        [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}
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

set kept {}
foreach guide [$tap_net getGuides] {
  set box [$guide getBox]
  if {![over_macro $box]} {
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set landing_y ""
foreach entry $kept {
  set y [lindex $entry 3]
  if {$landing_y eq "" || $y < $landing_y} {
    set landing_y $y
  }
}

set pin_box [[lindex [[$block findBTerm [$tap_net getName]] getBPins] 0] getBBox]
set grid [$block getGCellGrid]
lassign [gcell_span [$grid getGridX] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] column_low column_high
lassign [gcell_span [$grid getGridY] [$pin_box yMin]] column_bottom unused
lassign [gcell_span [$grid getGridY] $landing_y] landing_low landing_high
set landing_left  $column_low
set landing_right $column_high
foreach entry $kept {
  lassign $entry layer via x_low y_low x_high y_high
  if {$y_low == $landing_low} {
    set landing_left  [expr {min($landing_left, $x_low)}]
    set landing_right [expr {max($landing_right, $x_high)}]
  }
}

$tap_net clearGuides
foreach entry $kept {
  lassign $entry layer via x_low y_low x_high y_high
  odb::dbGuide_create $tap_net $layer $via [odb::new_Rect $x_low $y_low $x_high $y_high] 0
}
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
odb::dbGuide_create $tap_net $m5 $m4 [odb::new_Rect $column_low $column_bottom $column_high $landing_high] 0
odb::dbGuide_create $tap_net $m4 $m4 [odb::new_Rect $landing_left $landing_low $landing_right $landing_high] 0
puts [format "tap net guide: M5 from %.2f to %.2f um at x %.2f" [expr {$column_bottom / double([$block getDbUnitsPerMicron])}] \
  [expr {$landing_high / double([$block getDbUnitsPerMicron])}] [expr {$column_low / double([$block getDbUnitsPerMicron])}]]

estimate_parasitics -global_routing
report_corner_slack groute $corners $figures
write_db $build_dir/5_1_grt.odb

if {$stop eq "global"} {
  exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

write_db $build_dir/5_route.odb
