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
