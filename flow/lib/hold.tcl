# ============================================================================
# hold.tcl
# Delay cells on the last hold misses
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set eco_in    $::env(ECO_IN)
set eco_out   $::env(ECO_OUT)
set corners   {SS FF}

source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
if {[file exists $flow_dir/$level/corners.tcl]} {
  source $flow_dir/$level/corners.tcl
} else {
  source $flow_dir/lib/corners.tcl
}
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/figures.tcl
source $flow_dir/lib/routed.tcl

set figures $build_dir/reports/${eco_out}_figures.txt

# ----------------------------------------------------------------------------
# Extraction of the result
# ----------------------------------------------------------------------------

# The extractor rewrites every wire that it reads, so the result is
# extracted in a session of its own that writes the SPEF and its figures.
if {[info exists ::env(HOLD_STEP)] && $::env(HOLD_STEP) eq "extract"} {
  read_db $build_dir/$eco_out.odb
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$eco_out.spef
  $view_reader $corners
  read_constraints_routed $build_dir/$eco_out.spef
  report_corner_slack $eco_out $corners $figures
  report_hold_share $eco_out hold $figures
  exit
}

file delete $figures

set hold_fix_margin  3
set setup_fix_margin 5
set hold_fix_cells   {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set port_fix_cells   {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# The ECO rounds leave a few endpoints inside the margin after their
# reroute (one scan input at -4.3 ps at FF, top-eco-7). This step reads the
# extracted database, puts one delay cell in front of each endpoint under
# hold_fix_margin at SS or FF, in the functional constraints with scan_en
# free so that shift paths count too (both modes hold with 10 ps of
# uncertainty), steps it up through hold_fix_cells while hold is short and
# setup keeps setup_fix_margin, and routes the nets of the cells it added
# or moved alone. Slew is left to the ECO rounds. On the lane, with and
# without a slew repair here, the router stopped on the same flop's SE pin
# without an access point (DRT-1231, lane-hold-1 and lane-hold-2), so the
# lane's flow does not run this step.

read_db $build_dir/$eco_in.odb
$view_reader $corners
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

set cells_before [cell_places]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

set index 0
set lines {}
foreach name [dict keys $endpoints] {
  # An output port's endpoint takes its delay cell between its net and the
  # port, since the port's net also feeds the lane's own logic.
  set port [get_ports -quiet $name]
  set pin [expr {[llength $port] ? $port : [get_pins $name]}]
  set hold_before [endpoint_slack $pin min]
  set setup_before [endpoint_slack $pin max]
  set cell_name hold_fix_$index
  set first_cell [lindex [get_lib_cells */[lindex $hold_fix_cells 0]] 0]
  if {[llength $port]} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $hold_fix_cells 0]] $cell_name]
    set port_net [odb::dbNet_create $block ${cell_name}_net]
    $bterm connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    lassign [$bterm getFirstPinLocation] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  } else {
    insert_buffer -buffer_cell $first_cell -load_pins $pin -buffer_name $cell_name -net_name ${cell_name}_net
  }
  set inst [$block findInst $cell_name]
  set kept [lindex $hold_fix_cells 0]

  # A delay cell that drives a port's load can take more than the setup
  # slack, so it is swapped for a buffer, and taken out where none fits.
  if {[endpoint_slack $pin max] < $setup_fix_margin} {
    set kept ""
    foreach master $port_fix_cells {
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {[endpoint_slack $pin max] >= $setup_fix_margin && [endpoint_slack $pin min] >= 0} {
        set kept $master
        break
      }
    }
    if {$kept eq ""} {
      set loads [lmap load [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$load isInputSignal] ? $load : [continue]}
      }]
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      foreach bterm [$output_net getBTerms] {
        $bterm connect $input_net
      }
      foreach load $loads {
        $load connect $input_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      set line [format "hold fix %-48s left: no cell keeps setup, hold %6.1f ps" $name $hold_before]
      puts $line
      lappend lines $line
      continue
    }
  }
  foreach master [lrange $hold_fix_cells 1 end] {
    if {[endpoint_slack $pin min] >= $hold_fix_margin} {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[endpoint_slack $pin max] < $setup_fix_margin} {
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

# ----------------------------------------------------------------------------
# Legalization and routing of the touched nets
# ----------------------------------------------------------------------------

legalize_changed $cells_before

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_place [$iterm getInst]]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
      break
    }
  }
}
puts "hold fix: wires of $touched nets removed for routing"
global_route -end_incremental
# The router can stop on a pin without an access point (DRT-1231) on a net
# next to the changes. That net's wire is removed too and the route run
# again, at most three times.
# The router's message reaches only the stage's log, which is read back
# for the pin.
set stage_log $build_dir/logs/${eco_out}.log
for {set attempt 0} {1} {incr attempt} {
  set failed [catch {detailed_route -output_drc $build_dir/reports/${eco_out}_drc.rpt -verbose 1} message]
  if {!$failed} {
    break
  }
  set route_log ""
  if {[file exists $stage_log]} {
    set channel [open $stage_log]
    set route_log [read $channel]
    close $channel
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || [llength $pins] == 0} {
    error $message
  }
  set pin_name [lindex $pins end]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error $message
  }
  puts "hold fix: $pin_name has no access point, its net is routed again"
  global_route -start_incremental
  if {[[$iterm getNet] getWire] ne "NULL"} {
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  global_route -end_incremental
}

set channel [open $figures a]
foreach line $lines {
  puts $channel $line
}
puts $channel [format "%-8s hold fix: %d delay cells, %d nets routed again" $eco_out $index $touched]
close $channel
write_db $build_dir/$eco_out.odb
