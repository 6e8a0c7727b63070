# ============================================================================
# route.tcl
# Top routing: H-tree guides, global and detailed route
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set step      [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
set corners   {SS FF}

source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/corners.tcl
source $flow_dir/$level/figures.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/figures.tcl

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
read_top_views $corners
set_estimate_rc
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set figures $build_dir/reports/5_route_figures.txt
set congestion $build_dir/reports/5_1_congestion.rpt
if {$step eq "global"} {
  file delete $figures
}

# Overflow is read net by net. The H-tree nets get their own guides below,
# so only overflow on other nets counts, and more of it than the limit
# stops the run before detailed routing is spent on it.
proc check_overflow {report} {
  set congested {}
  if {[file exists $report]} {
    set channel [open $report]
    foreach {match net} [regexp -all -inline -line {srcs: net:(\S+)} [read $channel]] {
      dict incr congested $net
    }
    close $channel
  }
  set htree_names [lmap net $::htree_nets {$net getName}]
  set others 0
  dict for {net count} $congested {
    puts "global route overflow: $net in $count gcells"
    if {$net ni $htree_names} {
      incr others $count
    }
  }
  puts "global route overflow outside the H-tree: $others gcells"
  if {$others > $::overflow_limit} {
    error "global route overflows in $others gcells, over $::overflow_limit"
  }
}

# ----------------------------------------------------------------------------
# H-tree guides
# ----------------------------------------------------------------------------

# The H-tree nets carry the tree's rule, and their loads are H-tree buffers
# or lane taps.
set tree_rule [$block findNonDefaultRule $tree_ndr]
set htree_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $tree_rule} {
    lappend htree_nets $net
  }
}
if {[llength $htree_nets] == 0} {
  error "route: no net carries the H-tree rule $tree_ndr"
}
puts "H-tree nets: [join [lmap net $htree_nets {$net getName}] {, }]"
set guide_file $build_dir/5_0_htree_guides.txt

# The tree step routes the H-tree nets alone, with the clock layers set to
# M6 and M7, so that the global router takes the trunk and taps up M7 and
# the branches along M6. Every other net is made special for the pass, which
# the global router skips. The guides are written out and the session ends:
# a second full global route in one session left about 1,000 pins without
# a route in the parasitic estimate (EST-0026, top-grt-1).
if {$step eq "tree"} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] eq $tree_rule} {
      continue
    }
    $net setSpecial
    lappend held $net
  }
  puts "nets held out of the tree pass: [llength $held]"
  set_routing_layers -signal $min_layer-$max_layer -clock $horizontal_layer-$vertical_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
  global_route -congestion_iterations 5 -allow_congestion -verbose
  set channel [open $guide_file w]
  foreach net $htree_nets {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      error "route: the tree pass gave [$net getName] no guide"
    }
    foreach guide $guides {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      puts $channel [list [$net getName] [[$guide getLayer] getName] \
        [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set layers [lsort -unique [lmap guide $guides {[$guide getLayer] getName}]]
    puts "H-tree net [$net getName]: [llength $guides] guides on [join $layers {, }]"
  }
  close $channel
  exit
}

# The global step reads the tree pass's guides back, and every H-tree net
# must have some.
set htree_guides {}
set channel [open $guide_file]
foreach line [split [string trim [read $channel]] "\n"] {
  if {[llength $line] != 7} {
    error "route: unparsed guide line: $line"
  }
  lassign $line name layer via_layer x_low y_low x_high y_high
  dict lappend htree_guides $name [list $layer $via_layer $x_low $y_low $x_high $y_high]
}
close $channel
foreach net $htree_nets {
  if {![dict exists $htree_guides [$net getName]]} {
    error "route: no saved guide for H-tree net [$net getName]"
  }
}

proc restore_htree_guides {} {
  set tech [ord::get_db_tech]
  foreach net $::htree_nets {
    $net clearGuides
    foreach guide [dict get $::htree_guides [$net getName]] {
      lassign $guide layer via_layer x_low y_low x_high y_high
      set via [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
      odb::dbGuide_create $net [$tech findLayer $layer] $via [odb::new_Rect $x_low $y_low $x_high $y_high] 0
    }
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The H-tree nets' rule is lifted while the rest is routed, since their
# routes here are replaced and their wide wires on M2 to M5 kept the router
# in its congestion iterations (10 minutes for one gcell).
foreach net $htree_nets {
  $net setNonDefaultRule NULL
}
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
file delete $congestion
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion
check_overflow $congestion

estimate_parasitics -global_routing
report_corner_slack groute $corners $figures
report_link_hold groute $corners $figures

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

# Repair runs only where a corner misses, inside an incremental global
# route, so that the estimate follows every net that it changes.
set missed 0
foreach corner $corners {
  if {[sta::worst_slack -scene $corner -max] < 0 || [sta::worst_slack -scene $corner -min] < 0} {
    set missed 1
  }
}
if {$missed} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  set_dont_use $hold_cells
  detailed_placement -max_displacement {200 50}
  check_placement -verbose
  global_connect
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  check_overflow $congestion
}

restore_htree_guides
foreach net $htree_nets {
  $net setNonDefaultRule $tree_rule
}

estimate_parasitics -global_routing
report_corner_slack grepair $corners $figures
report_link_hold grepair $corners $figures
report_hold_share grepair hold $figures
write_db $build_dir/5_1_grt.odb
