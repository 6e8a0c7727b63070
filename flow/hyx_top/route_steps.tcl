# ============================================================================
# route_steps.tcl
# Top H-tree pass and guides
# ============================================================================

# The H-tree nets carry the tree's rule, and their loads are H-tree buffers
# or lane taps.
set block [ord::get_db_block]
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
set guided_nets $htree_nets
set guide_file  $build_dir/5_0_htree_guides.txt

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

# The H-tree nets' rule is lifted while the rest is routed, since their
# routes here are replaced and their wide wires on M2 to M5 kept the router
# in its congestion iterations (10 minutes for one gcell).
foreach net $htree_nets {
  $net setNonDefaultRule NULL
}

# Puts the tree pass's guides back on the H-tree nets, and their rule.
proc draw_guides {} {
  set tech [ord::get_db_tech]
  foreach net $::htree_nets {
    $net clearGuides
    foreach guide [dict get $::htree_guides [$net getName]] {
      lassign $guide layer via_layer x_low y_low x_high y_high
      set via [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
      odb::dbGuide_create $net [$tech findLayer $layer] $via [odb::new_Rect $x_low $y_low $x_high $y_high] 0
    }
  }
  foreach net $::htree_nets {
    $net setNonDefaultRule $::tree_rule
  }
}
