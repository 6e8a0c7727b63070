# ============================================================================
# hold.tcl
# Top delay cells on the last hold misses
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set eco_in    $::env(ECO_IN)
set eco_out   $::env(ECO_OUT)
set corners   {SS FF}

source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/corners.tcl
source $flow_dir/$level/figures.tcl
source $flow_dir/lib/checks.tcl

set figures $build_dir/reports/5_5_hold_figures.txt
file delete $figures

set hold_fix_margin  3
set setup_margin_eco 5
set hold_fix_cells   {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The repair rounds leave a few endpoints inside the margin after their
# reroute (one scan input at -4.3 ps at FF, top-eco-7). This step reads the
# extracted database, puts one delay cell in front of each endpoint under
# hold_fix_margin at SS or FF, in the functional constraints with scan_en
# free so that shift paths count too (both modes hold with 10 ps of
# uncertainty), steps it up through hold_fix_cells while hold is short and
# setup keeps setup_margin_eco, and routes the touched nets alone.
read_db $build_dir/$eco_in.odb
read_top_views $corners
set_estimate_rc
read_constraints_routed $build_dir/$eco_in.spef
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
unset_dont_use $hold_fix_cells
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]
set block [ord::get_db_block]

proc endpoint_slack {pin kind} {
  set worst ""
  foreach corner $::corners {
    set paths [find_timing_paths -path_delay $kind -to $pin -scenes $corner]
    if {[llength $paths] > 0} {
      set slack [get_property [lindex $paths 0] slack]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

set endpoints {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -slack_max $hold_fix_margin -group_path_count 10000 \
      -endpoint_path_count 1 -scenes $corner] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
}
puts "hold fix: [dict size $endpoints] endpoints under $hold_fix_margin ps"

set wires_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wires_before [$net getName] 1
  }
}
global_route -start_incremental

set index 0
set lines {}
foreach name [dict keys $endpoints] {
  set pin [get_pins $name]
  set hold_before [endpoint_slack $pin min]
  set setup_before [endpoint_slack $pin max]
  set cell_name hold_fix_$index
  insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $hold_fix_cells 0]] 0] -load_pins $pin \
    -buffer_name $cell_name -net_name ${cell_name}_net
  set inst [$block findInst $cell_name]
  set kept [lindex $hold_fix_cells 0]
  foreach master [lrange $hold_fix_cells 1 end] {
    if {[endpoint_slack $pin min] >= $hold_fix_margin} {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[endpoint_slack $pin max] < $setup_margin_eco} {
      $inst swapMaster [[ord::get_db] findMaster $kept]
      break
    }
    set kept $master
  }
  set line [format "hold fix %-48s %-20s hold %6.1f -> %6.1f ps, setup %7.1f -> %7.1f ps" $name $kept \
    $hold_before [endpoint_slack $pin min] $setup_before [endpoint_slack $pin max]]
  puts $line
  lappend lines $line
  incr index
}

set locked {}
foreach inst [$block getInsts] {
  if {![string match hold_fix_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

foreach net [$block getNets] {
  set touched [expr {![dict exists $wires_before [$net getName]]}]
  foreach iterm [$net getITerms] {
    if {[string match hold_fix_* [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/${eco_out}_drc.rpt -verbose 1

set channel [open $figures a]
foreach line $lines {
  puts $channel $line
}
puts $channel [format "%-8s hold fix: %d delay cells" $eco_out $index]
close $channel
write_db $build_dir/$eco_out.odb
