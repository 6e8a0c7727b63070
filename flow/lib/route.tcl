# ============================================================================
# route.tcl
# Routing stage: global route, then detailed route
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set corners   {SS FF}

# A level that routes each step in a session of its own names the step in
# ROUTE_STEP (tree, global or detail). Otherwise global and detailed route
# share one session, which STOP_AFTER=global ends after global route.
set step      [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "all"}]
set stop      [expr {[info exists ::env(STOP_AFTER)] ? $::env(STOP_AFTER) : "detail"}]

source $flow_dir/lib/stage.tcl

# ----------------------------------------------------------------------------
# Detailed route on the saved guides
# ----------------------------------------------------------------------------

if {$step eq "detail"} {
  read_db $build_dir/5_1_grt.odb
  detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1
  write_db $build_dir/5_route.odb
  exit
}

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------

read_db $build_dir/4_cts.odb
$view_reader $corners
set_estimate_rc
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $dont_use_cells

set figures    $build_dir/reports/5_route_figures.txt
set congestion $build_dir/reports/5_1_congestion.rpt
if {$step ne "tree"} {
  file delete $figures
}

# ----------------------------------------------------------------------------
# Level guides
# ----------------------------------------------------------------------------

# The level's route_steps.tcl lists the nets whose guides it draws itself
# (guided_nets) and defines draw_guides, which puts them in place after the
# repair. A level with a tree pass runs it there and ends the session.
source $flow_dir/$level/route_steps.tcl
if {$step eq "tree"} {
  error "route: $level has no tree pass"
}

# Overflow is read net by net. Overflow on the guided nets is allowed, and
# more than overflow_limit gcells on other nets stops the run before
# detailed routing is spent on it.
proc check_overflow {report} {
  set congested {}
  if {[file exists $report]} {
    set channel [open $report]
    foreach {match net} [regexp -all -inline -line {srcs: net:(\S+)} [read $channel]] {
      dict incr congested $net
    }
    close $channel
  }
  set guided_names [lmap net $::guided_nets {$net getName}]
  set others 0
  dict for {net count} $congested {
    puts "global route overflow: $net in $count gcells"
    if {$net ni $guided_names} {
      incr others $count
    }
  }
  puts "global route overflow outside the guided nets: $others gcells"
  if {$others > $::overflow_limit} {
    error "global route overflows in $others gcells, over $::overflow_limit"
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
file delete $congestion
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion
check_overflow $congestion

estimate_parasitics -global_routing
foreach report $slack_reports {
  $report groute $corners $figures
}

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

# With route_repair incremental, the repair runs only where a corner misses,
# inside an incremental global route, so that the estimate follows every net
# that it changes. With route_repair full, it always runs, and the design is
# then routed again in full. A level whose ECO takes every hold buffer out
# again sets route_hold_repair to 0: the stage then repairs setup alone,
# since inside an incremental global route each hold buffer reroutes its
# nets before the next one, and the top's 651 hold endpoints held that
# repair for over 100 minutes (release-top-build-5).
set incremental [expr {$route_repair eq "incremental"}]
set repair [expr {!$incremental}]
if {$incremental} {
  foreach corner $corners {
    if {[sta::worst_slack -scene $corner -max] < 0} {
      set repair 1
    }
    if {$route_hold_repair && [sta::worst_slack -scene $corner -min] < 0} {
      set repair 1
    }
  }
}
if {$repair} {
  if {$incremental} {
    global_route -start_incremental
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
  if {$route_hold_repair} {
    repair_hold $hold_margin
  }
  legalize_placement
  if {$incremental} {
    file delete $congestion
    global_route -end_incremental -congestion_report_file $congestion
  } else {
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion
  }
  check_overflow $congestion
}

# Guides of the level's own nets
draw_guides

estimate_parasitics -global_routing
foreach report $slack_reports {
  $report grepair $corners $figures
}
report_hold_share grepair $figures
write_db $build_dir/5_1_grt.odb

if {$step eq "global" || $stop eq "global"} {
  exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

write_db $build_dir/5_route.odb
